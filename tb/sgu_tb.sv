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

    for (genvar port = 0; port < 4; port++) begin : g_lanes
        lane_driver #(.PORT(port)) u_driver (
            .rx_clk    (rx_clk[port]),
            .quarter_ps(rx_quarter_ps[port]),
            .rx_data   (rx_data[port]),
            .rx_frame  (rx_frame[port]),
            .idle      (lanes_idle[port])
        );
    end

    // Case files
    string        test;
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

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) $display("ERROR %0.1f ns: %s", $realtime, message);
        if (errors == 60) begin
            $display("BENCH FAIL (too many errors)");
            $finish(0);
        end
    endtask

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
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
        void'($urandom(seed));
        $readmemh($sformatf("tests/cases/%s/sizes.hex", test), sizes);
        $readmemh($sformatf("tests/cases/%s/clocks.hex", test), clock_file);
        control_count = int'(sizes[8]);
        reg_count = int'(sizes[9]);
        expect_count = int'(sizes[10]);
        due_count = int'(sizes[11]);
        if (control_count == 0 || control_count > MAX_CONTROL || reg_count > MAX_REGS
                || expect_count > MAX_EXPECT) begin
            $display("BENCH FAIL case %s is missing or too large", test);
            $finish(0);
        end
        $readmemh($sformatf("tests/cases/%s/control.hex", test), control);
        if (reg_count > 0) $readmemh($sformatf("tests/cases/%s/regs.hex", test), regs);
        if (expect_count > 0) $readmemh($sformatf("tests/cases/%s/expect.hex", test), expect_entries);
        if (due_count > 0) $readmemh($sformatf("tests/cases/%s/due.hex", test), due);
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

    for (genvar port = 0; port < 4; port++) begin : g_rx_clocks
        initial begin
            real phase_ns;
            #0.001;
            phase_ns = real'(rx_phase_ps[port]) / 1000.0;
            $display("rx_clk%0d: period %0d ps, phase %0.3f ns", port, rx_period_ps[port], phase_ns);
            #(phase_ns);
            forever #(real'(rx_period_ps[port]) / 2000.0) rx_clk[port] = ~rx_clk[port];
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
