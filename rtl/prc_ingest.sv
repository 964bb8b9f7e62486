// Page ingest and notice watcher

module prc_ingest #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   clk_root,
  input  logic                   clk_ingest,
  input  logic                   rst,
  input  logic                   gate_reset,
  input  logic                   in_reset,
  input  logic                   scan_en,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [255:0]           in_data,
  input  logic [27:0]            in_page,
  input  logic                   in_last,

  input  logic                   wn_valid,
  input  logic [27:0]            wn_page,

  input  logic                   accept_enable,

  output logic                   wr_en,
  output logic                   wr_half,
  output logic [6:0]             wr_addr,
  output logic [255:0]           wr_data,

  input  logic [1:0]             half_free,
  input  logic [1:0]             half_occupied,
  output logic                   alloc_valid,
  output logic                   alloc_half,
  output logic [55:0]            half_page,
  output logic [2*TAG_WIDTH-1:0] half_tag,
  output logic                   page_accepted,
  output logic                   fill_done,
  output logic                   fill_malformed,
  output logic                   fill_half,
  output logic                   drop_aborted,
  output logic                   drop_malformed,

  input  logic                   held_valid,
  input  logic [27:0]            held_page,
  input  logic [TAG_WIDTH-1:0]   held_tag,
  input  logic                   window_valid,
  input  logic [27:0]            window_page,
  input  logic [TAG_WIDTH-1:0]   window_tag,
  output logic [1:0]             notice_hit_half,
  output logic                   abort_valid,
  output logic [TAG_WIDTH-1:0]   abort_tag,
  output logic [1:0]             abort_half,

  output logic                   offered,
  output logic                   clock_enable
);

  localparam int SEQ_WIDTH = TAG_WIDTH - 1;
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_FILL = 2'd1;
  localparam logic [1:0] STATE_DROP = 2'd2;

  logic                 in_valid_q;
  logic [27:0]          watch_page_q;
  logic                 wn_valid_q;
  logic [27:0]          wn_page_q;
  logic                 ready_was;
  logic                 first_pending;
  logic                 offered_hit;
  logic                 in_ready_next;
  logic                 first_after;
  logic                 first_possible;
  logic                 half_available;
  logic [7:0]           port_index;
  logic [7:0]           index_after;

  logic                 clk_port;
  logic [255:0]         beat_data_q;
  logic                 beat_last_q;
  logic [27:0]          beat_page_q;

  logic                 beat_valid;
  logic                 d_hold;
  logic                 d_first_q;
  logic                 d_aborted_q;
  logic                 d_full;
  logic                 d_first;
  logic                 d_aborted;
  logic                 hit_d;

  logic                 s_full;
  logic [255:0]         s_data;
  logic                 s_last;
  logic [27:0]          s_page;
  logic                 s_first;
  logic                 s_aborted;
  logic                 hit_s;

  logic                 head_valid;
  logic [255:0]         head_data;
  logic                 head_last;
  logic [27:0]          head_page;
  logic                 head_first;
  logic                 head_aborted;
  logic                 head_drop;
  logic                 consume;
  logic                 d_consumed;
  logic                 s_consumed;
  logic                 d_to_s;
  logic                 s_full_next;

  logic [1:0]           page_state;
  logic                 drop_counted;
  logic [7:0]           beat_count;
  logic                 current_half;
  logic [SEQ_WIDTH-1:0] sequence_number;
  logic                 free_half;

  logic [1:0]           hit_half;
  logic                 hit_held;
  logic                 hit_window;
  logic                 defer_valid;
  logic [TAG_WIDTH-1:0] defer_tag;

  // Port registers on the free-running clock
  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
    watch_page_q <= in_page;
    wn_valid_q <= wn_valid;
    wn_page_q <= wn_page;
  end

  // Capture a beat only in a cycle that can transfer one
  prc_clock_gate u_port_gate (
    .clk       (clk_root),
    .enable    (in_ready | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_port)
  );

  always_ff @(posedge clk_port) begin
    beat_data_q <= in_data;
    beat_last_q <= in_last;
    beat_page_q <= in_page;
  end

  assign beat_valid = in_valid_q & ready_was;
  assign page_accepted = beat_valid & first_pending;
  assign offered = in_valid_q;

  // Frame pages by in_last
  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b1;
    end else if (beat_valid) begin
      first_pending <= beat_last_q;
    end
  end

  // Mark a first beat that a notice hits while it is offered
  // The mark has no reset because it must survive a core reset while the beat waits. It clears
  // whenever nothing is offered, and in_valid is low during the power-up reset.
  always_ff @(posedge clk) begin
    offered_hit <= in_valid_q & ~ready_was
                 & (offered_hit | (wn_valid_q & first_pending & watch_page_q == wn_page_q));
  end

  // Follow the beat in the port register
  assign d_full = beat_valid | d_hold;
  assign d_first = beat_valid ? first_pending : d_first_q;
  assign d_aborted = beat_valid ? offered_hit : d_aborted_q;
  assign hit_d = wn_valid_q & d_full & d_first & beat_page_q == wn_page_q;
  assign hit_s = wn_valid_q & s_full & s_first & s_page == wn_page_q;

  // Select the oldest beat
  assign head_valid = s_full | d_full;
  assign head_data = s_full ? s_data : beat_data_q;
  assign head_last = s_full ? s_last : beat_last_q;
  assign head_page = s_full ? s_page : beat_page_q;
  assign head_first = s_full ? s_first : d_first;
  assign head_aborted = s_full ? (s_aborted | hit_s) : (d_aborted | hit_d);

  // Drop a first beat that is aborted or is a whole page alone
  assign head_drop = head_aborted | head_last;
  assign free_half = ~half_free[0];
  assign consume = head_valid & (~head_first | head_drop | (|half_free));
  assign alloc_valid = consume & head_first & ~head_drop;
  assign alloc_half = free_half;

  assign d_consumed = consume & ~s_full;
  assign s_consumed = consume & s_full;
  assign d_to_s = in_ready & d_full & ~d_consumed;
  assign s_full_next = (s_full & ~s_consumed) | d_to_s;

  always_ff @(posedge clk_ingest) begin
    if (rst) begin
      d_hold <= 1'b0;
      s_full <= 1'b0;
    end else begin
      d_hold <= ~in_ready & d_full & ~d_consumed;
      s_full <= s_full_next;
    end
  end

  always_ff @(posedge clk_ingest) begin
    d_first_q <= d_first;
    d_aborted_q <= d_aborted | hit_d;
    if (d_to_s) begin
      s_data <= beat_data_q;
      s_last <= beat_last_q;
      s_page <= beat_page_q;
      s_first <= d_first;
      s_aborted <= d_aborted | hit_d;
    end else begin
      s_aborted <= s_aborted | hit_s;
    end
  end

  // Count the beats of the page at the port
  assign index_after = beat_valid ? (beat_last_q ? 8'd0 : port_index + {7'd0, port_index != 8'd128}) : port_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_index <= 8'd0;
    end else begin
      port_index <= index_after;
    end
  end

  // Accept a beat that may start a page only while a half is free for it
  // A beat in flight in this cycle is not seen yet, so beat 127 is taken to end the page. An early
  // in_last can still let a first beat in, which then waits in the skid buffer. While disabled,
  // in_ready rises only after a cycle without a transfer, so that no first beat is taken.
  assign first_after = beat_valid ? beat_last_q : first_pending;
  assign first_possible = first_after | (in_ready & index_after == 8'd127);
  assign half_available = (&half_free) | ((|half_free) & ~alloc_valid);
  assign in_ready_next = ~in_reset & in_valid_q & ~s_full_next
                       & (accept_enable ? (~first_possible | half_available) : (~in_ready & ~first_after));

  always_ff @(posedge clk) begin
    in_ready <= in_ready_next;
    ready_was <= in_ready;
  end

  // Follow the page being written
  always_ff @(posedge clk_ingest) begin
    if (rst) begin
      page_state <= STATE_IDLE;
      drop_counted <= 1'b0;
      beat_count <= 8'd0;
      current_half <= 1'b0;
      sequence_number <= '0;
    end else if (consume) begin
      if (head_first) begin
        beat_count <= 8'd1;
        drop_counted <= 1'b0;
        if (head_last) begin
          page_state <= STATE_IDLE;
        end else if (head_aborted) begin
          page_state <= STATE_DROP;
        end else begin
          page_state <= STATE_FILL;
          current_half <= free_half;
          sequence_number <= sequence_number + 1'b1;
        end
      end else begin
        if (beat_count != 8'd128) begin
          beat_count <= beat_count + 8'd1;
        end
        if (head_last) begin
          page_state <= STATE_IDLE;
        end else if (page_state == STATE_FILL && beat_count == 8'd127) begin
          page_state <= STATE_DROP;
          drop_counted <= 1'b1;
        end
      end
    end
  end

  // Record the page and tag of each half
  always_ff @(posedge clk_ingest) begin
    for (int h = 0; h < 2; h++) begin
      if (alloc_valid && free_half == 1'(h)) begin
        half_page[28*h +: 28] <= head_page;
        half_tag[TAG_WIDTH*h +: TAG_WIDTH] <= {free_half, sequence_number};
      end
    end
  end

  // Write beats into the half
  always_ff @(posedge clk_ingest) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= alloc_valid | (consume & ~head_first & page_state == STATE_FILL);
    end
  end

  always_ff @(posedge clk_ingest) begin
    wr_half <= head_first ? free_half : current_half;
    wr_addr <= head_first ? 7'd0 : beat_count[6:0];
    wr_data <= head_data;
  end

  // Report page ends
  always_ff @(posedge clk_ingest) begin
    if (rst) begin
      fill_done <= 1'b0;
      fill_malformed <= 1'b0;
      drop_aborted <= 1'b0;
      drop_malformed <= 1'b0;
    end else begin
      fill_done <= consume & ~head_first & page_state == STATE_FILL & head_last & beat_count == 8'd127;
      fill_malformed <= consume & ~head_first & page_state == STATE_FILL & (head_last ^ (beat_count == 8'd127));
      drop_aborted <= consume & ~head_first & page_state == STATE_DROP & head_last & ~drop_counted
                    & beat_count == 8'd127;
      drop_malformed <= consume & ((head_first & head_last)
                      | (~head_first & page_state == STATE_DROP & head_last & ~drop_counted & beat_count != 8'd127));
    end
  end

  always_ff @(posedge clk_ingest) begin
    fill_half <= current_half;
  end

  // Compare each notice with every page in flight
  for (genvar h = 0; h < 2; h++) begin : g_hit
    assign hit_half[h] = wn_valid_q & half_occupied[h] & half_page[28*h +: 28] == wn_page_q;
  end

  assign hit_held = wn_valid_q & held_valid & held_page == wn_page_q;
  assign hit_window = wn_valid_q & window_valid & window_page == wn_page_q;
  assign notice_hit_half = hit_half;

  // Send one abort a cycle to the packer
  // The just-closed page goes first because its out_abort is due in the gap. The held page can
  // then only be waiting for that gap to end, so its abort follows a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_valid <= 1'b0;
      abort_half <= 2'b00;
      defer_valid <= 1'b0;
    end else begin
      abort_valid <= hit_window | hit_held | defer_valid;
      abort_half <= hit_half;
      defer_valid <= (hit_window & hit_held) | (defer_valid & (hit_window | hit_held));
    end
  end

  always_ff @(posedge clk) begin
    if (hit_window) begin
      abort_tag <= window_tag;
    end else if (hit_held) begin
      abort_tag <= held_tag;
    end else begin
      abort_tag <= defer_tag;
    end
    if (hit_window && hit_held) begin
      defer_tag <= held_tag;
    end
  end

  // Keep the unit clock running while a beat, a write or a report is pending
  assign clock_enable = gate_reset | in_ready | d_full | s_full | wr_en
                      | fill_done | fill_malformed | drop_aborted | drop_malformed;

endmodule
