// Shard crossbar
module shard_crossbar (
  input  logic               clk,
  input  logic [23:0]        shard_table,
  input  logic [4:0]         syndrome_patch,
  input  logic [10:0]        syndrome_round,
  input  logic               syndrome_first,
  input  logic [11:0]        syndrome_erased,
  input  logic [11:0][11:0]  syndrome_events,
  input  logic [11:0][11:0]  syndrome_flags,
  output logic [3:0][103:0]  beat
);

  logic [3:0][11:0]       member;
  logic [3:0][11:0]       first_bank;
  logic [3:0][11:0]       last_bank;
  logic [3:0][2:0][11:0]  order;
  logic [3:0][2:0][9:0]   select;
  logic [3:0][2:0][28:0]  field;

  function automatic logic [11:0] lowest12(input logic [11:0] bits);
    logic [11:0] below;
    below = bits << 1;
    for (int step = 1; step < 12; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [11:0] highest12(input logic [11:0] bits);
    logic [11:0] above;
    above = bits >> 1;
    for (int step = 1; step < 12; step = step * 2) begin
      above = above | (above >> step);
    end
    return bits & ~above;
  endfunction

  // Order the three banks of each tile. The middle bank is whatever is left, because
  // the table register only holds tables with three banks a tile.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int b = 0; b < 12; b++) begin
        member[t][b] = shard_table[2*b +: 2] == 2'(t);
      end
      first_bank[t] = lowest12(member[t]);
      last_bank[t] = highest12(member[t]);
      order[t][0] = first_bank[t];
      order[t][1] = member[t] & ~first_bank[t] & ~last_bank[t];
      order[t][2] = last_bank[t];
    end
  end

  // Register the selects, so that each syndrome passes under one whole table.
  // Slot k can only hold banks k to k + 9.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 3; k++) begin
        select[t][k] <= order[t][k][k +: 10];
      end
    end
  end

  // Gather each slot from its bank
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 3; k++) begin
        field[t][k] = '0;
        for (int i = 0; i < 10; i++) begin
          field[t][k] = field[t][k] | ({29{select[t][k][i]}} & {4'(k + i), syndrome_erased[k+i], syndrome_events[k+i], syndrome_flags[k+i]});
        end
      end
      beat[t] = {syndrome_patch, syndrome_round, syndrome_first, field[t][2], field[t][1], field[t][0]};
    end
  end

endmodule
