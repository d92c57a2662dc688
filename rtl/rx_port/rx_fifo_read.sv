// Port FIFO read side
module rx_fifo_read (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_run,
  input  logic        read_clear,
  input  logic [5:0]  publish_gray,
  input  logic [40:0] read_data,
  input  logic [11:0] queue_full,
  output logic [31:0] read_select,
  output logic [5:0]  read_gray,
  output logic [11:0] push,
  output logic [36:0] push_data
);

  logic [5:0] publish_sync;
  logic [5:0] read_pointer;
  logic [5:0] read_next;
  logic       empty;
  logic       pop;
  logic       out_valid;
  logic [3:0] out_bank;

  // Published pointer from the receive side
  for (genvar i = 0; i < 6; i++) begin : g_publish_sync
    sync_cell u_sync (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (publish_gray[i]),
      .q     (publish_sync[i])
    );
  end

  // Pop only into an empty output register, at most every second cycle
  assign empty = publish_sync == read_gray;
  assign pop = core_run & ~empty & ~out_valid;
  assign read_next = read_pointer + 6'd1;

  // The read pointer is cleared only in the FIFO clear, once this side has stopped
  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_select <= 32'd1;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      read_select <= {read_select[30:0], read_select[31]};
    end
  end

  // Output register
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      out_valid <= 1'b0;
      out_bank <= '0;
      push_data <= '0;
    end else begin
      if (pop) begin
        out_valid <= 1'b1;
      end else if (push != 12'd0) begin
        out_valid <= 1'b0;
      end
      if (pop) begin
        out_bank <= read_data[40:37];
        push_data <= read_data[36:0];
      end
    end
  end

  // Write into the bank queue unless it is full
  for (genvar b = 0; b < 12; b++) begin : g_push
    assign push[b] = out_valid & (out_bank == 4'(b)) & ~queue_full[b];
  end

endmodule
