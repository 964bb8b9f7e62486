// Encoder lane

module prc_encode_lane #(
  parameter int DICT_SIZE = 24
) (
  input  logic                        clk,
  input  logic [31:0]                 word,
  input  logic [4*(DICT_SIZE+8)-1:0]  code_length,
  input  logic [12*(DICT_SIZE+8)-1:0] code_bits,
  input  logic [32*DICT_SIZE-1:0]     dict_value,
  input  logic [DICT_SIZE-1:0]        dict_valid,
  output logic [43:0]                 enc_bits,
  output logic [5:0]                  enc_len
);

  logic [31:0]          word_q;
  logic [DICT_SIZE-1:0] hit;
  logic [DICT_SIZE-1:0] hit_q;
  logic                 any_hit;
  logic [11:0]          hit_code;
  logic [3:0]           hit_length;
  logic [7:0]           fits;
  logic [7:0]           word_class;
  logic [7:0]           class_q;
  logic [31:0]          payload;
  logic [31:0]          payload_q;
  logic [5:0]           payload_length;
  logic [11:0]          class_code;
  logic [3:0]           class_length;
  logic [43:0]          class_field;
  logic [43:0]          next_bits;
  logic [5:0]           next_len;

  // Register the word next to the lane.
  // The read-data register sits beside the page buffer, so the word gets a cycle of its own.
  always_ff @(posedge clk) begin
    word_q <= word;
  end

  // Compare with the dictionary
  always_comb begin
    for (int i = 0; i < DICT_SIZE; i++) begin
      hit[i] = dict_valid[i] && (word_q == dict_value[32*i +: 32]);
    end
  end

  // Test every class
  assign fits[0] = (word_q == 32'h0);
  assign fits[1] = (word_q[31:3] == '0) || (word_q[31:3] == '1);
  assign fits[2] = (word_q[31:7] == '0) || (word_q[31:7] == '1);
  assign fits[3] = (word_q[31:15] == '0) || (word_q[31:15] == '1);
  assign fits[4] = (word_q[15:0] == 16'h0);
  assign fits[5] = ((word_q[15:7] == '0) || (word_q[15:7] == '1)) && ((word_q[31:23] == '0) || (word_q[31:23] == '1));
  assign fits[6] = (word_q[31:24] == word_q[7:0]) && (word_q[23:16] == word_q[7:0]) && (word_q[15:8] == word_q[7:0]);
  assign fits[7] = 1'b1;

  // Take the first class that fits
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      word_class[c] = fits[c];
      for (int e = 0; e < c; e++) begin
        word_class[c] = word_class[c] && !fits[e];
      end
    end
  end

  // Extract the class payload
  always_comb begin
    payload = ({32{word_class[1]}} & {28'h0, word_q[3:0]})
            | ({32{word_class[2] || word_class[6]}} & {24'h0, word_q[7:0]})
            | ({32{word_class[3]}} & {16'h0, word_q[15:0]})
            | ({32{word_class[4]}} & {16'h0, word_q[31:16]})
            | ({32{word_class[5]}} & {16'h0, word_q[23:16], word_q[7:0]})
            | ({32{word_class[7]}} & word_q);
  end

  // Register the hits, the class and the payload
  always_ff @(posedge clk) begin
    hit_q <= hit;
    class_q <= word_class;
    payload_q <= payload;
  end

  // Select the code of the hit slot
  assign any_hit = |hit_q;

  always_comb begin
    hit_code = '0;
    hit_length = '0;
    for (int i = 0; i < DICT_SIZE; i++) begin
      hit_code = hit_code | ({12{hit_q[i]}} & code_bits[12*(i+8) +: 12]);
      hit_length = hit_length | ({4{hit_q[i]}} & code_length[4*(i+8) +: 4]);
    end
  end

  // Select the class code
  always_comb begin
    class_code = '0;
    class_length = '0;
    for (int c = 0; c < 8; c++) begin
      class_code = class_code | ({12{class_q[c]}} & code_bits[12*c +: 12]);
      class_length = class_length | ({4{class_q[c]}} & code_length[4*c +: 4]);
    end
  end

  assign payload_length = ({6{class_q[1]}} & 6'd4)
                        | ({6{class_q[2] || class_q[6]}} & 6'd8)
                        | ({6{class_q[3] || class_q[4] || class_q[5]}} & 6'd16)
                        | ({6{class_q[7]}} & 6'd32);

  // Place the payload after the class code
  assign class_field = {32'h0, class_code} | ({12'h0, payload_q} << class_length);

  assign next_bits = any_hit ? {32'h0, hit_code} : class_field;
  assign next_len = any_hit ? {2'b00, hit_length} : 6'({2'b00, class_length} + payload_length);

  // Register the result
  always_ff @(posedge clk) begin
    enc_bits <= next_bits;
    enc_len <= next_len;
  end

endmodule
