// Decoder link output
module link_output (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          reserve,
  input  logic          beat_valid,
  input  logic [103:0]  beat,
  input  logic          dec_ready,
  output logic          dec_valid,
  output logic [103:0]  dec_data,
  output logic          room
);

  logic [2:0][103:0]  skid;
  logic [2:0]         skid_clk;
  logic [1:0]         skid_count;
  logic [1:0]         write_index;
  logic [1:0]         read_index;
  logic [2:0]         credit;
  logic               leave;
  logic               skid_empty;
  logic               take_beat;
  logic               refill;
  logic               push;
  logic               output_load;
  logic               output_clk;

  // Hand a beat straight to the output register when nothing waits ahead of it
  assign leave = dec_valid && dec_ready;
  assign skid_empty = skid_count == 2'd0;
  assign take_beat = beat_valid && skid_empty && (!dec_valid || leave);
  assign refill = leave && !skid_empty;
  assign push = beat_valid && !take_beat;
  assign output_load = take_beat || refill;

  // Load the output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Take the data from the skid head whenever one is waiting, so that dec_ready only
  // reaches the clock-gate enable and not the select of every data bit
  always_ff @(posedge output_clk) begin
    dec_data <= skid_empty ? beat : skid[read_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= output_load || (dec_valid && !leave);
    end
  end

  // Write the skid buffer
  for (genvar i = 0; i < 3; i++) begin : g_skid
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (push && write_index == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[i])
    );

    always_ff @(posedge skid_clk[i]) begin
      skid[i] <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      skid_count <= skid_count + 2'(push) - 2'(refill);
      if (push) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
      if (refill) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
    end
  end

  // Take a credit for each pick, one cycle after it, and return it when the beat leaves.
  // Four credits cover the output register and the three skid entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'd4;
    end else begin
      credit <= credit - 3'(reserve) + 3'(leave);
    end
  end

  assign room = credit > 3'(reserve);

  // Check that the skid buffer does not overflow and that no pick comes without a credit
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !refill && skid_count == 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n) !(reserve && credit == 3'd0));

endmodule
