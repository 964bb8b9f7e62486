// Jackdaw-PRC page recompressor

module jackdaw_prc #(
  parameter int DICT_SIZE = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [27:0]  in_page,
  input  logic         in_last,

  input  logic         wn_valid,
  input  logic [27:0]  wn_page,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         out_abort,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int TAG_WIDTH = 4;
  localparam int SYMBOLS = DICT_SIZE + 8;

  // Resets and clocks
  logic                   rst_core;
  logic                   core_reset_busy;
  logic                   gate_reset;
  logic                   clk_root;
  logic                   clk_ingest;
  logic                   clk_classify;
  logic                   clk_builder;
  logic [1:0]             clk_code_bank;
  logic                   clk_encode;
  logic                   root_enable;
  logic                   ingest_enable;
  logic                   classify_enable;
  logic                   builder_enable;
  logic [1:0]             code_bank_enable;
  logic                   encode_enable;

  // Ingest and sequencer
  logic                   accept_enable;
  logic                   wr_en;
  logic                   wr_half;
  logic [6:0]             wr_addr;
  logic [255:0]           wr_data;
  logic [1:0]             half_free;
  logic [1:0]             half_occupied;
  logic                   alloc_valid;
  logic                   alloc_half;
  logic [55:0]            half_page;
  logic [2*TAG_WIDTH-1:0] half_tag;
  logic                   page_accepted;
  logic                   fill_done;
  logic                   fill_malformed;
  logic                   fill_half;
  logic                   drop_aborted;
  logic                   drop_malformed;
  logic                   held_valid;
  logic [27:0]            held_page;
  logic [TAG_WIDTH-1:0]   held_tag;
  logic                   window_valid;
  logic [27:0]            window_page;
  logic [TAG_WIDTH-1:0]   window_tag;
  logic [1:0]             notice_hit_half;
  logic                   abort_valid;
  logic [TAG_WIDTH-1:0]   abort_tag;
  logic [1:0]             abort_half;
  logic                   offered;

  // Classifier and count banks
  logic                   cls_start;
  logic                   cls_half;
  logic                   cls_abort;
  logic                   cls_idle;
  logic                   cls_busy;
  logic                   cls_done;
  logic [87:0]            cls_class_count;
  logic                   rda_en;
  logic                   rda_half;
  logic [6:0]             rda_addr;
  logic                   rda_pair;
  logic [127:0]           rda_data;
  logic [3:0]             upd_valid;
  logic [127:0]           upd_value;
  logic [27:0]            upd_index;
  logic [3:0]             bank_busy;

  // Code builder and code banks
  logic                   bld_start;
  logic                   bld_half;
  logic                   bld_skip_code;
  logic                   bld_ready;
  logic                   bld_busy;
  logic                   bld_scan_done;
  logic                   bld_done;
  logic                   scan_valid;
  logic [6:0]             scan_index;
  logic [3:0]             scan_entry_valid;
  logic [127:0]           scan_entry_value;
  logic [43:0]            scan_entry_count;
  logic                   clear_valid;
  logic [6:0]             clear_index;
  logic                   cb_wr_en;
  logic                   cb_wr_sel;
  logic [3:0]             cb_wr_len;
  logic [11:0]            cb_wr_code;
  logic [31:0]            cb_wr_value;
  logic                   cb_wr_slot_valid;
  logic [4*SYMBOLS-1:0]   bank_code_length [2];
  logic [12*SYMBOLS-1:0]  bank_code_bits [2];
  logic [32*DICT_SIZE-1:0] bank_dict_value [2];
  logic [DICT_SIZE-1:0]   bank_dict_valid [2];

  // Encoder and packer
  logic                   enc_start;
  logic                   enc_half;
  logic [27:0]            enc_page;
  logic [TAG_WIDTH-1:0]   enc_tag;
  logic                   enc_idle;
  logic                   encode_busy;
  logic                   enc_half_released;
  logic                   rdb_en;
  logic                   rdb_half;
  logic [6:0]             rdb_addr;
  logic                   rdb_pair;
  logic [127:0]           rdb_data;
  logic [4*SYMBOLS-1:0]   sel_code_length;
  logic [12*SYMBOLS-1:0]  sel_code_bits;
  logic [32*DICT_SIZE-1:0] sel_dict_value;
  logic [DICT_SIZE-1:0]   sel_dict_valid;
  logic                   lane_valid;
  logic                   lane_emit;
  logic [175:0]           lane_bits;
  logic [23:0]            lane_len;
  logic                   group_pop;
  logic                   enc_closed;
  logic                   enc_closed_abort;
  logic                   enc_commit;
  logic                   enc_drop;
  logic [15:0]            enc_length;
  logic                   packer_busy;

  // APB crossing
  logic                   ctrl_enable;
  logic                   snap_ack;
  logic                   apb_in_reset;
  logic                   snap_req;
  logic [147:0]           snap_data;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Core reset pipeline
  prc_reset u_core_reset (
    .clk      (clk),
    .reset_n  (rst_n),
    .reset    (rst_core),
    .in_reset (core_reset_busy)
  );

  // Root and unit clock gates
  prc_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_root)
  );

  prc_clock_gate u_ingest_gate (
    .clk       (clk_root),
    .enable    (ingest_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_ingest)
  );

  prc_clock_gate u_classify_gate (
    .clk       (clk_root),
    .enable    (classify_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_classify)
  );

  prc_clock_gate u_builder_gate (
    .clk       (clk_root),
    .enable    (builder_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_builder)
  );

  prc_clock_gate u_code_bank_gate [1:0] (
    .clk       (clk_root),
    .enable    (code_bank_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_code_bank)
  );

  prc_clock_gate u_encode_gate (
    .clk       (clk_root),
    .enable    (encode_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_encode)
  );

  // Page-in and notices
  prc_ingest #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_ingest (
    .clk             (clk),
    .clk_root        (clk_root),
    .clk_ingest      (clk_ingest),
    .rst             (rst_core),
    .gate_reset      (gate_reset),
    .in_reset        (core_reset_busy),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_page         (in_page),
    .in_last         (in_last),
    .wn_valid        (wn_valid),
    .wn_page         (wn_page),
    .accept_enable   (accept_enable),
    .wr_en           (wr_en),
    .wr_half         (wr_half),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .half_free       (half_free),
    .half_occupied   (half_occupied),
    .alloc_valid     (alloc_valid),
    .alloc_half      (alloc_half),
    .half_page       (half_page),
    .half_tag        (half_tag),
    .page_accepted   (page_accepted),
    .fill_done       (fill_done),
    .fill_malformed  (fill_malformed),
    .fill_half       (fill_half),
    .drop_aborted    (drop_aborted),
    .drop_malformed  (drop_malformed),
    .held_valid      (held_valid),
    .held_page       (held_page),
    .held_tag        (held_tag),
    .window_valid    (window_valid),
    .window_page     (window_page),
    .window_tag      (window_tag),
    .notice_hit_half (notice_hit_half),
    .abort_valid     (abort_valid),
    .abort_tag       (abort_tag),
    .abort_half      (abort_half),
    .offered         (offered),
    .clock_enable    (ingest_enable)
  );

  // Page order, unit starts and counters
  prc_sequencer #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_sequencer (
    .clk               (clk),
    .clk_root          (clk_root),
    .rst               (rst_core),
    .gate_reset        (gate_reset),
    .alloc_valid       (alloc_valid),
    .alloc_half        (alloc_half),
    .half_page         (half_page),
    .half_tag          (half_tag),
    .page_accepted     (page_accepted),
    .fill_done         (fill_done),
    .fill_malformed    (fill_malformed),
    .fill_half         (fill_half),
    .drop_aborted      (drop_aborted),
    .drop_malformed    (drop_malformed),
    .notice_hit_half   (notice_hit_half),
    .abort_half        (abort_half),
    .offered           (offered),
    .ingest_enable     (ingest_enable),
    .half_free         (half_free),
    .half_occupied     (half_occupied),
    .held_valid        (held_valid),
    .held_page         (held_page),
    .held_tag          (held_tag),
    .window_valid      (window_valid),
    .window_page       (window_page),
    .window_tag        (window_tag),
    .cls_start         (cls_start),
    .cls_half          (cls_half),
    .cls_abort         (cls_abort),
    .cls_idle          (cls_idle),
    .cls_busy          (cls_busy),
    .cls_done          (cls_done),
    .bank_busy         (bank_busy),
    .bld_start         (bld_start),
    .bld_half          (bld_half),
    .bld_skip_code     (bld_skip_code),
    .bld_ready         (bld_ready),
    .bld_busy          (bld_busy),
    .bld_scan_done     (bld_scan_done),
    .bld_done          (bld_done),
    .cb_wr_en          (cb_wr_en),
    .cb_wr_sel         (cb_wr_sel),
    .enc_start         (enc_start),
    .enc_half          (enc_half),
    .enc_page          (enc_page),
    .enc_tag           (enc_tag),
    .enc_idle          (enc_idle),
    .encode_busy       (encode_busy),
    .enc_half_released (enc_half_released),
    .enc_closed        (enc_closed),
    .enc_closed_abort  (enc_closed_abort),
    .enc_commit        (enc_commit),
    .enc_drop          (enc_drop),
    .enc_length        (enc_length),
    .packer_busy       (packer_busy),
    .ctrl_enable       (ctrl_enable),
    .accept_enable     (accept_enable),
    .snap_ack          (snap_ack),
    .apb_in_reset      (apb_in_reset),
    .snap_req          (snap_req),
    .snap_data         (snap_data),
    .root_enable       (root_enable),
    .classify_enable   (classify_enable),
    .builder_enable    (builder_enable),
    .code_bank_enable  (code_bank_enable),
    .encode_enable     (encode_enable)
  );

  // Page buffer
  prc_page_buffer u_page_buffer (
    .clk      (clk_root),
    .rst      (rst_core),
    .scan_en  (scan_en),
    .wr_en    (wr_en),
    .wr_half  (wr_half),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rda_en   (rda_en),
    .rda_half (rda_half),
    .rda_addr (rda_addr),
    .rda_pair (rda_pair),
    .rda_data (rda_data),
    .rdb_en   (rdb_en),
    .rdb_half (rdb_half),
    .rdb_addr (rdb_addr),
    .rdb_pair (rdb_pair),
    .rdb_data (rdb_data)
  );

  // Classifier lanes and count banks
  prc_classify u_classify (
    .clk             (clk_classify),
    .rst             (rst_core),
    .cls_start       (cls_start),
    .cls_half        (cls_half),
    .cls_abort       (cls_abort),
    .cls_idle        (cls_idle),
    .cls_busy        (cls_busy),
    .cls_done        (cls_done),
    .cls_class_count (cls_class_count),
    .rda_en          (rda_en),
    .rda_half        (rda_half),
    .rda_addr        (rda_addr),
    .rda_pair        (rda_pair),
    .rda_data        (rda_data),
    .upd_valid       (upd_valid),
    .upd_value       (upd_value),
    .upd_index       (upd_index),
    .bank_busy       (bank_busy)
  );

  prc_count_bank u_count_bank [3:0] (
    .clk              (clk_classify),
    .rst              (rst_core),
    .upd_valid        (upd_valid),
    .upd_value        (upd_value),
    .upd_index        (upd_index),
    .busy             (bank_busy),
    .scan_valid       (scan_valid),
    .scan_index       (scan_index),
    .scan_entry_valid (scan_entry_valid),
    .scan_entry_value (scan_entry_value),
    .scan_entry_count (scan_entry_count),
    .clear_valid      (clear_valid),
    .clear_index      (clear_index)
  );

  // Code builder
  prc_code_builder #(
    .DICT_SIZE (DICT_SIZE)
  ) u_code_builder (
    .clk              (clk_builder),
    .rst              (rst_core),
    .bld_ready        (bld_ready),
    .bld_busy         (bld_busy),
    .bld_start        (bld_start),
    .bld_half         (bld_half),
    .bld_skip_code    (bld_skip_code),
    .cls_class_count  (cls_class_count),
    .bld_scan_done    (bld_scan_done),
    .bld_done         (bld_done),
    .bld_fill         (),
    .scan_valid       (scan_valid),
    .scan_index       (scan_index),
    .scan_entry_valid (scan_entry_valid),
    .scan_entry_value (scan_entry_value),
    .scan_entry_count (scan_entry_count),
    .clear_valid      (clear_valid),
    .clear_index      (clear_index),
    .cb_wr_en         (cb_wr_en),
    .cb_wr_sel        (cb_wr_sel),
    .cb_wr_sym        (),
    .cb_wr_len        (cb_wr_len),
    .cb_wr_code       (cb_wr_code),
    .cb_wr_value      (cb_wr_value),
    .cb_wr_slot_valid (cb_wr_slot_valid)
  );

  // Code banks, one for each half
  // A bank is clocked only in the cycles that write it, so each edge shifts in one symbol.
  prc_code_bank #(
    .DICT_SIZE (DICT_SIZE)
  ) u_code_bank [1:0] (
    .clk              (clk_code_bank),
    .cb_wr_len        (cb_wr_len),
    .cb_wr_code       (cb_wr_code),
    .cb_wr_value      (cb_wr_value),
    .cb_wr_slot_valid (cb_wr_slot_valid),
    .code_length      ({bank_code_length[1], bank_code_length[0]}),
    .code_bits        ({bank_code_bits[1], bank_code_bits[0]}),
    .dict_value       ({bank_dict_value[1], bank_dict_value[0]}),
    .dict_valid       ({bank_dict_valid[1], bank_dict_valid[0]})
  );

  // Encoder control and lanes
  prc_encode #(
    .DICT_SIZE (DICT_SIZE)
  ) u_encode (
    .clk               (clk_encode),
    .rst               (rst_core),
    .enc_start         (enc_start),
    .enc_half          (enc_half),
    .enc_idle          (enc_idle),
    .encode_busy       (encode_busy),
    .enc_half_released (enc_half_released),
    .rdb_en            (rdb_en),
    .rdb_half          (rdb_half),
    .rdb_addr          (rdb_addr),
    .rdb_pair          (rdb_pair),
    .bank0_code_length (bank_code_length[0]),
    .bank0_code_bits   (bank_code_bits[0]),
    .bank0_dict_value  (bank_dict_value[0]),
    .bank0_dict_valid  (bank_dict_valid[0]),
    .bank1_code_length (bank_code_length[1]),
    .bank1_code_bits   (bank_code_bits[1]),
    .bank1_dict_value  (bank_dict_value[1]),
    .bank1_dict_valid  (bank_dict_valid[1]),
    .sel_code_length   (sel_code_length),
    .sel_code_bits     (sel_code_bits),
    .sel_dict_value    (sel_dict_value),
    .sel_dict_valid    (sel_dict_valid),
    .lane_valid        (lane_valid),
    .lane_emit         (lane_emit),
    .group_pop         (group_pop),
    .enc_closed        (enc_closed),
    .enc_closed_abort  (enc_closed_abort)
  );

  prc_encode_lane #(
    .DICT_SIZE (DICT_SIZE)
  ) u_encode_lane [3:0] (
    .clk         (clk_encode),
    .word        (rdb_data),
    .code_length (sel_code_length),
    .code_bits   (sel_code_bits),
    .dict_value  (sel_dict_value),
    .dict_valid  (sel_dict_valid),
    .enc_bits    (lane_bits),
    .enc_len     (lane_len)
  );

  // Bit packer and page-out port
  prc_packer #(
    .DICT_SIZE (DICT_SIZE),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_packer (
    .clk              (clk_encode),
    .rst              (rst_core),
    .enc_start        (enc_start),
    .enc_page         (enc_page),
    .enc_tag          (enc_tag),
    .abort_valid      (abort_valid),
    .abort_tag        (abort_tag),
    .sel_code_length  (sel_code_length),
    .sel_dict_value   (sel_dict_value),
    .lane_valid       (lane_valid),
    .lane_emit        (lane_emit),
    .lane_bits        (lane_bits),
    .lane_len         (lane_len),
    .group_pop        (group_pop),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_abort        (out_abort),
    .enc_closed       (enc_closed),
    .enc_closed_abort (enc_closed_abort),
    .enc_commit       (enc_commit),
    .enc_drop         (enc_drop),
    .enc_length       (enc_length),
    .packer_busy      (packer_busy)
  );

  // APB slave
  prc_apb_regs #(
    .DICT_SIZE (DICT_SIZE)
  ) u_apb_regs (
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .ctrl_enable   (ctrl_enable),
    .snap_ack      (snap_ack),
    .apb_in_reset  (apb_in_reset),
    .snap_req      (snap_req),
    .snap_data     (snap_data),
    .core_in_reset (rst_core)
  );

endmodule
