// Completion state with its clock gates opened by each record's slot
module completion_state_reference (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [11:0]         record_valid,
  input  logic [11:0][7:0]    record_slot_match,
  input  logic [11:0][2:0]    record_slot,
  input  logic [11:0][4:0]    record_patch,
  input  logic [7:0]          slot_opening,
  input  logic [31:0][2:0]    release_slot,
  output logic [11:0]         record_present,
  output logic [31:0][11:0]   oldest_mask,
  output logic [31:0]         complete
);

  logic [31:0][11:0]       mask [8];
  logic [11:0][7:0][31:0]  mask_column;
  logic [11:0][7:0]        slot_hot;
  logic [11:0][31:0]       patch_hot;
  logic [11:0][7:0]        slot_set;
  logic [11:0][7:0]        row_present;
  logic [7:0]              slot_enable;
  logic [7:0]              slot_clk;
  logic [31:0][7:0]        release_hot;
  logic [31:0][11:0]       arriving;

  // Decode each bank's write address
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      slot_hot[b] = 8'b1 << record_slot[b];
      patch_hot[b] = 32'b1 << record_patch[b];
    end
  end

  // Set bits only for records of the slot round, and not in a slot that opens now
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      slot_set[b] = record_slot_match[b] & ~slot_opening;
    end
  end

  // Clock a slot's masks only when it opens or takes a record
  always_comb begin
    slot_enable = slot_opening;
    for (int b = 0; b < 12; b++) begin
      slot_enable = slot_enable | ({8{record_valid[b]}} & slot_hot[b]);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [31:0][11:0] slot_mask;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    // Clear the masks at open, then collect present blocks
    always_ff @(posedge slot_clk[s]) begin
      for (int p = 0; p < 32; p++) begin
        for (int b = 0; b < 12; b++) begin
          slot_mask[p][b] <= (slot_mask[p][b] && !slot_opening[s]) || (slot_set[b][s] && patch_hot[b][p]);
        end
      end
    end

    assign mask[s] = slot_mask;
  end

  // Look up each record's bank bit, by slot row and then across slots
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      for (int s = 0; s < 8; s++) begin
        for (int p = 0; p < 32; p++) begin
          mask_column[b][s][p] = mask[s][p][b];
        end
        row_present[b][s] = |(patch_hot[b] & mask_column[b][s]);
      end
      record_present[b] = |(slot_hot[b] & row_present[b]);
    end
  end

  // Select each patch's oldest pending round and add the blocks arriving in this write slot.
  // The tag compare is left out to keep this path short, and a stale record can then make a
  // patch look complete. The scheduler confirms each pick against the masks in the read slot.
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      release_hot[p] = 8'b1 << release_slot[p];
      oldest_mask[p] = '0;
      for (int s = 0; s < 8; s++) begin
        oldest_mask[p] = oldest_mask[p] | ({12{release_hot[p][s]}} & mask[s][p]);
      end
      for (int b = 0; b < 12; b++) begin
        arriving[p][b] = record_valid[b] && patch_hot[b][p] && record_slot[b] == release_slot[p];
      end
      complete[p] = &(oldest_mask[p] | arriving[p]);
    end
  end

endmodule
