// Value count bank

module prc_count_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        upd_valid,
  input  logic [31:0] upd_value,
  input  logic [6:0]  upd_index,
  output logic        busy,
  input  logic        scan_valid,
  input  logic [6:0]  scan_index,
  output logic        scan_entry_valid,
  output logic [31:0] scan_entry_value,
  output logic [10:0] scan_entry_count,
  input  logic        clear_valid,
  input  logic [6:0]  clear_index
);

  logic        read_en;
  logic [6:0]  read_addr;
  // Bits 63:44 of a bank word are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        memory_valid;
  logic [31:0] memory_value;
  logic [10:0] memory_count;

  logic        compare_valid;
  logic [31:0] compare_value;
  logic [6:0]  compare_index;
  logic        hit_write;
  logic        hit_last;
  logic        match_write;
  logic        match_last;
  logic        write_kept;
  logic        kept_match;
  logic        word_match;

  logic        write_valid;
  logic [6:0]  write_index;
  logic        write_entry_valid;
  logic [31:0] write_entry_value;
  logic [10:0] write_entry_count;

  logic        last_entry_valid;
  logic [31:0] last_entry_value;
  logic [10:0] last_entry_count;

  logic        forward;
  logic        old_valid;
  logic [31:0] old_value;
  logic [10:0] old_count;
  logic        old_match;
  logic        memory_match;
  logic        keep;
  logic        write_valid_next;
  logic [6:0]  write_index_next;
  logic        old_match_next;
  logic        word_match_next;

  // Read for the lane or the scan
  assign read_en = upd_valid | scan_valid;
  assign read_addr = upd_valid ? upd_index : scan_index;

  prc_sram_2p u_ram (
    .clk     (clk),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (read_data),
    .wr_en   (write_valid),
    .wr_addr (write_index),
    .wr_data ({20'd0, write_entry_valid, write_entry_count, write_entry_value})
  );

  assign memory_valid = read_data[43];
  assign memory_value = read_data[31:0];
  assign memory_count = read_data[42:32];

  assign scan_entry_valid = memory_valid;
  assign scan_entry_value = memory_value;
  assign scan_entry_count = memory_count;

  // Predict the forwarding hits one cycle ahead
  // Index hits and the value matches against both forwarding registers are registered with the
  // word, so the loop from the macro's read data to the update register holds one compare only.
  assign write_valid_next = compare_valid | scan_valid | clear_valid;
  assign write_index_next = compare_valid ? compare_index : (scan_valid ? scan_index : clear_index);
  assign word_match_next = compare_value == upd_value;
  assign old_match_next = (forward ? old_value : memory_value) == upd_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_value <= upd_value;
    compare_index <= upd_index;
    hit_write <= write_valid_next & (write_index_next == upd_index);
    hit_last <= write_valid & (write_index == upd_index);
    write_kept <= compare_valid & keep;
    kept_match <= old_match_next;
    word_match <= compare_valid & word_match_next;
    match_last <= write_entry_value == upd_value;
  end

  // The update register kept its old value or took the word
  assign match_write = write_kept ? kept_match : word_match;

  // Select the forwarding source
  // The update register holds a write that the read could not see, and the last write landed
  // on the read's own edge, where the macro's data is undefined. Older writes are in the macro.
  assign forward = hit_write | hit_last;
  assign old_valid = hit_write ? write_entry_valid : last_entry_valid;
  assign old_value = hit_write ? write_entry_value : last_entry_value;
  assign old_count = hit_write ? write_entry_count : last_entry_count;
  assign old_match = hit_write ? match_write : match_last;

  // Compare, then keep or replace the value
  assign memory_match = memory_value == compare_value;

  always_comb begin
    if (forward) begin
      keep = old_valid & ~old_match & (old_count[10:1] != 10'd0);
    end else begin
      keep = memory_valid & ~memory_match & (memory_count[10:1] != 10'd0);
    end
  end

  // Load the update register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= write_index_next;
    if (!compare_valid) begin
      write_entry_valid <= 1'b0;
      write_entry_value <= 32'd0;
      write_entry_count <= 11'd0;
    end else if (forward) begin
      write_entry_valid <= 1'b1;
      if (old_valid && old_match) begin
        write_entry_value <= compare_value;
        write_entry_count <= old_count + 11'd1;
      end else if (keep) begin
        write_entry_value <= old_value;
        write_entry_count <= old_count - 11'd1;
      end else begin
        write_entry_value <= compare_value;
        write_entry_count <= 11'd1;
      end
    end else begin
      write_entry_valid <= 1'b1;
      if (memory_valid && memory_match) begin
        write_entry_value <= compare_value;
        write_entry_count <= memory_count + 11'd1;
      end else if (keep) begin
        write_entry_value <= memory_value;
        write_entry_count <= memory_count - 11'd1;
      end else begin
        write_entry_value <= compare_value;
        write_entry_count <= 11'd1;
      end
    end
  end

  // Keep the last write
  always_ff @(posedge clk) begin
    last_entry_valid <= write_entry_valid;
    last_entry_value <= write_entry_value;
    last_entry_count <= write_entry_count;
  end

  assign busy = compare_valid | write_valid;

endmodule
