// Completion state
module completion_state (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [11:0][3:0]    bank_select,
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
  logic [11:0]             bank_written;
  logic [31:0][7:0]        release_hot;
  logic [31:0][11:0]       arriving;

  // Decode the write address of each bank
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

  // Take the clock enables from the select flops of the allocator, because the record of the
  // partition arrives too late to set up the clock gates
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      bank_written[b] = bank_select[b] != 4'd0;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    for (genvar b = 0; b < 12; b++) begin : g_bank
      logic        column_clk;
      logic [31:0] column;

      clock_gate u_column_gate (
        .clk         (clk),
        .enable      (slot_opening[s] || bank_written[b]),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
      );

      // Clear the column at open, then collect present blocks
      always_ff @(posedge column_clk) begin
        for (int p = 0; p < 32; p++) begin
          column[p] <= (column[p] && !slot_opening[s]) || (slot_set[b][s] && patch_hot[b][p]);
        end
      end

      assign mask_column[b][s] = column;
    end
  end

  // Gather the columns into rows by patch
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 32; p++) begin
        for (int b = 0; b < 12; b++) begin
          mask[s][p][b] = mask_column[b][s][p];
        end
      end
    end
  end

  // Look up the bank bit of each record, by slot row and then across slots
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      for (int s = 0; s < 8; s++) begin
        row_present[b][s] = |(patch_hot[b] & mask_column[b][s]);
      end
      record_present[b] = |(slot_hot[b] & row_present[b]);
    end
  end

  // Select the oldest pending round of each patch and add the blocks arriving in this write slot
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
