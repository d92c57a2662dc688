// Top-level testbench of sgu_top

`timescale 1ns / 1ps

module sgu_tb;

    localparam int MAX_EXPECT = 4096;
    localparam int MAX_CONTROL = 4096;
    localparam int MAX_REGS = 1024;
    localparam logic [23:0] RESET_TABLE = 24'hFEA540;

    localparam int OP_STROBE = 1;
    localparam int OP_CORE_RESET = 2;
    localparam int OP_CORE_RELEASE = 3;
    localparam int OP_RX_RESET = 4;
    localparam int OP_RX_RELEASE = 5;
    localparam int OP_CFG_RESET = 6;
    localparam int OP_CFG_RELEASE = 7;
    localparam int OP_READY = 8;
    localparam int OP_PHASE_END = 9;
    localparam int OP_END = 10;
    localparam int OP_TEST_MODE = 11;
    localparam int OP_SATURATION = 12;
    localparam int OP_JITTER = 13;

    localparam int CHECK_NONE = 0;
    localparam int CHECK_RANGE = 1;
    localparam int CHECK_EITHER = 2;
    localparam int CHECK_ADD = 3;
    localparam int CHECK_SUM = 4;
    localparam int CHECK_SYNDROMES = 5;
    localparam int CHECK_LOST = 6;
    localparam int CHECK_PARTIAL = 7;

    // Clocks and resets
    real         core_period;
    int          rx_period_ps [4];
    int          rx_quarter_ps [4];
    int          rx_phase_ps [4];
    int          rx_jitter_ps [4] = '{0, 0, 0, 0};
    logic [31:0] jitter_state [4] = '{32'h1234_5671, 32'h1234_5672, 32'h1234_5673, 32'h1234_5674};
    int          shared_phase_ps;
    logic        core_clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic [3:0]  rx_clk = '0;
    logic        core_rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;
    logic [3:0]  rx_rst_n = '0;
    logic        test_mode = 1'b0;

    // Design ports
    logic [15:0] rx_data [4];
    logic [3:0]  rx_frame;
    logic [3:0]  lanes_idle;
    logic        round_strobe = 1'b0;
    logic [3:0]  dec_valid;
    logic [103:0] dec_data [4];
    logic [3:0]  dec_ready = '0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [9:0]  scan_out;

    sgu_top dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .rx_clk0     (rx_clk[0]),
        .rx_clk1     (rx_clk[1]),
        .rx_clk2     (rx_clk[2]),
        .rx_clk3     (rx_clk[3]),
        .rx_rst_n0   (rx_rst_n[0]),
        .rx_rst_n1   (rx_rst_n[1]),
        .rx_rst_n2   (rx_rst_n[2]),
        .rx_rst_n3   (rx_rst_n[3]),
        .rx_data0    (rx_data[0]),
        .rx_data1    (rx_data[1]),
        .rx_data2    (rx_data[2]),
        .rx_data3    (rx_data[3]),
        .rx_frame0   (rx_frame[0]),
        .rx_frame1   (rx_frame[1]),
        .rx_frame2   (rx_frame[2]),
        .rx_frame3   (rx_frame[3]),
        .cfg_clk     (cfg_clk),
        .cfg_rst_n   (cfg_rst_n),
        .round_strobe(round_strobe),
        .dec_valid0  (dec_valid[0]),
        .dec_valid1  (dec_valid[1]),
        .dec_valid2  (dec_valid[2]),
        .dec_valid3  (dec_valid[3]),
        .dec_data0   (dec_data[0]),
        .dec_data1   (dec_data[1]),
        .dec_data2   (dec_data[2]),
        .dec_data3   (dec_data[3]),
        .dec_ready0  (dec_ready[0]),
        .dec_ready1  (dec_ready[1]),
        .dec_ready2  (dec_ready[2]),
        .dec_ready3  (dec_ready[3]),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (1'b0),
        .test_mode   (test_mode),
        .scan_in     (10'b0),
        .scan_out    (scan_out)
    );

    // Lane patterns that the saturation program repeats
    localparam int PATTERN_BEATS = 256;
    logic [16:0] pattern_beats [4][PATTERN_BEATS];
    int          pattern_length [4] = '{0, 0, 0, 0};
    int          pattern_repeat [4] = '{0, 0, 0, 0};
    int          pattern_request [4] = '{0, 0, 0, 0};
    int          pattern_done [4];

    for (genvar port = 0; port < 4; port++) begin : g_lanes
        lane_driver #(.PORT(port), .PATTERN_BEATS(PATTERN_BEATS)) u_driver (
            .rx_clk         (rx_clk[port]),
            .quarter_ps     (rx_quarter_ps[port]),
            .pattern        (pattern_beats[port]),
            .pattern_length (pattern_length[port]),
            .pattern_repeat (pattern_repeat[port]),
            .pattern_request(pattern_request[port]),
            .pattern_done   (pattern_done[port]),
            .rx_data        (rx_data[port]),
            .rx_frame       (rx_frame[port]),
            .idle           (lanes_idle[port])
        );
    end

    // Case files
    string        test;
    string        cases;
    int           seed;
    logic [31:0]  sizes [0:15];
    logic [31:0]  clock_file [0:3];
    logic [95:0]  control [0:MAX_CONTROL-1];
    logic [167:0] regs [0:MAX_REGS-1];
    logic [415:0] expect_entries [0:MAX_EXPECT-1];
    logic [31:0]  due [0:MAX_EXPECT-1];
    int           control_count;
    int           reg_count;
    int           expect_count;
    int           due_count;
    int           expect_index [int];
    bit           seen [MAX_EXPECT];

    // Bench state
    int           errors = 0;
    int           phase = 0;
    longint       core_cycle = 0;
    int           cfg_cycle = 0;
    bit           regs_done = 1'b0;
    bit           core_reset_seen = 1'b0;
    int           ready_mode [4];
    int           ready_probability [4];
    logic [23:0]  table_now = RESET_TABLE;
    logic [23:0]  table_old = RESET_TABLE;
    longint       table_cycle = 0;
    bit           table_ready_held = 1'b1;
    int           syndromes_total = 0;
    int           partial_total = 0;
    int           syndromes_mark [2] = '{0, 0};
    int           lost_mark [2] = '{0, 0};
    int           partial_mark [2] = '{0, 0};
    longint       accumulator = 0;
    longint       core_reset_low_cycle = 0;
    longint       core_reset_high_cycle = -1;
    longint       core_reset_high_cfg = -1000;
    int           cfg_reset_high_cfg = -1000;
    int           cfg_reset_low_cfg = 0;

    // Saturation program state
    typedef struct packed {
        logic [7:0]  op;
        logic [7:0]  port;
        logic [15:0] address;
        logic [31:0] mask;
        logic [63:0] value;
        logic [31:0] count;
    } step_t;

    step_t       saturation_steps [2][$];
    string       saturation_messages [$];
    int          saturation_length = 0;
    bit          saturation_active = 1'b0;
    bit          saturation_started = 1'b0;
    int          saturation_threads_done = 0;
    int          saturation_syncs [2] = '{0, 0};
    int          saturation_reads = 0;
    int          saturation_syndromes = 0;
    int          program_round = 0;
    bit          register_busy = 1'b0;
    longint      counter_events [16:36];

    // Rounds as the saturation program opens them
    int          round_next_now;
    int          timeout_now;
    bit          slot_open [8];
    int          slot_round [8];
    logic [31:0] slot_pending [8];
    longint      slot_opened [8];
    int          slot_timeout [8];
    logic [31:0] round_expected [2048];
    logic [31:0] round_complete [2048];
    logic [31:0] round_seen [2048];
    bit          previous_valid [32];
    int          previous_round [32];

    // Frames that one pass of each port's pattern adds to its counters
    int          pattern_ok [4];
    int          pattern_crc [4];
    int          pattern_format [4];

    // Frames of the overflow floods
    longint      flood_sent [4];
    longint      flood_passed [4];
    logic [15:0] flood_read [4];
    int          flood_repeats;
    int          flood_chunks;

    // Per-patch history within a phase
    bit           last_valid [32];
    int           last_seq [32];
    bit [11:0]    last_erased [32];
    bit [11:0]    last_either [32];
    bit [11:0]    last_nominal_erased [32];

    // Link beats awaiting their partners
    logic [103:0] link_beats [4][$];
    longint       link_appear [4][$];
    longint       pending_appear [4];
    bit           pending [4];
    logic         held_valid [4];
    logic [103:0] held_data [4];

    // Throughput
    longint       last_delivery = -1;
    bit           last_waiting = 1'b0;
    bit           backpressure = 1'b0;
    longint       interval_sum = 0;
    int           interval_count = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 30) $display("ERROR %0.1f ns: %s", $realtime, message);
        if (errors == 60) begin
            $display("BENCH FAIL (too many errors)");
            $finish(0);
        end
    endfunction

    function automatic bit table_valid(input logic [23:0] table_value);
        int counts [4] = '{0, 0, 0, 0};
        for (int bank = 0; bank < 12; bank++) counts[table_value[2*bank +: 2]]++;
        return counts[0] == 3 && counts[1] == 3 && counts[2] == 3 && counts[3] == 3;
    endfunction

    function automatic int key_of(input int entry_phase, input int condition, input int patch,
                                  input int round_number);
        return (entry_phase << 20) | (condition << 18) | (patch << 11) | round_number;
    endfunction

    // Load the case
    initial begin
        if (!$value$plusargs("test=%s", test)) test = "workload";
        if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
        void'($urandom(seed));
        $readmemh($sformatf("%s/%s/sizes.hex", cases, test), sizes);
        $readmemh($sformatf("%s/%s/clocks.hex", cases, test), clock_file);
        control_count = int'(sizes[8]);
        reg_count = int'(sizes[9]);
        expect_count = int'(sizes[10]);
        due_count = int'(sizes[11]);
        if (control_count == 0 || control_count > MAX_CONTROL || reg_count > MAX_REGS
                || expect_count > MAX_EXPECT) begin
            $display("BENCH FAIL case %s is missing or too large", test);
            $finish(0);
        end
        $readmemh($sformatf("%s/%s/control.hex", cases, test), control);
        if (reg_count > 0) $readmemh($sformatf("%s/%s/regs.hex", cases, test), regs);
        if (expect_count > 0) $readmemh($sformatf("%s/%s/expect.hex", cases, test), expect_entries);
        if (due_count > 0) $readmemh($sformatf("%s/%s/due.hex", cases, test), due);
        for (int index = 0; index < expect_count; index++) begin
            logic [415:0] entry;
            int key;
            entry = expect_entries[index];
            key = key_of(int'(entry[415:408]), int'(entry[386:385]), int'(entry[404:400]),
                         int'(entry[398:388]));
            expect_index[key] = index;
            seen[index] = 1'b0;
        end
        for (int port = 0; port < 4; port++) begin
            rx_period_ps[port] = int'(clock_file[port]);
            rx_quarter_ps[port] = rx_period_ps[port] / 4;
        end

        // Draw the rx_clk phases. Ports of one period share one random edge time, each port on a
        // random one of its two edges. A zero-delay run sees only the order of the edges, and
        // every distinct edge time costs an evaluation of the whole design.
        shared_phase_ps = $urandom % (rx_period_ps[0] / 2);
        for (int port = 0; port < 4; port++) begin
            if (rx_period_ps[port] == rx_period_ps[0])
                rx_phase_ps[port] = shared_phase_ps + int'($urandom % 2) * (rx_period_ps[port] / 2);
            else
                rx_phase_ps[port] = int'($urandom % 1000) * rx_period_ps[port] / 1000;
        end
        $display("sgu_tb: case %s, seed %0d, %0d syndromes expected", test, seed, expect_count);
    end

    // Clocks with random rx_clk phases
    initial begin
        #0.001;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #0.001;
        forever #4.0 cfg_clk = ~cfg_clk;
    end

    // Draw the jitter from a generator of each port's own, which leaves the $urandom stream alone
    function automatic int jitter_offset(input int port);
        logic [31:0] state = jitter_state[port];
        int span = 2 * rx_jitter_ps[port];
        int draw;
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        jitter_state[port] = state;
        draw = int'(state % span);
        return draw < rx_jitter_ps[port] ? draw - rx_jitter_ps[port] : draw - rx_jitter_ps[port] + 1;
    endfunction

    for (genvar port = 0; port < 4; port++) begin : g_rx_clocks
        initial begin
            real phase_ns;
            #0.001;
            phase_ns = real'(rx_phase_ps[port]) / 1000.0;
            $display("rx_clk%0d: period %0d ps, phase %0.3f ns", port, rx_period_ps[port], phase_ns);
            #(phase_ns);
            forever begin
                if (rx_jitter_ps[port] == 0) begin
                    #(real'(rx_period_ps[port]) / 2000.0) rx_clk[port] = ~rx_clk[port];
                end else begin
                    // Rise within the jitter of the next core_clk rising edge, on either side of it
                    // at random, and fall 10 ps before core_clk falls
                    if (rx_clk[port]) #(real'(rx_period_ps[port]) / 2000.0) rx_clk[port] = 1'b0;
                    @(negedge core_clk);
                    #(core_period / 2.0 + real'(jitter_offset(port)) / 1000.0) rx_clk[port] = 1'b1;
                    #(core_period / 2.0 - 0.01) rx_clk[port] = 1'b0;
                end
            end
        end
    end

    // Count cycles
    always @(posedge core_clk) core_cycle <= core_cycle + 1;
    always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

    // Drive the decoder ready inputs
    always @(negedge core_clk) begin
        for (int link = 0; link < 4; link++) begin
            case (ready_mode[link])
                0: dec_ready[link] <= 1'b0;
                1: dec_ready[link] <= 1'b1;
                default: dec_ready[link] <= ($urandom % 256) < ready_probability[link];
            endcase
        end
    end

    // Control sequence
    initial begin
        longint time_ps;
        int op;
        longint argument;
        #0.002;
        for (int index = 0; index < control_count; index++) begin
            time_ps = longint'(control[index][95:48]);
            op = int'(control[index][47:40]);
            argument = longint'(control[index][39:0]);
            if (real'(time_ps) > $realtime * 1000.0) #((real'(time_ps) - $realtime * 1000.0) / 1000.0);
            case (op)
                OP_STROBE: begin
                    @(negedge core_clk);
                    round_strobe = 1'b1;
                    @(negedge core_clk);
                    round_strobe = 1'b0;
                end
                OP_CORE_RESET: core_rst_n = 1'b0;
                OP_CORE_RELEASE: core_rst_n = 1'b1;
                OP_RX_RESET: rx_rst_n = rx_rst_n & ~argument[3:0];
                OP_RX_RELEASE: rx_rst_n = rx_rst_n | argument[3:0];
                OP_CFG_RESET: cfg_rst_n = 1'b0;
                OP_CFG_RELEASE: cfg_rst_n = 1'b1;
                OP_READY: begin
                    for (int link = 0; link < 4; link++) begin
                        if (argument[link]) begin
                            ready_mode[link] = int'(argument[7:4]);
                            ready_probability[link] = int'(argument[15:8]);
                        end
                    end
                end
                OP_PHASE_END: finish_phase(1'b0);
                OP_TEST_MODE: begin
                    test_mode = argument[0];
                    $display("%0.1f ns: test_mode %0d", $realtime, test_mode);
                end
                OP_SATURATION: run_saturation(saturation_length);
                OP_JITTER: begin
                    for (int port = 0; port < 4; port++) begin
                        if (argument[port]) begin
                            rx_jitter_ps[port] = int'(argument[15:8]);
                            $display("%0.1f ns: rx_clk%0d rises within %0d ps of core_clk", $realtime, port,
                                     rx_jitter_ps[port]);
                        end
                    end
                end
                OP_END: begin
                    finish_test();
                    wait (1'b0);
                end
                default: fail($sformatf("unknown control operation %0d", op));
            endcase
        end
        fail("control sequence ended without its end operation");
        finish_test();
    end

    // Watchdog
    initial begin
        longint limit_ps;
        #0.01;
        limit_ps = longint'(control[control_count - 1][95:48]) + 40_000_000;

        // Give the saturation program 60 ns for each event of its length
        for (int index = 0; index < control_count; index++) begin
            if (int'(control[index][47:40]) == OP_SATURATION) begin
                saturation_length = int'(control[index][39:0]);
                void'($value$plusargs("saturation_length=%d", saturation_length));
                limit_ps += 200_000_000 + 60_000 * longint'(saturation_length);
            end
        end
        #(real'(limit_ps) / 1000.0);
        fail("watchdog expired");
        $display("BENCH FAIL watchdog");
        $finish(0);
    end

    // Hold the design's assertions off until every reset pin has been released once. Gate-level
    // runs start from random state, and the reset synchronizers need three edges to clear it.
    initial begin
        $assertoff;
        fork
            @(posedge core_rst_n);
            @(posedge cfg_rst_n);
            @(posedge rx_rst_n[0]);
            @(posedge rx_rst_n[1]);
            @(posedge rx_rst_n[2]);
            @(posedge rx_rst_n[3]);
        join
        $asserton;
    end

    // Core reset edges
    always @(negedge core_rst_n) begin
        core_reset_low_cycle = core_cycle;
    end

    always @(posedge core_rst_n) begin
        core_reset_high_cycle = core_cycle;
        core_reset_high_cfg = cfg_cycle;
        table_now = RESET_TABLE;
        table_old = RESET_TABLE;
        syndromes_mark = '{syndromes_total, syndromes_total};
        lost_mark = '{syndromes_total, syndromes_total};
        partial_mark = '{partial_total, partial_total};
        finish_phase(1'b1);
        for (int link = 0; link < 4; link++) begin
            held_valid[link] = 1'b0;
            pending[link] = 1'b0;
        end
        core_reset_seen = 1'b1;
    end

    always @(posedge cfg_rst_n) cfg_reset_high_cfg = cfg_cycle;
    always @(negedge cfg_rst_n) cfg_reset_low_cfg = cfg_cycle;

    // Phase bookkeeping
    task automatic finish_phase(input bit flush);
        int missing = 0;
        for (int index = 0; index < expect_count; index++) begin
            if (int'(expect_entries[index][415:408]) == phase && expect_entries[index][387]
                    && !seen[index]) begin
                missing++;
                if (missing <= 5)
                    fail($sformatf("phase %0d: syndrome of patch %0d round %0d never arrived", phase,
                                   expect_entries[index][404:400], expect_entries[index][398:388]));
            end
        end
        if (missing > 5) fail($sformatf("phase %0d: %0d syndromes missing in all", phase, missing));
        for (int link = 0; link < 4; link++) begin
            if (link_beats[link].size() != 0 && !flush)
                fail($sformatf("phase %0d: link %0d holds %0d beats without partners", phase, link,
                               link_beats[link].size()));
            link_beats[link].delete();
            link_appear[link].delete();
        end
        if (phase > 0) $display("%0.1f ns: phase %0d done, %0d syndromes so far", $realtime, phase,
                                syndromes_total);
        phase++;
        for (int patch = 0; patch < 32; patch++) last_valid[patch] = 1'b0;
        last_delivery = -1;
    endtask

    // Link monitor
    always @(posedge core_clk) begin
        bit moved;
        moved = 1'b0;
        // Judge the links from the first release of the core reset, since a gate-level run
        // starts from random state
        if (core_reset_seen) begin
            for (int link = 0; link < 4; link++) begin
                if (core_reset_seen && core_rst_n && $isunknown(dec_valid[link]))
                    fail($sformatf("dec_valid%0d is unknown", link));
                if (dec_valid[link] && $isunknown(dec_data[link]))
                    fail($sformatf("dec_data%0d is unknown while valid", link));

                // Check that a waiting beat holds until taken
                if (held_valid[link]) begin
                    if (core_rst_n && !dec_valid[link])
                        fail($sformatf("dec_valid%0d fell before its beat moved", link));
                    if (dec_valid[link] && dec_data[link] != held_data[link])
                        fail($sformatf("dec_data%0d changed while waiting", link));
                end

                // Keep dec_valid low through a core reset and 4 cycles after it
                if (core_reset_low_cycle >= 0 && dec_valid[link]
                        && ((!core_rst_n && core_cycle > core_reset_low_cycle + 5)
                            || (core_rst_n && core_cycle <= core_reset_high_cycle + 4)))
                    fail($sformatf("dec_valid%0d high in or just after a core reset", link));

                if (dec_valid[link] && !pending[link]) begin
                    pending[link] = 1'b1;
                    pending_appear[link] = core_cycle;
                end
                if (dec_valid[link] && !dec_ready[link]) backpressure = 1'b1;
                if (dec_valid[link] && dec_ready[link]) begin
                    link_beats[link].push_back(dec_data[link]);
                    link_appear[link].push_back(pending_appear[link]);
                    pending[link] = 1'b0;
                    moved = 1'b1;
                end
                if (!dec_valid[link]) pending[link] = 1'b0;
                held_valid[link] = dec_valid[link] && !dec_ready[link];
                held_data[link] = dec_data[link];
            end
            if (!core_rst_n) for (int link = 0; link < 4; link++) pending[link] = 1'b0;
            if (table_cycle != 0 && dec_ready != 4'hF) table_ready_held = 1'b0;
            if (moved) begin
                while (link_beats[0].size() > 0 && link_beats[1].size() > 0
                       && link_beats[2].size() > 0 && link_beats[3].size() > 0) begin
                    logic [103:0] beat [4];
                    longint appear;
                    appear = 64'h7FFF_FFFF_FFFF_FFFF;
                    for (int link = 0; link < 4; link++) begin
                        beat[link] = link_beats[link].pop_front();
                        if (link_appear[link][0] < appear) appear = link_appear[link][0];
                        void'(link_appear[link].pop_front());
                    end
                    check_syndrome(beat, appear);
                end
            end
        end
    end

    // Syndrome check
    task automatic check_syndrome(input logic [103:0] beat [4], input longint appear);
        int patch = int'(beat[0][103:99]);
        int round_number = int'(beat[0][98:88]);
        bit npr = beat[0][87];
        bit [11:0] present_banks = '0;
        bit [11:0] erased = '0;
        logic [11:0] events [12];
        logic [11:0] flags [12];
        bit new_table_ok = 1'b1;
        bit old_table_ok = 1'b1;
        int index;
        int key;
        int seq;
        logic [415:0] entry;
        bit any_erased;
        string name = $sformatf("patch %0d round %0d", patch, round_number);

        // Reassemble the banks from the four links
        for (int link = 0; link < 4; link++) begin
            int previous_bank = -1;
            if (beat[link][103:87] != beat[0][103:87])
                fail($sformatf("%s: link %0d carries patch %0d round %0d npr %0d", name, link,
                               beat[link][103:99], beat[link][98:88], beat[link][87]));
            for (int slot = 0; slot < 3; slot++) begin
                logic [28:0] field = beat[link][29*slot +: 29];
                int bank = int'(field[28:25]);
                if (bank > 11 || present_banks[bank] || bank <= previous_bank) begin
                    fail($sformatf("%s: link %0d slot %0d holds bank %0d", name, link, slot, bank));
                    return;
                end
                previous_bank = bank;
                present_banks[bank] = 1'b1;
                erased[bank] = field[24];
                events[bank] = field[23:12];
                flags[bank] = field[11:0];
                if (int'(table_now[2*bank +: 2]) != link) new_table_ok = 1'b0;
                if (int'(table_old[2*bank +: 2]) != link) old_table_ok = 1'b0;
            end
        end
        if (!new_table_ok && !old_table_ok)
            fail($sformatf("%s: banks do not follow the shard table", name));
        else if (!new_table_ok && (appear >= table_cycle + 8) && table_ready_held)
            fail($sformatf("%s: old shard table used %0d cycles after the write was acknowledged",
                           name, appear - table_cycle));
        if (saturation_active) begin
            check_saturation_syndrome(name, patch, round_number, npr, erased, events, flags);
            return;
        end

        // Find the expected syndrome
        key = key_of(phase, 0, patch, round_number);
        if (expect_index.exists(key)) begin
            index = expect_index[key];
        end else begin
            int first = key_of(phase, 1, patch, round_number);
            int second = key_of(phase, 2, patch, round_number);
            int pick;
            if (!expect_index.exists(first) && !expect_index.exists(second)) begin
                fail($sformatf("%s: phase %0d expects no such syndrome", name, phase));
                return;
            end
            pick = expect_index.exists(first) ? expect_index[first] : expect_index[second];
            seq = int'(expect_entries[pick][383:368]);
            if (last_valid[patch] && last_seq[patch] == seq - 1) key = first;
            else key = second;
            if (!expect_index.exists(key)) begin
                fail($sformatf("%s: not expected after the previous round %s", name,
                               key == first ? "was sent" : "was lost"));
                return;
            end
            index = expect_index[key];
        end
        entry = expect_entries[index];
        seq = int'(entry[383:368]);
        if (seen[index]) fail($sformatf("%s: sent twice", name));
        seen[index] = 1'b1;
        if (last_valid[patch] && seq <= last_seq[patch])
            fail($sformatf("%s: out of round order for its patch", name));
        if (npr != entry[384]) fail($sformatf("%s: no-previous-round flag %0d, expected %0d", name, npr, entry[384]));

        // Compare each bank
        any_erased = 1'b0;
        for (int bank = 0; bank < 12; bank++) begin
            logic [27:0] field = entry[28*bank +: 28];
            bit expect_erased = field[27];
            bit erased_allowed = field[26];
            bit follows_previous = last_valid[patch] && last_seq[patch] == seq - 1 && !npr;
            if (field[25] && follows_previous && last_either[patch][bank]
                    && !last_nominal_erased[patch][bank]) begin
                if (last_erased[patch][bank]) expect_erased = 1'b1;
            end else if (field[25]) begin
                erased_allowed = 1'b1;
            end
            if (erased[bank]) begin
                any_erased = 1'b1;
                if (!expect_erased && !erased_allowed)
                    fail($sformatf("%s: bank %0d erased", name, bank));
                if (events[bank] != 0 || flags[bank] != 0)
                    fail($sformatf("%s: erased bank %0d carries data", name, bank));
            end else if (expect_erased) begin
                fail($sformatf("%s: bank %0d not erased", name, bank));
            end else if (events[bank] != field[23:12] || flags[bank] != field[11:0]) begin
                fail($sformatf("%s: bank %0d events %03h flags %03h, expected %03h %03h", name, bank,
                               events[bank], flags[bank], field[23:12], field[11:0]));
            end
            last_nominal_erased[patch][bank] = field[27];
            last_either[patch][bank] = field[26];
        end
        last_valid[patch] = 1'b1;
        last_seq[patch] = seq;
        last_erased[patch] = erased;
        syndromes_total++;
        if (any_erased) partial_total++;
        measure(index);
    endtask

    // Syndrome interval while more syndromes wait
    task automatic measure(input int index);
        int waiting = 0;
        real now_ns = $realtime;
        if (due_count == 0) return;
        for (int other = 0; other < expect_count; other++) begin
            logic [31:0] due_ns = expect_entries[other][367:336];
            if (due_ns != 0 && !seen[other] && real'(due_ns) <= now_ns
                    && int'(expect_entries[other][415:408]) == phase)
                waiting++;
        end
        if (last_delivery >= 0 && last_waiting && !backpressure) begin
            interval_sum += core_cycle - last_delivery;
            interval_count++;
        end
        last_delivery = core_cycle;
        last_waiting = waiting > 0;
        backpressure = 1'b0;
    endtask

    // Register port protocol
    logic reg_ack_previous = 1'b0;
    logic reg_req_previous = 1'b0;
    bit   rdata_held = 1'b0;
    logic [31:0] rdata_value;

    always @(posedge cfg_clk) begin
        if (cfg_rst_n && cfg_cycle > cfg_reset_high_cfg + 3) begin
            if ($isunknown(reg_ack)) fail("reg_ack is unknown");
            if (reg_ack && !reg_ack_previous && !reg_req_previous) fail("reg_ack rose without a request");
            if (!reg_ack && reg_ack_previous && reg_req_previous) fail("reg_ack fell while reg_req was high");
            if (rdata_held && reg_rdata !== rdata_value) fail("reg_rdata changed before the next request");
        end
        if (!cfg_rst_n && cfg_cycle > cfg_reset_low_cfg + 3 && reg_ack !== 1'b0)
            fail("reg_ack not cleared by the cfg_clk reset");
        if (!cfg_rst_n) rdata_held = 1'b0;
        if (reg_req && !reg_req_previous) rdata_held = 1'b0;
        reg_ack_previous = reg_ack;
        reg_req_previous = reg_req;
    end

    // Register accesses
    initial begin
        longint time_ps;
        bit write;
        int kind;
        logic [15:0] address;
        logic [31:0] data;
        longint lo;
        longint hi;
        logic [31:0] value;
        int waited;
        int limit;
        bit aborted;
        int mark_request [3];
        int start_cycle;
        #0.002;
        for (int index = 0; index < reg_count; index++) begin
            time_ps = longint'(regs[index][167:120]);
            write = regs[index][116];
            kind = int'(regs[index][115:112]);
            address = regs[index][111:96];
            data = regs[index][95:64];
            lo = longint'(signed'(regs[index][63:32]));
            hi = longint'(signed'(regs[index][31:0]));
            if (kind == CHECK_RANGE || kind == CHECK_EITHER || kind == CHECK_ADD || kind == CHECK_SUM) begin
                lo = longint'(regs[index][63:32]);
                hi = longint'(regs[index][31:0]);
            end
            if (real'(time_ps) > $realtime * 1000.0) #((real'(time_ps) - $realtime * 1000.0) / 1000.0);
            while (!cfg_rst_n) @(posedge cfg_clk);

            // Request
            @(negedge cfg_clk);
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            reg_req = 1'b1;
            start_cycle = cfg_cycle;
            mark_request = '{syndromes_total, syndromes_total, partial_total};
            if (write && address == 16'h0002 && table_valid(data[23:0])) begin
                // Either table may be used until the write is acknowledged.
                table_old = table_now;
                table_now = data[23:0];
                table_cycle = 64'h3FFF_FFFF_FFFF_FFFF;
            end
            waited = 0;
            aborted = 1'b0;
            limit = 17;
            if (cfg_cycle <= cfg_reset_high_cfg + 3) limit += 3;
            forever begin
                @(posedge cfg_clk);
                if (!cfg_rst_n) begin
                    aborted = 1'b1;
                    break;
                end
                if (reg_ack) break;
                waited++;
                if (!core_rst_n || core_cycle <= core_reset_high_cycle + 40)
                    limit = waited + 20;
                if (waited > limit) begin
                    fail($sformatf("register access to %04h not acknowledged in %0d cfg_clk cycles",
                                   address, limit));
                    break;
                end
            end
            value = reg_rdata;
            if (!aborted && reg_ack) begin
                if (write) note_write(address, data, mark_request);
                if (!write) begin
                    rdata_held = 1'b1;
                    rdata_value = value;
                end
            end

            // Release
            @(negedge cfg_clk);
            reg_req = 1'b0;
            if (aborted) begin
                while (!cfg_rst_n) @(posedge cfg_clk);
                continue;
            end
            waited = 0;
            while (reg_ack === 1'b1 && cfg_rst_n) begin
                @(posedge cfg_clk);
                waited++;
                if (waited > 40) begin
                    fail($sformatf("reg_ack stays high after the access to %04h", address));
                    break;
                end
            end
            if (!cfg_rst_n) begin
                while (!cfg_rst_n) @(posedge cfg_clk);
                continue;
            end
            if (!write) check_read(address, value, kind, lo, hi);
            access_count++;
            access_cycles += cfg_cycle - start_cycle;
        end
        if (access_count > 0)
            $display("%0d register accesses, %0.1f cfg_clk cycles each", access_count,
                     real'(access_cycles) / real'(access_count));
        regs_done = 1'b1;
    end

    int access_count = 0;
    int access_cycles = 0;

    task automatic note_write(input logic [15:0] address, input logic [31:0] data,
                              input int mark_request [3]);
        case (address)
            16'h0002: begin
                if (table_valid(data[23:0])) begin
                    table_cycle = core_cycle;
                    table_ready_held = 1'b1;
                    $display("%0.1f ns: shard table %06h acknowledged", $realtime, data[23:0]);
                end
            end
            16'h0022: lost_mark = '{mark_request[1], syndromes_total};
            16'h0023: partial_mark = '{mark_request[2], partial_total};
            16'h0024: syndromes_mark = '{mark_request[0], syndromes_total};
            default: ;
        endcase
    endtask

    task automatic check_read(input logic [15:0] address, input logic [31:0] value, input int kind,
                              input longint lo, input longint hi);
        longint low;
        longint high;
        longint count = longint'(value);
        string name = $sformatf("read of %04h gave %08h", address, value);
        case (kind)
            CHECK_RANGE: begin
                if (count < lo || count > hi) fail($sformatf("%s, expected %0h to %0h", name, lo, hi));
            end
            CHECK_EITHER: begin
                if (count != lo && count != hi) fail($sformatf("%s, expected %0h or %0h", name, lo, hi));
            end
            CHECK_ADD: begin
                if (count < lo || count > hi) fail($sformatf("%s, expected %0d to %0d", name, lo, hi));
                accumulator += count;
            end
            CHECK_SUM: begin
                if (accumulator + count < lo || accumulator + count > hi)
                    fail($sformatf("%s, sum %0d expected %0d", name, accumulator + count, lo));
                accumulator = 0;
            end
            CHECK_SYNDROMES: begin
                low = syndromes_total - syndromes_mark[1] + lo;
                high = syndromes_total - syndromes_mark[0] + hi;
                if (count < low || count > high)
                    fail($sformatf("%s, %0d to %0d syndromes seen", name, low, high));
            end
            CHECK_LOST: begin
                low = lo - (syndromes_total - lost_mark[0]);
                high = lo - (syndromes_total - lost_mark[1]);
                if (count < low || count > high)
                    fail($sformatf("%s, expected %0d to %0d lost", name, low, high));
            end
            CHECK_PARTIAL: begin
                low = partial_total - partial_mark[1] + lo;
                high = partial_total - partial_mark[0] + hi;
                if (count < low || count > high)
                    fail($sformatf("%s, %0d to %0d partial syndromes seen", name, low, high));
            end
            default: ;
        endcase
    endtask

    // Counter saturation

    localparam int TIMEOUT_LONG = 'hFFF;
    localparam int TIMEOUT_SHORT = 20;
    localparam int RELEASE_SPACING = 80;
    localparam int SETTLE_CYCLES = 150;
    localparam int FLOOD_SETTLE_CYCLES = 600;
    localparam int BULK_REPEATS = 176;
    localparam int FLOOD_CHUNK = 30000;
    localparam int FLOOD_CHUNKS = 40;
    localparam int ADDR_STALE = 'h020;
    localparam int ADDR_DUPLICATE = 'h021;
    localparam int ADDR_LOST = 'h022;
    localparam int ADDR_PARTIAL = 'h023;
    localparam int ADDR_SYNDROMES = 'h024;

    localparam int STEP_WRITE = 1;
    localparam int STEP_CHECK = 2;
    localparam int STEP_FLOOD_READ = 3;
    localparam int STEP_STROBES = 4;
    localparam int STEP_PATTERN = 5;
    localparam int STEP_PLAY = 6;
    localparam int STEP_WAIT_LANES = 7;
    localparam int STEP_WAIT_RELEASES = 8;
    localparam int STEP_EVENTS = 9;
    localparam int STEP_FLOOD_START = 10;
    localparam int STEP_FLOOD = 11;
    localparam int STEP_FLOOD_CHUNK = 12;
    localparam int STEP_WRAP = 13;
    localparam int STEP_SYNC = 14;
    localparam int STEP_MESSAGE = 15;
    localparam int STEP_DONE = 16;

    localparam int PATTERN_RECORDS = 1;
    localparam int PATTERN_MIXED = 2;
    localparam int PATTERN_SINGLE = 3;
    localparam int PATTERN_BAD_CRC = 4;
    localparam int PATTERN_LENGTH_ERROR = 5;

    function automatic bit saturates(input int address);
        if (address >= 'h10 && address < 'h20) return (address & 3) != 0;
        return address >= 'h20 && address <= 'h23;
    endfunction

    function automatic logic [31:0] counter_view(input int address);
        longint count = counter_events[address];
        if (saturates(address)) return count > 'hFFFF ? 32'hFFFF : 32'(count);
        return 32'(count % 65536);
    endfunction

    function automatic string counter_name(input int address);
        string port_names [4] = '{"FRAMES_OK", "CRC_ERRORS", "FORMAT_ERRORS", "OVERFLOW_DROPS"};
        string names [5] = '{"STALE_RECORDS", "DUPLICATE_RECORDS", "LOST_PATCHES", "PARTIAL_RELEASES",
                             "SYNDROMES"};
        if (address < 'h20) return $sformatf("%s%0d", port_names[address & 3], (address - 'h10) / 4);
        return names[address - 'h20];
    endfunction

    function automatic logic [11:0] record_outcomes(input int patch, input int bank);
        return 12'((patch * 149 + bank * 37 + 5) ^ (bank << 8));
    endfunction

    function automatic logic [11:0] record_flags(input int patch, input int bank);
        return 12'((patch * 53 + bank * 291) ^ 'hA5A);
    endfunction

    function automatic logic [63:0] record_word(input int tag, input int patch, input int bank);
        return {8'(tag), 5'(patch), 1'(bank / 6), 3'(bank % 6), 23'h0, record_flags(patch, bank),
                record_outcomes(patch, bank)};
    endfunction

    function automatic logic [15:0] crc_next(input logic [15:0] crc, input logic [15:0] beat);
        for (int index = 15; index >= 0; index--) begin
            bit feedback = crc[15] ^ beat[index];
            crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        return crc;
    endfunction

    // Program steps
    function automatic void emit(input int thread, input int op, input int port = 0, input int address = 0,
                                 input longint value = 0, input longint count = 0,
                                 input logic [31:0] mask = '0);
        step_t step;
        step.op = 8'(op);
        step.port = 8'(port);
        step.address = 16'(address);
        step.mask = mask;
        step.value = 64'(value);
        step.count = 32'(count);
        saturation_steps[thread].push_back(step);
    endfunction

    function automatic void emit_message(input int thread, input string text);
        saturation_messages.push_back(text);
        emit(thread, STEP_MESSAGE, 0, 0, saturation_messages.size() - 1);
    endfunction

    function automatic void emit_check(input int thread, input int address);
        emit(thread, STEP_CHECK, 0, address);
    endfunction

    function automatic void emit_ports(input int thread, input int op, input int offset,
                                       input longint data = 0);
        for (int port = 0; port < 4; port++) emit(thread, op, 0, 'h10 + 4 * port + offset, data);
    endfunction

    function automatic void emit_round_next(input int thread, input int value);
        emit(thread, STEP_WRITE, 0, 'h001, value);
        program_round = value & 'h7FF;
    endfunction

    function automatic void emit_strobes(input int thread, input int count, input int spacing,
                                         input bit released, input logic [31:0] complete = '0);
        emit(thread, STEP_STROBES, int'(released), spacing, 0, count, complete);
        program_round = (program_round + count) & 'h7FF;
    endfunction

    function automatic void emit_single(input int thread, input int port, input int tag, input int patch,
                                        input int bank);
        emit(thread, STEP_PATTERN, port, PATTERN_SINGLE, tag, patch, 32'(bank));
    endfunction

    function automatic void emit_play(input int thread, input longint repeats [4]);
        for (int port = 0; port < 4; port++) emit(thread, STEP_PLAY, port, 1, repeats[port]);
    endfunction

    function automatic void emit_play_all(input int thread, input longint repeats);
        emit_play(thread, '{repeats, repeats, repeats, repeats});
    endfunction

    function automatic longint share(input longint total, input int port);
        return total / 4 + (port < total % 4 ? 1 : 0);
    endfunction

    // Flood every port once, then split its frames
    function automatic void emit_flood(input int thread, input int repeats);
        emit(thread, STEP_FLOOD_CHUNK, 0, 0, repeats);
        emit(thread, STEP_WAIT_LANES, 0, 0, 0, FLOOD_SETTLE_CYCLES);
        for (int port = 0; port < 4; port++) begin
            emit(thread, STEP_FLOOD_READ, port, 'h10 + 4 * port);
            emit_check(thread, 'h13 + 4 * port);
        end
        emit_check(thread, ADDR_STALE);
    endfunction

    // Lose 32 patches at each strobe
    function automatic void program_lost(input int thread);
        emit_message(thread, "lost patches, 32 at each strobe from 0");
        emit(thread, STEP_WRITE, 0, ADDR_LOST, 0);
        emit_strobes(thread, 8 + 2047, 2, 1'b0);
        emit_check(thread, ADDR_LOST);
        for (int step = 0; step < 2; step++) begin
            emit_strobes(thread, 1, 2, 1'b0);
            emit_check(thread, ADDR_LOST);
        end
        emit(thread, STEP_WRITE, 0, ADDR_LOST, 'hFFFF_FFFF);
        emit_check(thread, ADDR_LOST);
        emit_strobes(thread, 1, 2, 1'b0);
        emit_check(thread, ADDR_LOST);
        emit_round_next(thread, 'h100);
        emit_check(thread, ADDR_LOST);

        // Release patches 0 to 15 of one round, so that the count then steps from 16 by 32
        emit_message(thread, "lost patches, 32 at each strobe from 16");
        emit(thread, STEP_WRITE, 0, ADDR_LOST, 'h22);
        for (int port = 0; port < 4; port++) emit(thread, STEP_PATTERN, port, PATTERN_RECORDS, program_round);
        emit_strobes(thread, 1, 2, 1'b0, 32'h0000_FFFF);
        emit_play_all(thread, 1);
        emit(thread, STEP_WAIT_LANES);
        emit(thread, STEP_WAIT_RELEASES);
        emit_strobes(thread, 7 + 1 + 2047, 2, 1'b0);
        emit_check(thread, ADDR_LOST);
        emit_strobes(thread, 1, 2, 1'b0);
        emit_check(thread, ADDR_LOST);
        emit(thread, STEP_WRITE, 0, ADDR_LOST, 'h1234_5678);
        emit_check(thread, ADDR_LOST);
        emit_strobes(thread, 1, 2, 1'b0);
        emit_check(thread, ADDR_LOST);
        emit_round_next(thread, 'h200);
        emit_check(thread, ADDR_LOST);
    endfunction

    // Each port writes at most one record every two cycles, so STALE_RECORDS and DUPLICATE_RECORDS
    // grow by at most four in a cycle, not twelve.
    function automatic void program_records(input int thread, input int length);
        longint stale_left = length < 8 ? 5 : length - 3;
        longint duplicate_left = stale_left;
        longint repeats;
        longint counts [4];
        int round_number;
        emit_message(thread, "stale and duplicate records");
        emit(thread, STEP_WRITE, 0, ADDR_STALE, 0);
        emit(thread, STEP_WRITE, 0, ADDR_DUPLICATE, 0);
        emit_check(thread, ADDR_STALE);
        emit_check(thread, ADDR_DUPLICATE);

        // Send frames of four duplicates and four stale records in rounds that close early
        while (stale_left > 600 && duplicate_left > 600) begin
            repeats = ((stale_left < duplicate_left ? stale_left : duplicate_left) - 300) / 16;
            if (repeats > BULK_REPEATS) repeats = BULK_REPEATS;
            for (int port = 0; port < 4; port++) emit(thread, STEP_PATTERN, port, PATTERN_MIXED, program_round);
            emit_strobes(thread, 1, 2, 1'b0);
            emit_play_all(thread, repeats);
            emit(thread, STEP_WAIT_LANES, 0, 0, 0, SETTLE_CYCLES);
            emit(thread, STEP_EVENTS, 0, ADDR_STALE, 16 * repeats);
            emit(thread, STEP_EVENTS, 0, ADDR_DUPLICATE, 16 * repeats - 16);
            stale_left -= 16 * repeats;
            duplicate_left -= 16 * repeats - 16;
            emit_round_next(thread, program_round);
        end
        emit_check(thread, ADDR_STALE);
        emit_check(thread, ADDR_DUPLICATE);

        // Fill up to three below the target with single records, the first duplicate of each
        // port being accepted
        round_number = program_round;
        emit_strobes(thread, 1, 2, 1'b0);
        for (int port = 0; port < 4; port++) begin
            emit_single(thread, port, round_number + 1, 8 * port + 4, 3 * port + 1);
            counts[port] = share(stale_left, port);
        end
        emit_play(thread, counts);
        emit(thread, STEP_WAIT_LANES);
        for (int port = 0; port < 4; port++) begin
            emit_single(thread, port, round_number, 8 * port, 3 * port);
            counts[port] = share(duplicate_left, port) + 1;
        end
        emit_play(thread, counts);
        emit(thread, STEP_WAIT_LANES, 0, 0, 0, SETTLE_CYCLES);
        emit(thread, STEP_EVENTS, 0, ADDR_STALE, stale_left);
        emit(thread, STEP_EVENTS, 0, ADDR_DUPLICATE, duplicate_left);
        emit_check(thread, ADDR_STALE);
        emit_check(thread, ADDR_DUPLICATE);

        // Send one duplicate from every port at once, to banks 0, 3, 6 and 9
        emit_message(thread, "four duplicates at once");
        for (int step = 0; step < 3; step++) begin
            if (step == 2) begin
                emit(thread, STEP_WRITE, 0, ADDR_DUPLICATE, 'hFFFF_0021);
                emit_check(thread, ADDR_DUPLICATE);
            end
            emit_play_all(thread, 1);
            emit(thread, STEP_WAIT_LANES, 0, 0, 0, SETTLE_CYCLES);
            emit(thread, STEP_EVENTS, 0, ADDR_DUPLICATE, 4);
            emit_check(thread, ADDR_DUPLICATE);
        end
        emit_round_next(thread, program_round);

        // Send one stale record from every port at once, to banks 1, 4, 7 and 10
        emit_message(thread, "four stale records at once");
        for (int port = 0; port < 4; port++)
            emit_single(thread, port, round_number + 1, 8 * port + 4, 3 * port + 1);
        for (int step = 0; step < 3; step++) begin
            if (step == 2) begin
                emit(thread, STEP_WRITE, 0, ADDR_STALE, 'h20);
                emit_check(thread, ADDR_STALE);
            end
            emit_play_all(thread, 1);
            emit(thread, STEP_WAIT_LANES, 0, 0, 0, SETTLE_CYCLES);
            emit(thread, STEP_EVENTS, 0, ADDR_STALE, 4);
            emit_check(thread, ADDR_STALE);
        end
        emit_ports(thread, STEP_CHECK, 0);
        emit_ports(thread, STEP_CHECK, 3);
    endfunction

    // Count CRC and length errors on every port
    function automatic void program_frame_errors(input int thread, input int length);
        longint bulk = length < 4 ? 1 : length - 2;
        emit_message(thread, "CRC and length errors on every port");
        emit_ports(thread, STEP_WRITE, 1, 0);
        emit_ports(thread, STEP_WRITE, 2, 'hFFFF_FFFF);
        emit_ports(thread, STEP_CHECK, 1);
        emit_ports(thread, STEP_CHECK, 2);
        for (int offset = 1; offset <= 2; offset++) begin
            for (int port = 0; port < 4; port++)
                emit(thread, STEP_PATTERN, port, offset == 1 ? PATTERN_BAD_CRC : PATTERN_LENGTH_ERROR);
            for (int step = 0; step < 4; step++) begin
                if (step == 3) begin
                    emit_ports(thread, STEP_WRITE, offset, 'h10 + offset);
                    emit_ports(thread, STEP_CHECK, offset);
                end
                emit_play_all(thread, step == 0 ? bulk : step == 2 ? 2 : 1);
                emit(thread, STEP_WAIT_LANES, 0, 0, 0, SETTLE_CYCLES);
                emit_ports(thread, STEP_CHECK, offset);
            end
        end
        emit_ports(thread, STEP_CHECK, 0);
        emit_ports(thread, STEP_CHECK, 3);
    endfunction

    // Time out rounds without blocks
    function automatic void program_releases(input int thread, input int length);
        int rounds = length < 64 ? 1 : length / 32 - 1;
        emit_message(thread, "partial releases, 32 a round");
        emit(thread, STEP_WRITE, 0, 'h000, TIMEOUT_SHORT);
        emit_round_next(thread, 'h300);
        emit(thread, STEP_WRITE, 0, ADDR_PARTIAL, 0);
        emit(thread, STEP_WRITE, 0, ADDR_SYNDROMES, 0);
        emit_check(thread, ADDR_PARTIAL);
        emit_check(thread, ADDR_SYNDROMES);
        for (int step = 0; step < 4; step++) begin
            if (step == 3) begin
                emit(thread, STEP_WRITE, 0, ADDR_PARTIAL, 'hFFFF_FFFF);
                emit_check(thread, ADDR_PARTIAL);
            end
            emit_strobes(thread, step == 0 ? rounds : 1, RELEASE_SPACING, 1'b1);
            emit(thread, STEP_WAIT_RELEASES);
            emit_check(thread, ADDR_PARTIAL);
            emit_check(thread, ADDR_SYNDROMES);
        end
        emit(thread, STEP_WRITE, 0, 'h000, TIMEOUT_LONG);
    endfunction

    // Flood bank 0 from every port
    function automatic void program_overflow(input int thread, input int length);
        emit_message(thread, "FIFO overflow on every port");
        emit_round_next(thread, program_round);
        emit_ports(thread, STEP_WRITE, 0, 0);
        emit_ports(thread, STEP_WRITE, 3, 0);
        emit(thread, STEP_WRITE, 0, ADDR_STALE, 0);
        emit_ports(thread, STEP_CHECK, 0);
        emit_ports(thread, STEP_CHECK, 3);
        emit_check(thread, ADDR_STALE);
        for (int port = 0; port < 4; port++) emit_single(thread, port, 'h80, 8 * port + 5, 0);
        emit(thread, STEP_FLOOD_START);
        emit(thread, STEP_FLOOD, 0, 0, length + 16);
        emit_ports(thread, STEP_WRITE, 3, 'hFFFF_FFFF);
        emit_ports(thread, STEP_CHECK, 3);
        emit_flood(thread, 64);
    endfunction

    // Pass frames to each port's own banks
    function automatic void program_frames(input int thread, input int length);
        emit_message(thread, "passed frames on every port");
        for (int port = 0; port < 4; port++) emit_single(thread, port, 'h81, 8 * port + 6, 3 * port + 2);
        emit(thread, STEP_WRAP, 0, 0, length + 16);
        emit(thread, STEP_WAIT_LANES, 0, 0, 0, SETTLE_CYCLES);
        emit_ports(thread, STEP_CHECK, 0);
        emit_ports(thread, STEP_CHECK, 3);
        emit_check(thread, ADDR_STALE);
    endfunction

    // Build the steps. The second thread times out rounds while the first sends frame errors.
    function automatic void program_saturation(input int length);
        emit_message(0, $sformatf("saturation program, length %0d", length));
        emit(0, STEP_WRITE, 0, 'h000, TIMEOUT_LONG);
        emit_round_next(0, 'h000);
        for (int address = 'h10; address <= 'h24; address++)
            emit(0, STEP_WRITE, 0, address, address[0] ? 'hFFFF_FFFF : 0);
        program_lost(0);
        program_records(0, length);
        emit(0, STEP_SYNC);
        emit(1, STEP_SYNC);
        program_releases(1, length);
        program_frame_errors(0, length);
        emit(0, STEP_SYNC);
        emit(1, STEP_SYNC);
        emit(1, STEP_DONE);
        program_overflow(0, length);
        program_frames(0, length);
        for (int address = 'h10; address <= 'h24; address++) emit_check(0, address);
        emit(0, STEP_DONE);
    endfunction

    // Round bookkeeping
    function automatic void close_slot(input int slot);
        logic [31:0] lost;
        int round_number;
        if (!slot_open[slot]) return;
        round_number = slot_round[slot];
        lost = slot_pending[slot];
        if ((lost & round_expected[round_number]) != 0)
            fail($sformatf("round %0d: patches %08h not released before the slot closed", round_number,
                           lost & round_expected[round_number]));
        if (lost != 0 && core_cycle > slot_opened[slot] + slot_timeout[slot] - 40)
            fail($sformatf("round %0d stayed open into its timeout, so its lost patches are not known",
                           round_number));
        counter_events[ADDR_LOST] += $countones(lost);
        round_expected[round_number] &= ~lost;
        for (int patch = 0; patch < 32; patch++) if (lost[patch]) previous_valid[patch] = 1'b0;
        slot_open[slot] = 1'b0;
    endfunction

    function automatic void open_round(input bit released, input logic [31:0] complete);
        int slot = round_next_now & 7;
        close_slot(slot);
        slot_open[slot] = 1'b1;
        slot_round[slot] = round_next_now;
        slot_pending[slot] = '1;
        slot_opened[slot] = core_cycle;
        slot_timeout[slot] = timeout_now;
        round_expected[round_next_now] = released ? '1 : complete;
        round_complete[round_next_now] = complete;
        round_seen[round_next_now] = '0;
        round_next_now = (round_next_now + 1) & 'h7FF;
    endfunction

    function automatic bit releases_pending();
        for (int slot = 0; slot < 8; slot++)
            if (slot_open[slot] && (slot_pending[slot] & round_expected[slot_round[slot]]) != 0) return 1'b1;
        return 1'b0;
    endfunction

    task automatic check_saturation_syndrome(input string name, input int patch, input int round_number,
                                             input bit npr, input bit [11:0] erased,
                                             input logic [11:0] events [12], input logic [11:0] flags [12]);
        int slot = round_number & 7;
        bit expected_npr;
        if (!round_expected[round_number][patch] || round_seen[round_number][patch]) begin
            fail($sformatf("%s: not expected from the saturation program", name));
            return;
        end
        round_seen[round_number][patch] = 1'b1;
        if (slot_open[slot] && slot_round[slot] == round_number) slot_pending[slot][patch] = 1'b0;
        expected_npr = !(previous_valid[patch] && previous_round[patch] == ((round_number - 1) & 'h7FF));
        if (npr != expected_npr)
            fail($sformatf("%s: no-previous-round flag %0d, expected %0d", name, npr, expected_npr));
        previous_valid[patch] = 1'b1;
        previous_round[patch] = round_number;
        for (int bank = 0; bank < 12; bank++) begin
            if (round_complete[round_number][patch]) begin
                if (erased[bank])
                    fail($sformatf("%s: bank %0d erased", name, bank));
                else if (events[bank] != record_outcomes(patch, bank)
                         || flags[bank] != record_flags(patch, bank))
                    fail($sformatf("%s: bank %0d events %03h flags %03h, expected %03h %03h", name, bank,
                                   events[bank], flags[bank], record_outcomes(patch, bank),
                                   record_flags(patch, bank)));
            end else if (!erased[bank] || events[bank] != 0 || flags[bank] != 0) begin
                fail($sformatf("%s: bank %0d not erased", name, bank));
            end
        end
        counter_events[ADDR_SYNDROMES]++;
        if (erased != 0) counter_events[ADDR_PARTIAL]++;
        syndromes_total++;
        if (erased != 0) partial_total++;
        saturation_syndromes++;
    endtask

    // Lane patterns
    function automatic void pattern_beat(input int port, input logic [16:0] beat);
        if (pattern_length[port] >= PATTERN_BEATS) begin
            fail($sformatf("port %0d pattern longer than %0d beats", port, PATTERN_BEATS));
            return;
        end
        pattern_beats[port][pattern_length[port]] = beat;
        pattern_length[port]++;
    endfunction

    function automatic void pattern_frame(input int port, input logic [63:0] words [$], input bit bad_crc);
        logic [15:0] crc = 16'hFFFF;
        foreach (words[index]) begin
            for (int beat = 3; beat >= 0; beat--) begin
                crc = crc_next(crc, words[index][16 * beat +: 16]);
                pattern_beat(port, {1'b1, words[index][16 * beat +: 16]});
            end
        end
        pattern_beat(port, {1'b0, crc ^ (bad_crc ? 16'h0001 : 16'h0000)});
        pattern_beat(port, 17'h0_0000);
        if (bad_crc) pattern_crc[port]++;
        else pattern_ok[port]++;
    endfunction

    function automatic void build_pattern(input step_t step);
        int port = int'(step.port);
        int round_number = int'(step.value);
        logic [63:0] words [$];
        if (pattern_done[port] != pattern_request[port])
            fail($sformatf("port %0d pattern changed while sent", port));
        pattern_length[port] = 0;
        pattern_ok[port] = 0;
        pattern_crc[port] = 0;
        pattern_format[port] = 0;
        case (int'(step.address))
            // Every block of patches 4N to 4N + 3, eight records a frame
            PATTERN_RECORDS: begin
                for (int patch = 4 * port; patch < 4 * port + 4; patch++) begin
                    for (int bank = 0; bank < 12; bank++) begin
                        words.push_back(record_word(round_number, patch, bank));
                        if (words.size() == 8) begin
                            pattern_frame(port, words, 1'b0);
                            words.delete();
                        end
                    end
                end
            end
            // Four blocks of the open round and four records of a closed slot
            PATTERN_MIXED: begin
                for (int index = 0; index < 4; index++) begin
                    words.push_back(record_word(round_number, 8 * port + index, 3 * port + index % 3));
                    words.push_back(record_word(round_number + 1, 8 * port + 4 + index, 3 * port + index % 3));
                end
                pattern_frame(port, words, 1'b0);
            end
            PATTERN_SINGLE:
                pattern_frame(port, {record_word(round_number, int'(step.count), int'(step.mask))}, 1'b0);
            PATTERN_BAD_CRC: pattern_frame(port, {record_word('hFF, 31, 11)}, 1'b1);
            // Two record beats, then the frame lane low on a rising edge
            PATTERN_LENGTH_ERROR: begin
                pattern_beat(port, 17'h1_5A5A);
                pattern_beat(port, 17'h1_A5A5);
                pattern_beat(port, 17'h0_0000);
                pattern_beat(port, 17'h0_0000);
                pattern_format[port]++;
            end
            default: fail($sformatf("unknown pattern %0d", step.address));
        endcase
    endfunction

    // Send a pattern, counting its frames unless a flood may drop them
    function automatic void play(input int port, input longint repeats, input bit counted);
        pattern_repeat[port] = int'(repeats);
        pattern_request[port]++;
        if (counted) begin
            counter_events['h10 + 4 * port] += repeats * pattern_ok[port];
            counter_events['h11 + 4 * port] += repeats * pattern_crc[port];
            counter_events['h12 + 4 * port] += repeats * pattern_format[port];
        end
    endfunction

    // Flood again until every port has dropped the target. Each flood first fills the FIFO and
    // then drops about five frames of eight, so it sends twice what is missing and 64 more.
    function automatic void flood_next(input int thread, input longint target);
        longint least = flood_sent[0] - flood_passed[0];
        longint repeats;
        step_t saved [$];
        for (int port = 1; port < 4; port++)
            if (flood_sent[port] - flood_passed[port] < least) least = flood_sent[port] - flood_passed[port];
        if (least >= target) return;
        if (flood_chunks == FLOOD_CHUNKS) begin
            fail($sformatf("OVERFLOW_DROPS reached only %0d after %0d floods", least, FLOOD_CHUNKS));
            return;
        end
        flood_chunks++;
        repeats = 2 * (target - least) + 64;
        if (repeats > FLOOD_CHUNK) repeats = FLOOD_CHUNK;
        saved = saturation_steps[thread];
        saturation_steps[thread].delete();
        emit_flood(thread, int'(repeats));
        emit(thread, STEP_FLOOD, 0, 0, target);
        saturation_steps[thread] = {saturation_steps[thread], saved};
    endfunction

    // Split the frames of the last flood by the growth of FRAMES_OKN
    function automatic void flood_split(input int port, input logic [31:0] value);
        longint delta = longint'(16'(value[15:0] - flood_read[port]));
        if (delta > flood_repeats)
            fail($sformatf("FRAMES_OK%0d grew by %0d for %0d frames", port, delta, flood_repeats));
        flood_read[port] = value[15:0];
        flood_passed[port] += delta;
        counter_events['h10 + 4 * port] += delta;
        counter_events['h13 + 4 * port] += flood_repeats - delta;
        counter_events[ADDR_STALE] += delta;
        $display("%0.1f ns: port %0d: %0d frames flooded, %0d passed", $realtime, port, flood_sent[port],
                 flood_passed[port]);
    endfunction

    // Complete a register access of the program
    function automatic void finish_access(input step_t step, input logic [31:0] value);
        int address = int'(step.address);
        case (int'(step.op))
            STEP_WRITE: begin
                if (address == 'h000) timeout_now = int'(step.value[11:0]);
                if (address == 'h001) begin
                    for (int slot = 0; slot < 8; slot++) close_slot(slot);
                    for (int patch = 0; patch < 32; patch++) previous_valid[patch] = 1'b0;
                    round_next_now = int'(step.value[10:0]);
                end
                if (address >= 'h10 && address <= 'h24) counter_events[address] = 0;
            end
            STEP_CHECK: begin
                saturation_reads++;
                if (value !== counter_view(address))
                    fail($sformatf("%s read %08h after %0d events, expected %08h", counter_name(address), value,
                                   counter_events[address], counter_view(address)));
                else
                    $display("%0.1f ns: %s %04h after %0d events", $realtime, counter_name(address), value,
                             counter_events[address]);
            end
            STEP_FLOOD_READ: flood_split(int'(step.port), value);
            default: ;
        endcase
    endfunction

    function automatic void run_step(input int thread, input step_t step);
        case (int'(step.op))
            STEP_PATTERN: build_pattern(step);
            STEP_PLAY: play(int'(step.port), longint'(step.value), step.address[0]);
            STEP_EVENTS: counter_events[int'(step.address)] += longint'(step.value);
            STEP_FLOOD_START: begin
                flood_chunks = 0;
                for (int port = 0; port < 4; port++) begin
                    flood_sent[port] = 0;
                    flood_passed[port] = 0;
                    flood_read[port] = 16'h0000;
                end
            end
            STEP_FLOOD: flood_next(thread, longint'(step.value));
            STEP_FLOOD_CHUNK: begin
                flood_repeats = int'(step.value);
                for (int port = 0; port < 4; port++) begin
                    play(port, flood_repeats, 1'b0);
                    flood_sent[port] += flood_repeats;
                end
            end
            STEP_WRAP: begin
                for (int port = 0; port < 4; port++) begin
                    longint extra = longint'(step.value) - counter_events['h10 + 4 * port];
                    if (extra < 16) extra = 16;
                    play(port, extra, 1'b1);
                    counter_events[ADDR_STALE] += extra;
                end
            end
            STEP_MESSAGE: $display("%0.1f ns: saturation: %s", $realtime, saturation_messages[step.value]);
            default: fail($sformatf("unknown saturation step %0d", step.op));
        endcase
    endfunction

    // Run the steps, one interpreter for each thread. Verilator inlines every call of a task that
    // waits, so the program is a list of steps and each wait appears here once.
    for (genvar thread = 0; thread < 2; thread++) begin : g_saturation
        initial begin
            step_t step;
            logic [31:0] value;
            int waited;
            bit done = 1'b0;
            wait (saturation_started);
            while (!done) begin
                if (saturation_steps[thread].size() == 0) begin
                    fail($sformatf("saturation thread %0d ran out of steps", thread));
                    break;
                end
                step = saturation_steps[thread].pop_front();
                case (int'(step.op))
                    STEP_WRITE, STEP_CHECK, STEP_FLOOD_READ: begin
                        while (register_busy) @(posedge cfg_clk);
                        register_busy = 1'b1;
                        @(negedge cfg_clk);
                        reg_write = step.op == STEP_WRITE;
                        reg_addr = step.address;
                        reg_wdata = step.value[31:0];
                        reg_req = 1'b1;
                        waited = 0;
                        do begin
                            @(posedge cfg_clk);
                            waited++;
                        end while (!reg_ack && waited < 17);
                        if (!reg_ack)
                            fail($sformatf("register access to %04h not acknowledged in 17 cfg_clk cycles",
                                           step.address));
                        value = reg_rdata;
                        if (step.op != STEP_WRITE) begin
                            rdata_held = 1'b1;
                            rdata_value = value;
                        end
                        @(negedge cfg_clk);
                        reg_req = 1'b0;
                        waited = 0;
                        while (reg_ack === 1'b1 && waited < 40) begin
                            @(posedge cfg_clk);
                            waited++;
                        end
                        if (reg_ack === 1'b1)
                            fail($sformatf("reg_ack stays high after the access to %04h", step.address));
                        register_busy = 1'b0;
                        finish_access(step, value);
                    end
                    STEP_STROBES: begin
                        for (int index = 0; index < int'(step.count); index++) begin
                            @(negedge core_clk);
                            round_strobe = 1'b1;
                            open_round(step.port[0], step.mask);
                            @(negedge core_clk);
                            round_strobe = 1'b0;
                            repeat (int'(step.address) - 2) @(negedge core_clk);
                        end
                    end
                    STEP_WAIT_LANES: begin
                        for (int port = 0; port < 4; port++)
                            while (pattern_done[port] != pattern_request[port]) @(posedge core_clk);
                        repeat (int'(step.count)) @(posedge core_clk);
                    end
                    STEP_WAIT_RELEASES: begin
                        waited = 0;
                        while (releases_pending() && waited < 2000) begin
                            @(posedge core_clk);
                            waited++;
                        end
                        if (releases_pending())
                            fail("saturation program syndromes missing 2000 cycles after their release was due");
                        repeat (SETTLE_CYCLES) @(posedge core_clk);
                    end
                    STEP_SYNC: begin
                        saturation_syncs[thread]++;
                        while (saturation_syncs[0] != saturation_syncs[1]) @(posedge core_clk);
                    end
                    STEP_DONE: begin
                        saturation_threads_done++;
                        done = 1'b1;
                    end
                    default: run_step(thread, step);
                endcase
            end
        end
    end

    task automatic run_saturation(input int length);
        longint start_cycle;
        while (!regs_done) @(posedge cfg_clk);
        repeat (100) @(posedge core_clk);
        finish_phase(1'b0);
        saturation_active = 1'b1;
        start_cycle = core_cycle;
        for (int link = 0; link < 4; link++) ready_mode[link] = 1;
        for (int slot = 0; slot < 8; slot++) slot_open[slot] = 1'b0;
        for (int round_number = 0; round_number < 2048; round_number++) begin
            round_expected[round_number] = '0;
            round_complete[round_number] = '0;
            round_seen[round_number] = '0;
        end
        program_saturation(length);
        saturation_started = 1'b1;
        wait (saturation_threads_done == 2);
        $display("%0.1f ns: saturation program done in %0d cycles, %0d reads, %0d syndromes", $realtime,
                 core_cycle - start_cycle, saturation_reads, saturation_syndromes);
    endtask

    // End of the case
    task automatic finish_test();
        real figure;
        while (!regs_done) @(posedge cfg_clk);
        repeat (50) @(posedge core_clk);
        finish_phase(1'b0);
        for (int port = 0; port < 4; port++)
            if (!lanes_idle[port]) fail($sformatf("port %0d still has frames to send", port));
        $display("%0d syndromes checked, %0d with erased banks", syndromes_total, partial_total);
        if (due_count > 0) begin
            if (interval_count < 100) begin
                fail($sformatf("only %0d syndrome intervals measured", interval_count));
            end else begin
                figure = real'(interval_sum) / real'(interval_count);
                $display("FIGURE syndrome_interval_cycles %0.3f", figure);
                $display("%0d intervals measured", interval_count);
                if (figure > 2.0) fail($sformatf("syndrome interval %0.3f cycles is over 2.0", figure));
            end
        end
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish(0);
    endtask

endmodule
