// Receive lane driver

`timescale 1ns / 1ps

module lane_driver #(
    parameter int PORT = 0,
    parameter int PATTERN_BEATS = 256
) (
    input  logic        rx_clk,
    input  int          quarter_ps,
    input  logic [16:0] pattern [PATTERN_BEATS],
    input  int          pattern_length,
    input  int          pattern_repeat,
    input  int          pattern_request,
    output int          pattern_done,
    output logic [15:0] rx_data,
    output logic        rx_frame,
    output logic        idle
);

    localparam logic [47:0] CHAINED = '1;

    logic [95:0] bursts [0:4095];
    logic [16:0] beats  [0:131071];
    logic [31:0] sizes  [0:15];

    int          burst_count;
    int          burst_index;
    int          beat_index;
    int          remaining;
    int          pattern_index;
    int          pattern_left;
    string       test;
    string       cases;
    logic        next_rising;
    logic [47:0] start_ps;

    initial begin
        rx_data = '0;
        rx_frame = 1'b0;
        idle = 1'b0;
        pattern_done = 0;
        pattern_index = 0;
        pattern_left = 0;
        if (!$value$plusargs("test=%s", test)) test = "workload";
        if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";

        // Load this port's bursts
        $readmemh($sformatf("%s/%s/sizes.hex", cases, test), sizes);
        $readmemh($sformatf("%s/%s/bursts%0d.hex", cases, test, PORT), bursts);
        $readmemh($sformatf("%s/%s/beats%0d.hex", cases, test, PORT), beats);
        burst_count = int'(sizes[2 * PORT]);
        burst_index = 0;
        remaining = 0;
    end

    // Drive each beat at the edge before it. The nonblocking assignments let the capture flops
    // take the previous beat, and no event falls between edges.
    always @(rx_clk) begin
        next_rising = (rx_clk == 1'b0);
        if (remaining == 0 && next_rising && burst_index < burst_count) begin
            start_ps = bursts[burst_index][95:48];
            if (start_ps == CHAINED || $realtime * 1000.0 + 2 * quarter_ps >= real'(start_ps)) begin
                beat_index = int'(bursts[burst_index][47:24]);
                remaining = int'(bursts[burst_index][23:0]);
                burst_index++;
            end
        end

        // Start a requested pattern once the case's bursts are sent
        if (remaining == 0 && pattern_left == 0 && next_rising && burst_index >= burst_count
                && pattern_done != pattern_request) begin
            pattern_index = 0;
            pattern_left = pattern_length * pattern_repeat;
            if (pattern_left == 0) pattern_done = pattern_request;
        end

        if (remaining > 0) begin
            {rx_frame, rx_data} <= beats[beat_index];
            beat_index++;
            remaining--;
        end else if (pattern_left > 0) begin
            {rx_frame, rx_data} <= pattern[pattern_index];
            pattern_index = (pattern_index + 1 == pattern_length) ? 0 : pattern_index + 1;
            pattern_left--;
            if (pattern_left == 0) pattern_done = pattern_request;
        end else begin
            rx_frame <= 1'b0;
            rx_data <= 16'($urandom);
        end
        idle <= (remaining == 0 && burst_index >= burst_count && pattern_left == 0
                 && pattern_done == pattern_request);
    end

endmodule
