// Ping-pong page buffer

module prc_page_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic         wr_half,
  input  logic [6:0]   wr_addr,
  input  logic [255:0] wr_data,

  input  logic         rda_en,
  input  logic         rda_half,
  input  logic [6:0]   rda_addr,
  input  logic         rda_pair,
  output logic [127:0] rda_data,

  input  logic         rdb_en,
  input  logic         rdb_half,
  input  logic [6:0]   rdb_addr,
  input  logic         rdb_pair,
  output logic [127:0] rdb_data
);

  logic [63:0] ram_data [2][4];
  logic        rda_pending;
  logic        rda_half_q;
  logic        rda_pair_q;
  logic        rdb_pending;
  logic        rdb_half_q;
  logic        rdb_pair_q;
  logic        clk_read_a;
  logic        clk_read_b;

  // Build each half
  // Each half serves one agent at a time, so the write, port A and port B requests never meet
  // on one half and the priority below only picks the active one.
  for (genvar h = 0; h < 2; h++) begin : u_half
    logic       write;
    logic       read_a;
    logic       read_b;
    logic [6:0] address;
    logic       half_clk;

    assign write = wr_en && wr_half == 1'(h);
    assign read_a = rda_en && rda_half == 1'(h);
    assign read_b = rdb_en && rdb_half == 1'(h);

    always_comb begin
      if (write) begin
        address = wr_addr;
      end else if (read_a) begin
        address = rda_addr;
      end else begin
        address = rdb_addr;
      end
    end

    prc_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | write | read_a | read_b),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    // Read only the pair of SRAMs that a request names
    logic [3:0]   select;
    logic [255:0] read_word;

    for (genvar k = 0; k < 4; k++) begin : g_select
      assign select[k] = write
                       | (read_a && rda_pair == 1'(k / 2))
                       | (read_b && rdb_pair == 1'(k / 2));
      assign ram_data[h][k] = read_word[64*k +: 64];
    end

    prc_sram_sp u_ram [3:0] (
      .clk     (half_clk),
      .ce_in   (select),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (wr_data),
      .rd_out  (read_word)
    );
  end

  // Track the requests of the previous cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      rda_pending <= 1'b0;
      rdb_pending <= 1'b0;
    end else begin
      rda_pending <= rda_en;
      rdb_pending <= rdb_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rda_en) begin
      rda_half_q <= rda_half;
      rda_pair_q <= rda_pair;
    end
    if (rdb_en) begin
      rdb_half_q <= rdb_half;
      rdb_pair_q <= rdb_pair;
    end
  end

  // Register the read data in the channel
  prc_clock_gate u_read_gate_a (
    .clk       (clk),
    .enable    (rda_pending),
    .scan_en   (scan_en),
    .gated_clk (clk_read_a)
  );

  prc_clock_gate u_read_gate_b (
    .clk       (clk),
    .enable    (rdb_pending),
    .scan_en   (scan_en),
    .gated_clk (clk_read_b)
  );

  always_ff @(posedge clk_read_a) begin
    rda_data <= {ram_data[rda_half_q][{rda_pair_q, 1'b1}], ram_data[rda_half_q][{rda_pair_q, 1'b0}]};
  end

  always_ff @(posedge clk_read_b) begin
    rdb_data <= {ram_data[rdb_half_q][{rdb_pair_q, 1'b1}], ram_data[rdb_half_q][{rdb_pair_q, 1'b0}]};
  end

endmodule
