// Column gate proof
module gate_enable_step (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [11:0][3:0]    bank_select,
  input  logic [11:0]         record_valid,
  input  logic [11:0][7:0]    record_slot_match,
  input  logic [11:0][2:0]    record_slot,
  input  logic [11:0][4:0]    record_patch,
  input  logic [7:0]          slot_opening,
  input  logic [31:0][2:0]    release_slot
);

  logic [11:0]        reference_present;
  logic [31:0][11:0]  reference_oldest;
  logic [31:0]        reference_complete;
  logic [11:0]        design_present;
  logic [31:0][11:0]  design_oldest;
  logic [31:0]        design_complete;
  logic               outputs_equal;
  logic               outputs_matched;
  logic               stepped = 1'b0;

  completion_state_reference u_reference (
    .clk               (clk),
    .scan_en           (scan_en),
    .record_valid      (record_valid),
    .record_slot_match (record_slot_match),
    .record_slot       (record_slot),
    .record_patch      (record_patch),
    .slot_opening      (slot_opening),
    .release_slot      (release_slot),
    .record_present    (reference_present),
    .oldest_mask       (reference_oldest),
    .complete          (reference_complete)
  );

  completion_state u_design (
    .clk               (clk),
    .scan_en           (scan_en),
    .bank_select       (bank_select),
    .record_valid      (record_valid),
    .record_slot_match (record_slot_match),
    .record_slot       (record_slot),
    .record_patch      (record_patch),
    .slot_opening      (slot_opening),
    .release_slot      (release_slot),
    .record_present    (design_present),
    .oldest_mask       (design_oldest),
    .complete          (design_complete)
  );

  assign outputs_equal = reference_present == design_present && reference_oldest == design_oldest
    && reference_complete == design_complete;

  // Mark the steps that follow an edge
  always_ff @(posedge clk) begin
    stepped <= 1'b1;
  end

  // Assume that the top matches a slot only with a selected, valid record of that slot
  always @(*) begin
    for (int b = 0; b < 12; b++) begin
      assume ((record_slot_match[b] & ~({8{bank_select[b] != 4'd0 && record_valid[b]}} & (8'b1 << record_slot[b]))) == 8'd0);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    for (genvar b = 0; b < 12; b++) begin : g_bank
      logic        old_open;
      logic        new_open;
      logic [31:0] old_column;
      logic [31:0] new_column;
      logic [31:0] old_previous;
      logic [31:0] new_previous;
      logic        old_opened;
      logic        new_opened;

      // Read both gates and both copies of the column
      assign old_open = u_reference.g_slot[s].u_slot_gate.open_now;
      assign new_open = u_design.g_slot[s].g_bank[b].u_column_gate.open_now;
      assign new_column = u_design.g_slot[s].g_bank[b].column;
      always_comb begin
        for (int p = 0; p < 32; p++) begin
          old_column[p] = u_reference.g_slot[s].slot_mask[p][b];
        end
      end

      // Keep the present state and gates for a check after the edge. The checks sit in
      // combinational blocks, because yosys reports an assertion in a clocked block one step
      // late, and at a depth of two steps that would check nothing.
      always_ff @(posedge clk) begin
        old_previous <= old_column;
        new_previous <= new_column;
        old_opened <= old_open;
        new_opened <= new_open;
      end

      // Each step of this wrapper is one clock edge. The proof clock gate passes the clock
      // through, and all flops of both modules take their D input. The wrapper applies each
      // gate itself. A column reloads its value on an edge where its gate is shut.
      // The two modules then reach the same masks from the same masks if, where only one gate
      // is open, that side computes a next state equal to the present state, and where both are
      // open, the two next states agree. By induction on the edges, equal masks at any start
      // give equal masks and outputs in all later cycles.

      // Check one edge from any present state that both modules share
      always_comb begin
        if (stepped) begin
          assume (old_previous == new_previous);

          // Reload where only the new gate opens
          if (new_opened && !old_opened) begin
            assert (new_column == new_previous);
          end

          // Reload where only the old gate opens
          if (old_opened && !new_opened) begin
            assert (old_column == old_previous);
          end

          // Match the next states where both gates open
          if (old_opened && new_opened) begin
            assert (new_column == old_column);
          end
        end
      end
    end
  end

  // Check the outputs from equal masks
  always_ff @(posedge clk) begin
    outputs_matched <= outputs_equal;
  end

  always_comb begin
    if (stepped) begin
      assert (outputs_matched);
    end
  end

endmodule
