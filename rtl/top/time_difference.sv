// Time difference
module time_difference (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write_slot,
  input  logic               read_enable,
  input  logic [4:0]         read_patch,
  input  logic [11:0][31:0]  bank_word,
  input  logic               pick_valid,
  input  logic [4:0]         pick_patch,
  input  logic [11:0]        pick_mask,
  input  logic               pick_first,
  input  logic [10:0]        pick_round,
  input  logic [6:0]         pick_previous,
  output logic               syndrome_valid,
  output logic               syndrome_partial,
  output logic [4:0]         syndrome_patch,
  output logic [10:0]        syndrome_round,
  output logic               syndrome_first,
  output logic [11:0]        syndrome_erased,
  output logic [11:0][11:0]  syndrome_events,
  output logic [11:0][11:0]  syndrome_flags
);

  logic [3:0][45:0]   reference_word;
  logic [3:0][45:0]   writeback_word;
  logic               writeback_valid;
  logic [4:0]         writeback_patch;
  logic [6:0]         writeback_tag;
  logic [11:0]        writeback_missing;
  logic [11:0][11:0]  writeback_outcomes;
  logic [11:0][11:0]  stored_outcomes;
  logic [11:0]        stored_erased;
  logic               no_previous;
  logic               partial;
  logic [11:0]        erased;
  logic [11:0][11:0]  events;
  logic [11:0][11:0]  flags;
  logic               result_clk;

  // Read the reference in the read slot and write it back two write slots later
  for (genvar k = 0; k < 4; k++) begin : g_reference
    assign writeback_word[k] = {writeback_tag,
                                writeback_missing[3*k+2],
                                writeback_missing[3*k+1],
                                writeback_missing[3*k],
                                writeback_outcomes[3*k+2],
                                writeback_outcomes[3*k+1],
                                writeback_outcomes[3*k]};

    diff_ram u_reference (
      .clk   (clk),
      .ce    (read_enable || (write_slot && writeback_valid)),
      .we    (write_slot && writeback_valid),
      .addr  (write_slot ? writeback_patch : read_patch),
      .wdata (writeback_word[k]),
      .rdata (reference_word[k])
    );
  end

  // Unpack the stored reference
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      stored_outcomes[b] = reference_word[b / 3][12 * (b % 3) +: 12];
      stored_erased[b] = reference_word[b / 3][36 + b % 3];
    end
  end

  // Decide whether the stored word is the previous round of this patch
  assign no_previous = pick_first || reference_word[0][45:39] != pick_previous;

  // Flag a partial release from the mask and the stored flags, ahead of the per-block erasure
  assign partial = pick_mask != 12'hfff || (!no_previous && stored_erased != 12'd0);

  // Erase missing blocks, and blocks erased in the previous round
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      erased[b] = !pick_mask[b] || (!no_previous && stored_erased[b]);
      events[b] = {12{!erased[b]}} & (bank_word[b][11:0] ^ ({12{!no_previous}} & stored_outcomes[b]));
      flags[b] = {12{!erased[b]}} & bank_word[b][23:12];
    end
  end

  // Register the syndrome and the next reference together
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    syndrome_patch <= pick_patch;
    syndrome_round <= pick_round;
    syndrome_first <= no_previous;
    syndrome_partial <= partial;
    syndrome_erased <= erased;
    syndrome_events <= events;
    syndrome_flags <= flags;
    writeback_patch <= pick_patch;
    writeback_tag <= pick_round[6:0];
    writeback_missing <= ~pick_mask;
    for (int b = 0; b < 12; b++) begin
      writeback_outcomes[b] <= bank_word[b][11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      syndrome_valid <= pick_valid;
      writeback_valid <= pick_valid || (writeback_valid && !write_slot);
    end
  end

endmodule
