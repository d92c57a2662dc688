// Bank queue
module rx_bank_queue #(
  parameter int DEPTH = 6
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [36:0] push_data,
  input  logic        pop,
  output logic [36:0] head,
  output logic        request,
  output logic        full
);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [36:0]      entry [DEPTH];
  logic [3:0]       count;
  logic [3:0]       count_up;
  logic [3:0]       count_down;

  // Entries, each behind a separate clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [36:0] data;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (push & write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[e] = data;
  end

  // Head by one-hot select, ready before the grant arrives
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry[e] & {37{read_select[e]}});
    end
  end

  // Both outcomes of the grant are prepared, so that it only selects
  assign count_up = count + {3'd0, push};
  assign count_down = count_up - 4'd1;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      request <= 1'b0;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= pop ? count_down : count_up;
      request <= pop ? (count_down != 4'd0) : (count_up != 4'd0);
      full <= pop ? (count_down == 4'(DEPTH)) : (count_up == 4'(DEPTH));
    end
  end

endmodule
