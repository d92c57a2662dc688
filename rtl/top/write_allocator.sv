// Write allocator
module write_allocator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              write_slot,
  input  logic [3:0][11:0]  request,
  output logic [3:0][11:0]  grant,
  output logic [11:0][3:0]  bank_select
);

  logic [11:0][3:0] asking;
  logic [11:0][3:0] offer;
  logic [3:0][11:0] offered;
  logic [3:0][11:0] accept;
  logic [11:0][1:0] bank_last;
  logic [3:0][3:0]  port_last;

  function automatic logic [3:0] first_after4(input logic [3:0] bits, input logic [1:0] last);
    logic [3:0] upper;
    upper = bits & (4'b1110 << last);
    if (upper != 4'd0) begin
      return upper & ~(upper - 4'd1);
    end
    return bits & ~(bits - 4'd1);
  endfunction

  function automatic logic [11:0] lowest12(input logic [11:0] bits);
    logic [11:0] below;
    below = bits << 1;
    for (int step = 1; step < 12; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [11:0] first_after12(input logic [11:0] bits, input logic [3:0] last);
    logic [11:0] upper;
    upper = bits & (12'hffe << last);
    if (upper != 12'd0) begin
      return lowest12(upper);
    end
    return lowest12(bits);
  endfunction

  // Offer each bank to one requesting port
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      for (int q = 0; q < 4; q++) begin
        asking[b][q] = request[q][b];
      end
      offer[b] = first_after4(asking[b], bank_last[b]);
    end
  end

  // Accept one offered bank at each port
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 12; b++) begin
        offered[q][b] = offer[b][q];
      end
      accept[q] = first_after12(offered[q], port_last[q]);
    end
  end

  // Drive the grant for one cycle and hold it as the crossbar select for the write slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      bank_select <= '0;
    end else begin
      grant <= accept & {4{{12{write_slot}}}};
      for (int b = 0; b < 12; b++) begin
        for (int q = 0; q < 4; q++) begin
          bank_select[b][q] <= grant[q][b];
        end
      end
    end
  end

  // Move the round-robin pointers past each grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_last <= '0;
      port_last <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        for (int b = 0; b < 12; b++) begin
          if (grant[q][b]) begin
            bank_last[b] <= 2'(q);
            port_last[q] <= 4'(b);
          end
        end
      end
    end
  end

  // Check that a request is not granted in the cycle its previous grant is being taken
  for (genvar q = 0; q < 4; q++) begin : g_port_check
    assert property (@(posedge clk) disable iff (!rst_n) (accept[q] & grant[q] & {12{write_slot}}) == 12'd0);
    assert property (@(posedge clk) disable iff (!rst_n) (grant[q] & (grant[q] - 12'd1)) == 12'd0);
  end

  // Check one grant per bank
  for (genvar b = 0; b < 12; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n) (bank_select[b] & (bank_select[b] - 4'd1)) == 4'd0);
  end

endmodule
