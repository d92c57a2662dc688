// Reorder banks
module reorder_banks (
  input  logic               clk,
  input  logic               write_slot,
  input  logic [11:0]        record_valid,
  input  logic [11:0]        record_present,
  input  logic [11:0][2:0]   record_slot,
  input  logic [11:0][4:0]   record_patch,
  input  logic [11:0][31:0]  record_word,
  input  logic               read_enable,
  input  logic [2:0]         read_slot,
  input  logic [4:0]         read_patch,
  output logic [11:0][31:0]  read_word
);

  for (genvar b = 0; b < 12; b++) begin : g_bank
    logic       enable;
    logic       write;
    logic [7:0] address;

    // Write any record whose block is not yet present. A stale record may land in a word
    // that no pending round holds, which keeps the tag check off the write-enable path.
    assign enable = record_valid[b] || read_enable;
    assign write = record_valid[b] && !record_present[b];
    assign address = write_slot ? {record_slot[b], record_patch[b]} : {read_slot, read_patch};

    bank_ram u_bank (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (address),
      .wdata (record_word[b]),
      .rdata (read_word[b])
    );
  end

endmodule
