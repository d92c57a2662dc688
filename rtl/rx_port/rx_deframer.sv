// Deframer
module rx_deframer (
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic        lanes_open,
  input  logic [31:0] word,
  input  logic [1:0]  word_frame,
  input  logic        space_ok,
  input  logic        space_after_fail,
  output logic        record_valid,
  output logic [40:0] record_data,
  output logic        frame_pass,
  output logic        frame_fail,
  output logic [3:0]  frame_event
);

  logic        rise_frame;
  logic        fall_frame;
  logic        last_fall_frame;
  logic        receiving;
  logic [4:0]  word_count;
  logic        start;
  logic        space;
  logic        active;
  logic        record_word;
  logic        crc_word;
  logic        length_error;
  logic        head_word;
  logic        tail_word;
  logic [3:0]  bank;
  logic [16:0] record_head;
  logic        block_error;
  logic [15:0] crc;
  logic [15:0] crc_beat;
  logic        crc_match;
  logic        frame_end;
  logic        length_fail;
  logic        overflow_drop;

  assign rise_frame = word_frame[1];
  assign fall_frame = word_frame[0];

  // Check space without the records of a frame that fails now
  assign space = frame_fail ? space_after_fail : space_ok;

  // Classify the word
  assign start = lanes_open & ~receiving & rise_frame & ~last_fall_frame;
  assign active = lanes_open & (receiving | (start & space));
  assign record_word = active & rise_frame & fall_frame & (word_count != 5'd16);
  assign crc_word = active & ~rise_frame & ~word_count[0];
  assign length_error = active & ~record_word & ~crc_word;
  assign head_word = record_word & ~word_count[0];
  assign tail_word = record_word & word_count[0];

  // Bank from type and block
  assign bank = word[18] ? ({1'b0, word[17:15]} + 4'd6) : {1'b0, word[17:15]};

  // Frame state
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      last_fall_frame <= 1'b1;
      receiving <= 1'b0;
      word_count <= '0;
      frame_end <= 1'b0;
      length_fail <= 1'b0;
      overflow_drop <= 1'b0;
      crc_beat <= '0;
    end else begin
      last_fall_frame <= fall_frame;
      receiving <= record_word;
      word_count <= record_word ? (word_count + 5'd1) : 5'd0;
      frame_end <= crc_word;
      length_fail <= length_error;
      overflow_drop <= start & ~space;
      if (crc_word) begin
        crc_beat <= word[31:16];
      end
    end
  end

  // Record assembly
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      record_head <= '0;
      block_error <= 1'b0;
      record_valid <= 1'b0;
      record_data <= '0;
    end else begin
      if (head_word) begin
        record_head <= {bank, word[31:24], word[23:19]};
        block_error <= (word[17] & word[16]) | (block_error & receiving);
      end
      record_valid <= tail_word;
      if (tail_word) begin
        record_data <= {record_head, word[23:0]};
      end
    end
  end

  rx_crc u_crc (
    .rx_clk     (rx_clk),
    .rx_reset_n (rx_reset_n),
    .word       (word),
    .word_valid (record_word),
    .word_first (~receiving),
    .crc        (crc)
  );

  // Verdict, one cycle after the CRC beat
  assign crc_match = crc == crc_beat;
  assign frame_pass = frame_end & crc_match & ~block_error;
  assign frame_fail = (frame_end & ~frame_pass) | length_fail;

  // Frame events, at most one a cycle
  assign frame_event[0] = frame_pass;
  assign frame_event[1] = frame_end & ~crc_match;
  assign frame_event[2] = (frame_end & crc_match & block_error) | length_fail;
  assign frame_event[3] = overflow_drop;

endmodule
