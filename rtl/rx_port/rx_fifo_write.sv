// Port FIFO write side
module rx_fifo_write (
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic        fifo_clear,
  input  logic        publish_enable,
  input  logic        record_valid,
  input  logic [40:0] record_data,
  input  logic        frame_pass,
  input  logic        frame_fail,
  input  logic [5:0]  read_gray,
  output logic [31:0] write_enable,
  output logic [40:0] write_data,
  output logic [5:0]  publish_gray,
  output logic        space_ok,
  output logic        space_after_fail
);

  localparam logic [5:0] MAX_USED = 6'd24;

  logic [5:0] write_pointer;
  logic [5:0] write_next;
  logic [5:0] commit_pointer;
  logic [5:0] commit_next;
  logic [5:0] publish_pointer;
  logic [5:0] publish_next;
  logic       publish_step;
  logic [5:0] read_gray_sync;
  logic [5:0] read_binary;
  logic [5:0] used;
  logic [5:0] used_next;
  logic [5:0] used_committed;

  // Read pointer from the core side
  for (genvar i = 0; i < 6; i++) begin : g_read_sync
    sync_cell u_sync (
      .clk   (rx_clk),
      .rst_n (1'b1),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // Space check against the synchronized read pointer. It counts the record
  // being written now, because a frame can start in the cycle after it.
  // A frame fails a cycle after its last word, while the next frame may
  // start, so the space behind its rewind is checked as well.
  assign used = write_pointer - read_binary;
  assign used_next = write_next - read_binary;
  assign commit_next = frame_pass ? write_pointer : commit_pointer;
  assign used_committed = commit_next - read_binary;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      read_binary <= '0;
      space_ok <= 1'b0;
      space_after_fail <= 1'b0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        read_binary[i] <= ^(read_gray_sync >> i);
      end
      space_ok <= used_next <= MAX_USED;
      space_after_fail <= used_committed <= MAX_USED;
    end
  end

  // Record write, one entry clock enable per record
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      write_enable <= '0;
      write_data <= '0;
    end else begin
      write_enable <= record_valid ? (32'd1 << write_pointer[4:0]) : 32'd0;
      if (record_valid) begin
        write_data <= record_data;
      end
    end
  end

  // Keep or rewind the frame
  always_comb begin
    if (frame_fail) begin
      write_next = commit_pointer;
    end else if (record_valid) begin
      write_next = write_pointer + 6'd1;
    end else begin
      write_next = write_pointer;
    end
  end

  // Publish one entry a cycle up to the last kept frame
  assign publish_step = publish_enable & (publish_pointer != commit_pointer);
  assign publish_next = publish_pointer + 6'd1;

  // The pointers are cleared only by the FIFO clear, because the core side
  // may still read published entries while this side is in reset.
  always_ff @(posedge rx_clk) begin
    if (fifo_clear) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      publish_pointer <= '0;
      publish_gray <= '0;
    end else begin
      write_pointer <= write_next;
      commit_pointer <= commit_next;
      if (publish_step) begin
        publish_pointer <= publish_next;
        publish_gray <= publish_next ^ (publish_next >> 1);
      end
    end
  end

  // Published pointer moves by one Gray step at most
  assert property (@(posedge rx_clk) disable iff (!rx_reset_n)
    $past(fifo_clear) || $onehot0(publish_gray ^ $past(publish_gray)));

  // Check that no push overwrites an unread entry
  assert property (@(posedge rx_clk) disable iff (!publish_enable)
    !record_valid || (used < 6'd32));

endmodule
