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

  logic [3:0][1:0] count;
  logic [3:0][1:0] count_sync;
  logic [3:0][1:0] count_last;
  logic [3:0][1:0] pending;
  logic [3:0][1:0] arrived;
  logic [3:0][2:0] due;

  // Count each event in a two-bit Gray code, since events can come in every
  // rx_clk cycle and a core_clk sample can fall on either side of a step.
  // The counts are cleared only in the FIFO clear, while the core side masks
  // its pulses. A plain receive reset would show up as events.
  always_ff @(posedge rx_clk) begin
    if (fifo_clear) begin
      count <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (frame_event[i]) begin
          count[i] <= {count[i][0], ~count[i][1]};
        end
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_sync
    sync_cell u_sync (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (count[i / 2][i % 2]),
      .q     (count_sync[i / 2][i % 2])
    );
  end

  // Steps since the last sample, and events still to be passed on
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      arrived[i] = {count_sync[i][1], ^count_sync[i]} - {count_last[i][1], ^count_last[i]};
      due[i] = 3'(pending[i]) + 3'(arrived[i]);
    end
  end

  // Pass on one event a cycle. Two steps can arrive in one sample when the
  // clock edges lie close together, and the next sample then brings none.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count_last <= '0;
      pending <= '0;
      event_pulse <= '0;
    end else begin
      count_last <= count_sync;
      for (int i = 0; i < 4; i++) begin
        if (event_mask) begin
          pending[i] <= '0;
          event_pulse[i] <= 1'b0;
        end else begin
          pending[i] <= 2'(due[i] - 3'(due[i] != 3'd0));
          event_pulse[i] <= due[i] != 3'd0;
        end
      end
    end
  end

  // No event is lost to the pending count
  for (genvar i = 0; i < 4; i++) begin : g_check
    assert property (@(posedge core_clk) disable iff (!core_reset_n || event_mask)
      due[i] <= 3'd4);
  end

endmodule
