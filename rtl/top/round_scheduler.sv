// Round scheduler
module round_scheduler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               round_strobe,
  input  logic [11:0]        timeout,
  input  logic               round_next_write,
  input  logic [10:0]        round_next_value,
  input  logic [31:0]        complete,
  input  logic [31:0][11:0]  oldest_mask,
  input  logic               link_room,
  output logic               write_slot,
  output logic [10:0]        round_next,
  output logic               closing,
  output logic [7:0][31:0]   pending,
  output logic [31:0][2:0]   release_slot,
  output logic [7:0][4:0]    slot_tag,
  output logic [7:0]         slot_opening,
  output logic               read_enable,
  output logic [2:0]         read_slot,
  output logic [4:0]         read_patch,
  output logic               pick_valid,
  output logic [4:0]         pick_patch,
  output logic [11:0]        pick_mask,
  output logic               pick_first,
  output logic [10:0]        pick_round,
  output logic [6:0]         pick_previous,
  output logic               lost_valid,
  output logic [31:0]        lost_row
);

  logic              strobe_live;
  logic              strobe_sampled;
  logic              strobe_held;
  logic              open_now;
  logic [2:0]        open_slot;
  logic [2:0]        open_following;
  logic              close_step;
  logic              close_last;
  logic [2:0]        close_slot;
  logic [10:0]       close_round;
  logic [7:0]        close_hot;
  logic [2:0]        clear_slot;
  logic [7:0][10:0]  slot_round;
  logic [7:0][6:0]   slot_previous;
  logic [7:0][11:0]  slot_timer;
  logic [7:0]        slot_expired;
  logic [7:0]        round_clk;
  logic [31:0][7:0]  release_hot;
  logic [31:0]       release_pending;
  logic [31:0]       release_expired;
  logic [31:0]       release_opening;
  logic [31:0]       following_pending;
  logic [31:0]       previous_valid;
  logic [31:0]       interlock;
  logic [31:0]       after_last;
  logic [31:0]       ready;
  logic [31:0]       ready_all;
  logic [31:0]       ready_after;
  logic [63:0]       candidate;
  logic [7:0]        group_any;
  logic [7:0]        group_first;
  logic [7:0][7:0]   member_first;
  logic [7:0][2:0]   member_index;
  logic [31:0]       grant;
  logic [31:0]       pick_hot;
  logic [31:0]       confirmed;
  logic [4:0]        last_patch;
  logic [4:0]        after_patch;
  logic [2:0]        pick_slot;
  logic [2:0]        pick_slot_held;
  logic [11:0]       picked_mask;

  function automatic logic [7:0] lowest8(input logic [7:0] bits);
    logic [7:0] below;
    below = bits << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    return bits & ~below;
  endfunction

  function automatic logic [2:0] index8(input logic [7:0] one_hot);
    logic [2:0] index;
    index[0] = one_hot[1] || one_hot[3] || one_hot[5] || one_hot[7];
    index[1] = one_hot[2] || one_hot[3] || one_hot[6] || one_hot[7];
    index[2] = one_hot[4] || one_hot[5] || one_hot[6] || one_hot[7];
    return index;
  endfunction

  // Alternate write and read slots from reset onwards
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= !write_slot;
    end
  end

  // Sample the strobe, ignoring the first cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_live <= 1'b0;
      strobe_sampled <= 1'b0;
    end else begin
      strobe_live <= 1'b1;
      strobe_sampled <= round_strobe && strobe_live;
    end
  end

  // Open rounds only at the end of a write slot, to keep opens apart from picks
  // A strobe sampled in a read slot waits one cycle.
  assign open_now = write_slot && (strobe_sampled || strobe_held) && !closing;
  assign open_slot = round_next[2:0];
  assign open_following = open_slot + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || closing) begin
      strobe_held <= 1'b0;
    end else if (write_slot) begin
      strobe_held <= strobe_held && strobe_sampled;
    end else begin
      strobe_held <= strobe_held || strobe_sampled;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_opening[s] = open_now && open_slot == 3'(s);
    end
  end

  // Step the round number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_next <= '0;
    end else if (close_last) begin
      round_next <= close_round;
    end else if (open_now) begin
      round_next <= round_next + 11'd1;
    end
  end

  // Close all slots, one per write slot, after a ROUND_NEXT write
  assign close_step = write_slot && closing;
  assign close_last = close_step && close_slot == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
      close_slot <= '0;
    end else if (round_next_write) begin
      closing <= 1'b1;
      close_slot <= '0;
    end else if (close_step) begin
      closing <= !close_last;
      close_slot <= close_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (round_next_write) begin
      close_round <= round_next_value;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      close_hot[s] = close_step && close_slot == 3'(s);
    end
  end

  // Load the round number and timer of an opening slot
  for (genvar s = 0; s < 8; s++) begin : g_slot
    clock_gate u_round_gate (
      .clk         (clk),
      .enable      (slot_opening[s]),
      .test_enable (scan_en),
      .gated_clk   (round_clk[s])
    );

    // Keep the tag of the round before, which the time difference compares with
    always_ff @(posedge round_clk[s]) begin
      slot_round[s] <= round_next;
      slot_previous[s] <= round_next[6:0] - 7'd1;
    end

    // Count down, and flag the timeout in a separate register to keep it off the pick path
    always_ff @(posedge clk) begin
      if (slot_opening[s]) begin
        slot_timer[s] <= timeout;
        slot_expired[s] <= timeout == 12'd0;
      end else if (slot_timer[s] != 12'd0) begin
        slot_timer[s] <= slot_timer[s] - 12'd1;
        slot_expired[s] <= slot_timer[s] == 12'd1;
      end
    end

    assign slot_tag[s] = slot_round[s][7:3];
  end

  // Count the unreleased patches of a slot that opens or closes
  assign clear_slot = closing ? close_slot : open_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
    end else begin
      lost_valid <= open_now || close_step;
    end
  end

  always_ff @(posedge clk) begin
    lost_row <= pending[clear_slot];
  end

  // Set all patches pending at open, and clear each at release or close
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 32; p++) begin
        if (!rst_n) begin
          pending[s][p] <= 1'b0;
        end else begin
          pending[s][p] <= slot_opening[s] || (pending[s][p] && !close_hot[s] && !(pick_hot[p] && release_hot[p][s]));
        end
      end
    end
  end

  // Look up the oldest pending round of each patch
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      release_hot[p] = 8'b1 << release_slot[p];
      release_pending[p] = |(release_hot[p] & {pending[7][p], pending[6][p], pending[5][p], pending[4][p],
                                               pending[3][p], pending[2][p], pending[1][p], pending[0][p]});
      release_expired[p] = |(release_hot[p] & slot_expired);
      release_opening[p] = |(release_hot[p] & slot_opening);
      following_pending[p] = pending[open_following][p];
    end
  end

  // Move the release pointer after a release, or past a round lost at open
  always_ff @(posedge clk) begin
    for (int p = 0; p < 32; p++) begin
      if (!rst_n) begin
        release_slot[p] <= '0;
      end else if (close_last) begin
        release_slot[p] <= close_round[2:0];
      end else if (pick_hot[p] || (release_opening[p] && following_pending[p])) begin
        release_slot[p] <= release_slot[p] + 3'd1;
      end
    end
  end

  // Keep one previous-round flag per patch
  always_ff @(posedge clk) begin
    for (int p = 0; p < 32; p++) begin
      if (!rst_n || close_last) begin
        previous_valid[p] <= 1'b0;
      end else if (pick_hot[p]) begin
        previous_valid[p] <= 1'b1;
      end else if (open_now && pending[open_slot][p]) begin
        previous_valid[p] <= 1'b0;
      end
    end
  end

  // Build the ready vector in the write slot
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      interlock[p] = pick_valid && pick_patch == 5'(p);
      after_last[p] = 5'(p) > after_patch;
      ready[p] = release_pending[p] && (release_expired[p] || complete[p]) && !interlock[p] && !release_opening[p] && link_room && !closing;
    end
  end

  always_ff @(posedge clk) begin
    ready_all <= ready;
    ready_after <= ready & after_last;
  end

  // Pick one ready patch in the read slot, round robin after the last pick. The patches
  // after the last pick come first as groups 0 to 3 of a 64-entry priority, all patches
  // follow as groups 4 to 7, and groups of eight keep the patch number a few levels deep.
  assign candidate = {ready_all, ready_after};

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = candidate[8*g +: 8] != 8'd0;
      member_first[g] = lowest8(candidate[8*g +: 8]);
      member_index[g] = index8(member_first[g]);
    end
  end

  assign group_first = lowest8(group_any);

  always_comb begin
    grant = '0;
    read_patch = '0;
    for (int g = 0; g < 8; g++) begin
      grant[8*(g%4) +: 8] = grant[8*(g%4) +: 8] | ({8{group_first[g]}} & member_first[g]);
      read_patch = read_patch | ({5{group_first[g]}} & {2'(g % 4), member_index[g]});
    end
  end

  // Read for any candidate, but release only a patch that the masks show complete or
  // timed out, since the ready vector counted arriving blocks before their tag check
  assign read_enable = !write_slot && group_any[7:4] != 4'd0;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      confirmed[p] = release_expired[p] || oldest_mask[p] == 12'hfff;
    end
  end

  assign pick_hot = grant & confirmed & {32{read_enable}};

  always_comb begin
    pick_slot = '0;
    for (int p = 0; p < 32; p++) begin
      pick_slot = pick_slot | ({3{grant[p]}} & release_slot[p]);
    end
  end

  assign read_slot = pick_slot;

  // Remember the last pick for the round robin
  assign after_patch = pick_valid ? pick_patch : last_patch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_patch <= '0;
    end else begin
      last_patch <= after_patch;
    end
  end

  // Register what the read needs before any open can change the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_hot != 32'd0;
    end
  end

  always_comb begin
    picked_mask = '0;
    for (int p = 0; p < 32; p++) begin
      picked_mask = picked_mask | ({12{grant[p]}} & oldest_mask[p]);
    end
  end

  always_ff @(posedge clk) begin
    pick_patch <= read_patch;
    pick_slot_held <= pick_slot;
    pick_mask <= picked_mask;
    pick_first <= (grant & previous_valid) == 32'd0;
  end

  // Read the slot round one cycle late, because it stays until the end of the following write slot
  assign pick_round = slot_round[pick_slot_held];
  assign pick_previous = slot_previous[pick_slot_held];

  // Check that a patch released in one read slot is not ready for the next
  assert property (@(posedge clk) disable iff (!rst_n) !(write_slot && pick_valid && ready[pick_patch]));

endmodule
