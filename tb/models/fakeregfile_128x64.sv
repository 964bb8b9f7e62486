// Two-port register file model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Read, held until the next read
  // A read and a write of one address on one edge are undefined for the macro, so the model
  // returns X then and a missing bypass shows in simulation.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= 'x;
      end else if ($isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  // Write under the bit mask
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int i = 0; i < 128; i++) begin
        memory[i] <= 'x;
      end
    end
  end

endmodule
