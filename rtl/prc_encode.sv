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
  logic       bank_select;
  logic       dict_select;
  logic [8:0] read_count;
  logic [3:0] credits;
  logic       credit_return;
  logic       flush;
  logic       credit_ok;
  logic       issue;
  logic       last_issue;
  logic       release_pending;
  logic       request_emit;
  logic [4:0] result_valid;
  logic [4:0] result_emit;

  // Select the code bank of the page.
  // The select is a register of its own, loaded at enc_start and static for the page, so it
  // can sit near the banks and lanes, away from the page-buffer request registers.
  always_ff @(posedge clk) begin
    if (enc_start && !reading && !waiting) begin
      bank_select <= enc_half;
    end
  end

  // Copy the select for the dictionary fields.
  // The copy lags by one cycle, which is harmless because the first compare comes five cycles
  // after enc_start, and it splits the fan-out of the select.
  always_ff @(posedge clk) begin
    dict_select <= bank_select;
  end

  // Register the selected codes beside the lanes.
  // The code select follows the lanes' registered hits, so it gets no time for the select fan-out.
  always_ff @(posedge clk) begin
    sel_code_length <= bank_select ? bank1_code_length : bank0_code_length;
    sel_code_bits <= bank_select ? bank1_code_bits : bank0_code_bits;
  end

  assign sel_dict_value = dict_select ? bank1_dict_value : bank0_dict_value;
  assign sel_dict_valid = dict_select ? bank1_dict_valid : bank0_dict_valid;

  assign flush = enc_closed && enc_closed_abort;

  // Return credits a cycle after the packer pops a group
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= group_pop;
    end
  end

  // Issue size reads freely and emit reads against credits.
  // A credit comes back 8 cycles after its read issues (request, two cycles of buffer read, three
  // lane stages, the packer's pair stage and the registered pop), so the packer's 8 entries keep
  // one emit group a cycle.
  assign credit_ok = (credits != 4'd0) || credit_return;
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
      credits <= 4'd8;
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
      credits <= credits - 4'(issue && read_count[8]) + 4'(credit_return);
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
      rdb_half <= bank_select;
      rdb_addr <= read_count[7:1];
      rdb_pair <= read_count[0];
      request_emit <= read_count[8];
    end
  end

  // Track results through the buffer read and the three lane stages
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      result_valid <= '0;
    end else begin
      result_valid <= {result_valid[3:0], rdb_en};
    end
  end

  always_ff @(posedge clk) begin
    result_emit <= {result_emit[3:0], request_emit};
  end

  assign lane_valid = result_valid[4];
  assign lane_emit = result_emit[4];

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
