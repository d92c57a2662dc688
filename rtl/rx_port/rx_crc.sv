// Frame CRC
module rx_crc (
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic [31:0] word,
  input  logic        word_valid,
  input  logic        word_first,
  output logic [15:0] crc
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  // Taps of CRC bit index over {crc, word}, word shifted in from bit 31 down
  function automatic logic [47:0] taps(input int index);
    logic [15:0][47:0] state;
    logic [47:0] feedback;
    for (int k = 0; k < 16; k++) begin
      state[k] = 48'b1 << (32 + k);
    end
    for (int j = 31; j >= 0; j--) begin
      feedback = state[15] ^ (48'b1 << j);
      for (int k = 15; k > 0; k--) begin
        state[k] = POLYNOMIAL[k] ? (state[k - 1] ^ feedback) : state[k - 1];
      end
      state[0] = feedback;
    end
    return state[index];
  endfunction

  logic [15:0] data_part;
  logic [15:0] data_next;
  logic        data_valid;
  logic        data_first;
  logic [15:0] crc_base;
  logic [15:0] crc_next;

  assign crc_base = data_first ? 16'hFFFF : crc;

  // Word term one cycle ahead of the state term
  for (genvar i = 0; i < 16; i++) begin : g_bit
    localparam logic [47:0] TAPS = taps(i);
    assign data_next[i] = ^(word & TAPS[31:0]);
    assign crc_next[i] = ^(crc_base & TAPS[47:32]) ^ data_part[i];
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      data_part <= '0;
      data_valid <= 1'b0;
      data_first <= 1'b0;
      crc <= '0;
    end else begin
      data_part <= data_next;
      data_valid <= word_valid;
      data_first <= word_first;
      if (data_valid) begin
        crc <= crc_next;
      end
    end
  end

endmodule
