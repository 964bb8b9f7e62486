// APB registers

module prc_apb_regs #(
  parameter int DICT_SIZE = 24
) (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  output logic         ctrl_enable,
  output logic         snap_ack,
  output logic         apb_in_reset,
  input  logic         snap_req,
  input  logic [147:0] snap_data,
  input  logic         core_in_reset
);

  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_PAGES_OUT     = 12'h008;
  localparam logic [11:0] ADDR_PAGES_ABORTED = 12'h00C;
  localparam logic [11:0] ADDR_OUT_BITS      = 12'h010;
  localparam logic [11:0] ADDR_LAST_SIZE     = 12'h014;
  localparam logic [11:0] ADDR_MALFORMED     = 12'h018;
  localparam logic [11:0] ADDR_DICT          = 12'h01C;

  logic         reset;
  logic         in_reset;
  logic         req_sync;
  logic         core_reset_sync;
  logic         last_seen;
  logic [31:0]  pages_out;
  logic [31:0]  pages_aborted;
  logic [31:0]  out_bits;
  logic [15:0]  last_size;
  logic [31:0]  malformed;
  logic [3:0]   status;
  logic [31:0]  read_value;
  logic         known;
  logic         writable;

  // Pipeline the reset
  prc_reset u_reset (
    .clk      (pclk),
    .reset_n  (presetn),
    .reset    (reset),
    .in_reset (in_reset)
  );

  // Report the reset state and hold off accesses in it
  always_ff @(posedge pclk) begin
    apb_in_reset <= in_reset;
    pready <= ~in_reset;
  end

  // Synchronize the core side
  prc_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk (pclk),
    .rst (reset),
    .d   (snap_req),
    .q   (req_sync)
  );

  prc_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk (pclk),
    .rst (reset),
    .d   (core_in_reset),
    .q   (core_reset_sync)
  );

  // Take each new snapshot and acknowledge it
  // The snapshot registers on the core side hold still from the request toggle until this
  // acknowledgement returns, so they are sampled here without a synchronizer.
  always_ff @(posedge pclk) begin
    if (reset || core_reset_sync) begin
      last_seen <= 1'b0;
      snap_ack <= 1'b0;
      pages_out <= 32'd0;
      pages_aborted <= 32'd0;
      out_bits <= 32'd0;
      last_size <= 16'd0;
      malformed <= 32'd0;
      status <= 4'd0;
    end else if (req_sync != last_seen) begin
      last_seen <= req_sync;
      snap_ack <= req_sync;
      pages_out <= snap_data[31:0];
      pages_aborted <= snap_data[63:32];
      out_bits <= snap_data[95:64];
      last_size <= snap_data[111:96];
      malformed <= snap_data[143:112];
      status <= snap_data[147:144];
    end
  end

  // Write the control register
  always_ff @(posedge pclk) begin
    if (reset) begin
      ctrl_enable <= 1'b1;
    end else if (psel && penable && pready && pwrite && paddr == ADDR_CTRL) begin
      ctrl_enable <= pwdata[0];
    end
  end

  // Decode the address
  always_comb begin
    read_value = 32'd0;
    known = 1'b1;
    writable = 1'b0;
    case (paddr)
      ADDR_CTRL: begin
        read_value = {31'd0, ctrl_enable};
        writable = 1'b1;
      end
      ADDR_STATUS: begin
        read_value = {27'd0, core_reset_sync, status};
      end
      ADDR_PAGES_OUT: begin
        read_value = pages_out;
      end
      ADDR_PAGES_ABORTED: begin
        read_value = pages_aborted;
      end
      ADDR_OUT_BITS: begin
        read_value = out_bits;
      end
      ADDR_LAST_SIZE: begin
        read_value = {16'd0, last_size};
      end
      ADDR_MALFORMED: begin
        read_value = malformed;
      end
      ADDR_DICT: begin
        read_value = 32'(DICT_SIZE);
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // Register the response ahead of the access phase
  // The inputs feed this decode directly because the registers answer with no wait state,
  // which leaves no cycle for a port register in front.
  always_ff @(posedge pclk) begin
    if (reset) begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else if (psel) begin
      if (!pwrite) begin
        prdata <= read_value;
      end
      pslverr <= ~known | (pwrite & ~writable);
    end else begin
      pslverr <= 1'b0;
    end
  end

endmodule
