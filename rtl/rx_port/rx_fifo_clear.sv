// Port FIFO clear handshake
module rx_fifo_clear (
  input  logic rx_clk,
  input  logic rx_reset_n,
  output logic lanes_open,
  output logic publish_enable,
  output logic fifo_clear,
  input  logic core_clk,
  input  logic core_reset_n,
  output logic core_run,
  output logic read_clear,
  output logic event_mask
);

  // The lanes open about 24 cycles after a reset pin rises. The count starts
  // at the synchronized release, and further on after a core reset, because a
  // core reset is seen here about five cycles later than a receive reset.
  localparam logic [4:0] WINDOW_OPEN = 5'd21;
  localparam logic [4:0] WINDOW_CORE_START = 5'd2;
  localparam logic [1:0] CLEAR_CYCLES = 2'd2;

  logic       core_reset_seen;
  logic       core_reset_sync;
  logic       clear_request;
  logic       clear_request_sync;
  logic       clear_wait;
  logic       clear_ack;
  logic       clear_ack_sync;
  logic [2:1] clear_ack_delay;
  logic [1:0] clear_count;
  logic [4:0] window;

  // Request, clear, then wait for the acknowledge to fall on the receive side. A core
  // reset seen while waiting restarts the request, which is safe because
  // nothing is published outside the run state.
  sync_cell u_core_reset_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (core_reset_seen),
    .q     (core_reset_sync)
  );

  sync_cell u_ack_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (clear_ack),
    .q     (clear_ack_sync)
  );

  assign fifo_clear = clear_request & clear_ack_sync;
  assign publish_enable = ~clear_request & ~clear_wait;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      clear_request <= 1'b1;
      clear_wait <= 1'b0;
    end else if (clear_request) begin
      if (clear_ack_sync && clear_count == CLEAR_CYCLES && !core_reset_sync) begin
        clear_request <= 1'b0;
        clear_wait <= 1'b1;
      end
    end else if (core_reset_sync) begin
      clear_request <= 1'b1;
      clear_wait <= 1'b0;
    end else if (clear_wait && !clear_ack_sync) begin
      clear_wait <= 1'b0;
    end
  end

  // Keep the pointers cleared for a few cycles before the request falls,
  // so that the core side sees them at zero before it reads again
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n || !clear_request) begin
      clear_count <= '0;
    end else if (clear_ack_sync && clear_count != CLEAR_CYCLES) begin
      clear_count <= clear_count + 2'd1;
    end
  end

  // Lane window
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      window <= '0;
      lanes_open <= 1'b0;
    end else begin
      if (core_reset_sync) begin
        window <= WINDOW_CORE_START;
      end else if (window != WINDOW_OPEN) begin
        window <= window + 5'd1;
      end
      lanes_open <= publish_enable & ~core_reset_sync & (window == WINDOW_OPEN);
    end
  end

  // Acknowledge on the core side, held high in reset
  sync_cell u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (clear_request),
    .q     (clear_request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_reset_seen <= 1'b1;
      clear_ack <= 1'b1;
      clear_ack_delay <= '1;
    end else begin
      core_reset_seen <= 1'b0;
      clear_ack <= clear_request_sync;
      clear_ack_delay <= {clear_ack_delay[1], clear_ack};
    end
  end

  // The reset net stays off the pop path. A pop in the first reset cycle is
  // harmless, since the acknowledge then rises and the FIFO clear follows.
  assign core_run = ~clear_ack & ~clear_request_sync;
  assign read_clear = clear_request_sync;

  // Mask events from two cycles after the request is seen until two cycles after
  // the acknowledge falls. This hides the clear of the event counts but passes
  // events sent before the request.
  assign event_mask = clear_ack_delay[1] | clear_ack_delay[2];

endmodule
