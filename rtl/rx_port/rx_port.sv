// Receive port partition
module rx_port #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_frame,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [11:0] wq_req,
  input  logic [11:0] wq_grant,
  output logic        wq_valid,
  output logic [3:0]  wq_bank,
  output logic [36:0] wq_data,
  output logic        ev_frame_ok,
  output logic        ev_crc_error,
  output logic        ev_format_error,
  output logic        ev_overflow,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic        rx_reset_n;
  logic        core_reset_n;
  logic [31:0] word;
  logic [1:0]  word_frame;
  logic        lanes_open;
  logic        publish_enable;
  logic        fifo_clear;
  logic        core_run;
  logic        read_clear;
  logic        event_mask;
  logic        space_ok;
  logic        space_after_fail;
  logic        record_valid;
  logic [40:0] record_data;
  logic        frame_pass;
  logic        frame_fail;
  logic [3:0]  frame_event;
  logic [31:0] write_enable;
  logic [40:0] write_data;
  logic [5:0]  publish_gray;
  logic [31:0] read_select;
  logic [40:0] read_data;
  logic [5:0]  read_gray;
  logic [11:0] push;
  logic [36:0] push_data;
  logic [11:0] queue_full;
  logic [3:0]  event_pulse;

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Resets
  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_reset_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  rx_fifo_clear u_clear (
    .rx_clk         (rx_clk),
    .rx_reset_n     (rx_reset_n),
    .lanes_open     (lanes_open),
    .publish_enable (publish_enable),
    .fifo_clear     (fifo_clear),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .core_run       (core_run),
    .read_clear     (read_clear),
    .event_mask     (event_mask)
  );

  // Receive clock domain
  rx_capture u_capture (
    .rx_clk     (rx_clk),
    .rx_reset_n (rx_reset_n),
    .rx_data    (rx_data),
    .rx_frame   (rx_frame),
    .word       (word),
    .word_frame (word_frame)
  );

  rx_deframer u_deframer (
    .rx_clk           (rx_clk),
    .rx_reset_n       (rx_reset_n),
    .lanes_open       (lanes_open),
    .word             (word),
    .word_frame       (word_frame),
    .space_ok         (space_ok),
    .space_after_fail (space_after_fail),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .frame_pass       (frame_pass),
    .frame_fail       (frame_fail),
    .frame_event      (frame_event)
  );

  rx_fifo_write u_fifo_write (
    .rx_clk           (rx_clk),
    .rx_reset_n       (rx_reset_n),
    .fifo_clear       (fifo_clear),
    .publish_enable   (publish_enable),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .frame_pass       (frame_pass),
    .frame_fail       (frame_fail),
    .read_gray        (read_gray),
    .write_enable     (write_enable),
    .write_data       (write_data),
    .publish_gray     (publish_gray),
    .space_ok         (space_ok),
    .space_after_fail (space_after_fail)
  );

  rx_fifo_storage u_fifo_storage (
    .rx_clk       (rx_clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_data   (write_data),
    .read_select  (read_select),
    .read_data    (read_data)
  );

  // Core clock domain
  rx_fifo_read u_fifo_read (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .core_run     (core_run),
    .read_clear   (read_clear),
    .publish_gray (publish_gray),
    .read_data    (read_data),
    .queue_full   (queue_full),
    .read_select  (read_select),
    .read_gray    (read_gray),
    .push         (push),
    .push_data    (push_data)
  );

  rx_queues #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queues (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_data    (push_data),
    .queue_full   (queue_full),
    .wq_req       (wq_req),
    .wq_grant     (wq_grant),
    .wq_valid     (wq_valid),
    .wq_bank      (wq_bank),
    .wq_data      (wq_data)
  );

  rx_events u_events (
    .rx_clk       (rx_clk),
    .fifo_clear   (fifo_clear),
    .frame_event  (frame_event),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .event_mask   (event_mask),
    .event_pulse  (event_pulse)
  );

  assign ev_frame_ok = event_pulse[0];
  assign ev_crc_error = event_pulse[1];
  assign ev_format_error = event_pulse[2];
  assign ev_overflow = event_pulse[3];

endmodule
