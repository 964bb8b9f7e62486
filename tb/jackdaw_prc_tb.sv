// Jackdaw-PRC top-level testbench

`timescale 1ns / 1ps

module jackdaw_prc_tb;

  // Vector store and scoreboard sizes
  localparam int PAGE_BEATS = 128;
  localparam int MAX_CONTENTS = 256;
  localparam int MAX_EXPECT_BEATS = MAX_CONTENTS * 192;
  localparam int MAX_SEQ = 1024;
  localparam int MAX_TRIGGERS = 128;
  localparam int MAX_ERRORS = 8;

  // Port rules of the interface specification
  localparam int CORE_RESET_CYCLES = 40;
  localparam int APB_RESET_CYCLES = 4;
  localparam int ABORT_LATENCY = 3;
  localparam int ABORT_WINDOW = 5;
  localparam int GAP_CYCLES = 8;
  localparam int STREAM_GROUPS = 256;
  localparam int STREAM_FILL = 8;
  localparam int PERIOD_LIMIT = 1000;
  localparam int MAX_IN_FLIGHT = 4;

  // Core reset timing, counted from the first low cycle r and the first high cycle q
  localparam int IN_READY_FALL = 2;
  localparam int ABORT_RISE = 4;
  localparam int IN_READY_RISE_FIRST = 4;
  localparam int RESET_SETTLE = 8;

  // Wake of an idle block, in cycles of in_ready low after in_valid rises
  localparam int WAKE_CYCLES = 4;

  // APB side, in pclk cycles
  localparam int APB_FIRST_WAITS = 4;
  localparam int SNAPSHOT_PCLK = 8;
  localparam real PCLK_NS = 10.0;

  // Count table clear after a core reset, in clk cycles
  localparam int TABLE_CLEAR_CYCLES = 130;

  // A CTRL write reaches the core through a two-flop synchronizer and the in_ready register.
  localparam int ENABLE_SETTLE = 12;

  // Bench choices
  localparam int RUN_CYCLES = 32000;
  localparam int APB_TIMEOUT = 64;
  localparam int APB_RESET_SETTLE = 8;
  localparam int IDLE_POLLS = 150;
  localparam int QUIET_CYCLES = 300;
  localparam int STALL_LIMIT = 30000;

  // APB register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_PAGES_OUT = 12'h008;
  localparam logic [11:0] REG_PAGES_ABORTED = 12'h00C;
  localparam logic [11:0] REG_OUT_BITS = 12'h010;
  localparam logic [11:0] REG_LAST_SIZE = 12'h014;
  localparam logic [11:0] REG_MALFORMED = 12'h018;
  localparam logic [11:0] REG_DICT = 12'h01C;

  // Page scoreboard states
  typedef enum int {
    PAGE_QUEUED,
    PAGE_INGEST,
    PAGE_READY,
    PAGE_OPEN,
    PAGE_GAP,
    PAGE_COMMITTED,
    PAGE_DROPPED,
    PAGE_CANCELLED,
    PAGE_LOST,
    PAGE_MALFORMED
  } page_state_t;

  // Notice triggers
  typedef enum int {
    AT_CYCLE,
    OFFERED_WAITING,
    FIRST_BEAT,
    LAST_BEAT_IN,
    OUT_BEAT,
    OUT_LAST
  } trigger_kind_t;

  // Scenario categories that a notice is aimed at
  typedef enum int {
    CAT_NONE,
    CAT_OFFER_WAIT,
    CAT_BEFORE_OFFER,
    CAT_BEFORE_FIRST,
    CAT_FIRST,
    CAT_AFTER_FIRST,
    CAT_INGEST,
    CAT_CLASSIFY,
    CAT_BUILD,
    CAT_SIZE_PASS,
    CAT_HEADER,
    CAT_PAYLOAD,
    CAT_SAME_OPEN,
    CAT_SAME_EARLY,
    CAT_SAME_GAP,
    CAT_SAME_AFTER,
    CAT_SAME_THREE,
    CAT_NEAR_MISS,
    CAT_WAKE,
    CAT_IN_RESET,
    CAT_LAST_FLOW,
    CAT_LAST_STALL = CAT_LAST_FLOW + 11,
    CAT_LAST_ALONE = CAT_LAST_STALL + 11,
    CAT_COUNT = CAT_LAST_ALONE + 11
  } category_t;

  // Output ready patterns
  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_BURSTS
  } ready_mode_t;

  // Ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic in_valid;
  wire in_ready;
  logic [255:0] in_data;
  logic [27:0] in_page;
  logic in_last;
  logic wn_valid;
  logic [27:0] wn_page;
  wire out_valid;
  logic out_ready;
  wire [255:0] out_data;
  wire out_last;
  wire out_abort;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  jackdaw_prc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_page(in_page),
    .in_last(in_last),
    .wn_valid(wn_valid),
    .wn_page(wn_page),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_abort(out_abort),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  int pclk_phase_ps;
  bit clocks_running = 0;

  // Result state
  int error_count = 0;
  string first_error;
  bit finished = 0;

  // Vectors
  logic [255:0] page_mem [MAX_CONTENTS * PAGE_BEATS];
  logic [255:0] expect_mem [MAX_EXPECT_BEATS];
  logic [47:0] expect_index [MAX_CONTENTS];
  int content_count;
  int dict_size;
  int header_beats;
  string content_kind [MAX_CONTENTS];
  int kind_count;
  int mix_list [$];
  int directed_list [$];

  // Per-page scoreboard, indexed by sequence number
  int seq_count;
  int seq_content [MAX_SEQ];
  logic [27:0] seq_number [MAX_SEQ];
  int seq_beats [MAX_SEQ];
  int seq_offset [MAX_SEQ];
  int seq_gap [MAX_SEQ];
  int seq_stall_last [MAX_SEQ];
  page_state_t seq_state [MAX_SEQ];
  int seq_offer [MAX_SEQ];
  int seq_first [MAX_SEQ];
  int seq_last_in [MAX_SEQ];
  int seq_notice [MAX_SEQ];
  int seq_open [MAX_SEQ];
  bit seq_taken_at_once [MAX_SEQ];
  int seq_close [MAX_SEQ];
  int seq_done [MAX_SEQ];
  bit seq_stalled [MAX_SEQ];
  int oldest_open_seq;

  // Acceptance order, which is also the output order
  int accept_order [MAX_SEQ];
  int accept_count;
  int out_pointer;

  // Page-in driver
  int request_queue [$];
  bit in_pause;
  int in_gap_percent;
  bit drive_have;
  int drive_seq;
  int drive_index;
  int drive_wait;
  bit drive_offer_next;
  bit in_transfer_last;
  int next_page_number;

  // Output side
  ready_mode_t ready_mode;
  int ready_percent;
  int burst_chance;
  int burst_min;
  int burst_max;
  int burst_left;
  int stall_count;
  int stream_seq;
  int stream_index;
  bit prev_out_valid;
  bit prev_out_ready;
  logic [255:0] prev_out_data;
  bit prev_out_last;
  int last_close_cycle;
  int stream_checks;
  int stream_longest;

  // Notices
  int trigger_count;
  trigger_kind_t trigger_kind [MAX_TRIGGERS];
  int trigger_seq [MAX_TRIGGERS];
  int trigger_param [MAX_TRIGGERS];
  logic [27:0] trigger_page [MAX_TRIGGERS];
  category_t trigger_category [MAX_TRIGGERS];
  int trigger_cycle [MAX_TRIGGERS];
  bit trigger_in_ready [MAX_TRIGGERS];
  int random_notice_percent;
  int notice_count;
  bit category_needed [CAT_COUNT];
  bit category_reached [CAT_COUNT];

  // Core reset and cycle state
  int cycle;
  int core_reset_remaining;
  bit core_in_reset;
  int core_reset_start;
  int core_reset_end;
  realtime core_reset_end_ns;
  bit check_clear_status;
  bit core_settled;
  bit core_settled_last;
  bit reset_window;
  bit judging;
  int core_reset_total;
  int last_progress_cycle;
  int last_busy_cycle;
  int last_abort_cycle;
  int wake_deadline;
  int wake_seq;
  int wake_checks;

  // CTRL.enable as the bench last wrote it
  bit enable_written;
  int enable_off_from;
  int enable_on_cycle;

  // Expected counters since the last core reset
  int expect_pages_out;
  int expect_pages_aborted;
  longint expect_out_bits;
  int expect_last_size;
  int expect_malformed;

  // Committed pages, for the throughput figure
  int commit_cycle [MAX_SEQ];
  int commit_count;

  // APB side
  int pcycle;
  int apb_reset_low;
  int apb_release_pcycle;
  bit apb_in_use;
  logic [31:0] apb_seen_pages_out;
  logic [31:0] apb_seen_out_bits;

  // Random sources, one for the cycle process and one for the test sequence
  logic [31:0] drive_random_state;
  logic [31:0] test_random_state;

  // Errors and the end of the run
  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS) begin
      end_run();
    end
  endfunction

  function automatic void end_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endfunction

  // Random numbers
  function automatic logic [31:0] drive_random();
    drive_random_state ^= drive_random_state << 13;
    drive_random_state ^= drive_random_state >> 17;
    drive_random_state ^= drive_random_state << 5;
    return drive_random_state;
  endfunction

  function automatic logic [31:0] test_random();
    test_random_state ^= test_random_state << 13;
    test_random_state ^= test_random_state >> 17;
    test_random_state ^= test_random_state << 5;
    return test_random_state;
  endfunction

  function automatic int drive_below(int limit);
    return int'(drive_random() % limit);
  endfunction

  function automatic int test_between(int low, int high);
    return low + int'(test_random() % (high - low + 1));
  endfunction

  function automatic logic [255:0] junk_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) begin
      beat[32 * i +: 32] = drive_random();
    end
    return beat;
  endfunction

  // Expected stream access
  function automatic int content_start(int content);
    return int'(expect_index[content][47:32]);
  endfunction

  function automatic int content_beats(int content);
    return int'(expect_index[content][31:16]);
  endfunction

  function automatic int content_bits(int content);
    return int'(expect_index[content][15:0]);
  endfunction

  function automatic logic [255:0] expected_beat(int seq, int index);
    logic [255:0] beat;
    beat = expect_mem[content_start(seq_content[seq]) + index];
    if (index == 0) begin
      beat[27:0] = seq_number[seq];
    end
    return beat;
  endfunction

  function automatic logic [255:0] input_beat(int seq, int index);
    return page_mem[seq_content[seq] * PAGE_BEATS + (seq_offset[seq] + index) % PAGE_BEATS];
  endfunction

  function automatic bit is_resolved(page_state_t state);
    return state >= PAGE_COMMITTED;
  endfunction

  function automatic string state_name(page_state_t state);
    return state.name();
  endfunction

  // Page queue
  function automatic int new_page_number();
    logic [27:0] number;
    number = {1'b0, next_page_number[20:0], 6'h2A};
    next_page_number++;
    return int'(number);
  endfunction

  function automatic int add_page(int content, int beats, int gap, logic [27:0] number);
    int s;
    s = seq_count;
    if (s >= MAX_SEQ) begin
      fail("bench: too many pages in one run");
      return 0;
    end
    seq_count++;
    seq_content[s] = content;
    seq_number[s] = number;
    seq_beats[s] = beats;
    seq_offset[s] = 0;
    seq_gap[s] = gap;
    seq_stall_last[s] = 0;
    seq_state[s] = PAGE_QUEUED;
    seq_offer[s] = -1;
    seq_first[s] = -1;
    seq_last_in[s] = -1;
    seq_notice[s] = -1;
    seq_open[s] = -1;
    seq_taken_at_once[s] = 0;
    seq_close[s] = -1;
    seq_done[s] = -1;
    seq_stalled[s] = 0;
    return s;
  endfunction

  function automatic int queue_page(int content, int gap);
    int s;
    s = add_page(content, PAGE_BEATS, gap, new_page_number());
    request_queue.push_back(s);
    return s;
  endfunction

  function automatic int queue_numbered(int content, int gap, logic [27:0] number);
    int s;
    s = add_page(content, PAGE_BEATS, gap, number);
    request_queue.push_back(s);
    return s;
  endfunction

  function automatic int queue_malformed(int content, int beats, int gap);
    int s;
    s = add_page(content, beats, gap, new_page_number());
    request_queue.push_back(s);
    return s;
  endfunction

  function automatic void resolve(int s, page_state_t state);
    seq_state[s] = state;
    seq_done[s] = cycle;
    last_progress_cycle = cycle;
    if (state == PAGE_DROPPED || state == PAGE_CANCELLED || state == PAGE_LOST) begin
      last_abort_cycle = cycle;
    end
    case (state)
      PAGE_COMMITTED: $display("cycle %0d: page %0d (content %0d, number %h) committed, %0d bits",
                               cycle, s, seq_content[s], seq_number[s], content_bits(seq_content[s]));
      PAGE_DROPPED: $display("cycle %0d: page %0d (number %h) dropped by the notice of cycle %0d",
                             cycle, s, seq_number[s], seq_notice[s]);
      PAGE_CANCELLED: $display("cycle %0d: page %0d (number %h) cancelled by out_abort", cycle, s, seq_number[s]);
      PAGE_LOST: $display("cycle %0d: page %0d (number %h) lost to the core reset", cycle, s, seq_number[s]);
      PAGE_MALFORMED: $display("cycle %0d: page %0d dropped as malformed (%0d beats)", cycle, s, seq_beats[s]);
      default: ;
    endcase
  endfunction

  // Notice triggers
  function automatic int add_trigger(trigger_kind_t kind, int s, int param, logic [27:0] number, category_t category);
    int i;
    i = trigger_count;
    if (i >= MAX_TRIGGERS) begin
      fail("bench: too many notice triggers");
      return 0;
    end
    trigger_count++;
    trigger_kind[i] = kind;
    trigger_seq[i] = s;
    trigger_param[i] = param;
    trigger_page[i] = number;
    trigger_category[i] = category;
    trigger_cycle[i] = -1;
    trigger_in_ready[i] = 0;
    return i;
  endfunction

  function automatic int head_seq();
    for (int p = out_pointer; p < accept_count; p++) begin
      if (!is_resolved(seq_state[accept_order[p]])) begin
        return accept_order[p];
      end
    end
    return -1;
  endfunction

  function automatic bit trigger_due(int i, bit out_transfer);
    int s;
    int param;
    s = trigger_seq[i];
    param = trigger_param[i];
    case (trigger_kind[i])
      AT_CYCLE: return cycle == param;
      OFFERED_WAITING: return in_valid && drive_have && drive_seq == s && drive_index == 0 && !in_ready &&
                              seq_offer[s] >= 0 && cycle - seq_offer[s] >= param;
      FIRST_BEAT: begin
        if (param == -1) begin
          return drive_offer_next && drive_seq == s && !in_valid;
        end
        if (param <= -2) begin
          return in_valid && drive_have && drive_seq == s && drive_index == 0 && seq_offer[s] >= 0 &&
                 (cycle - seq_offer[s] == -param - 2 || (in_ready && cycle - seq_offer[s] < -param - 2));
        end
        if (param == 0) begin
          return in_valid && in_ready && drive_have && drive_seq == s && drive_index == 0;
        end
        return seq_first[s] >= 0 && cycle == seq_first[s] + param;
      end
      LAST_BEAT_IN: return seq_last_in[s] >= 0 && cycle == seq_last_in[s] + param;
      OUT_BEAT: begin
        if (!out_valid) begin
          return 0;
        end
        if (param == 0) begin
          return stream_seq < 0 && head_seq() == s;
        end
        return stream_seq == s && seq_state[s] == PAGE_OPEN && stream_index == param;
      end
      OUT_LAST: begin
        if (param < 0) begin
          return out_valid && out_last && !out_ready && stall_count == 1 && stream_seq == s && seq_state[s] == PAGE_OPEN;
        end
        if (param == 0) begin
          return out_transfer && out_last && stream_seq == s && seq_state[s] == PAGE_OPEN;
        end
        return seq_close[s] >= 0 && cycle == seq_close[s] + param;
      end
      default: return 0;
    endcase
  endfunction

  // Core reset driver
  function automatic void drive_reset();
    if (core_reset_remaining > 0) begin
      rst_n = 1'b0;
      core_reset_remaining--;
    end else begin
      rst_n = 1'b1;
    end
  endfunction

  // Page-in driver
  function automatic void drive_page_in();
    drive_offer_next = 0;
    if (in_transfer_last) begin
      if (drive_index == seq_beats[drive_seq] - 1) begin
        drive_have = 0;
      end else begin
        drive_index++;
      end
      in_valid = 1'b0;
    end
    if (!in_valid) begin
      if (!drive_have && !in_pause && request_queue.size() > 0) begin
        drive_seq = request_queue.pop_front();
        drive_have = 1;
        drive_index = 0;
        drive_wait = seq_gap[drive_seq];
      end
      if (drive_have && !in_pause) begin
        if (drive_index == 0 && drive_wait > 0) begin
          drive_wait--;
          drive_offer_next = drive_wait == 0;
        end else if (drive_index > 0 && drive_below(100) < in_gap_percent) begin
          in_valid = 1'b0;
        end else begin
          in_valid = 1'b1;
          in_data = input_beat(drive_seq, drive_index);
          in_page = seq_number[drive_seq];
          in_last = drive_index == seq_beats[drive_seq] - 1;
          if (drive_index == 0 && seq_offer[drive_seq] < 0) begin
            seq_offer[drive_seq] = cycle;
          end
        end
      end
    end
    if (!in_valid) begin
      in_data = junk_beat();
      in_page = drive_random();
      in_last = drive_random() & 1;
    end
  endfunction

  // Page-out ready driver
  function automatic void drive_out_ready();
    case (ready_mode)
      READY_HIGH: out_ready = 1'b1;
      READY_RANDOM: out_ready = drive_below(100) < ready_percent;
      READY_BURSTS: begin
        if (burst_left > 0) begin
          burst_left--;
          out_ready = 1'b0;
        end else if (drive_below(1000) < burst_chance) begin
          burst_left = burst_min + drive_below(burst_max - burst_min + 1);
          out_ready = 1'b0;
        end else begin
          out_ready = 1'b1;
        end
      end
      default: out_ready = 1'b1;
    endcase
    if (out_valid && out_last && stream_seq >= 0 && seq_state[stream_seq] == PAGE_OPEN) begin
      if (stall_count < seq_stall_last[stream_seq]) begin
        stall_count++;
        out_ready = 1'b0;
        seq_stalled[stream_seq] = 1;
      end
    end
  endfunction

  // Notice driver
  function automatic void drive_notice();
    bit out_transfer;
    out_transfer = out_valid && out_ready;
    wn_valid = 1'b0;
    wn_page = drive_random();
    for (int i = 0; i < trigger_count; i++) begin
      if (trigger_cycle[i] < 0 && trigger_due(i, out_transfer)) begin
        wn_valid = 1'b1;
        wn_page = trigger_page[i];
        trigger_cycle[i] = cycle;
        trigger_in_ready[i] = in_ready;
        break;
      end
    end
    if (!wn_valid && random_notice_percent > 0 && drive_below(1000) < random_notice_percent) begin
      wn_valid = 1'b1;
      wn_page = {1'b1, drive_random_state[26:0]};
    end
  endfunction

  // Core reset bookkeeping
  function automatic void core_reset_begins();
    for (int s = oldest_open_seq; s < seq_count; s++) begin
      if (seq_state[s] == PAGE_INGEST || seq_state[s] == PAGE_READY) begin
        resolve(s, PAGE_LOST);
      end
    end
  endfunction

  function automatic void core_reset_ends();
    $display("cycle %0d: core reset released", cycle);
    expect_pages_out = 0;
    expect_pages_aborted = 0;
    expect_out_bits = 0;
    expect_last_size = 0;
    expect_malformed = 0;
  endfunction

  // Input side of the scoreboard
  function automatic void check_page_in();
    int s;
    if (!(in_valid && in_ready)) begin
      return;
    end
    if (core_settled) begin
      fail("a page-in beat was accepted during the core reset");
    end
    if (!drive_have) begin
      fail("bench: a beat transferred while the driver offered none");
      return;
    end
    s = drive_seq;
    last_progress_cycle = cycle;
    if (drive_index == 0) begin
      seq_first[s] = cycle;
      if (cycle > seq_offer[s]) begin
        $display("cycle %0d: page %0d accepted %0d cycles after its offer", cycle, s, cycle - seq_offer[s]);
      end
      accept_order[accept_count] = s;
      accept_count++;
      if (seq_state[s] == PAGE_QUEUED) begin
        seq_state[s] = PAGE_INGEST;
      end else if (seq_state[s] == PAGE_DROPPED) begin
        expect_pages_aborted++;
      end
      if (s == wake_seq) begin
        wake_seq = -1;
      end
      if (!enable_written && enable_off_from >= 0 && cycle >= enable_off_from) begin
        fail($sformatf("page %0d was accepted while CTRL.enable was 0", s));
      end
      if (pages_holding_halves(s) >= 2) begin
        fail($sformatf("page %0d was accepted while two earlier pages held both halves", s));
      end
    end
    if (in_last) begin
      seq_last_in[s] = cycle;
      if (seq_beats[s] != PAGE_BEATS) begin
        if (seq_state[s] == PAGE_INGEST) begin
          resolve(s, PAGE_MALFORMED);
          expect_malformed++;
        end
      end else if (seq_state[s] == PAGE_INGEST) begin
        seq_state[s] = PAGE_READY;
      end
    end
  endfunction

  // Pages that surely hold a half: accepted, not noticed and not malformed, with no stream opened yet
  function automatic int pages_holding_halves(int except);
    int count;
    count = 0;
    for (int s = oldest_open_seq; s < seq_count; s++) begin
      if (s != except && seq_first[s] >= 0 && seq_first[s] < cycle && seq_beats[s] == PAGE_BEATS && seq_notice[s] < 0 &&
          (seq_state[s] == PAGE_INGEST || seq_state[s] == PAGE_READY)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Wake: an offer to a block that has been idle for a while is taken within WAKE_CYCLES
  function automatic void check_wake();
    bit quiet;
    if (!judging) begin
      return;
    end
    for (int s = oldest_open_seq; s < seq_count; s++) begin
      if (seq_state[s] >= PAGE_INGEST && seq_state[s] <= PAGE_GAP) begin
        last_busy_cycle = cycle;
      end
    end
    if (wake_seq >= 0 && cycle > wake_deadline) begin
      fail($sformatf("page %0d offered to an idle block in cycle %0d is still waiting", wake_seq, seq_offer[wake_seq]));
      wake_seq = -1;
    end
    quiet = cycle - last_busy_cycle > QUIET_CYCLES && cycle - last_abort_cycle > 10 * QUIET_CYCLES &&
            !core_in_reset && cycle - core_reset_end > QUIET_CYCLES && enable_written &&
            cycle - enable_on_cycle > QUIET_CYCLES;
    if (quiet && in_valid && drive_have && drive_index == 0 && seq_offer[drive_seq] == cycle) begin
      wake_seq = drive_seq;
      wake_deadline = cycle + WAKE_CYCLES;
      wake_checks++;
    end
  endfunction

  // Mark the pages that a notice aborts. A notice takes every page of its number that is offered,
  // accepted and not closed, or closed no more than five cycles earlier.
  function automatic void check_notice();
    bit hit;
    if (!wn_valid || !judging) begin
      return;
    end
    notice_count++;
    for (int s = oldest_open_seq; s < seq_count; s++) begin
      if (seq_number[s] != wn_page || seq_notice[s] >= 0 || is_resolved(seq_state[s]) || seq_beats[s] != PAGE_BEATS) begin
        continue;
      end
      case (seq_state[s])
        PAGE_QUEUED: hit = in_valid && drive_have && drive_seq == s && drive_index == 0;
        PAGE_INGEST: hit = 1;
        PAGE_READY: hit = 1;
        PAGE_OPEN: hit = 1;
        PAGE_GAP: hit = cycle <= seq_close[s] + ABORT_WINDOW;
        default: hit = 0;
      endcase
      if (hit) begin
        seq_notice[s] = cycle;
        $display("cycle %0d: notice for %h marks page %0d (%s)", cycle, wn_page, s, state_name(seq_state[s]));
      end
    end
  endfunction

  // Page-out side of the scoreboard
  function automatic void check_page_out();
    int s;
    int expect_abort_seq;
    bit out_transfer;
    logic [255:0] expected;
    bit expected_last;

    // Resolve the notices of three cycles ago
    expect_abort_seq = -1;
    for (int t = oldest_open_seq; t < seq_count; t++) begin
      if (seq_notice[t] >= 0 && seq_notice[t] == cycle - ABORT_LATENCY && !is_resolved(seq_state[t])) begin
        if (seq_state[t] == PAGE_OPEN || seq_state[t] == PAGE_GAP) begin
          expect_abort_seq = t;
        end else begin
          resolve(t, PAGE_DROPPED);
          if (seq_first[t] >= 0) begin
            expect_pages_aborted++;
          end
        end
      end
    end

    // Abort flag
    if (judging) begin
      if (out_abort && out_valid) begin
        fail("out_valid and out_abort are high together");
      end
      if (core_in_reset && cycle - core_reset_start >= ABORT_RISE && !out_abort) begin
        fail("out_abort is low during the core reset");
      end
      if (core_in_reset && cycle - core_reset_start >= ABORT_RISE && out_valid) begin
        fail("out_valid is high during the core reset");
      end
      if (in_ready && ((core_in_reset && cycle - core_reset_start >= IN_READY_FALL) ||
                       (!core_in_reset && cycle - core_reset_end < IN_READY_RISE_FIRST))) begin
        fail("in_ready is high during the core reset or its pipeline");
      end
      if (expect_abort_seq >= 0 && !out_abort && !reset_window) begin
        fail($sformatf("out_abort missing for page %0d, noticed in cycle %0d", expect_abort_seq,
                       seq_notice[expect_abort_seq]));
      end
      if (out_abort && expect_abort_seq < 0 && !reset_window) begin
        fail("out_abort without a notice that calls for it");
      end
    end
    if (expect_abort_seq >= 0) begin
      resolve(expect_abort_seq, PAGE_CANCELLED);
      expect_pages_aborted++;
      if (stream_seq == expect_abort_seq) begin
        stream_seq = -1;
      end
    end
    if (out_abort && judging && stream_seq >= 0) begin
      resolve(stream_seq, PAGE_LOST);
      stream_seq = -1;
    end

    // Commit after the gap
    if (stream_seq >= 0 && seq_state[stream_seq] == PAGE_GAP && cycle == seq_close[stream_seq] + GAP_CYCLES) begin
      s = stream_seq;
      if (out_valid) begin
        fail("out_valid in the gap after out_last");
      end
      resolve(s, PAGE_COMMITTED);
      stream_seq = -1;
      if (!reset_window) begin
        expect_pages_out++;
        expect_out_bits += content_bits(seq_content[s]);
        expect_last_size = content_bits(seq_content[s]);
        commit_cycle[commit_count] = cycle;
        commit_count++;
      end
      prev_out_valid = 0;
      return;
    end

    if (!judging) begin
      prev_out_valid = 0;
      return;
    end

    // Withdrawal and gap
    if (prev_out_valid && !prev_out_ready && !out_abort && !reset_window) begin
      if (!out_valid) begin
        fail("out_valid fell before its beat was accepted");
      end else if (out_data != prev_out_data || out_last != prev_out_last) begin
        fail("out_data or out_last changed before the beat was accepted");
      end
    end
    if (out_valid && cycle <= last_close_cycle + GAP_CYCLES) begin
      fail($sformatf("out_valid %0d cycles after out_last, inside the gap", cycle - last_close_cycle));
    end

    // Stream beats
    if (out_valid && (stream_seq < 0 || seq_state[stream_seq] == PAGE_OPEN)) begin
      if (stream_seq < 0) begin
        while (out_pointer < accept_count && is_resolved(seq_state[accept_order[out_pointer]])) begin
          out_pointer++;
        end
        if (out_pointer >= accept_count) begin
          fail("out_valid with no page to send");
          prev_out_valid = out_valid;
          prev_out_ready = out_ready;
          prev_out_data = out_data;
          prev_out_last = out_last;
          return;
        end
        s = accept_order[out_pointer];
        out_pointer++;
        if (seq_state[s] != PAGE_READY) begin
          fail($sformatf("page %0d opens its stream while %s", s, state_name(seq_state[s])));
        end
        if (out_data[27:0] != seq_number[s]) begin
          for (int p = out_pointer; p < accept_count; p++) begin
            if (seq_number[accept_order[p]] == out_data[27:0]) begin
              fail($sformatf("page %0d is missing from page-out, page %0d came in its place", s, accept_order[p]));
            end
          end
          for (int d = 0; d < seq_count; d++) begin
            if (seq_number[d] == out_data[27:0] && (seq_state[d] == PAGE_DROPPED || seq_state[d] == PAGE_CANCELLED ||
                                                   seq_state[d] == PAGE_LOST)) begin
              fail($sformatf("page %0d (%s in cycle %0d) opens a stream in place of page %0d", d,
                             state_name(seq_state[d]), seq_done[d], s));
            end
          end
        end
        seq_state[s] = PAGE_OPEN;
        seq_open[s] = cycle;
        seq_taken_at_once[s] = 1;
        stream_seq = s;
        stream_index = 0;
        stall_count = 0;
        $display("cycle %0d: page %0d (number %h) opens its stream", cycle, s, seq_number[s]);
      end
      s = stream_seq;
      last_progress_cycle = cycle;
      expected = expected_beat(s, stream_index);
      expected_last = stream_index == content_beats(seq_content[s]) - 1;
      if (out_data !== expected) begin
        fail($sformatf("page %0d beat %0d differs: got %h expected %h", s, stream_index, out_data, expected));
      end
      if (out_last !== expected_last) begin
        fail($sformatf("page %0d beat %0d has out_last %0b, expected %0b", s, stream_index, out_last, expected_last));
      end
      out_transfer = out_ready;
      if (!out_transfer) begin
        seq_taken_at_once[s] = 0;
      end
      if (out_transfer) begin
        if (out_last) begin
          seq_state[s] = PAGE_GAP;
          seq_close[s] = cycle;
          last_close_cycle = cycle;
          check_stream_length(s);
        end else begin
          stream_index++;
        end
      end
    end

    prev_out_valid = out_valid;
    prev_out_ready = out_ready;
    prev_out_data = out_data;
    prev_out_last = out_last;
  endfunction

  // A stream whose every beat is taken when first presented keeps pace with the emit pass
  function automatic void check_stream_length(int s);
    int length;
    int limit;
    if (!seq_taken_at_once[s] || reset_window) begin
      return;
    end
    length = seq_close[s] - seq_open[s];
    limit = header_beats + STREAM_GROUPS + STREAM_FILL;
    stream_checks++;
    if (length > stream_longest) begin
      stream_longest = length;
    end
    if (length > limit) begin
      fail($sformatf("page %0d took %0d cycles from its first beat to out_last with every beat taken at once, over %0d", s,
                     length, limit));
    end
  endfunction

  function automatic void advance_oldest();
    while (oldest_open_seq < seq_count && is_resolved(seq_state[oldest_open_seq]) &&
           seq_notice[oldest_open_seq] < cycle - 8) begin
      oldest_open_seq++;
    end
  endfunction

  // Cycle process: inputs are driven at the falling edge, after the outputs of the cycle have settled,
  // and the scoreboard then judges the whole cycle before the rising edge samples it.
  always @(negedge clk) begin
    if (clocks_running && !finished) begin
      cycle++;
      drive_reset();
      if (!rst_n && !core_in_reset) begin
        core_in_reset = 1;
        core_reset_start = cycle;
        core_reset_total++;
        $display("cycle %0d: core reset asserted", cycle);
      end else if (rst_n && core_in_reset) begin
        core_in_reset = 0;
        core_reset_end = cycle;
        core_reset_end_ns = $realtime;
        core_reset_ends();
      end
      core_settled_last = core_settled;
      core_settled = core_in_reset && cycle - core_reset_start >= ABORT_RISE;
      reset_window = core_in_reset || cycle - core_reset_end < RESET_SETTLE;
      if (core_settled) begin
        judging = 1;
      end
      if (core_settled && !core_settled_last) begin
        core_reset_begins();
      end
      drive_page_in();
      drive_out_ready();
      drive_notice();
      check_wake();
      check_page_in();
      check_notice();
      check_page_out();
      in_transfer_last = in_valid && in_ready;
      advance_oldest();
    end
  end

  // Clocks
  initial begin
    clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_running);
    #(real'(pclk_phase_ps) / 1000.0);
    forever begin
      #5.0;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
    end
  end

  // Track the APB reset, and hold pready low after the minimum reset length
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_low++;
    end else begin
      if (apb_reset_low > 0) begin
        apb_release_pcycle = pcycle;
      end
      apb_reset_low = 0;
    end
  end

  always @(negedge pclk) begin
    pcycle++;
    if (apb_reset_low >= APB_RESET_CYCLES && pready === 1'b1 && !finished) begin
      fail("pready is high during the APB reset");
    end
  end

  // Watchdog on progress
  always @(posedge clk) begin
    if (clocks_running && !finished && judging && cycle - last_progress_cycle > STALL_LIMIT && !all_resolved()) begin
      fail($sformatf("watchdog: no page progress for %0d cycles", STALL_LIMIT));
      end_run();
    end
  end

  // APB master
  task automatic apb_transfer(input bit now, input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    int start_pcycle;
    while (apb_in_use) begin
      @(negedge pclk);
    end
    apb_in_use = 1;
    if (!now) begin
      @(negedge pclk);
    end
    start_pcycle = pcycle;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : test_random();
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completes", address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    if (waits > 0 && start_pcycle > apb_release_pcycle + APB_RESET_SETTLE) begin
      fail($sformatf("APB access to %h took %0d wait states outside the reset", address, waits));
    end
    if (waits > APB_FIRST_WAITS) begin
      fail($sformatf("APB access to %h took %0d wait states after the APB reset", address, waits));
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    paddr = test_random();
    apb_in_use = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(0, 0, address, 0, data, error);
    if (error) begin
      fail($sformatf("pslverr on a read of %h", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(0, 1, address, data, unused, error);
    if (error) begin
      fail($sformatf("pslverr on a write of %h", address));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_transfer(0, write, address, test_random() & 32'hFFFF_FFFE, data, error);
    if (!error) begin
      if (write) begin
        fail($sformatf("no pslverr on a write of %h", address));
      end else begin
        fail($sformatf("no pslverr on a read of %h", address));
      end
    end
    if (!write && data !== 0) begin
      fail($sformatf("read of unmapped %h returned %h, expected 0", address, data));
    end
  endtask

  task automatic write_enable(input bit enable);
    if (enable) begin
      enable_written = 1;
      enable_off_from = -1;
      enable_on_cycle = cycle;
    end
    apb_write(REG_CTRL, {31'b0, enable});
    $display("cycle %0d: CTRL.enable written %0d", cycle, enable);
    if (!enable) begin
      enable_written = 0;
      enable_off_from = cycle + ENABLE_SETTLE;
    end
  endtask

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_resolved();
    if (request_queue.size() > 0 || drive_have || in_valid) begin
      return 0;
    end
    for (int s = oldest_open_seq; s < seq_count; s++) begin
      if (!is_resolved(seq_state[s])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_resolved(input int s);
    while (!is_resolved(seq_state[s]) && !finished) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_all_resolved();
    int start;
    start = cycle;
    while (!all_resolved() && !finished) begin
      @(posedge clk);
    end
    wait_cycles(GAP_CYCLES + 2);
  endtask

  task automatic wait_queue_below(input int count);
    while ((request_queue.size() + (drive_have ? 1 : 0)) >= count && !finished) begin
      @(posedge clk);
    end
  endtask

  // Counters compared once the block is idle
  task automatic check_counters(input string label);
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 1;
    while (value !== 0 && polls < IDLE_POLLS && !finished) begin
      apb_read(REG_STATUS, value);
      polls++;
    end
    if (value !== 0) begin
      fail($sformatf("%s: STATUS still reads %h after %0d reads with the block idle", label, value, polls));
    end
    repeat (SNAPSHOT_PCLK + 1) @(negedge pclk);
    compare_register(label, REG_STATUS, 0, "STATUS");
    compare_register(label, REG_PAGES_OUT, expect_pages_out, "PAGES_OUT");
    compare_register(label, REG_PAGES_ABORTED, expect_pages_aborted, "PAGES_ABORTED");
    compare_register(label, REG_OUT_BITS, expect_out_bits[31:0], "OUT_BITS");
    compare_register(label, REG_LAST_SIZE, expect_last_size, "LAST_SIZE");
    compare_register(label, REG_MALFORMED, expect_malformed, "MALFORMED");
    $display("cycle %0d: %s: counters match (%0d out, %0d aborted, %0d malformed, %0d bits)", cycle, label,
             expect_pages_out, expect_pages_aborted, expect_malformed, expect_out_bits);
  endtask

  task automatic compare_register(input string label, input logic [11:0] address, input logic [31:0] expected,
                                  input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: %s reads %0d, expected %0d", label, name, value, expected));
    end
  endtask

  // Quiet the page-in bus before a core reset, so that every beat falls clearly before or after it.
  // The beats left of a cut page then follow as a page of their own, as an upstream that goes on would send them.
  task automatic core_reset(input int length, input bit continue_page, input bit offer_at_release);
    quiet_input(continue_page);
    core_reset_now(length, offer_at_release);
  endtask

  task automatic quiet_input(input bit continue_page);
    int remainder;
    in_pause = 1;
    @(posedge clk);
    while (in_valid && !finished) begin
      @(posedge clk);
    end
    if (drive_have && drive_index > 0) begin
      if (continue_page) begin
        remainder = add_page(seq_content[drive_seq], seq_beats[drive_seq] - drive_index, 0, seq_number[drive_seq]);
        seq_offset[remainder] = drive_index;
        request_queue.push_front(remainder);
        $display("cycle %0d: page %0d is cut after %0d beats, the rest follows as page %0d", cycle, drive_seq,
                 drive_index, remainder);
      end
      drive_have = 0;
    end
  endtask

  task automatic core_reset_now(input int length, input bit offer_at_release);
    int first_offer;
    core_reset_remaining = length;
    while (core_reset_remaining > 0 && !finished) begin
      @(posedge clk);
      if (!offer_at_release && core_in_reset && cycle - core_reset_start >= IN_READY_FALL) begin
        in_pause = 0;
      end
    end
    first_offer = -1;
    if (offer_at_release && !drive_have && request_queue.size() > 0) begin
      first_offer = request_queue[0];
      seq_gap[first_offer] = 0;
    end
    in_pause = 0;
    @(posedge clk);

    // Check the offer made in the first cycle after the reset
    if (first_offer >= 0) begin
      wait_cycles(RESET_SETTLE + 1);
      if (seq_offer[first_offer] != core_reset_end) begin
        fail($sformatf("bench: page %0d was offered in cycle %0d, not in the first cycle after the reset", first_offer,
                       seq_offer[first_offer]));
      end else if (seq_first[first_offer] < 0 || seq_first[first_offer] > core_reset_end + RESET_SETTLE) begin
        fail($sformatf("the page offered in the first cycle after the core reset (cycle %0d) was not taken by cycle %0d",
                       core_reset_end, core_reset_end + RESET_SETTLE));
      end else begin
        $display("cycle %0d: page offered in the first cycle after the core reset was taken in cycle %0d", cycle,
                 seq_first[first_offer]);
      end
    end
    if (check_clear_status) begin
      check_status_in_clear();
    end
  endtask

  // STATUS shows busy while the count table is cleared after a core reset
  // The clear starts by q+8 and lasts at least until q+130, and STATUS is final 8 pclk cycles after a
  // change, so a read sampled between those bounds must see busy. The first snapshot after the reset
  // carries it, so this read also shows that the snapshot handshake restarted cleanly.
  task automatic check_status_in_clear();
    realtime earliest;
    realtime latest;
    realtime sampled;
    logic [31:0] value;
    bit error;
    earliest = core_reset_end_ns + RESET_SETTLE * period_ns + SNAPSHOT_PCLK * PCLK_NS;
    latest = core_reset_end_ns + TABLE_CLEAR_CYCLES * period_ns;
    while (($realtime < earliest || apb_in_use) && !finished) begin
      @(negedge pclk);
    end
    sampled = $realtime + PCLK_NS / 2.0;
    if (sampled >= latest) begin
      fail("bench: the STATUS read after the core reset comes after the table clear");
      return;
    end
    apb_transfer(1, 0, REG_STATUS, 0, value, error);
    if (error || value[0] !== 1'b1 || value[4] !== 1'b0) begin
      fail($sformatf("STATUS reads %h %0.1f ns after the core reset while the count table is cleared, expected busy",
                     value, sampled - core_reset_end_ns));
    end else begin
      $display("cycle %0d: STATUS reads %h during the table clear after the core reset", cycle, value);
    end
  endtask

  // APB reset, with an optional access in the first pclk cycle after it
  task automatic apb_reset(input int length, input bit access_after);
    logic [31:0] value;
    bit error;
    while (apb_in_use) begin
      @(negedge pclk);
    end
    @(negedge pclk);
    presetn = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
    $display("cycle %0d: APB reset of %0d pclk cycles released", cycle, length);
    if (access_after) begin
      apb_transfer(1, 0, REG_DICT, 0, value, error);
      if (error || value !== dict_size) begin
        fail($sformatf("DICT read in the first cycle after the APB reset gave %h, pslverr %0b", value, error));
      end
    end
  endtask

  // Power-up
  task automatic power_up();
    in_valid = 1'b0;
    in_data = '0;
    in_page = '0;
    in_last = 1'b0;
    wn_valid = 1'b0;
    wn_page = '0;
    out_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_remaining = 64 + test_between(0, 16);
    clocks_running = 1;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    while (core_reset_remaining > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // Vectors
  task automatic load_vectors();
    logic [31:0] value;
    string name;
    int fd;
    string line;
    string kind;
    int number;
    int found;
    foreach (expect_index[i]) begin
      expect_index[i] = '1;
    end
    foreach (page_mem[i]) begin
      page_mem[i] = {8{32'hDEAD_BEEF}};
    end
    apb_read(REG_DICT, value);
    dict_size = int'(value);
    $display("DICT reads %0d", value);
    if (value[31:6] != 0 || dict_size < 16 || dict_size > 32) begin
      fail($sformatf("DICT reads %h, outside 16 to 32", value));
      end_run();
    end
    $readmemh("tests/cases/pages.memh", page_mem);
    name = $sformatf("tests/cases/expect_d%0d.memh", dict_size);
    $readmemh(name, expect_mem);
    name = $sformatf("tests/cases/expect_d%0d_index.memh", dict_size);
    $readmemh(name, expect_index);
    content_count = 0;
    while (content_count < MAX_CONTENTS && expect_index[content_count] !== '1) begin
      content_count++;
    end
    if (content_count == 0) begin
      fail($sformatf("no expected streams for DICT %0d in tests/cases", dict_size));
      end_run();
    end
    if (page_mem[content_count * PAGE_BEATS - 1] === {8{32'hDEAD_BEEF}} ||
        (content_count < MAX_CONTENTS && page_mem[content_count * PAGE_BEATS] !== {8{32'hDEAD_BEEF}})) begin
      fail("pages.memh and the expected index disagree on the page count");
      end_run();
    end

    // Check every stream against its index line
    header_beats = (1120 + 36 * dict_size + 255) / 256;
    for (int i = 0; i < content_count; i++) begin
      logic [255:0] first;
      first = expect_mem[content_start(i)];
      if (content_beats(i) != header_beats + (content_bits(i) + 255) / 256 || first[33:28] != dict_size[5:0] ||
          first[49:34] != content_bits(i) || content_bits(i) < 1024) begin
        fail($sformatf("expected stream %0d disagrees with its index line", i));
        end_run();
      end
    end

    // Page kinds
    kind_count = 0;
    fd = $fopen("tests/cases/kinds.txt", "r");
    if (fd != 0) begin
      while ($fgets(line, fd) != 0) begin
        found = $sscanf(line, "%d %s", number, kind);
        if (found == 2 && number >= 0 && number < content_count) begin
          content_kind[number] = kind;
          kind_count++;
        end
      end
      $fclose(fd);
    end
    for (int i = 0; i < content_count; i++) begin
      if (directed(i)) begin
        directed_list.push_back(i);
      end else begin
        mix_list.push_back(i);
      end
    end
    $display("loaded %0d pages (%0d directed, %0d in the mix), DICT %0d, %0d header beats", content_count,
             directed_list.size(), mix_list.size(), dict_size, header_beats);
  endtask

  // Page kinds: a kind that names one page only is a directed page, the others make up the workload mix
  function automatic bit directed(int content);
    int same;
    if (kind_count == 0) begin
      return 0;
    end
    same = 0;
    for (int i = 0; i < content_count; i++) begin
      if (content_kind[i] == content_kind[content]) begin
        same++;
      end
    end
    return same == 1;
  endfunction

  function automatic bit incompressible(int content);
    if (kind_count > 0) begin
      return content_kind[content] == "random";
    end
    return content_bits(content) > 30000;
  endfunction

  // Throughput over the steady state, skipping the pipeline fill
  function automatic int steady_period(int from_cycle, int to_cycle);
    int first;
    int last;
    first = -1;
    last = -1;
    for (int i = 0; i < commit_count; i++) begin
      if (commit_cycle[i] >= from_cycle && commit_cycle[i] <= to_cycle) begin
        if (first < 0) begin
          first = i;
        end
        last = i;
      end
    end
    if (first < 0 || last - first < 8) begin
      return -1;
    end
    return (commit_cycle[last] - commit_cycle[first] + (last - first) / 2) / (last - first);
  endfunction

  // Scenario coverage
  function automatic void need(category_t category);
    category_needed[category] = 1;
  endfunction

  function automatic void judge_triggers();
    int s;
    int t;
    int next;
    bit reached;
    for (int i = 0; i < trigger_count; i++) begin
      s = trigger_seq[i];
      t = trigger_cycle[i];
      if (t < 0) begin
        $display("notice %0d for page %0d never fired: %s", i, s, category_label(trigger_category[i]));
        continue;
      end
      reached = 0;
      case (trigger_category[i])
        CAT_OFFER_WAIT: reached = seq_first[s] > t && !trigger_in_ready[i];
        CAT_BEFORE_OFFER: reached = seq_offer[s] == t + 1 && seq_state[s] == PAGE_COMMITTED;
        CAT_BEFORE_FIRST: reached = seq_state[s] == PAGE_DROPPED && (seq_first[s] == t + 1 || (trigger_in_ready[i] && seq_first[s] == t));
        CAT_FIRST: reached = seq_first[s] == t;
        CAT_AFTER_FIRST: reached = seq_first[s] == t - 1;
        CAT_INGEST: reached = seq_first[s] < t && t < seq_last_in[s];
        CAT_CLASSIFY, CAT_BUILD, CAT_SIZE_PASS: reached = t > seq_last_in[s] && seq_state[s] == PAGE_DROPPED;
        CAT_HEADER, CAT_PAYLOAD: reached = seq_state[s] == PAGE_CANCELLED;
        CAT_SAME_OPEN, CAT_SAME_EARLY, CAT_SAME_GAP, CAT_SAME_AFTER: reached = seq_state[s] == PAGE_CANCELLED || seq_state[s] == PAGE_DROPPED;
        CAT_SAME_THREE: begin
          reached = 0;
          for (int p = 0; p + 2 < accept_count; p++) begin
            if (accept_order[p] == s) begin
              reached = seq_state[s] == PAGE_CANCELLED && seq_state[accept_order[p + 1]] == PAGE_DROPPED &&
                        seq_state[accept_order[p + 2]] == PAGE_DROPPED && seq_first[accept_order[p + 2]] <= t &&
                        seq_last_in[accept_order[p + 2]] > t;
            end
          end
        end
        CAT_NEAR_MISS: reached = seq_state[s] == PAGE_COMMITTED;
        CAT_WAKE: reached = seq_first[s] > t && !trigger_in_ready[i] && seq_state[s] == PAGE_DROPPED;
        CAT_IN_RESET: reached = seq_first[s] > t && t < core_reset_end && seq_state[s] == PAGE_DROPPED;
        default: begin
          if (trigger_category[i] >= CAT_LAST_FLOW && trigger_category[i] < CAT_COUNT) begin
            next = -1;
            for (int p = 0; p < accept_count; p++) begin
              if (accept_order[p] == s && p + 1 < accept_count) begin
                next = accept_order[p + 1];
              end
            end
            reached = seq_close[s] >= 0 && t - seq_close[s] == trigger_param[i];
            if (trigger_category[i] < CAT_LAST_STALL) begin
              reached = reached && next >= 0 && seq_last_in[next] >= 0 && seq_last_in[next] < seq_close[s];
            end else if (trigger_category[i] < CAT_LAST_ALONE) begin
              reached = reached && seq_stalled[s];
            end else begin
              reached = reached && (next < 0 || seq_first[next] > seq_close[s] + GAP_CYCLES);
            end
          end
        end
      endcase
      if (reached) begin
        category_reached[trigger_category[i]] = 1;
      end
      $display("notice %0d in cycle %0d for page %0d: %s, %s", i, t, s, category_label(trigger_category[i]),
               trigger_category[i] == CAT_NONE ? "judged by the abort rules" : reached ? "reached" : "missed");
    end
    for (int c = 1; c < CAT_COUNT; c++) begin
      if (category_needed[c] && !category_reached[c]) begin
        fail($sformatf("scenario not reached: %s", category_label(c)));
      end
    end
  endfunction

  function automatic string category_label(int c);
    if (c >= CAT_LAST_ALONE) begin
      return $sformatf("notice at out_last %s with the next page not ready", offset_text(c - CAT_LAST_ALONE - 2));
    end
    if (c >= CAT_LAST_STALL) begin
      return $sformatf("notice at out_last %s under back-pressure", offset_text(c - CAT_LAST_STALL - 2));
    end
    if (c >= CAT_LAST_FLOW) begin
      return $sformatf("notice at out_last %s with the next page ready", offset_text(c - CAT_LAST_FLOW - 2));
    end
    case (c)
      CAT_OFFER_WAIT: return "notice while a page waits for a free half";
      CAT_BEFORE_OFFER: return "notice one cycle before a page is offered";
      CAT_BEFORE_FIRST: return "notice one cycle before the first beat of an offered page";
      CAT_FIRST: return "notice in the cycle of the first beat";
      CAT_AFTER_FIRST: return "notice one cycle after the first beat";
      CAT_INGEST: return "notice during ingest";
      CAT_CLASSIFY: return "notice during classification";
      CAT_BUILD: return "notice during the code build";
      CAT_SIZE_PASS: return "notice during the size pass";
      CAT_HEADER: return "notice while the header is sent";
      CAT_PAYLOAD: return "notice while the payload is sent";
      CAT_SAME_OPEN: return "notice for two pages of one number, one streaming";
      CAT_SAME_EARLY: return "notice for two pages of one number, neither streaming";
      CAT_SAME_GAP: return "notice for two pages of one number, one in its gap and one ready behind it";
      CAT_SAME_AFTER: return "notice for two pages of one number, the first committed and the second streaming";
      CAT_SAME_THREE: return "notice for three pages of one number, in the gap, held for its stream and being taken in";
      CAT_NEAR_MISS: return "notice for a number one bit away";
      CAT_WAKE: return "notice while a page waits for the wake of an idle block";
      CAT_IN_RESET: return "notice while a page waits during a core reset";
      default: return "notice at a step edge";
    endcase
  endfunction

  function automatic string offset_text(int offset);
    return offset < 0 ? $sformatf("- %0d", -offset) : $sformatf("+ %0d", offset);
  endfunction

  // A notice before out_last holds the last beat for -offset cycles and fires when it first shows, so
  // that the distance to out_last does not depend on bubbles in the stream.
  function automatic void last_trigger(int s, int offset, category_t base);
    if (offset < 0) begin
      seq_stall_last[s] = -offset;
    end
    void'(add_trigger(OUT_LAST, s, offset, seq_number[s], category_t'(base + offset + 2)));
    need(category_t'(base + offset + 2));
  endfunction

  // Runs
  task automatic run_workload();
    int start;
    int stop;
    int next;
    int period;
    $display("workload: back-to-back pages for %0d cycles, out_ready high", RUN_CYCLES);
    start = cycle;
    stop = start + RUN_CYCLES;
    next = 0;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    while (cycle < stop && !finished) begin
      if (request_queue.size() < 2) begin
        void'(queue_page(mix_list[next % mix_list.size()], 0));
        next++;
      end
      @(posedge clk);
    end
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    wait_all_resolved();
    period = steady_period(start + 2000, stop);
    if (period < 0) begin
      fail("too few pages committed to measure the period");
    end else begin
      $display("FIGURE cycles_per_page %0d", period);
      $display("FIGURE workload_cycles %0d", RUN_CYCLES);
      if (period > PERIOD_LIMIT) begin
        fail($sformatf("%0d cycles per page, over the limit of %0d", period, PERIOD_LIMIT));
      end
    end
    if (stream_checks == 0) begin
      fail("no stream of the workload had every beat taken at once");
    end
    check_counters("workload");
  endtask

  task automatic run_idle();
    int start;
    $display("idle: no page for %0d cycles", RUN_CYCLES);
    start = cycle;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    while (cycle < start + RUN_CYCLES && !finished) begin
      @(posedge clk);
      last_progress_cycle = cycle;
    end
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    $display("FIGURE idle_cycles %0d", RUN_CYCLES);
    check_counters("idle");
  endtask

  task automatic run_aborts();
    int calibrate;
    int latency;
    int s;
    int t;
    int a;
    int b;
    int c;
    int content;
    logic [27:0] number;

    content = 0;
    for (int i = 0; i < content_count; i++) begin
      if (!incompressible(i)) begin
        content = i;
        break;
      end
    end

    // Calibrate the step times on an undisturbed page
    calibrate = queue_page(content, 0);
    wait_resolved(calibrate);
    wait_cycles(100);
    latency = seq_open[calibrate] - seq_last_in[calibrate];
    $display("aborts: page opens %0d cycles after its last input beat", latency);
    if (latency < 400) begin
      fail($sformatf("a page opened %0d cycles after ingest, too soon for the step plan", latency));
    end
    random_notice_percent = 20;

    // Notices around the first beat
    need(CAT_FIRST);
    need(CAT_AFTER_FIRST);
    need(CAT_INGEST);
    need(CAT_CLASSIFY);
    need(CAT_BUILD);
    need(CAT_SIZE_PASS);
    need(CAT_HEADER);
    need(CAT_PAYLOAD);
    // Each target page follows a clean page by 50 cycles, so that the block is awake and a half is free
    need(CAT_BEFORE_OFFER);
    need(CAT_BEFORE_FIRST);
    void'(queue_page((content + 1) % content_count, 0));
    s = queue_page(content, 50);
    void'(add_trigger(FIRST_BEAT, s, -1, seq_number[s], CAT_BEFORE_OFFER));
    for (int delay = 0; delay < 4; delay++) begin
      void'(queue_page((content + 2) % content_count, 0));
      s = queue_page(content, 50);
      void'(add_trigger(FIRST_BEAT, s, -2 - delay, seq_number[s], CAT_BEFORE_FIRST));
      wait_all_resolved();
      if (seq_state[s] == PAGE_DROPPED && (seq_first[s] == trigger_cycle[trigger_count - 1] + 1 ||
                                           (trigger_in_ready[trigger_count - 1] && seq_first[s] == trigger_cycle[trigger_count - 1]))) begin
        break;
      end
    end
    void'(queue_page((content + 1) % content_count, 0));
    s = queue_page(content, 50);
    void'(add_trigger(FIRST_BEAT, s, 0, seq_number[s], CAT_FIRST));
    void'(queue_page((content + 2) % content_count, 0));
    s = queue_page(content, 50);
    void'(add_trigger(FIRST_BEAT, s, 1, seq_number[s], CAT_AFTER_FIRST));
    s = queue_page(content, 50);
    void'(add_trigger(FIRST_BEAT, s, 60, seq_number[s], CAT_INGEST));
    wait_all_resolved();

    // Notices after ingest, placed by the calibrated latency, each followed by a clean page
    s = queue_page(content, 0);
    void'(add_trigger(LAST_BEAT_IN, s, 130, seq_number[s], CAT_CLASSIFY));
    void'(queue_page((content + 1) % content_count, 400));
    wait_all_resolved();

    // Notice in classification with three pages behind
    // The third page is then ready while the count table still holds the second one, and must wait for its scan.
    for (int offset = 20; offset <= 130; offset += 110) begin
      s = queue_page(content, 0);
      void'(add_trigger(LAST_BEAT_IN, s, offset, seq_number[s], CAT_CLASSIFY));
      void'(queue_page((content + 1) % content_count, 0));
      void'(queue_page((content + 2) % content_count, 0));
      void'(queue_page((content + 3) % content_count, 0));
      wait_all_resolved();
    end
    s = queue_page(content, 0);
    void'(add_trigger(LAST_BEAT_IN, s, latency / 2, seq_number[s], CAT_BUILD));
    void'(queue_page((content + 2) % content_count, latency));
    wait_all_resolved();
    s = queue_page(content, 0);
    void'(add_trigger(LAST_BEAT_IN, s, latency - 100, seq_number[s], CAT_SIZE_PASS));
    wait_all_resolved();
    for (int offset = 3; offset >= 1; offset--) begin
      s = queue_page(content, 0);
      void'(add_trigger(LAST_BEAT_IN, s, latency - offset, seq_number[s], CAT_NONE));
      wait_all_resolved();
    end
    s = queue_page(content, 0);
    void'(add_trigger(OUT_BEAT, s, 0, seq_number[s], CAT_HEADER));
    wait_all_resolved();
    s = queue_page(content, 0);
    void'(add_trigger(OUT_BEAT, s, 3, seq_number[s], CAT_HEADER));
    wait_all_resolved();
    s = queue_page(content, 0);
    void'(add_trigger(OUT_BEAT, s, content_beats(content) - 3, seq_number[s], CAT_PAYLOAD));
    void'(queue_page((content + 3) % content_count, 0));
    wait_all_resolved();

    // Notices around out_last with the next page not ready
    for (int offset = -2; offset <= 8; offset++) begin
      s = queue_page(content, 0);
      last_trigger(s, offset, CAT_LAST_ALONE);
      wait_all_resolved();
    end

    // Notices around out_last with the next page ready, then under back-pressure
    for (int offset = -2; offset <= 8; offset++) begin
      s = queue_page((content + offset + 3) % content_count, 0);
      last_trigger(s, offset, CAT_LAST_FLOW);
      wait_queue_below(1);
    end
    for (int offset = 0; offset <= 8; offset++) begin
      s = queue_page((content + offset) % content_count, 0);
      seq_stall_last[s] = 1 + offset % 4;
      last_trigger(s, offset, CAT_LAST_STALL);
      wait_queue_below(1);
    end
    void'(queue_page(content, 0));
    wait_all_resolved();

    // Notice while a page is offered and no half is free
    need(CAT_OFFER_WAIT);
    a = queue_page(content, 0);
    b = queue_page(content, 0);
    c = queue_page(content, 20);
    void'(add_trigger(OFFERED_WAITING, c, 20, seq_number[c], CAT_OFFER_WAIT));
    void'(queue_page((content + 1) % content_count, 0));
    wait_all_resolved();

    // Two pages of one number, one streaming and one behind it, then neither streaming
    need(CAT_SAME_OPEN);
    need(CAT_SAME_EARLY);
    number = new_page_number();
    a = queue_numbered(content, 0, number);
    b = queue_numbered((content + 1) % content_count, 0, number);
    void'(add_trigger(OUT_BEAT, a, 2, number, CAT_SAME_OPEN));
    wait_all_resolved();
    if (!(seq_state[a] == PAGE_CANCELLED && seq_state[b] == PAGE_DROPPED)) begin
      fail("a notice for two pages of one number did not remove both");
    end
    number = new_page_number();
    a = queue_numbered(content, 0, number);
    b = queue_numbered((content + 2) % content_count, 0, number);
    void'(add_trigger(LAST_BEAT_IN, b, 20, number, CAT_SAME_EARLY));
    wait_all_resolved();
    if (!(seq_state[a] == PAGE_DROPPED && seq_state[b] == PAGE_DROPPED)) begin
      fail("a notice for two early pages of one number did not drop both");
    end

    // Two pages of one number, the first in its gap and the second ready to start after it
    need(CAT_SAME_GAP);
    for (int offset = 0; offset <= ABORT_WINDOW; offset += ABORT_WINDOW) begin
      number = new_page_number();
      a = queue_numbered(content, 0, number);
      b = queue_numbered((content + 3) % content_count, 0, number);
      void'(add_trigger(OUT_LAST, a, offset, number, CAT_SAME_GAP));
      wait_all_resolved();
      if (!(seq_state[a] == PAGE_CANCELLED && seq_state[b] == PAGE_DROPPED)) begin
        fail($sformatf("a notice at out_last + %0d for two pages of one number left %s and %s", offset,
                       state_name(seq_state[a]), state_name(seq_state[b])));
      end
    end

    // Two pages of one number, the first committed and the second streaming
    // The notice comes after the first page's abort window, so only the second is aborted, at t+3.
    need(CAT_SAME_AFTER);
    for (int beat = 2; beat <= 4; beat++) begin
      number = new_page_number();
      a = queue_numbered(content, 0, number);
      b = queue_numbered((content + 1) % content_count, 0, number);
      void'(add_trigger(OUT_BEAT, b, beat, number, CAT_SAME_AFTER));
      wait_all_resolved();
      if (!(seq_state[a] == PAGE_COMMITTED && seq_state[b] == PAGE_CANCELLED)) begin
        fail($sformatf("a notice at beat %0d of the second of two pages of one number left %s and %s", beat,
                       state_name(seq_state[a]), state_name(seq_state[b])));
      end
    end

    // Three pages of one number, the first in its gap, the second held for its stream and the third being taken in
    // The third page's first beat goes in when the first page's half is released, shortly before its out_last.
    // A second notice a cycle later must not abort the first page again.
    need(CAT_SAME_THREE);
    for (int offset = 2; offset <= ABORT_WINDOW; offset++) begin
      number = new_page_number();
      a = queue_numbered(content, 0, number);
      b = queue_numbered((content + 3) % content_count, 0, number);
      c = queue_numbered((content + 1) % content_count, 0, number);
      void'(add_trigger(OUT_LAST, a, offset, number, CAT_SAME_THREE));
      if (offset < ABORT_WINDOW) begin
        void'(add_trigger(OUT_LAST, a, offset + 1, number, CAT_NONE));
      end
      s = queue_page((content + 2) % content_count, 0);
      wait_all_resolved();
      $display("cycle %0d: three pages of one number, notice at out_last + %0d: %s, %s, %s, the third taken from %0d to %0d",
               cycle, offset, state_name(seq_state[a]), state_name(seq_state[b]), state_name(seq_state[c]), seq_first[c],
               seq_last_in[c]);
      if (!(seq_state[a] == PAGE_CANCELLED && seq_state[b] == PAGE_DROPPED && seq_state[c] == PAGE_DROPPED)) begin
        fail($sformatf("a notice at out_last + %0d for three pages of one number left %s, %s and %s", offset,
                       state_name(seq_state[a]), state_name(seq_state[b]), state_name(seq_state[c])));
      end
      if (seq_state[s] != PAGE_COMMITTED) begin
        fail($sformatf("the page after three aborted pages of one number ended %s", state_name(seq_state[s])));
      end
    end

    // Numbers one bit away from a page in flight
    need(CAT_NEAR_MISS);
    s = queue_page(content, 0);
    void'(add_trigger(LAST_BEAT_IN, s, 10, seq_number[s] ^ 28'h000_0001, CAT_NEAR_MISS));
    void'(add_trigger(LAST_BEAT_IN, s, 11, seq_number[s] ^ 28'h800_0000, CAT_NEAR_MISS));
    void'(add_trigger(OUT_BEAT, s, 2, seq_number[s] ^ 28'h400_0000, CAT_NEAR_MISS));
    void'(queue_page(content, 0));
    wait_all_resolved();

    // Notice while a page waits for the wake of an idle block, if the block makes it wait
    wait_cycles(2 * QUIET_CYCLES);
    s = queue_page(content, 0);
    void'(add_trigger(OFFERED_WAITING, s, 0, seq_number[s], CAT_WAKE));
    void'(queue_page((content + 1) % content_count, 0));
    wait_all_resolved();

    // Notice while a page waits during a core reset: the mark outlives the reset
    need(CAT_IN_RESET);
    check_counters("before the core reset");
    s = queue_page((content + 2) % content_count, 0);
    in_pause = 1;
    void'(add_trigger(OFFERED_WAITING, s, 5, seq_number[s], CAT_IN_RESET));
    core_reset(CORE_RESET_CYCLES, 0, 0);
    void'(queue_page((content + 3) % content_count, 0));
    wait_all_resolved();

    random_notice_percent = 0;
    judge_triggers();
    check_counters("aborts");
  endtask

  task automatic run_backpressure();
    int pages;
    int content;
    int compressible;
    int raw;
    $display("backpressure: long and random out_ready low");
    raw = -1;
    compressible = -1;
    for (int i = 0; i < content_count; i++) begin
      if (incompressible(i) && raw < 0) begin
        raw = i;
      end
      if (!incompressible(i) && compressible < 0) begin
        compressible = i;
      end
    end
    if (raw < 0 || compressible < 0) begin
      fail("the vectors hold no incompressible or no compressible page");
      return;
    end
    in_gap_percent = 10;
    pages = 0;
    for (int phase = 0; phase < 6; phase++) begin
      case (phase)
        0: begin
          ready_mode = READY_BURSTS;
          burst_chance = 4;
          burst_min = 200;
          burst_max = 1200;
        end
        1: begin
          ready_mode = READY_RANDOM;
          ready_percent = 50;
        end
        2: begin
          ready_mode = READY_RANDOM;
          ready_percent = 10;
        end
        3: begin
          ready_mode = READY_BURSTS;
          burst_chance = 100;
          burst_min = 1;
          burst_max = 3;
        end
        4: begin
          ready_mode = READY_RANDOM;
          ready_percent = 90;
        end
        default: begin
          ready_mode = READY_BURSTS;
          burst_chance = 20;
          burst_min = 20;
          burst_max = 120;
        end
      endcase
      $display("cycle %0d: back-pressure phase %0d", cycle, phase);
      for (int i = 0; i < 2; i++) begin
        content = (i == 0) ? raw : compressible;
        if (phase % 2 == 1) begin
          content = (i == 0) ? compressible : raw;
        end
        void'(queue_page(content, test_between(0, 30)));
        pages++;
      end
      wait_queue_below(1);
    end
    wait_all_resolved();
    ready_mode = READY_HIGH;
    check_counters("backpressure");
  endtask

  task automatic run_malformed();
    int content;
    int s;
    $display("malformed: early and missing in_last, then clean pages");
    content = 0;
    void'(queue_page(content, 0));
    void'(queue_malformed(1 % content_count, 1, 0));
    void'(queue_page(2 % content_count, 0));
    s = queue_malformed(3 % content_count, 64, 0);
    void'(add_trigger(FIRST_BEAT, s, 10, seq_number[s], CAT_NONE));
    void'(queue_malformed(4 % content_count, 127, 0));
    void'(queue_page(5 % content_count, 0));
    void'(queue_malformed(6 % content_count, 129, 0));
    void'(queue_malformed(7 % content_count, 131, 20));
    void'(queue_page(8 % content_count, 0));
    void'(queue_page(9 % content_count, 0));
    wait_all_resolved();
    in_gap_percent = 20;
    void'(queue_malformed(10 % content_count, 2, 0));
    void'(queue_page(11 % content_count, 0));
    void'(queue_malformed(12 % content_count, 200, 0));
    void'(queue_page(13 % content_count, 0));
    wait_all_resolved();

    // Early in_last while the other half holds a page
    // The next first beat can then arrive before the page's half is freed, and must wait for it.
    in_gap_percent = 0;
    for (int i = 0; i < 3; i++) begin
      void'(queue_page((14 + i) % content_count, 0));
      void'(queue_malformed((17 + i) % content_count, i == 0 ? 64 : i == 1 ? 2 : 127, 0));
      void'(queue_page((20 + i) % content_count, 0));
      void'(queue_page((23 + i) % content_count, 0));
      wait_all_resolved();
    end

    // Next page offered in the cycle after an early in_last, with the other half held
    for (int variant = 0; variant < 6; variant++) begin
      early_last_case(variant);
    end
    check_counters("malformed");
  endtask

  // Early in_last with the other half held
  // The malformed page gives up its half at in_last, so the next first beat may be taken at once,
  // although the block frees that half only a few cycles later. A third page must still wait for the
  // held page's stream. Variants 1 and 2 put a second malformed page of three beats or one beat in
  // between, 3 and 4 send a notice for the next page with its first beat or a cycle later, and 5 sends
  // a notice for the held page with that first beat.
  task automatic early_last_case(input int variant);
    int base;
    int held;
    int chain [$];
    int next;
    int third;
    page_state_t held_outcome;
    page_state_t next_outcome;
    base = 26 + 4 * variant;
    held = queue_page(base % content_count, 0);
    chain.push_back(queue_malformed((base + 1) % content_count, variant == 1 ? 2 : 64, 0));
    if (variant == 1) begin
      chain.push_back(queue_malformed((base + 2) % content_count, 3, 0));
    end
    if (variant == 2) begin
      chain.push_back(queue_malformed((base + 2) % content_count, 1, 0));
    end
    next = queue_page((base + 3) % content_count, 0);
    third = queue_page((base + 4) % content_count, 0);
    held_outcome = PAGE_COMMITTED;
    next_outcome = PAGE_COMMITTED;
    if (variant == 3 || variant == 4) begin
      void'(add_trigger(FIRST_BEAT, next, variant - 3, seq_number[next], CAT_NONE));
      next_outcome = PAGE_DROPPED;
    end
    if (variant == 5) begin
      void'(add_trigger(FIRST_BEAT, next, 0, seq_number[held], CAT_NONE));
      held_outcome = PAGE_DROPPED;
    end
    chain.push_back(next);
    wait_all_resolved();

    // Check that each page was offered in the cycle after the previous in_last
    for (int i = 1; i < chain.size(); i++) begin
      if (seq_offer[chain[i]] != seq_last_in[chain[i - 1]] + 1) begin
        fail($sformatf("bench: early in_last case %0d: page %0d was offered in cycle %0d, not after in_last of page %0d in %0d",
                       variant, chain[i], seq_offer[chain[i]], chain[i - 1], seq_last_in[chain[i - 1]]));
      end
    end
    if (seq_first[next] < 0 || (seq_open[held] >= 0 && seq_open[held] <= seq_first[next])) begin
      fail($sformatf("bench: early in_last case %0d: page %0d opened its stream in cycle %0d, before page %0d was taken in %0d",
                     variant, held, seq_open[held], next, seq_first[next]));
    end
    for (int i = 1; i < chain.size(); i++) begin
      $display("cycle %0d: early in_last case %0d: page %0d offered in the cycle after in_last of page %0d, taken %0d cycles later",
               cycle, variant, chain[i], chain[i - 1], seq_first[chain[i]] - seq_offer[chain[i]]);
    end
    $display("cycle %0d: early in_last case %0d: held page %0d %s (stream from cycle %0d), third page %0d taken in cycle %0d",
             cycle, variant, held, state_name(seq_state[held]), seq_open[held], third, seq_first[third]);

    // Check every page's outcome
    if (seq_state[held] != held_outcome) begin
      fail($sformatf("early in_last case %0d: held page %0d ended %s, expected %s", variant, held,
                     state_name(seq_state[held]), state_name(held_outcome)));
    end
    for (int i = 0; i + 1 < chain.size(); i++) begin
      if (seq_state[chain[i]] != PAGE_MALFORMED) begin
        fail($sformatf("early in_last case %0d: malformed page %0d ended %s", variant, chain[i],
                       state_name(seq_state[chain[i]])));
      end
    end
    if (seq_state[next] != next_outcome) begin
      fail($sformatf("early in_last case %0d: next page %0d ended %s, expected %s", variant, next,
                     state_name(seq_state[next]), state_name(next_outcome)));
    end
    if (seq_state[third] != PAGE_COMMITTED) begin
      fail($sformatf("early in_last case %0d: third page %0d ended %s", variant, third, state_name(seq_state[third])));
    end
  endtask

  task automatic run_apb();
    logic [31:0] value;
    int held_from;
    $display("apb: register accesses during traffic");

    // Registers at reset
    apb_read(REG_CTRL, value);
    if (value !== 32'h1) begin
      fail($sformatf("CTRL reads %h after reset, expected 1", value));
    end
    check_counters("after reset");

    // Traffic with accesses alongside
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int i = 0; i < 8; i++) begin
      void'(queue_page(i % content_count, test_between(0, 50)));
    end
    apb_seen_pages_out = 0;
    apb_seen_out_bits = 0;
    while (!all_resolved() && !finished) begin
      case (test_between(0, 9))
        0: apb_expect_error(0, 12'h020 + 12'(test_between(0, 1015) * 4));
        1: apb_expect_error(1, 12'h020 + 12'(test_between(0, 1015) * 4));
        2: apb_expect_error(1, 12'(test_between(1, 7) * 4));
        3: begin
          apb_read(REG_DICT, value);
          if (value !== dict_size) begin
            fail($sformatf("DICT reads %h during traffic", value));
          end
        end
        4: begin
          apb_read(REG_STATUS, value);
          if (value[3:1] > MAX_IN_FLIGHT || value[4] || value[31:5] != 0) begin
            fail($sformatf("STATUS reads %h during traffic", value));
          end
        end
        5: begin
          apb_read(REG_PAGES_OUT, value);
          if (value > expect_pages_out || value < apb_seen_pages_out) begin
            fail($sformatf("PAGES_OUT reads %0d during traffic, %0d committed, %0d read before", value,
                           expect_pages_out, apb_seen_pages_out));
          end
          apb_seen_pages_out = value;
        end
        6: begin
          apb_read(REG_OUT_BITS, value);
          if (value > expect_out_bits || value < apb_seen_out_bits) begin
            fail($sformatf("OUT_BITS reads %0d during traffic, %0d committed", value, expect_out_bits));
          end
          apb_seen_out_bits = value;
        end
        7: begin
          apb_write(REG_CTRL, 32'hFFFF_FFFF);
          apb_read(REG_CTRL, value);
          if (value !== 32'h1) begin
            fail($sformatf("CTRL reads %h after writing all ones", value));
          end
        end
        8: begin
          apb_expect_error(test_between(0, 1), 12'(test_between(0, 7) * 4 + test_between(1, 3)));
          apb_read(REG_CTRL, value);
          if (value !== 32'h1) begin
            fail($sformatf("CTRL reads %h after an unaligned access", value));
          end
        end
        default: wait_cycles(test_between(10, 200));
      endcase
    end
    wait_all_resolved();
    ready_mode = READY_HIGH;
    check_counters("traffic");

    // CTRL.enable low holds back the next page until it is set again
    void'(queue_page(0, 0));
    void'(queue_page(1 % content_count, 0));
    void'(queue_page(2 % content_count, 0));
    while (accept_count == 0 || seq_first[seq_count - 3] < 0 || cycle < seq_first[seq_count - 3] + 40) begin
      @(posedge clk);
    end
    write_enable(0);
    apb_read(REG_CTRL, value);
    if (value !== 32'h0) begin
      fail($sformatf("CTRL reads %h after writing 0", value));
    end
    held_from = cycle;
    wait_cycles(3000);
    if (seq_first[seq_count - 1] >= 0) begin
      fail("the last page was accepted while CTRL.enable was 0");
    end
    write_enable(1);
    wait_all_resolved();
    $display("cycle %0d: pages held back from cycle %0d were accepted after CTRL.enable was set", cycle, held_from);
    check_counters("enable");

    // APB reset while idle: CTRL returns to 1 and the counters come back by a fresh snapshot
    write_enable(0);
    apb_reset(APB_RESET_CYCLES, 1);
    enable_written = 1;
    enable_off_from = -1;
    enable_on_cycle = cycle;
    repeat (SNAPSHOT_PCLK + 1) @(negedge pclk);
    compare_register("after APB reset", REG_PAGES_OUT, expect_pages_out, "PAGES_OUT");
    compare_register("after APB reset", REG_PAGES_ABORTED, expect_pages_aborted, "PAGES_ABORTED");
    compare_register("after APB reset", REG_OUT_BITS, expect_out_bits[31:0], "OUT_BITS");
    compare_register("after APB reset", REG_LAST_SIZE, expect_last_size, "LAST_SIZE");
    compare_register("after APB reset", REG_MALFORMED, expect_malformed, "MALFORMED");
    compare_register("after APB reset", REG_CTRL, 1, "CTRL");
    $display("cycle %0d: counters read their core values %0d pclk cycles after the APB reset", cycle, SNAPSHOT_PCLK + 1);

    // Traffic again after the APB reset
    void'(queue_page(3 % content_count, 0));
    void'(queue_page(4 % content_count, 0));
    wait_all_resolved();
    check_counters("after APB reset");
  endtask

  task automatic run_core_reset();
    int s;
    logic [31:0] value;
    int polls;
    $display("core_reset: resets of %0d cycles in ingest, classification and emission", CORE_RESET_CYCLES);
    check_clear_status = 1;

    // Mid-ingest, the upstream going on with the rest of the page
    s = queue_page(0, 0);
    while (seq_first[s] < 0 || cycle < seq_first[s] + 60) begin
      @(posedge clk);
    end
    core_reset(CORE_RESET_CYCLES, 1, 0);
    void'(queue_page(1 % content_count, 0));
    void'(queue_page(2 % content_count, 0));
    wait_all_resolved();
    check_counters("reset in ingest");

    // Mid-classification, a page offered in the first cycle after the reset
    s = queue_page(3 % content_count, 0);
    while (seq_last_in[s] < 0 || cycle < seq_last_in[s] + 100) begin
      @(posedge clk);
    end
    in_pause = 1;
    void'(queue_page(4 % content_count, 0));
    core_reset(CORE_RESET_CYCLES, 0, 1);
    void'(queue_page(5 % content_count, 0));
    wait_all_resolved();
    check_counters("reset in classification");

    // Mid-emission with the next page behind it
    s = queue_page(6 % content_count, 0);
    void'(queue_page(7 % content_count, 0));
    while (!(seq_state[s] == PAGE_OPEN && stream_index >= 3) && !is_resolved(seq_state[s])) begin
      @(posedge clk);
    end
    in_pause = 1;
    void'(queue_page(8 % content_count, 0));
    core_reset(CORE_RESET_CYCLES, 0, 1);
    if (seq_state[s] != PAGE_LOST) begin
      fail($sformatf("page %0d streaming at the core reset ended %s", s, state_name(seq_state[s])));
    end
    wait_all_resolved();
    check_counters("reset in emission");

    // Long reset: STATUS shows it, the counters read 0, CTRL keeps its value
    write_enable(0);
    core_reset_remaining = 400;
    while (!core_in_reset) begin
      @(posedge clk);
    end
    repeat (4) @(negedge pclk);
    apb_read(REG_STATUS, value);
    if (value[4] !== 1'b1 || value[3:1] !== 0) begin
      fail($sformatf("STATUS reads %h 4 pclk cycles into the core reset", value));
    end
    compare_register("during core reset", REG_PAGES_OUT, 0, "PAGES_OUT");
    compare_register("during core reset", REG_OUT_BITS, 0, "OUT_BITS");
    compare_register("during core reset", REG_LAST_SIZE, 0, "LAST_SIZE");
    compare_register("during core reset", REG_MALFORMED, 0, "MALFORMED");
    compare_register("during core reset", REG_CTRL, 0, "CTRL");
    while (core_in_reset) begin
      @(posedge clk);
    end
    wait_cycles(RESET_SETTLE);
    repeat (5) @(negedge pclk);
    apb_read(REG_STATUS, value);
    if (value[4] !== 1'b0) begin
      fail($sformatf("STATUS reads %h after the core reset pipeline ended", value));
    end
    check_status_in_clear();
    write_enable(1);
    void'(queue_page(9 % content_count, 0));
    wait_all_resolved();
    check_counters("after long reset");
  endtask

  task automatic run_apb_reset();
    $display("apb_reset: APB resets of %0d pclk cycles in mid-traffic", APB_RESET_CYCLES);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int i = 0; i < 10; i++) begin
      void'(queue_page(i % content_count, test_between(0, 100)));
    end
    for (int i = 0; i < 3; i++) begin
      wait_cycles(test_between(300, 2000));
      apb_reset(APB_RESET_CYCLES, 1);
      apb_write(REG_CTRL, 32'h1);
    end
    wait_all_resolved();
    ready_mode = READY_HIGH;
    check_counters("apb_reset");
  endtask

  task automatic run_both_resets();
    int core_delay;
    int apb_delay;
    $display("both_resets: core and APB resets together at random points");
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 3; i++) begin
        void'(queue_page((round * 3 + i) % content_count, test_between(0, 60)));
      end
      wait_cycles(test_between(100, 2500));
      quiet_input(test_between(0, 1));
      core_delay = test_between(0, 30);
      apb_delay = test_between(0, 30);
      $display("cycle %0d: both resets, core after %0d cycles, APB after %0d", cycle, core_delay, apb_delay);
      fork
        begin
          wait_cycles(apb_delay);
          apb_reset(APB_RESET_CYCLES, 1);
        end
        begin
          wait_cycles(core_delay);
          core_reset_now(CORE_RESET_CYCLES, 1);
        end
      join
    end
    void'(queue_page(0, 0));
    void'(queue_page(1 % content_count, 0));
    wait_all_resolved();
    ready_mode = READY_HIGH;
    check_counters("both_resets");
  endtask

  task automatic run_patterns();
    $display("patterns: every directed page, then one page of each kind in the mix");
    for (int i = 0; i < directed_list.size(); i++) begin
      $display("cycle %0d: pattern page %0d, kind %s", cycle, directed_list[i], content_kind[directed_list[i]]);
      void'(queue_page(directed_list[i], 0));
      wait_queue_below(2);
    end
    for (int i = 0; i < mix_list.size(); i++) begin
      if (i > 0 && content_kind[mix_list[i]] == content_kind[mix_list[0]]) begin
        break;
      end
      $display("cycle %0d: mix page %0d, kind %s", cycle, mix_list[i], content_kind[mix_list[i]]);
      void'(queue_page(mix_list[i], 0));
      wait_queue_below(2);
    end
    if (directed_list.size() == 0) begin
      fail("kinds.txt names no directed page");
    end
    wait_all_resolved();
    check_counters("patterns");
  endtask

  // Bench state at time zero
  task automatic reset_bench_state();
    error_count = 0;
    finished = 0;
    seq_count = 0;
    oldest_open_seq = 0;
    accept_count = 0;
    out_pointer = 0;
    in_pause = 0;
    in_gap_percent = 0;
    drive_have = 0;
    drive_seq = 0;
    drive_index = 0;
    drive_wait = 0;
    drive_offer_next = 0;
    in_transfer_last = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    burst_chance = 0;
    burst_min = 1;
    burst_max = 1;
    burst_left = 0;
    stall_count = 0;
    stream_seq = -1;
    stream_index = 0;
    prev_out_valid = 0;
    prev_out_ready = 0;
    prev_out_data = '0;
    prev_out_last = 0;
    last_close_cycle = -100;
    trigger_count = 0;
    random_notice_percent = 0;
    notice_count = 0;
    foreach (category_needed[i]) begin
      category_needed[i] = 0;
      category_reached[i] = 0;
    end
    cycle = 0;
    core_reset_remaining = 0;
    core_in_reset = 0;
    core_reset_start = 0;
    core_reset_end = -1000;
    core_reset_end_ns = 0;
    check_clear_status = 0;
    core_settled = 0;
    core_settled_last = 0;
    reset_window = 0;
    judging = 0;
    core_reset_total = 0;
    last_progress_cycle = 0;
    last_busy_cycle = 0;
    last_abort_cycle = -100000;
    wake_deadline = -1;
    wake_seq = -1;
    wake_checks = 0;
    enable_written = 1;
    enable_off_from = -1;
    enable_on_cycle = -100000;
    expect_pages_out = 0;
    expect_pages_aborted = 0;
    expect_out_bits = 0;
    expect_last_size = 0;
    expect_malformed = 0;
    commit_count = 0;
    stream_checks = 0;
    stream_longest = 0;
    pcycle = 0;
    apb_reset_low = 0;
    apb_release_pcycle = -100;
    apb_in_use = 0;
    clocks_running = 0;
    content_count = 0;
    kind_count = 0;
  endtask

  // Global watchdog in simulated time
  initial begin
    #500us;
    $display("ERROR watchdog: the run did not end");
    error_count++;
    if (error_count == 1) begin
      first_error = "watchdog: the run did not end";
    end
    end_run();
  end

  // Test sequence
  initial begin
    reset_bench_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    drive_random_state = 32'h9E37_79B9 ^ seed;
    test_random_state = 32'h7F4A_7C15 ^ (seed * 32'h0101_0101);
    if (test_random_state == 0) begin
      test_random_state = 1;
    end
    next_page_number = int'(test_random() & 32'h000F_FFFF);
    clk_high_ps = int'(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = int'(period_ns * 1000.0 + 0.5) - clk_high_ps;
    pclk_phase_ps = test_between(0, 9999);
    $display("jackdaw_prc_tb: test %s, seed %0d, clk period %0d ps", test_name, seed, clk_high_ps + clk_low_ps);

    power_up();
    load_vectors();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "aborts": run_aborts();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "apb": run_apb();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": run_both_resets();
      "patterns": run_patterns();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!judging) begin
      fail("the core reset never took effect, so nothing was judged");
    end
    $display("%s: %0d streams had every beat taken at once, the longest ran %0d cycles to out_last (limit %0d)", test_name,
             stream_checks, stream_longest, header_beats + STREAM_GROUPS + STREAM_FILL);
    $display("%s: %0d pages, %0d notices, %0d core resets, ended at cycle %0d", test_name, seq_count, notice_count,
             core_reset_total, cycle);
    end_run();
  end

endmodule
