// Frame events
module rx_events (
  input  logic       rx_clk,
  input  logic       fifo_clear,
  input  logic [3:0] frame_event,
  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       event_mask,
  output logic [3:0] event_pulse
);

  logic [3:0] toggle;
  logic [3:0] toggle_sync;
  logic [3:0] toggle_last;

  // The toggles are cleared only in the FIFO clear, while the core side masks
  // its pulses. A plain receive reset would show up as an event.
  always_ff @(posedge rx_clk) begin
    if (fifo_clear) begin
      toggle <= '0;
    end else begin
      toggle <= toggle ^ frame_event;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_sync
    sync_cell u_sync (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (toggle[i]),
      .q     (toggle_sync[i])
    );
  end

  // Edge detect into one-cycle pulses
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      toggle_last <= '0;
      event_pulse <= '0;
    end else begin
      toggle_last <= toggle_sync;
      event_pulse <= (toggle_sync ^ toggle_last) & ~{4{event_mask}};
    end
  end

endmodule
