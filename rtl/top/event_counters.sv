// Event counters
module event_counters (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [20:0]        clear,
  input  logic [3:0][3:0]    port_event,
  input  logic [11:0]        record_valid,
  input  logic [11:0]        record_match,
  input  logic [11:0]        record_pending,
  input  logic [11:0]        record_present,
  input  logic               lost_valid,
  input  logic [31:0]        lost_row,
  input  logic               syndrome_valid,
  input  logic               syndrome_partial,
  output logic [20:0][15:0]  count
);

  localparam int STALE = 16;
  localparam int DUPLICATE = 17;
  localparam int LOST = 18;
  localparam int PARTIAL = 19;
  localparam int SYNDROME = 20;
  // Counters that stop at 0xFFFF: CRC, format and overflow of each port, stale, duplicate, lost
  // and partial
  localparam logic [20:0] SATURATES = 21'h0F_EEEE;

  logic [15:0]        port_event_held;
  logic [11:0]        stale;
  logic [11:0]        duplicate;
  logic [11:0]        stale_held;
  logic [11:0]        duplicate_held;
  logic [3:0]         stale_total;
  logic [3:0]         duplicate_total;
  logic [5:0]         lost_total;
  logic [20:0][5:0]   increment;
  logic [20:0][16:0]  sum;

  function automatic logic [5:0] ones32(input logic [31:0] bits);
    logic [15:0][1:0] pairs;
    logic [7:0][2:0]  quads;
    logic [3:0][3:0]  octets;
    logic [1:0][4:0]  halves;
    for (int i = 0; i < 16; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = 5'(octets[2*i]) + 5'(octets[2*i+1]);
    end
    return 6'(halves[0]) + 6'(halves[1]);
  endfunction

  // Classify the records that were not written
  assign stale = record_valid & ~(record_match & record_pending);
  assign duplicate = record_valid & record_match & record_pending & record_present;

  // Register the raw events. A clear also drops the events still on their way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_event_held <= '0;
      stale_held <= '0;
      duplicate_held <= '0;
    end else begin
      port_event_held <= port_event & ~clear[15:0];
      stale_held <= stale & {12{!clear[STALE]}};
      duplicate_held <= duplicate & {12{!clear[DUPLICATE]}};
    end
  end

  // Add up the events of one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_total <= '0;
      duplicate_total <= '0;
      lost_total <= '0;
    end else begin
      stale_total <= clear[STALE] ? 4'd0 : 4'(ones32({20'd0, stale_held}));
      duplicate_total <= clear[DUPLICATE] ? 4'd0 : 4'(ones32({20'd0, duplicate_held}));
      lost_total <= clear[LOST] ? 6'd0 : ones32(lost_row & {32{lost_valid}});
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      increment[i] = 6'(port_event_held[i]);
    end
    increment[STALE] = 6'(stale_total);
    increment[DUPLICATE] = 6'(duplicate_total);
    increment[LOST] = lost_total;
    increment[PARTIAL] = 6'(syndrome_valid && syndrome_partial);
    increment[SYNDROME] = 6'(syndrome_valid);
  end

  // Add each increment with its carry
  always_comb begin
    for (int i = 0; i < 21; i++) begin
      sum[i] = 17'(count[i]) + 17'(increment[i]);
    end
  end

  // Count. The error and drop counters stop at 0xFFFF, and FRAMES_OK and SYNDROMES wrap.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 21; i++) begin
      if (!rst_n || clear[i]) begin
        count[i] <= '0;
      end else if (SATURATES[i] && sum[i][16]) begin
        count[i] <= 16'hFFFF;
      end else begin
        count[i] <= sum[i][15:0];
      end
    end
  end

endmodule
