// Write crossbar
module write_crossbar (
  input  logic [11:0][3:0]   bank_select,
  input  logic [3:0]         record_ready,
  input  logic [3:0][36:0]   record,
  input  logic [7:0][4:0]    slot_tag,
  input  logic [7:0][31:0]   pending,
  output logic [11:0]        record_valid,
  output logic [11:0]        record_match,
  output logic [11:0][7:0]   record_slot_match,
  output logic [11:0]        record_pending,
  output logic [11:0][2:0]   record_slot,
  output logic [11:0][4:0]   record_patch,
  output logic [11:0][31:0]  record_word
);

  logic [3:0][7:0]  port_slot_hot;
  logic [3:0][31:0] port_patch_hot;
  logic [3:0][7:0]  tag_equal;
  logic [3:0][7:0]  port_slot_match;
  logic [3:0][7:0]  row_pending;
  logic [3:0]       port_match;
  logic [3:0]       port_pending;

  // Compare the tag of each port with the round held in its slot
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      port_slot_hot[q] = 8'b1 << record[q][31:29];
      port_patch_hot[q] = 32'b1 << record[q][28:24];
      for (int s = 0; s < 8; s++) begin
        tag_equal[q][s] = slot_tag[s] == record[q][36:32];
      end
      port_slot_match[q] = port_slot_hot[q] & tag_equal[q] & {8{record_ready[q]}};
      port_match[q] = port_slot_match[q] != 8'd0;
    end
  end

  // Look up whether the patch is still pending in that slot
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < 8; s++) begin
        row_pending[q][s] = |(port_patch_hot[q] & pending[s]);
      end
      port_pending[q] = |(port_slot_hot[q] & row_pending[q]);
    end
  end

  // Select the record of each bank from its granted port
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      record_valid[b] = |(bank_select[b] & record_ready);
      record_match[b] = |(bank_select[b] & port_match);
      record_pending[b] = |(bank_select[b] & port_pending);
      record_slot[b] = '0;
      record_slot_match[b] = '0;
      record_patch[b] = '0;
      record_word[b] = '0;
      for (int q = 0; q < 4; q++) begin
        record_slot[b] = record_slot[b] | ({3{bank_select[b][q]}} & record[q][31:29]);
        record_slot_match[b] = record_slot_match[b] | ({8{bank_select[b][q]}} & port_slot_match[q]);
        record_patch[b] = record_patch[b] | ({5{bank_select[b][q]}} & record[q][28:24]);
        record_word[b] = record_word[b] | ({32{bank_select[b][q]}} & {record[q][36:29], record[q][23:0]});
      end
    end
  end

endmodule
