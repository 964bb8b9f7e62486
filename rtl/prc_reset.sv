// Reset pipeline

module prc_reset (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic in_reset
);

  logic port_q;
  logic hold_q;

  // Register the port, then hold one stage before fan-out
  always_ff @(posedge clk) begin
    port_q <= reset_n;
    hold_q <= port_q;
    reset <= ~hold_q;
  end

  // Flag the whole pipeline, so that no port accepts a transfer in it
  assign in_reset = ~port_q | ~hold_q | reset;

endmodule
