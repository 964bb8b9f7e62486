// Page sequencer

module prc_sequencer #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   clk_root,
  input  logic                   rst,
  output logic                   gate_reset,

  input  logic                   alloc_valid,
  input  logic                   alloc_half,
  input  logic [55:0]            half_page,
  input  logic [2*TAG_WIDTH-1:0] half_tag,
  input  logic                   page_accepted,
  input  logic                   fill_done,
  input  logic                   fill_malformed,
  input  logic                   fill_half,
  input  logic                   drop_aborted,
  input  logic                   drop_malformed,
  input  logic [1:0]             notice_hit_half,
  input  logic [1:0]             abort_half,
  input  logic                   offered,
  input  logic                   ingest_enable,
  output logic [1:0]             half_free,
  output logic [1:0]             half_occupied,
  output logic                   held_valid,
  output logic [27:0]            held_page,
  output logic [TAG_WIDTH-1:0]   held_tag,
  output logic                   window_valid,
  output logic [27:0]            window_page,
  output logic [TAG_WIDTH-1:0]   window_tag,

  output logic                   cls_start,
  output logic                   cls_half,
  output logic                   cls_abort,
  input  logic                   cls_idle,
  input  logic                   cls_busy,
  input  logic                   cls_done,
  input  logic [3:0]             bank_busy,

  output logic                   bld_start,
  output logic                   bld_half,
  output logic                   bld_skip_code,
  input  logic                   bld_ready,
  input  logic                   bld_busy,
  input  logic                   bld_scan_done,
  input  logic                   bld_done,
  input  logic                   cb_wr_en,
  input  logic                   cb_wr_sel,

  output logic                   enc_start,
  output logic                   enc_half,
  output logic [27:0]            enc_page,
  output logic [TAG_WIDTH-1:0]   enc_tag,
  input  logic                   enc_idle,
  input  logic                   encode_busy,
  input  logic                   enc_half_released,
  input  logic                   enc_closed,
  input  logic                   enc_closed_abort,
  input  logic                   enc_commit,
  input  logic                   enc_drop,
  input  logic [15:0]            enc_length,
  input  logic                   packer_busy,

  input  logic                   ctrl_enable,
  output logic                   accept_enable,
  input  logic                   snap_ack,
  input  logic                   apb_in_reset,
  output logic                   snap_req,
  output logic [147:0]           snap_data,

  output logic                   root_enable,
  output logic                   classify_enable,
  output logic                   builder_enable,
  output logic [1:0]             code_bank_enable,
  output logic                   encode_enable
);

  localparam logic [2:0] HALF_FREE       = 3'd0;
  localparam logic [2:0] HALF_FILL       = 3'd1;
  localparam logic [2:0] HALF_READY      = 3'd2;
  localparam logic [2:0] HALF_CLASSIFY   = 3'd3;
  localparam logic [2:0] HALF_CLASSIFIED = 3'd4;
  localparam logic [2:0] HALF_BUILD      = 3'd5;
  localparam logic [2:0] HALF_BUILT      = 3'd6;
  localparam logic [2:0] HALF_ENCODE     = 3'd7;

  logic                 reset_tail;
  logic                 ack_sync;
  logic                 apb_reset_sync;

  logic [2:0]           half_state [2];
  logic [1:0]           aborted;
  logic [1:0]           aborted_now;
  logic                 older;
  logic                 init_pending;
  logic                 table_clean;

  logic [1:0]           ready_to_classify;
  logic [1:0]           ready_to_build;
  logic [1:0]           ready_to_encode;
  logic                 classify_go;
  logic                 classify_pick;
  logic                 build_go;
  logic                 build_pick;
  logic                 encode_go;
  logic                 encode_pick;
  logic [1:0]           freed_aborted;
  logic [2:0]           window_count;

  logic [31:0]          pages_out;
  logic [31:0]          pages_aborted;
  logic [31:0]          out_bits;
  logic [15:0]          last_size;
  logic [31:0]          malformed;
  logic [31:0]          malformed_one;
  logic [31:0]          malformed_two;
  logic [2:0]           in_flight;
  logic [1:0]           abort_events;
  logic [2:0]           page_ends;
  logic                 busy;
  logic                 change;
  logic                 dirty;
  logic                 pending;
  logic                 load;

  // Extend the gate reset by a cycle, so that flops leaving reset are clocked once more
  always_ff @(posedge clk) begin
    reset_tail <= rst;
  end

  assign gate_reset = rst | reset_tail;

  // Synchronize the APB side
  prc_sync #(.RESET_VALUE(1'b0)) u_enable_sync (
    .clk (clk),
    .rst (rst),
    .d   (ctrl_enable),
    .q   (accept_enable)
  );

  prc_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (snap_ack),
    .q   (ack_sync)
  );

  prc_sync #(.RESET_VALUE(1'b1)) u_apb_reset_sync (
    .clk (clk),
    .rst (rst),
    .d   (apb_in_reset),
    .q   (apb_reset_sync)
  );

  // Decode the half states
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_free[h] = half_state[h] == HALF_FREE;
    assign half_occupied[h] = half_state[h] != HALF_FREE;
    assign aborted_now[h] = aborted[h] | (abort_half[h] & half_state[h] != HALF_ENCODE);
    assign ready_to_classify[h] = half_state[h] == HALF_READY & ~aborted[h];
    assign ready_to_build[h] = half_state[h] == HALF_CLASSIFIED;
    assign ready_to_encode[h] = half_state[h] == HALF_BUILT & ~aborted[h] & ~abort_half[h] & ~notice_hit_half[h];
  end

  // Start each unit on the oldest page that is ready for it
  assign classify_go = cls_idle & ~cls_start & table_clean & (|ready_to_classify);
  assign classify_pick = ready_to_classify[older] ? older : ~older;
  assign build_go = bld_ready & ~bld_start & (|ready_to_build);
  assign build_pick = ready_to_build[older] ? older : ~older;
  assign encode_go = enc_idle & ~enc_start & (|ready_to_encode);
  assign encode_pick = ready_to_encode[older] ? older : ~older;

  // Step the halves
  always_ff @(posedge clk_root) begin
    for (int h = 0; h < 2; h++) begin
      freed_aborted[h] <= 1'b0;
      if (rst) begin
        half_state[h] <= HALF_FREE;
        aborted[h] <= 1'b0;
      end else begin
        if (half_state[h] != HALF_FREE && half_state[h] != HALF_ENCODE) begin
          aborted[h] <= aborted_now[h];
        end
        case (half_state[h])
          HALF_FREE: begin
            if (alloc_valid && alloc_half == 1'(h)) begin
              half_state[h] <= HALF_FILL;
              aborted[h] <= 1'b0;
            end
          end
          HALF_FILL: begin
            if (fill_malformed && fill_half == 1'(h)) begin
              half_state[h] <= HALF_FREE;
            end else if (fill_done && fill_half == 1'(h)) begin
              half_state[h] <= aborted_now[h] ? HALF_FREE : HALF_READY;
              freed_aborted[h] <= aborted_now[h];
            end
          end
          HALF_READY: begin
            if (aborted[h]) begin
              half_state[h] <= HALF_FREE;
              freed_aborted[h] <= 1'b1;
            end else if (classify_go && classify_pick == 1'(h)) begin
              half_state[h] <= HALF_CLASSIFY;
            end
          end
          HALF_CLASSIFY: begin
            if (cls_done && cls_half == 1'(h)) begin
              half_state[h] <= HALF_CLASSIFIED;
            end
          end
          HALF_CLASSIFIED: begin
            if (build_go && build_pick == 1'(h)) begin
              half_state[h] <= HALF_BUILD;
            end
          end
          HALF_BUILD: begin
            if (bld_done && bld_half == 1'(h)) begin
              half_state[h] <= aborted_now[h] ? HALF_FREE : HALF_BUILT;
              freed_aborted[h] <= aborted_now[h];
            end
          end
          HALF_BUILT: begin
            if (aborted[h]) begin
              half_state[h] <= HALF_FREE;
              freed_aborted[h] <= 1'b1;
            end else if (encode_go && encode_pick == 1'(h)) begin
              half_state[h] <= HALF_ENCODE;
            end
          end
          default: begin
            if (enc_half_released && enc_half == 1'(h)) begin
              half_state[h] <= HALF_FREE;
            end
          end
        endcase
      end
    end
  end

  // Keep the page order between the halves
  // A half taken while the other holds a page is the younger one. The other half may be freed in
  // the same cycle, which leaves older pointing at a free half, and the picks above then fall to
  // the only occupied one.
  always_ff @(posedge clk_root) begin
    if (rst) begin
      older <= 1'b0;
    end else if (alloc_valid) begin
      older <= half_occupied[~alloc_half] ? ~alloc_half : alloc_half;
    end
  end

  // Track the count table
  // The table is clean after the post-reset clear and after each page's scan, and dirty from the
  // start of a classification.
  always_ff @(posedge clk_root) begin
    if (rst) begin
      init_pending <= 1'b1;
      table_clean <= 1'b0;
    end else begin
      init_pending <= init_pending & ~bld_ready;
      if (classify_go) begin
        table_clean <= 1'b0;
      end else if (bld_scan_done || (init_pending && bld_ready)) begin
        table_clean <= 1'b1;
      end
    end
  end

  // Issue the starts
  always_ff @(posedge clk_root) begin
    if (rst) begin
      cls_start <= 1'b0;
      bld_start <= 1'b0;
      enc_start <= 1'b0;
    end else begin
      cls_start <= classify_go;
      bld_start <= build_go;
      enc_start <= encode_go;
    end
  end

  always_ff @(posedge clk_root) begin
    if (rst) begin
      cls_half <= 1'b0;
      bld_half <= 1'b0;
      enc_half <= 1'b0;
    end else begin
      if (classify_go) begin
        cls_half <= classify_pick;
      end
      if (build_go) begin
        bld_half <= build_pick;
      end
      if (encode_go) begin
        enc_half <= encode_pick;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (build_go) begin
      bld_skip_code <= aborted_now[build_pick];
    end
    if (encode_go) begin
      enc_page <= half_page[28*encode_pick +: 28];
      enc_tag <= half_tag[TAG_WIDTH*encode_pick +: TAG_WIDTH];
    end
  end

  assign cls_abort = aborted[cls_half] & half_state[cls_half] == HALF_CLASSIFY;

  // Keep the pages that the packer serves for the notice watcher
  always_ff @(posedge clk_root) begin
    if (rst) begin
      held_valid <= 1'b0;
      window_count <= 3'd0;
    end else begin
      if (encode_go) begin
        held_valid <= 1'b1;
      end else if (enc_closed) begin
        held_valid <= 1'b0;
      end
      if (enc_closed && !enc_closed_abort) begin
        window_count <= 3'd5;
      end else if (window_count != 3'd0) begin
        window_count <= window_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (encode_go) begin
      held_page <= half_page[28*encode_pick +: 28];
      held_tag <= half_tag[TAG_WIDTH*encode_pick +: TAG_WIDTH];
    end
    if (enc_closed) begin
      window_page <= held_page;
      window_tag <= held_tag;
    end
  end

  assign window_valid = window_count != 3'd0;

  // Count pages
  assign abort_events = 2'(enc_drop) + 2'(drop_aborted) + 2'(freed_aborted[0]) + 2'(freed_aborted[1]);
  assign page_ends = 3'(enc_commit) + 3'(abort_events) + 3'(fill_malformed) + 3'(drop_malformed);

  // Form both malformed sums ahead of the select
  // The ingest pulses fan out widely, so they only select between sums taken from the counter
  // flops and never enter the carry chain.
  assign malformed_one = malformed + 32'd1;
  assign malformed_two = {malformed[31:1] + 31'd1, malformed[0]};

  always_ff @(posedge clk_root) begin
    if (rst) begin
      pages_out <= 32'd0;
      pages_aborted <= 32'd0;
      out_bits <= 32'd0;
      last_size <= 16'd0;
      malformed <= 32'd0;
      in_flight <= 3'd0;
    end else begin
      if (enc_commit) begin
        pages_out <= pages_out + 32'd1;
        out_bits <= out_bits + 32'(enc_length);
        last_size <= enc_length;
      end
      pages_aborted <= pages_aborted + 32'(abort_events);
      if (fill_malformed && drop_malformed) begin
        malformed <= malformed_two;
      end else if (fill_malformed || drop_malformed) begin
        malformed <= malformed_one;
      end
      in_flight <= in_flight + 3'(page_accepted) - page_ends;
    end
  end

  assign busy = in_flight != 3'd0 || init_pending;

  // Send a snapshot whenever a value changed and the APB side has taken the last one
  assign change = page_accepted | enc_commit | (|abort_events) | fill_malformed | drop_malformed
                | (init_pending & bld_ready);
  assign load = dirty & ~pending & ~apb_reset_sync;

  always_ff @(posedge clk_root) begin
    if (rst) begin
      dirty <= 1'b1;
      pending <= 1'b0;
      snap_req <= 1'b0;
    end else if (apb_reset_sync) begin
      dirty <= 1'b1;
      pending <= 1'b0;
      snap_req <= 1'b0;
    end else if (load) begin
      dirty <= change;
      pending <= 1'b1;
      snap_req <= ~snap_req;
    end else begin
      dirty <= dirty | change;
      if (ack_sync == snap_req) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (load) begin
      snap_data <= {in_flight, busy, malformed, last_size, out_bits, pages_aborted, pages_out};
    end
  end

  // Open the unit clocks while a unit works or reports
  assign classify_enable = gate_reset | cls_start | cls_busy | cls_done | (|bank_busy) | bld_busy;
  assign builder_enable = gate_reset | bld_start | bld_busy | bld_done | bld_scan_done;
  assign code_bank_enable[0] = gate_reset | (cb_wr_en & ~cb_wr_sel);
  assign code_bank_enable[1] = gate_reset | (cb_wr_en & cb_wr_sel);
  assign encode_enable = gate_reset | enc_start | encode_busy | enc_half_released | packer_busy;

  // Open the root clock for any of them, for a wake and for the snapshot
  assign root_enable = ingest_enable | classify_enable | builder_enable | (|code_bank_enable) | encode_enable
                     | offered | apb_reset_sync | (|half_occupied) | held_valid | window_valid
                     | init_pending | dirty | pending | (in_flight != 3'd0);

endmodule
