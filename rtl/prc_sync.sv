// Two-flop synchronizer

module prc_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      first <= d;
      q <= first;
    end
  end

endmodule
