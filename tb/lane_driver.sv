// Receive lane driver

`timescale 1ns / 1ps

module lane_driver #(
    parameter int PORT = 0
) (
    input  logic        rx_clk,
    input  int          quarter_ps,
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
    string       test;
    logic        next_rising;
    logic [47:0] start_ps;

    initial begin
        rx_data = '0;
        rx_frame = 1'b0;
        idle = 1'b0;
        if (!$value$plusargs("test=%s", test)) test = "workload";

        // Load this port's bursts
        $readmemh($sformatf("tests/cases/%s/sizes.hex", test), sizes);
        $readmemh($sformatf("tests/cases/%s/bursts%0d.hex", test, PORT), bursts);
        $readmemh($sformatf("tests/cases/%s/beats%0d.hex", test, PORT), beats);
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
        if (remaining > 0) begin
            {rx_frame, rx_data} <= beats[beat_index];
            beat_index++;
            remaining--;
        end else begin
            rx_frame <= 1'b0;
            rx_data <= 16'($urandom);
        end
        idle <= (remaining == 0 && burst_index >= burst_count);
    end

endmodule
