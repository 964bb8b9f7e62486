// Encoder control

module prc_encode #(
  parameter int DICT_SIZE = 24
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        enc_start,
  input  logic                        enc_half,
  output logic                        enc_idle,
  output logic                        encode_busy,
  output logic                        enc_half_released,

  output logic                        rdb_en,
  output logic                        rdb_half,
  output logic [6:0]                  rdb_addr,
  output logic                        rdb_pair,

  input  logic [4*(DICT_SIZE+8)-1:0]  bank0_code_length,
  input  logic [12*(DICT_SIZE+8)-1:0] bank0_code_bits,
  input  logic [32*DICT_SIZE-1:0]     bank0_dict_value,
  input  logic [DICT_SIZE-1:0]        bank0_dict_valid,
  input  logic [4*(DICT_SIZE+8)-1:0]  bank1_code_length,
  input  logic [12*(DICT_SIZE+8)-1:0] bank1_code_bits,
  input  logic [32*DICT_SIZE-1:0]     bank1_dict_value,
  input  logic [DICT_SIZE-1:0]        bank1_dict_valid,
  output logic [4*(DICT_SIZE+8)-1:0]  sel_code_length,
  output logic [12*(DICT_SIZE+8)-1:0] sel_code_bits,
  output logic [32*DICT_SIZE-1:0]     sel_dict_value,
  output logic [DICT_SIZE-1:0]        sel_dict_valid,

  output logic                        lane_valid,
  output logic                        lane_emit,
  input  logic                        group_pop,
  input  logic                        enc_closed,
  input  logic                        enc_closed_abort
);

  logic       reading;
  logic       waiting;
  logic       half;
  logic [8:0] read_count;
  logic [2:0] credits;
  logic       flush;
  logic       credit_ok;
  logic       issue;
  logic       last_issue;
  logic       release_pending;
  logic       request_emit;
  logic       data_valid;
  logic       data_emit;
  logic       word_valid;
  logic       word_emit;

  // Select the code bank of the page
  assign sel_code_length = half ? bank1_code_length : bank0_code_length;
  assign sel_code_bits = half ? bank1_code_bits : bank0_code_bits;
  assign sel_dict_value = half ? bank1_dict_value : bank0_dict_value;
  assign sel_dict_valid = half ? bank1_dict_valid : bank0_dict_valid;

  assign flush = enc_closed && enc_closed_abort;

  // Issue size reads freely and emit reads against credits
  assign credit_ok = (credits != 3'd0) || group_pop;
  assign issue = reading && !flush && (!read_count[8] || credit_ok);
  assign last_issue = issue && (read_count == 9'd511);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      waiting <= 1'b0;
      read_count <= '0;
      credits <= '0;
    end else if (flush) begin
      reading <= 1'b0;
      waiting <= 1'b0;
    end else if (enc_start && !reading && !waiting) begin
      reading <= 1'b1;
      read_count <= '0;
      credits <= 3'd4;
    end else begin
      if (issue) begin
        read_count <= read_count + 9'd1;
      end
      if (last_issue) begin
        reading <= 1'b0;
        waiting <= 1'b1;
      end
      if (waiting && enc_closed) begin
        waiting <= 1'b0;
      end
      credits <= credits - 3'(issue && read_count[8]) + 3'(group_pop);
    end
  end

  // Hold the half for the page
  always_ff @(posedge clk) begin
    if (enc_start && !reading && !waiting) begin
      half <= enc_half;
    end
  end

  // Drive the read request
  always_ff @(posedge clk) begin
    if (rst) begin
      rdb_en <= 1'b0;
    end else begin
      rdb_en <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rdb_addr <= read_count[7:1];
      rdb_pair <= read_count[0];
      request_emit <= read_count[8];
    end
  end

  assign rdb_half = half;

  // Track results through the buffer read and the lanes
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      data_valid <= 1'b0;
      word_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      data_valid <= rdb_en;
      word_valid <= data_valid;
      lane_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_emit <= request_emit;
    word_emit <= data_emit;
    lane_emit <= word_emit;
  end

  // Release the half after its last read
  always_ff @(posedge clk) begin
    if (rst) begin
      release_pending <= 1'b0;
      enc_half_released <= 1'b0;
    end else begin
      release_pending <= last_issue;
      enc_half_released <= release_pending || (flush && reading);
    end
  end

  assign enc_idle = !reading && !waiting;
  assign encode_busy = reading || waiting || release_pending || enc_half_released;

endmodule
