// Four-state reset check
`timescale 1ns/1ps
module jackdaw_prc_fourstate_tb;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic [255:0] in_data = '0;
  logic [27:0] in_page = '0;
  logic wn_valid = 1'b0;
  logic [27:0] wn_page = '0;
  logic out_ready = 1'b1;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire in_ready;
  wire out_valid;
  wire [255:0] out_data;
  wire out_last;
  wire out_abort;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [7:0] scan_out;
  int errors = 0;
  int checked = 0;

  jackdaw_prc dut (.*);

  always #0.5555 clk = ~clk;
  always #5 pclk = ~pclk;

  // Check the control outputs on every core edge after the reset pipeline has settled
  task automatic check_core(input string phase);
    if ((^{in_ready, out_valid, out_last, out_abort}) === 1'bx) begin
      $display("fourstate: %s at %0t ps: in_ready %b out_valid %b out_last %b out_abort %b", phase, $time,
               in_ready, out_valid, out_last, out_abort);
      errors++;
    end
    checked++;
  endtask

  task automatic check_apb(input string phase);
    if ((^{pready, pslverr}) === 1'bx) begin
      $display("fourstate: %s at %0t ps: pready %b pslverr %b", phase, $time, pready, pslverr);
      errors++;
    end
    checked++;
  endtask

  initial begin
    // Hold both resets for their minimum lengths
    $display("fourstate: resets asserted");
    repeat (40) @(posedge clk);
    repeat (8) begin
      @(posedge clk);
      #0.1 check_core("core reset");
    end
    repeat (4) @(posedge pclk);
    #1 rst_n = 1'b1;
    presetn = 1'b1;
    $display("fourstate: resets released");

    // Run idle past the post-reset table clear
    repeat (300) begin
      @(posedge clk);
      #0.1 check_core("after reset");
    end
    repeat (8) begin
      @(posedge pclk);
      #1 check_apb("after reset");
    end

    // Read the DICT register
    @(posedge pclk);
    #1 psel = 1'b1;
    paddr = 12'h01C;
    @(posedge pclk);
    #1 penable = 1'b1;
    do begin
      @(posedge pclk);
      #1 check_apb("read");
    end while (pready !== 1'b1 && checked < 1000);
    if ((^prdata) === 1'bx) begin
      $display("fourstate: prdata unknown: %h", prdata);
      errors++;
    end
    psel = 1'b0;
    penable = 1'b0;

    $display("fourstate: %0d checks, %0d unknown", checked, errors);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end
endmodule
