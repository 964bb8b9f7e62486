// Code bank

module prc_code_bank #(
  parameter int DICT_SIZE = 24
) (
  input  logic                        clk,
  input  logic [3:0]                  cb_wr_len,
  input  logic [11:0]                 cb_wr_code,
  input  logic [31:0]                 cb_wr_value,
  input  logic                        cb_wr_slot_valid,
  output logic [4*(DICT_SIZE+8)-1:0]  code_length,
  output logic [12*(DICT_SIZE+8)-1:0] code_bits,
  output logic [32*DICT_SIZE-1:0]     dict_value,
  output logic [DICT_SIZE-1:0]        dict_valid
);

  logic [32*8-1:0] class_value;
  logic [7:0]      class_valid;

  // Shift each write in from the bottom.
  // The bank clock runs only in a cycle that writes this bank, so every edge is a write and no
  // flop needs an enable. The builder writes symbols D+7 down to 0, which leaves symbol s at
  // position s. Slot values pass through eight class positions while the classes are written.
  always_ff @(posedge clk) begin
    code_length <= {code_length[4*(DICT_SIZE+8)-5:0], cb_wr_len};
    code_bits <= {code_bits[12*(DICT_SIZE+8)-13:0], cb_wr_code};
    {dict_value, class_value} <= {dict_value[32*DICT_SIZE-33:0], class_value, cb_wr_value};
    {dict_valid, class_valid} <= {dict_valid[DICT_SIZE-2:0], class_valid, cb_wr_slot_valid};
  end

endmodule
