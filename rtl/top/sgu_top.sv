// Syndrome gatherer top
module sgu_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          rx_clk0,
  input  logic          rx_clk1,
  input  logic          rx_clk2,
  input  logic          rx_clk3,
  input  logic          rx_rst_n0,
  input  logic          rx_rst_n1,
  input  logic          rx_rst_n2,
  input  logic          rx_rst_n3,
  input  logic [15:0]   rx_data0,
  input  logic [15:0]   rx_data1,
  input  logic [15:0]   rx_data2,
  input  logic [15:0]   rx_data3,
  input  logic          rx_frame0,
  input  logic          rx_frame1,
  input  logic          rx_frame2,
  input  logic          rx_frame3,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          round_strobe,
  output logic          dec_valid0,
  output logic          dec_valid1,
  output logic          dec_valid2,
  output logic          dec_valid3,
  output logic [103:0]  dec_data0,
  output logic [103:0]  dec_data1,
  output logic [103:0]  dec_data2,
  output logic [103:0]  dec_data3,
  input  logic          dec_ready0,
  input  logic          dec_ready1,
  input  logic          dec_ready2,
  input  logic          dec_ready3,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [9:0]    scan_in,
  output logic [9:0]    scan_out
);

  logic                 core_rst_sync_n;
  logic                 cfg_rst_sync_n;
  logic [3:0]           rx_clk;
  logic [3:0]           rx_rst_n;
  logic [3:0][15:0]     rx_data;
  logic [3:0]           rx_frame;
  logic [3:0][11:0]     wq_req;
  logic [3:0][11:0]     wq_grant;
  logic [3:0]           wq_valid;
  logic [3:0][3:0]      wq_bank;
  logic [3:0][36:0]     wq_data;
  logic [3:0][3:0]      port_event;
  logic [3:0][1:0]      port_scan_out;
  logic [3:0]           dec_ready;
  logic [3:0]           dec_valid;
  logic [3:0][103:0]    dec_data;

  logic                 write_slot;
  logic [11:0][3:0]     bank_select;
  logic [11:0]          record_valid;
  logic [11:0]          record_match;
  logic [11:0][7:0]     record_slot_match;
  logic [11:0]          record_pending;
  logic [11:0]          record_present;
  logic [11:0][2:0]     record_slot;
  logic [11:0][4:0]     record_patch;
  logic [11:0][31:0]    record_word;
  logic [11:0][31:0]    bank_word;

  logic [7:0][31:0]     pending;
  logic [31:0][2:0]     release_slot;
  logic [7:0][4:0]      slot_tag;
  logic [7:0]           slot_opening;
  logic [31:0][11:0]    oldest_mask;
  logic [31:0]          complete;
  logic [10:0]          round_next;
  logic                 closing;
  logic                 read_enable;
  logic [2:0]           read_slot;
  logic [4:0]           read_patch;
  logic                 pick_valid;
  logic [4:0]           pick_patch;
  logic [11:0]          pick_mask;
  logic                 pick_first;
  logic [10:0]          pick_round;
  logic [6:0]           pick_previous;
  logic                 lost_valid;
  logic [31:0]          lost_row;

  logic                 syndrome_valid;
  logic                 syndrome_partial;
  logic [4:0]           syndrome_patch;
  logic [10:0]          syndrome_round;
  logic                 syndrome_first;
  logic [11:0]          syndrome_erased;
  logic [11:0][11:0]    syndrome_events;
  logic [11:0][11:0]    syndrome_flags;
  logic [3:0][103:0]    beat;
  logic [3:0]           room;

  logic [11:0]          timeout;
  logic [23:0]          shard_table;
  logic                 round_next_write;
  logic [10:0]          round_next_value;
  logic [20:0]          counter_clear;
  logic [20:0][15:0]    counter;

  // Synchronize the resets
  reset_sync #(.STAGES(3)) u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync #(.STAGES(2)) u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_rst_sync_n)
  );

  // Gather the port pins
  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_frame = {rx_frame3, rx_frame2, rx_frame1, rx_frame0};

  // Place the receive ports. Each synchronizes its resets.
  rx_port u_port0 (
    .rx_clk          (rx_clk[0]),
    .rx_rst_n        (rx_rst_n[0]),
    .rx_data         (rx_data[0]),
    .rx_frame        (rx_frame[0]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wq_req          (wq_req[0]),
    .wq_grant        (wq_grant[0]),
    .wq_valid        (wq_valid[0]),
    .wq_bank         (wq_bank[0]),
    .wq_data         (wq_data[0]),
    .ev_frame_ok     (port_event[0][0]),
    .ev_crc_error    (port_event[0][1]),
    .ev_format_error (port_event[0][2]),
    .ev_overflow     (port_event[0][3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (port_scan_out[0])
  );

  rx_port u_port1 (
    .rx_clk          (rx_clk[1]),
    .rx_rst_n        (rx_rst_n[1]),
    .rx_data         (rx_data[1]),
    .rx_frame        (rx_frame[1]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wq_req          (wq_req[1]),
    .wq_grant        (wq_grant[1]),
    .wq_valid        (wq_valid[1]),
    .wq_bank         (wq_bank[1]),
    .wq_data         (wq_data[1]),
    .ev_frame_ok     (port_event[1][0]),
    .ev_crc_error    (port_event[1][1]),
    .ev_format_error (port_event[1][2]),
    .ev_overflow     (port_event[1][3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (port_scan_out[1])
  );

  rx_port u_port2 (
    .rx_clk          (rx_clk[2]),
    .rx_rst_n        (rx_rst_n[2]),
    .rx_data         (rx_data[2]),
    .rx_frame        (rx_frame[2]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wq_req          (wq_req[2]),
    .wq_grant        (wq_grant[2]),
    .wq_valid        (wq_valid[2]),
    .wq_bank         (wq_bank[2]),
    .wq_data         (wq_data[2]),
    .ev_frame_ok     (port_event[2][0]),
    .ev_crc_error    (port_event[2][1]),
    .ev_format_error (port_event[2][2]),
    .ev_overflow     (port_event[2][3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (port_scan_out[2])
  );

  rx_port u_port3 (
    .rx_clk          (rx_clk[3]),
    .rx_rst_n        (rx_rst_n[3]),
    .rx_data         (rx_data[3]),
    .rx_frame        (rx_frame[3]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .wq_req          (wq_req[3]),
    .wq_grant        (wq_grant[3]),
    .wq_valid        (wq_valid[3]),
    .wq_bank         (wq_bank[3]),
    .wq_data         (wq_data[3]),
    .ev_frame_ok     (port_event[3][0]),
    .ev_crc_error    (port_event[3][1]),
    .ev_format_error (port_event[3][2]),
    .ev_overflow     (port_event[3][3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (port_scan_out[3])
  );

  // Tie the chains of the top until scan insertion
  assign scan_out = {port_scan_out, 2'b00};

  // Allocate the banks of the next write slot
  write_allocator u_allocator (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .write_slot  (write_slot),
    .request     (wq_req),
    .grant       (wq_grant),
    .bank_select (bank_select)
  );

  // Steer the granted records to their banks
  write_crossbar u_crossbar (
    .bank_select       (bank_select),
    .record_ready      (wq_valid),
    .record            (wq_data),
    .slot_tag          (slot_tag),
    .pending           (pending),
    .record_valid      (record_valid),
    .record_match      (record_match),
    .record_slot_match (record_slot_match),
    .record_pending    (record_pending),
    .record_slot       (record_slot),
    .record_patch      (record_patch),
    .record_word       (record_word)
  );

  reorder_banks u_banks (
    .clk            (core_clk),
    .write_slot     (write_slot),
    .record_valid   (record_valid),
    .record_present (record_present),
    .record_slot    (record_slot),
    .record_patch   (record_patch),
    .record_word    (record_word),
    .read_enable    (read_enable),
    .read_slot      (read_slot),
    .read_patch     (read_patch),
    .read_word      (bank_word)
  );

  // Track present blocks
  completion_state u_completion (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .bank_select       (bank_select),
    .record_valid      (record_valid),
    .record_slot_match (record_slot_match),
    .record_slot       (record_slot),
    .record_patch      (record_patch),
    .slot_opening      (slot_opening),
    .release_slot      (release_slot),
    .record_present    (record_present),
    .oldest_mask       (oldest_mask),
    .complete          (complete)
  );

  // Open rounds and pick patches
  round_scheduler u_scheduler (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .round_strobe     (round_strobe),
    .timeout          (timeout),
    .round_next_write (round_next_write),
    .round_next_value (round_next_value),
    .complete         (complete),
    .oldest_mask      (oldest_mask),
    .link_room        (&room),
    .write_slot       (write_slot),
    .round_next       (round_next),
    .closing          (closing),
    .pending          (pending),
    .release_slot     (release_slot),
    .slot_tag         (slot_tag),
    .slot_opening     (slot_opening),
    .read_enable      (read_enable),
    .read_slot        (read_slot),
    .read_patch       (read_patch),
    .pick_valid       (pick_valid),
    .pick_patch       (pick_patch),
    .pick_mask        (pick_mask),
    .pick_first       (pick_first),
    .pick_round       (pick_round),
    .pick_previous    (pick_previous),
    .lost_valid       (lost_valid),
    .lost_row         (lost_row)
  );

  // Difference against the previous round
  time_difference u_difference (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .write_slot       (write_slot),
    .read_enable      (read_enable),
    .read_patch       (read_patch),
    .bank_word        (bank_word),
    .pick_valid       (pick_valid),
    .pick_patch       (pick_patch),
    .pick_mask        (pick_mask),
    .pick_first       (pick_first),
    .pick_round       (pick_round),
    .pick_previous    (pick_previous),
    .syndrome_valid   (syndrome_valid),
    .syndrome_partial (syndrome_partial),
    .syndrome_patch   (syndrome_patch),
    .syndrome_round   (syndrome_round),
    .syndrome_first   (syndrome_first),
    .syndrome_erased  (syndrome_erased),
    .syndrome_events  (syndrome_events),
    .syndrome_flags   (syndrome_flags)
  );

  // Split the syndrome among the decoder tiles
  shard_crossbar u_shard (
    .clk             (core_clk),
    .shard_table     (shard_table),
    .syndrome_patch  (syndrome_patch),
    .syndrome_round  (syndrome_round),
    .syndrome_first  (syndrome_first),
    .syndrome_erased (syndrome_erased),
    .syndrome_events (syndrome_events),
    .syndrome_flags  (syndrome_flags),
    .beat            (beat)
  );

  // Drive the decoder links
  assign dec_ready = {dec_ready3, dec_ready2, dec_ready1, dec_ready0};

  for (genvar t = 0; t < 4; t++) begin : g_link
    link_output u_link (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .scan_en    (scan_en),
      .reserve    (pick_valid),
      .beat_valid (syndrome_valid),
      .beat       (beat[t]),
      .dec_ready  (dec_ready[t]),
      .dec_valid  (dec_valid[t]),
      .dec_data   (dec_data[t]),
      .room       (room[t])
    );
  end

  assign {dec_valid3, dec_valid2, dec_valid1, dec_valid0} = dec_valid;
  assign {dec_data3, dec_data2, dec_data1, dec_data0} = dec_data;

  // Serve the register port
  register_port u_registers (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_sync_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .round_next       (round_next),
    .closing          (closing),
    .counter          (counter),
    .timeout          (timeout),
    .shard_table      (shard_table),
    .round_next_write (round_next_write),
    .round_next_value (round_next_value),
    .counter_clear    (counter_clear)
  );

  event_counters u_counters (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .clear            (counter_clear),
    .port_event       (port_event),
    .record_valid     (record_valid),
    .record_match     (record_match),
    .record_pending   (record_pending),
    .record_present   (record_present),
    .lost_valid       (lost_valid),
    .lost_row         (lost_row),
    .syndrome_valid   (syndrome_valid),
    .syndrome_partial (syndrome_partial),
    .count            (counter)
  );

  // Check that each crossbar select meets the record it expects
  for (genvar b = 0; b < 12; b++) begin : g_select_check
    for (genvar q = 0; q < 4; q++) begin : g_port
      assert property (@(posedge core_clk) disable iff (!core_rst_sync_n) !bank_select[b][q] || (wq_valid[q] && wq_bank[q] == 4'(b)));
    end
  end

  // Check that a slot match comes only with a selected record of that slot, since the mask
  // clock gates open on the select alone
  for (genvar b = 0; b < 12; b++) begin : g_match_check
    assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
      (record_slot_match[b] & ~({8{bank_select[b] != 4'd0 && record_valid[b]}} & (8'b1 << record_slot[b]))) == 8'd0);
  end

endmodule
