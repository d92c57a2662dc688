// Lane capture
module rx_capture (
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic [15:0] rx_data,
  input  logic        rx_frame,
  output logic [31:0] word,
  output logic [1:0]  word_frame
);

  logic [16:0] lane;
  logic [16:0] rise_delayed;
  logic [16:0] fall_delayed;
  logic [16:0] rise_q;
  logic [16:0] fall_q;

  assign lane = {rx_frame, rx_data};

  // Delay lines, one per capture flop
  for (genvar k = 0; k < 17; k++) begin : g_lane
    lane_delay u_rise_delay (
      .din  (lane[k]),
      .dout (rise_delayed[k])
    );

    lane_delay u_fall_delay (
      .din  (lane[k]),
      .dout (fall_delayed[k])
    );
  end

  // The capture flops have no reset, so that nothing but the delay line sits
  // in front of D. Their contents are ignored until the lanes are opened.
  always_ff @(posedge rx_clk) begin
    rise_q <= rise_delayed;
  end

  always_ff @(negedge rx_clk) begin
    fall_q <= fall_delayed;
  end

  // Pair each rising beat with the falling beat after it
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      word <= '0;
      word_frame <= '0;
    end else begin
      word <= {rise_q[15:0], fall_q[15:0]};
      word_frame <= {rise_q[16], fall_q[16]};
    end
  end

endmodule
