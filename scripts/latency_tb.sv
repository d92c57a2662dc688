// FIFO-output-to-link latency testbench

`timescale 1ns / 1ps

module latency_tb;

    localparam real CORE_PERIOD = 1.0;
    localparam real RX_PERIOD = 1.0;
    localparam real CFG_PERIOD = 8.0;
    localparam int ROUNDS = 12;
    localparam int MAX_CYCLES = 20000;
    localparam logic [15:0] ADDR_TIMEOUT = 16'h000;
    localparam logic [15:0] ADDR_PARTIAL_RELEASES = 16'h023;

    // Clocks
    logic       core_clk = 1'b0;
    logic       cfg_clk = 1'b0;
    logic [3:0] rx_clk = '0;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

    // Give each port a separate phase against core_clk, shifted by the run offset
    int rx_phase_ps = 0;

    initial void'($value$plusargs("rx_phase_ps=%d", rx_phase_ps));

    for (genvar port = 0; port < 4; port++) begin : g_rx_clock
        initial begin
            #0.001;
            #(0.11 + 0.23 * port + rx_phase_ps / 1000.0);
            forever #(RX_PERIOD / 2) rx_clk[port] = ~rx_clk[port];
        end
    end

    logic         core_rst_n = 1'b0;
    logic         cfg_rst_n = 1'b0;
    logic [3:0]   rx_rst_n = '0;
    logic [15:0]  rx_data [4];
    logic [3:0]   rx_frame;
    logic         round_strobe = 1'b0;
    logic [3:0]   dec_valid;
    logic [103:0] dec_data [4];
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [9:0]   scan_out;

    sgu_top dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .rx_clk0      (rx_clk[0]),
        .rx_clk1      (rx_clk[1]),
        .rx_clk2      (rx_clk[2]),
        .rx_clk3      (rx_clk[3]),
        .rx_rst_n0    (rx_rst_n[0]),
        .rx_rst_n1    (rx_rst_n[1]),
        .rx_rst_n2    (rx_rst_n[2]),
        .rx_rst_n3    (rx_rst_n[3]),
        .rx_data0     (rx_data[0]),
        .rx_data1     (rx_data[1]),
        .rx_data2     (rx_data[2]),
        .rx_data3     (rx_data[3]),
        .rx_frame0    (rx_frame[0]),
        .rx_frame1    (rx_frame[1]),
        .rx_frame2    (rx_frame[2]),
        .rx_frame3    (rx_frame[3]),
        .cfg_clk      (cfg_clk),
        .cfg_rst_n    (cfg_rst_n),
        .round_strobe (round_strobe),
        .dec_valid0   (dec_valid[0]),
        .dec_valid1   (dec_valid[1]),
        .dec_valid2   (dec_valid[2]),
        .dec_valid3   (dec_valid[3]),
        .dec_data0    (dec_data[0]),
        .dec_data1    (dec_data[1]),
        .dec_data2    (dec_data[2]),
        .dec_data3    (dec_data[3]),
        .dec_ready0   (1'b1),
        .dec_ready1   (1'b1),
        .dec_ready2   (1'b1),
        .dec_ready3   (1'b1),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (10'b0),
        .scan_out     (scan_out)
    );

    // Send the queued beats of each port, starting each frame on a rising edge
    logic [16:0] beat_queue [4][$];

    for (genvar port = 0; port < 4; port++) begin : g_lane
        initial begin
            bit busy;
            bit next_rising;

            busy = 1'b0;
            rx_data[port] = '0;
            rx_frame[port] = 1'b0;
            forever begin
                @(rx_clk[port]);
                next_rising = (rx_clk[port] == 1'b0);
                #(RX_PERIOD / 4);
                if (!busy && next_rising && beat_queue[port].size() > 0) busy = 1'b1;
                if (busy) begin
                    {rx_frame[port], rx_data[port]} = beat_queue[port].pop_front();
                    if (beat_queue[port].size() == 0) busy = 1'b0;
                end else begin
                    rx_frame[port] = 1'b0;
                    rx_data[port] = '0;
                end
            end
        end
    end

    function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [15:0] beat);
        logic feedback;
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
            feedback = crc[15] ^ beat[bit_index];
            crc = {crc[14:0], 1'b0};
            if (feedback) crc = crc ^ 16'h1021;
        end
        return crc;
    endfunction

    function automatic logic [63:0] make_record(input int round_number, input int patch, input int bank);
        logic [63:0] record;
        record = '0;
        record[63:56] = 8'(round_number);
        record[55:51] = 5'(patch);
        record[50] = bank >= 6;
        record[49:47] = 3'(bank % 6);
        record[23:0] = 24'($urandom);
        return record;
    endfunction

    // Queue a frame of records, its CRC beat and the idle beat after it
    task automatic send_frame(input int port, input logic [63:0] records [$]);
        logic [15:0] crc;
        logic [15:0] beat;

        crc = 16'hFFFF;
        foreach (records[index]) begin
            for (int part = 3; part >= 0; part--) begin
                beat = records[index][16 * part +: 16];
                crc = crc_step(crc, beat);
                beat_queue[port].push_back({1'b1, beat});
            end
        end
        beat_queue[port].push_back({1'b0, crc});
        beat_queue[port].push_back(17'h0);
    endtask

    // Queue records as frames of 1 to 8 records
    task automatic send_records(input int port, input logic [63:0] records [$]);
        logic [63:0] frame [$];
        int size;

        while (records.size() > 0) begin
            size = 1 + int'($urandom_range(7));
            frame = {};
            while (size > 0 && records.size() > 0) begin
                frame.push_back(records.pop_front());
                size--;
            end
            send_frame(port, frame);
        end
    endtask

    task automatic shuffle(inout logic [63:0] records [$]);
        logic [63:0] swap;
        int other;
        for (int index = records.size() - 1; index > 0; index--) begin
            other = int'($urandom_range(index));
            swap = records[index];
            records[index] = records[other];
            records[other] = swap;
        end
    endtask

    // Give port q banks 3q to 3q+2 alone, to keep two ports from meeting on a bank. Port r mod 4
    // completes round r in one of its banks.
    function automatic int completing_port(input int round_number);
        return round_number % 4;
    endfunction

    function automatic int completing_bank(input int round_number);
        return 3 * completing_port(round_number) + (round_number / 4) % 3;
    endfunction

    // Send the records of one round ahead of the completing bank
    task automatic send_bulk(input int port, input int round_number);
        logic [63:0] records [$];
        for (int bank = 3 * port; bank < 3 * port + 3; bank++) begin
            if (bank == completing_bank(round_number)) continue;
            for (int patch = 0; patch < 32; patch++) records.push_back(make_record(round_number, patch, bank));
        end
        shuffle(records);
        send_records(port, records);
    endtask

    task automatic send_completing(input int round_number);
        logic [63:0] records [$];
        for (int patch = 0; patch < 32; patch++) begin
            records.push_back(make_record(round_number, patch, completing_bank(round_number)));
        end
        shuffle(records);
        send_records(completing_port(round_number), records);
    endtask

    task automatic wait_lanes(input int port);
        while (beat_queue[port].size() > 0) @(posedge rx_clk[port]);
    endtask

    task automatic strobe();
        @(negedge core_clk);
        round_strobe = 1'b1;
        @(negedge core_clk);
        round_strobe = 1'b0;
    endtask

    task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   output logic [31:0] value);
        @(posedge cfg_clk);
        reg_write <= write;
        reg_addr <= address;
        reg_wdata <= data;
        reg_req <= 1'b1;
        do @(posedge cfg_clk); while (!reg_ack);
        value = reg_rdata;
        reg_req <= 1'b0;
        do @(posedge cfg_clk); while (reg_ack);
    endtask

    // Watch the FIFO output register of each port and the writes that leave each port
    logic [3:0]  fifo_valid;
    logic [3:0]  fifo_bank [4];
    logic [36:0] fifo_data [4];

    assign fifo_valid[0] = dut.u_port0.u_fifo_read.out_valid;
    assign fifo_valid[1] = dut.u_port1.u_fifo_read.out_valid;
    assign fifo_valid[2] = dut.u_port2.u_fifo_read.out_valid;
    assign fifo_valid[3] = dut.u_port3.u_fifo_read.out_valid;
    assign fifo_bank[0] = dut.u_port0.u_fifo_read.out_bank;
    assign fifo_bank[1] = dut.u_port1.u_fifo_read.out_bank;
    assign fifo_bank[2] = dut.u_port2.u_fifo_read.out_bank;
    assign fifo_bank[3] = dut.u_port3.u_fifo_read.out_bank;
    assign fifo_data[0] = dut.u_port0.u_fifo_read.push_data;
    assign fifo_data[1] = dut.u_port1.u_fifo_read.push_data;
    assign fifo_data[2] = dut.u_port2.u_fifo_read.push_data;
    assign fifo_data[3] = dut.u_port3.u_fifo_read.push_data;

    int          cycle = 0;
    logic [3:0]  fifo_valid_before = '0;
    int          entry_cycle [int];
    int          entry_port [int];
    logic [3:0]  port_writes [MAX_CYCLES];
    int          appear_cycle [int];
    int          histogram [int];
    int          measured = 0;
    int          partial = 0;
    int          unmatched = 0;
    int          link_mismatch = 0;
    int          with_other_writes = 0;
    int          latency_max = 0;

    function automatic int record_key(input int tag, input int patch, input int bank);
        return (tag << 9) | (patch << 4) | bank;
    endfunction

    always @(posedge core_clk) cycle <= cycle + 1;

    // Sample in the middle of each cycle
    always @(negedge core_clk) begin
        int key;

        if (cycle < MAX_CYCLES) port_writes[cycle] = dut.wq_valid;

        // A record enters the output register only after a cycle with the register empty
        for (int port = 0; port < 4; port++) begin
            if (fifo_valid[port] && !fifo_valid_before[port]) begin
                key = record_key(int'(fifo_data[port][36:29]), int'(fifo_data[port][28:24]), int'(fifo_bank[port]));
                entry_cycle[key] = cycle;
                entry_port[key] = port;
            end
        end
        fifo_valid_before = fifo_valid;
        for (int link = 0; link < 4; link++) begin
            if (dec_valid[link]) note_beat(link, dec_data[link]);
        end
    end

    // Match a link beat with the last of its records to reach a FIFO output register
    task automatic note_beat(input int link, input logic [103:0] beat);
        int patch;
        int round_number;
        int key;
        int last;
        int last_port;
        int latency;
        int bank_key;
        logic [3:0] others;

        patch = int'(beat[103:99]);
        round_number = int'(beat[98:88]);
        key = (round_number << 5) | patch;
        if (beat[24] || beat[53] || beat[82]) begin
            if (link == 0) partial++;
            return;
        end

        // Links 1 to 3 only confirm that the beats of a syndrome enter together
        if (link != 0) begin
            if (!appear_cycle.exists(key) || appear_cycle[key] != cycle) link_mismatch++;
            return;
        end
        appear_cycle[key] = cycle;

        last = -1;
        last_port = -1;
        for (int bank = 0; bank < 12; bank++) begin
            bank_key = record_key(round_number % 256, patch, bank);
            if (!entry_cycle.exists(bank_key)) begin
                unmatched++;
                return;
            end
            if (entry_cycle[bank_key] > last) begin
                last = entry_cycle[bank_key];
                last_port = entry_port[bank_key];
            end
        end
        latency = cycle - last;
        measured++;
        if (histogram.exists(latency)) histogram[latency]++;
        else histogram[latency] = 1;
        if (latency > latency_max) latency_max = latency;

        // Count writes of other ports between the record and the link (R1 of the design review)
        others = '0;
        for (int step = last + 1; step < cycle && step < MAX_CYCLES; step++) others |= port_writes[step];
        others[last_port] = 1'b0;
        if (others != 4'd0) with_other_writes++;
        if (latency > 8) begin
            $display("LATE patch %0d round %0d: record of port %0d in the FIFO output register at cycle %0d, dec_valid at %0d (%0d cycles)",
                     patch, round_number, last_port, last, cycle, latency);
        end
    endtask

    // Run the rounds
    initial begin
        logic [31:0] value;
        int expected;

        if ($test$plusargs("seed")) begin
            int seed;
            void'($value$plusargs("seed=%d", seed));
            void'($urandom(seed));
        end

        // Hold all resets well past their minimum length
        #40;
        core_rst_n = 1'b1;
        rx_rst_n = '1;
        cfg_rst_n = 1'b1;
        #100;

        // Keep rounds from timing out while they wait for the completing bank
        register_access(1'b1, ADDR_TIMEOUT, 32'd4000, value);
        $display("latency_tb: %0d rounds, rx clocks shifted by %0d ps, round r completed by port r mod 4", ROUNDS,
                 rx_phase_ps);

        strobe();
        for (int port = 0; port < 4; port++) send_bulk(port, 0);
        for (int port = 0; port < 4; port++) wait_lanes(port);
        #100;

        // Complete round r on one port while the others stream round r+1 to their banks
        for (int round_number = 0; round_number < ROUNDS; round_number++) begin
            if (round_number + 1 < ROUNDS) strobe();
            #20;
            send_completing(round_number);
            if (round_number + 1 < ROUNDS) begin
                for (int port = 0; port < 4; port++) begin
                    if (port != completing_port(round_number)) send_bulk(port, round_number + 1);
                end
            end
            wait_lanes(completing_port(round_number));
            #20;
            if (round_number + 1 < ROUNDS) send_bulk(completing_port(round_number), round_number + 1);
            for (int port = 0; port < 4; port++) wait_lanes(port);
            #100;
            $display("latency_tb: round %0d sent, %0d syndromes measured at %0d ns", round_number, measured,
                     int'($realtime));
        end
        #200;

        // Report
        register_access(1'b0, ADDR_PARTIAL_RELEASES, 32'd0, value);
        $display("LATENCY partial_releases_counted %0d", value);
        expected = 32 * ROUNDS;
        $display("LATENCY measured %0d expected %0d", measured, expected);
        $display("LATENCY partial %0d unmatched %0d link_mismatch %0d", partial, unmatched, link_mismatch);
        $display("LATENCY other_port_writes %0d", with_other_writes);
        foreach (histogram[latency]) $display("LATENCY cycles %0d syndromes %0d", latency, histogram[latency]);
        $display("LATENCY max %0d", latency_max);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(MAX_CYCLES * CORE_PERIOD);
        $display("LATENCY watchdog at %0d ns", int'($realtime));
        $finish;
    end

endmodule
