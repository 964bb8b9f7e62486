// Classifier lane

module prc_classify_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear_counts,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic        upd_valid,
  output logic [31:0] upd_value,
  output logic [6:0]  upd_index,
  output logic        busy,
  output logic [71:0] class_count
);

  logic [2:0] word_class;
  logic [6:0] fold;
  logic [7:0] class_hit;

  // Classify and fold the word
  prc_word_class u_word_class (
    .word       (word),
    .word_class (word_class)
  );

  assign fold = word[6:0] ^ word[13:7] ^ word[20:14] ^ word[27:21] ^ {3'd0, word[31:28]};

  // Register the bank update
  // Zero words are counted by class only.
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
      class_hit <= 8'd0;
    end else begin
      upd_valid <= word_valid & (word != 32'd0);
      class_hit <= word_valid ? (8'd1 << word_class) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    upd_value <= word;
    upd_index <= fold;
  end

  // Count words per class
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst | clear_counts) begin
        class_count[9*c +: 9] <= 9'd0;
      end else if (class_hit[c]) begin
        class_count[9*c +: 9] <= class_count[9*c +: 9] + 9'd1;
      end
    end
  end

  assign busy = upd_valid | (|class_hit);

endmodule
