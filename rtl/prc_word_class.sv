// Frequent-pattern class of a word

module prc_word_class (
  input  logic [31:0] word,
  output logic [2:0]  word_class
);

  logic is_zero;
  logic is_sign4;
  logic is_sign8;
  logic is_sign16;
  logic is_low_zero;
  logic is_byte_pair;
  logic is_repeated_byte;

  // Test every pattern
  assign is_zero = word == 32'd0;
  assign is_sign4 = (&word[31:3]) | ~(|word[31:3]);
  assign is_sign8 = (&word[31:7]) | ~(|word[31:7]);
  assign is_sign16 = (&word[31:15]) | ~(|word[31:15]);
  assign is_low_zero = word[15:0] == 16'd0;
  assign is_byte_pair = ((&word[15:7]) | ~(|word[15:7])) & ((&word[31:23]) | ~(|word[31:23]));
  assign is_repeated_byte = (word[31:24] == word[7:0]) & (word[23:16] == word[7:0]) & (word[15:8] == word[7:0]);

  // Take the first that fits
  always_comb begin
    if (is_zero) begin
      word_class = 3'd0;
    end else if (is_sign4) begin
      word_class = 3'd1;
    end else if (is_sign8) begin
      word_class = 3'd2;
    end else if (is_sign16) begin
      word_class = 3'd3;
    end else if (is_low_zero) begin
      word_class = 3'd4;
    end else if (is_byte_pair) begin
      word_class = 3'd5;
    end else if (is_repeated_byte) begin
      word_class = 3'd6;
    end else begin
      word_class = 3'd7;
    end
  end

endmodule
