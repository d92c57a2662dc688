// Reset X check testbench

`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real CORE_PERIOD = 1.0;
    localparam real RX_PERIOD = 1.0;
    localparam real CFG_PERIOD = 8.0;
    localparam real FALL_NS = 20.3;
    localparam int CORE_RESET_CYCLES = 16;
    localparam int RX_RESET_CYCLES = 16;
    localparam int CFG_RESET_CYCLES = 8;
    localparam int CORE_ACTED_CYCLES = 6;
    localparam int CFG_ACTED_CYCLES = 4;
    localparam real RUN_AFTER_NS = 400.0;

    // Clocks, each started at the phase that the run gives it
    logic       core_clk = 1'b0;
    logic       cfg_clk = 1'b0;
    logic [3:0] rx_clk = '0;

    initial begin
        int phase_ps = 0;

        void'($value$plusargs("core_phase_ps=%d", phase_ps));
        #(phase_ps / 1000.0);
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        int phase_ps = 3100;

        void'($value$plusargs("cfg_phase_ps=%d", phase_ps));
        #(phase_ps / 1000.0);
        forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
    end

    // Space the ports a quarter period apart
    for (genvar port = 0; port < 4; port++) begin : g_rx_clock
        initial begin
            int phase_ps = 130;

            void'($value$plusargs("rx_phase_ps=%d", phase_ps));
            #((phase_ps + 240 * port) / 1000.0);
            forever #(RX_PERIOD / 2) rx_clk[port] = ~rx_clk[port];
        end
    end

    // Start with the resets released, so that each domain first runs from its unknown state
    logic       core_rst_n = 1'b1;
    logic       cfg_rst_n = 1'b1;
    logic [3:0] rx_rst_n = '1;

    // Outputs
    logic [103:0] dec_data [4];
    logic [3:0]   dec_valid;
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
        .rx_data0     (16'h0000),
        .rx_data1     (16'h0000),
        .rx_data2     (16'h0000),
        .rx_data3     (16'h0000),
        .rx_frame0    (1'b0),
        .rx_frame1    (1'b0),
        .rx_frame2    (1'b0),
        .rx_frame3    (1'b0),
        .cfg_clk      (cfg_clk),
        .cfg_rst_n    (cfg_rst_n),
        .round_strobe (1'b0),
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
        .reg_req      (1'b0),
        .reg_write    (1'b0),
        .reg_addr     (16'h0000),
        .reg_wdata    (32'h0),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (10'b0),
        .scan_out     (scan_out)
    );

    // Assert all resets together, and release each after its minimum length
    localparam real CORE_RELEASE = FALL_NS + CORE_RESET_CYCLES * CORE_PERIOD;
    localparam real RX_RELEASE = FALL_NS + RX_RESET_CYCLES * RX_PERIOD;
    localparam real CFG_RELEASE = FALL_NS + CFG_RESET_CYCLES * CFG_PERIOD;
    localparam real LAST_RELEASE = CORE_RELEASE > RX_RELEASE ? (CORE_RELEASE > CFG_RELEASE ? CORE_RELEASE : CFG_RELEASE)
                                                             : (RX_RELEASE > CFG_RELEASE ? RX_RELEASE : CFG_RELEASE);
    localparam real RUN_END = LAST_RELEASE + RUN_AFTER_NS;
    localparam real CORE_CHECK_FROM = FALL_NS + CORE_ACTED_CYCLES * CORE_PERIOD;
    localparam real CFG_CHECK_FROM = FALL_NS + CFG_ACTED_CYCLES * CFG_PERIOD;

    initial begin
        #(FALL_NS);
        core_rst_n = 1'b0;
        rx_rst_n = '0;
        cfg_rst_n = 1'b0;
        $display("reset_xcheck: all resets asserted at %0.1f ns", $realtime);
        fork
            begin
                #(CORE_RELEASE - FALL_NS);
                core_rst_n = 1'b1;
                $display("reset_xcheck: core_rst_n released at %0.1f ns", $realtime);
            end
            begin
                #(RX_RELEASE - FALL_NS);
                rx_rst_n = '1;
                $display("reset_xcheck: rx_rst_n0-3 released at %0.1f ns", $realtime);
            end
            begin
                #(CFG_RELEASE - FALL_NS);
                cfg_rst_n = 1'b1;
                $display("reset_xcheck: cfg_rst_n released at %0.1f ns", $realtime);
            end
        join
    end

    // Record the unknown start, without which the check below would prove nothing
    initial begin
        int start_unknown = 0;

        #(FALL_NS - 0.05);
        for (int link = 0; link < 4; link++) begin
            if ($isunknown(dec_valid[link])) start_unknown++;
        end
        if ($isunknown(reg_ack)) start_unknown++;
        $display("XCHECK start %0d", start_unknown);
    end

    // Sample the outputs in the middle of each cycle, from the time their reset has reached the
    // output flops (synchronizer, output flop and a cycle of phase, with one to spare) to the end
    int     core_samples = 0;
    int     cfg_samples = 0;
    int     valid_unknown [4] = '{0, 0, 0, 0};
    int     ack_unknown = 0;
    logic [103:0] data_ever [4];
    logic [31:0]  rdata_ever = '0;
    logic [9:0]   scan_ever = '0;

    initial begin
        for (int link = 0; link < 4; link++) data_ever[link] = '0;
    end

    always @(negedge core_clk) begin
        if ($realtime > CORE_CHECK_FROM && $realtime < RUN_END) begin
            core_samples++;
            for (int link = 0; link < 4; link++) begin
                if ($isunknown(dec_valid[link])) valid_unknown[link]++;
                for (int bit_index = 0; bit_index < 104; bit_index++) begin
                    if ($isunknown(dec_data[link][bit_index])) data_ever[link][bit_index] = 1'b1;
                end
            end
            for (int bit_index = 0; bit_index < 10; bit_index++) begin
                if ($isunknown(scan_out[bit_index])) scan_ever[bit_index] = 1'b1;
            end
        end
    end

    always @(negedge cfg_clk) begin
        if ($realtime > CFG_CHECK_FROM && $realtime < RUN_END) begin
            cfg_samples++;
            if ($isunknown(reg_ack)) ack_unknown++;
            for (int bit_index = 0; bit_index < 32; bit_index++) begin
                if ($isunknown(reg_rdata[bit_index])) rdata_ever[bit_index] = 1'b1;
            end
        end
    end

    // Count unknown ports and bits
    function automatic int ones(input logic [103:0] bits);
        int count = 0;
        for (int bit_index = 0; bit_index < 104; bit_index++) begin
            if (bits[bit_index] === 1'b1) count++;
        end
        return count;
    endfunction

    initial begin
        int control_unknown;
        int data_unknown;
        int data_unknown_end;
        logic [103:0] end_bits;

        #(RUN_END);
        control_unknown = 0;
        for (int link = 0; link < 4; link++) begin
            $display("RESULT dec_valid%0d unknown in %0d of %0d core samples, now %b", link,
                     valid_unknown[link], core_samples, dec_valid[link]);
            if (valid_unknown[link] > 0) control_unknown++;
        end
        $display("RESULT reg_ack unknown in %0d of %0d cfg samples, now %b", ack_unknown, cfg_samples,
                 reg_ack);
        if (ack_unknown > 0) control_unknown++;

        data_unknown = 0;
        data_unknown_end = 0;
        for (int link = 0; link < 4; link++) begin
            end_bits = '0;
            for (int bit_index = 0; bit_index < 104; bit_index++) begin
                end_bits[bit_index] = $isunknown(dec_data[link][bit_index]);
            end
            $display("RESULT dec_data%0d bits unknown: %0d at some sample, %0d at the end", link,
                     ones(data_ever[link]), ones(end_bits));
            data_unknown += ones(data_ever[link]);
            data_unknown_end += ones(end_bits);
        end
        end_bits = '0;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            end_bits[bit_index] = $isunknown(reg_rdata[bit_index]);
        end
        $display("RESULT reg_rdata bits unknown: %0d at some sample, %0d at the end",
                 ones({72'b0, rdata_ever}), ones(end_bits));
        data_unknown += ones({72'b0, rdata_ever});
        data_unknown_end += ones(end_bits);
        end_bits = '0;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            end_bits[bit_index] = $isunknown(scan_out[bit_index]);
        end
        $display("RESULT scan_out bits unknown: %0d at some sample, %0d at the end",
                 ones({94'b0, scan_ever}), ones(end_bits));
        data_unknown += ones({94'b0, scan_ever});
        data_unknown_end += ones(end_bits);

        $display("XCHECK control %0d", control_unknown);
        $display("XCHECK data %0d %0d", data_unknown, data_unknown_end);
        $finish;
    end

endmodule
