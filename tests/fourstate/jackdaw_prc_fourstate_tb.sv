// Four-state reset check
`timescale 1ns/1ps
module jackdaw_prc_fourstate_tb;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int APB_RESET_CYCLES = 4;
  localparam realtime FIRST_RELEASE = 60.0;
  localparam realtime NEAR = 20.0;
  localparam realtime APART = 500.0;
  localparam realtime SETTLE = 400.0;
  localparam realtime EDGE_MARGIN = 0.15;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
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

  string case_name;
  realtime clk_edge = 0.0;
  realtime clk_period = 0.0;
  realtime pclk_edge = 0.0;
  realtime pclk_period = 0.0;
  int core_low = 0;
  int apb_low = 0;
  int core_planned = 0;
  int apb_planned = 0;
  int core_pulses = 0;
  int apb_pulses = 0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  bit core_released = 1'b0;
  bit apb_released = 1'b0;
  int core_cycles = 0;
  int apb_cycles = 0;
  int reads = 0;
  int unknown = 0;
  int errors = 0;

  jackdaw_prc dut (.*);

  always #0.5555 clk = ~clk;
  always #5 pclk = ~pclk;

  // Track both clocks
  always @(posedge clk) begin
    if (clk_edge > 0.0) begin
      clk_period = $realtime - clk_edge;
    end
    clk_edge = $realtime;
  end

  always @(posedge pclk) begin
    if (pclk_edge > 0.0) begin
      pclk_period = $realtime - pclk_edge;
    end
    pclk_edge = $realtime;
  end

  // Count the edges that sample each reset low
  // Checking starts in cycle r+4 of the first core reset, when out_abort and out_valid must hold their
  // reset values, and in the second pclk cycle of the first APB reset for pready. out_last and pslverr
  // have no defined value in reset, so they are checked from the first release on.
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_low++;
      if (core_low == 4) begin
        core_checking = 1'b1;
      end
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_low++;
      if (apb_low == 2) begin
        apb_checking = 1'b1;
      end
    end
  end

  // Check each pulse length at its release
  always @(posedge rst_n) begin
    if (core_low > 0) begin
      $display("fourstate: rst_n released at %0.3f ns after %0d clk cycles low", $realtime, core_low);
      if (core_low != CORE_RESET_CYCLES) begin
        $display("fourstate: rst_n was low for %0d clk cycles, not %0d", core_low, CORE_RESET_CYCLES);
        errors++;
      end
      core_pulses++;
      core_low = 0;
      core_released = 1'b1;
    end
  end

  always @(posedge presetn) begin
    if (apb_low > 0) begin
      $display("fourstate: presetn released at %0.3f ns after %0d pclk cycles low", $realtime, apb_low);
      if (apb_low != APB_RESET_CYCLES) begin
        $display("fourstate: presetn was low for %0d pclk cycles, not %0d", apb_low, APB_RESET_CYCLES);
        errors++;
      end
      apb_pulses++;
      apb_low = 0;
      apb_released = 1'b1;
    end
  end

  // Check the control outputs in the middle of every cycle
  // Each check is a reduction, since Icarus gives $isunknown of a concatenation as 1.
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      if ((^{in_ready, out_valid, out_abort, out_last | ~core_released}) === 1'bx) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("fourstate: unknown at %0.3f ns: in_ready %b out_valid %b out_last %b out_abort %b",
                   $realtime, in_ready, out_valid, out_last, out_abort);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_cycles++;
      if ((^{pready, pslverr | ~apb_released}) === 1'bx) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("fourstate: unknown at %0.3f ns: pready %b pslverr %b", $realtime, pready, pslverr);
        end
      end
    end
  end

  // Find the last edge of a clock before a time
  function automatic realtime edge_before(input realtime time_point, input realtime reference, input realtime period);
    return reference + $floor((time_point - reference) / period) * period;
  endfunction

  // Move a release time clear of both clocks' rising edges
  function automatic realtime clear_of_edges(input realtime time_point);
    realtime result = time_point;
    realtime clk_after;
    realtime pclk_after;
    for (int step = 0; step < 100; step++) begin
      clk_after = result - edge_before(result, clk_edge, clk_period);
      pclk_after = result - edge_before(result, pclk_edge, pclk_period);
      if (clk_after >= EDGE_MARGIN && clk_period - clk_after >= EDGE_MARGIN
          && pclk_after >= EDGE_MARGIN && pclk_period - pclk_after >= EDGE_MARGIN) begin
        return result;
      end
      result += 0.05;
    end
    return result;
  endfunction

  // Hold rst_n low for exactly its minimum length, ending at the release time
  task automatic core_pulse(input realtime release_time);
    realtime start;
    start = edge_before(release_time, clk_edge, clk_period) - (CORE_RESET_CYCLES - 0.5) * clk_period;
    core_planned++;
    if (start <= $realtime) begin
      $display("fourstate: rst_n pulse ending at %0.3f ns cannot start in the past", release_time);
      errors++;
    end else begin
      #(start - $realtime) rst_n = 1'b0;
      #(release_time - $realtime) rst_n = 1'b1;
    end
  endtask

  // Hold presetn low for exactly its minimum length, ending at the release time
  task automatic apb_pulse(input realtime release_time);
    realtime start;
    start = edge_before(release_time, pclk_edge, pclk_period) - (APB_RESET_CYCLES - 0.5) * pclk_period;
    apb_planned++;
    if (start <= $realtime) begin
      $display("fourstate: presetn pulse ending at %0.3f ns cannot start in the past", release_time);
      errors++;
    end else begin
      #(start - $realtime) presetn = 1'b0;
      #(release_time - $realtime) presetn = 1'b1;
    end
  endtask

  // Release both resets at the given offsets from now
  task automatic both_pulses(input realtime core_offset, input realtime apb_offset);
    realtime core_release;
    realtime apb_release;
    core_release = clear_of_edges($realtime + core_offset);
    apb_release = core_offset == apb_offset ? core_release : clear_of_edges($realtime + apb_offset);
    fork
      core_pulse(core_release);
      apb_pulse(apb_release);
    join
  endtask

  // Read one register and check its data
  task automatic read_register(input logic [11:0] address);
    int waited = 0;
    @(posedge pclk);
    #1 psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #1 penable = 1'b1;
    @(negedge pclk);
    while (pready !== 1'b1 && waited < 16) begin
      @(negedge pclk);
      waited++;
    end
    reads++;
    if (pready !== 1'b1) begin
      $display("fourstate: read of 0x%03h did not complete", address);
      errors++;
    end else if ((^prdata) === 1'bx) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $display("fourstate: unknown at %0.3f ns: prdata %h from 0x%03h", $realtime, prdata, address);
      end
    end
    @(posedge pclk);
    #1 psel = 1'b0;
    penable = 1'b0;
  endtask

  // Run idle past the count table clear and the fresh snapshot, then read every register
  task automatic settle();
    #(SETTLE);
    for (int address = 0; address <= 'h1C; address += 4) begin
      read_register(12'(address));
    end
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    $display("fourstate: case %s", case_name);

    // Run the clocks from the unknown start
    repeat (3) @(posedge pclk);
    #1;

    if (case_name == "together") begin
      both_pulses(FIRST_RELEASE, FIRST_RELEASE);
      settle();
    end else if (case_name == "core_first") begin
      both_pulses(FIRST_RELEASE, FIRST_RELEASE + NEAR);
      settle();
    end else if (case_name == "apb_first") begin
      both_pulses(FIRST_RELEASE + NEAR, FIRST_RELEASE);
      settle();
    end else if (case_name == "apb_then_core") begin
      apb_pulse(clear_of_edges($realtime + FIRST_RELEASE));
      core_pulse(clear_of_edges($realtime + APART));
      settle();
    end else if (case_name == "core_then_apb") begin
      core_pulse(clear_of_edges($realtime + FIRST_RELEASE));
      apb_pulse(clear_of_edges($realtime + APART));
      settle();
    end else if (case_name == "core_again") begin
      both_pulses(FIRST_RELEASE, FIRST_RELEASE);
      settle();
      core_pulse(clear_of_edges($realtime + FIRST_RELEASE));
      settle();
    end else if (case_name == "apb_again") begin
      both_pulses(FIRST_RELEASE, FIRST_RELEASE);
      settle();
      apb_pulse(clear_of_edges($realtime + FIRST_RELEASE));
      settle();
    end else begin
      $display("fourstate: unknown case '%s'", case_name);
      errors++;
    end

    // Judge the case
    if (core_pulses != core_planned || apb_pulses != apb_planned) begin
      $display("fourstate: %0d of %0d rst_n and %0d of %0d presetn pulses seen", core_pulses, core_planned,
               apb_pulses, apb_planned);
      errors++;
    end
    if (core_cycles == 0 || apb_cycles == 0 || reads == 0) begin
      $display("fourstate: a domain was never checked");
      errors++;
    end
    $display("fourstate: %s: %0d clk cycles, %0d pclk cycles and %0d reads checked, %0d unknown", case_name,
             core_cycles, apb_cycles, reads, unknown);
    if (unknown == 0 && errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end
endmodule
