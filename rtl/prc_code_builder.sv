// Code builder

module prc_code_builder #(
  parameter int DICT_SIZE = 24
) (
  input  logic         clk,
  input  logic         rst,
  output logic         bld_ready,
  output logic         bld_busy,
  input  logic         bld_start,
  input  logic         bld_half,
  input  logic         bld_skip_code,
  input  logic [87:0]  cls_class_count,
  output logic         bld_scan_done,
  output logic         bld_done,
  output logic [5:0]   bld_fill,
  output logic         scan_valid,
  output logic [6:0]   scan_index,
  input  logic [3:0]   scan_entry_valid,
  input  logic [127:0] scan_entry_value,
  input  logic [43:0]  scan_entry_count,
  output logic         clear_valid,
  output logic [6:0]   clear_index,
  output logic         cb_wr_en,
  output logic         cb_wr_sel,
  output logic [5:0]   cb_wr_sym,
  output logic [3:0]   cb_wr_len,
  output logic [11:0]  cb_wr_code,
  output logic [31:0]  cb_wr_value,
  output logic         cb_wr_slot_valid
);

  localparam int SYMBOLS = DICT_SIZE + 8;
  localparam int QUEUE = (SYMBOLS + 1) / 2;
  localparam int PICKS = 2 * (SYMBOLS - 1);
  localparam int MAX_LENGTH = 12;
  localparam int INDEX_BITS = $clog2(SYMBOLS);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    SCAN,
    SORT,
    MERGE,
    DEPTH,
    CANON,
    WRITE,
    FINISH
  } state_t;

  state_t state;
  state_t state_next;
  logic   in_clear;
  logic   in_idle;
  logic   in_scan;
  logic   in_sort;
  logic   in_merge;
  logic   in_depth;
  logic   in_canon;
  logic   in_write;
  logic   skip_code;
  logic   retry;
  logic   halve;

  // Post-reset clear
  logic [7:0] clear_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= 8'd0;
      clear_valid <= 1'b0;
    end else if (in_clear) begin
      clear_valid <= ~clear_count[7];
      clear_index <= clear_count[6:0];
      clear_count <= clear_count + 8'd1;
    end else begin
      clear_valid <= 1'b0;
    end
  end

  // Scan pipeline
  logic [7:0]  scan_next;
  logic        fetch_valid;
  logic        entry_full;
  logic [3:0]  entry_valid;
  logic [31:0] entry_value [4];
  logic [10:0] entry_count [4];
  logic [3:0]  entry_same [4];
  logic [3:0]  candidate_mask;
  logic [31:0] candidate_value [4];
  logic [10:0] candidate_count [4];
  logic        candidate_last;
  logic        entry_free;
  logic        entry_load;
  logic        entry_move;
  logic [3:0]  merge_mask;
  logic [10:0] merge_count [4];
  logic [3:0]  pick_select;
  logic        pick_valid;
  logic [31:0] pick_value;
  logic [10:0] pick_count;
  logic        offer_valid;
  logic [31:0] offer_value;
  logic [10:0] offer_count;
  logic        scan_empty;

  // Issue a read when its data has room
  // The macro holds its read data until the next read, so a stalled fetch waits on the bank
  // outputs and no read is issued until it moves on.
  assign candidate_last = (candidate_mask & (candidate_mask - 4'd1)) == 4'd0;
  assign entry_free = ~entry_full | candidate_last;
  assign entry_load = fetch_valid & entry_free;
  assign entry_move = entry_full & candidate_last;
  assign scan_valid = in_scan & ~scan_next[7] & (~fetch_valid | entry_free);
  assign scan_index = scan_next[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      entry_full <= 1'b0;
    end else begin
      fetch_valid <= scan_valid | (fetch_valid & ~entry_free);
      entry_full <= entry_load | (entry_full & ~candidate_last);
    end
  end

  always_ff @(posedge clk) begin
    if (in_idle) begin
      scan_next <= 8'd0;
    end else if (scan_valid) begin
      scan_next <= scan_next + 8'd1;
    end
  end

  // Register the four bank entries
  // The value compares between banks are made on the bank outputs and registered with the
  // entries, so the merge cycle holds only the sums.
  always_ff @(posedge clk) begin
    if (entry_load) begin
      for (int b = 0; b < 4; b++) begin
        entry_valid[b] <= scan_entry_valid[b];
        entry_value[b] <= scan_entry_value[32*b +: 32];
        entry_count[b] <= scan_entry_count[11*b +: 11];
        for (int a = 0; a < 4; a++) begin
          entry_same[b][a] <= scan_entry_valid[a] & (scan_entry_value[32*a +: 32] == scan_entry_value[32*b +: 32]);
        end
      end
    end
  end

  // Merge equal values into the lowest bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic        head;
      logic [10:0] term [4];
      head = entry_valid[b];
      for (int a = 0; a < 4; a++) begin
        term[a] = (a == b || (a > b && entry_same[b][a])) ? entry_count[a] : 11'd0;
        if (a < b && entry_same[b][a]) begin
          head = 1'b0;
        end
      end
      merge_count[b] = term[0] + term[1] + term[2] + term[3];
      merge_mask[b] = head & (merge_count[b][10:1] != 10'd0);
    end
  end

  // Pick the lowest remaining candidate
  assign pick_select = candidate_mask & ~(candidate_mask - 4'd1);
  assign pick_valid = |candidate_mask;

  always_comb begin
    pick_value = 32'd0;
    pick_count = 11'd0;
    for (int b = 0; b < 4; b++) begin
      if (pick_select[b]) begin
        pick_value = candidate_value[b];
        pick_count = candidate_count[b];
      end
    end
  end

  // Register the offer to the list
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    offer_value <= pick_value;
    offer_count <= pick_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_mask <= 4'd0;
    end else if (entry_move) begin
      candidate_mask <= merge_mask;
    end else begin
      candidate_mask <= candidate_mask & ~pick_select;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_move) begin
      for (int b = 0; b < 4; b++) begin
        candidate_value[b] <= entry_value[b];
        candidate_count[b] <= merge_count[b];
      end
    end
  end

  assign scan_empty = scan_next[7] & ~fetch_valid & ~entry_full & ~pick_valid & ~offer_valid;

  // Dictionary list, descending count, ties keep the earlier entry
  logic                 list_valid [DICT_SIZE];
  logic [31:0]          list_value [DICT_SIZE];
  logic [10:0]          list_count [DICT_SIZE];
  logic [DICT_SIZE-1:0] list_keep;
  logic                 list_rotate;
  logic                 head_valid;
  logic [31:0]          head_value;
  logic [10:0]          head_count;
  logic [10:0]          head_weight;
  logic [2:0]           head_class;
  logic [5:0]           fill;

  // Compare the offer with every slot
  always_comb begin
    for (int i = 0; i < DICT_SIZE; i++) begin
      list_keep[i] = list_valid[i] & (list_count[i] >= offer_count);
    end
  end

  // The list rotates towards the last slot while it is read, so the head is the last slot.
  assign head_valid = list_valid[DICT_SIZE-1];
  assign head_value = list_value[DICT_SIZE-1];
  assign head_count = list_count[DICT_SIZE-1];
  assign head_weight = halve ? 11'((12'(head_count) + 12'd1) >> 1) : head_count;

  prc_word_class u_word_class (
    .word       (head_value),
    .word_class (head_class)
  );

  // Insert, rotate or clear the list
  always_ff @(posedge clk) begin
    for (int i = 0; i < DICT_SIZE; i++) begin
      if (in_idle) begin
        list_valid[i] <= 1'b0;
      end else if (list_rotate) begin
        if (i == 0) begin
          list_valid[i] <= head_valid;
          list_value[i] <= head_value;
          list_count[i] <= head_weight;
        end else begin
          list_valid[i] <= list_valid[i-1];
          list_value[i] <= list_value[i-1];
          list_count[i] <= list_count[i-1];
        end
      end else if (offer_valid && !list_keep[i]) begin
        if (i == 0 || list_keep[i == 0 ? 0 : i-1]) begin
          list_valid[i] <= 1'b1;
          list_value[i] <= offer_value;
          list_count[i] <= offer_count;
        end else begin
          list_valid[i] <= list_valid[i == 0 ? 0 : i-1];
          list_value[i] <= list_value[i == 0 ? 0 : i-1];
          list_count[i] <= list_count[i == 0 ? 0 : i-1];
        end
      end
    end
  end

  // Count the filled slots
  always_ff @(posedge clk) begin
    if (in_idle && bld_start) begin
      fill <= 6'd0;
    end else if (offer_valid && !list_keep[DICT_SIZE-1] && fill != 6'(DICT_SIZE)) begin
      fill <= fill + 6'd1;
    end
  end

  assign bld_fill = fill;

  // Sequence counter, shared by the sort, depth, canonical and write steps
  logic [5:0] step;
  logic [5:0] step_symbol;
  logic       step_last;
  logic       step_slot;

  assign step_symbol = 6'(SYMBOLS - 1) - step;
  assign step_slot = step_symbol >= 6'd8;

  // Class weights
  logic [10:0] class_weight [8];
  logic [10:0] class_read;
  logic [10:0] class_new;

  assign class_read = class_weight[step_symbol[2:0]];

  always_comb begin
    if (halve) begin
      class_new = 11'((12'(class_read) + 12'd1) >> 1);
    end else if (class_read == 11'd0) begin
      class_new = 11'd1;
    end else begin
      class_new = class_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (in_idle && bld_start) begin
        class_weight[c] <= cls_class_count[11*c +: 11];
      end else if (in_sort && step < 6'(SYMBOLS)) begin
        if (step_slot && head_valid && !retry && head_class == 3'(c)) begin
          class_weight[c] <= class_weight[c] - head_count;
        end else if (!step_slot && step_symbol[2:0] == 3'(c)) begin
          class_weight[c] <= class_new;
        end
      end
    end
  end

  // Symbols sorted by ascending weight, then symbol
  logic              insert_valid;
  logic [10:0]       insert_weight;
  logic [5:0]        insert_symbol;
  logic              sort_valid [SYMBOLS];
  logic [10:0]       sort_weight [SYMBOLS];
  logic [5:0]        sort_symbol [SYMBOLS];
  logic [SYMBOLS-1:0] sort_keep;
  logic [5:0]        active;

  // Stage the next symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= in_sort & (step < 6'(SYMBOLS)) & (~step_slot | head_valid);
    end
  end

  always_ff @(posedge clk) begin
    insert_symbol <= step_symbol;
    insert_weight <= step_slot ? head_weight : class_new;
  end

  // Compare the symbol with every entry
  // Symbols are inserted from the highest down, so an entry of equal weight always has the higher
  // symbol and moves on. The weights alone decide, which keeps the symbol bits off this path.
  always_comb begin
    for (int i = 0; i < SYMBOLS; i++) begin
      sort_keep[i] = sort_valid[i] & (sort_weight[i] < insert_weight);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SYMBOLS; i++) begin
      if (in_idle || in_canon) begin
        sort_valid[i] <= 1'b0;
      end else if (insert_valid && !sort_keep[i]) begin
        if (i == 0 || sort_keep[i == 0 ? 0 : i-1]) begin
          sort_valid[i] <= 1'b1;
          sort_weight[i] <= insert_weight;
          sort_symbol[i] <= insert_symbol;
        end else begin
          sort_valid[i] <= sort_valid[i == 0 ? 0 : i-1];
          sort_weight[i] <= sort_weight[i == 0 ? 0 : i-1];
          sort_symbol[i] <= sort_symbol[i == 0 ? 0 : i-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_idle || in_canon) begin
      active <= 6'd0;
    end else if (insert_valid) begin
      active <= active + 6'd1;
    end
  end

  // Two-queue merge, one pick a cycle
  // Both queue heads are held in registers and both possible sums are formed, so a pick is one
  // compare and one select.
  logic [5:0]               leaf_head;
  logic [5:0]               leaf_after;
  logic [10:0]              leaf_weight;
  logic [10:0]              leaf_weight_after;
  logic                     leaf_ready;
  logic [10:0]              node_weight [QUEUE];
  logic [$clog2(QUEUE)-1:0] node_head;
  logic [$clog2(QUEUE)-1:0] node_head_after;
  logic [$clog2(QUEUE)-1:0] node_tail;
  logic [5:0]               node_pending;
  logic [10:0]              node_head_weight;
  logic                     node_ready;
  logic                     take_leaf;
  logic                     second_pick;
  logic [10:0]              pick_weight;
  logic [10:0]              first_weight;
  logic [10:0]              sum_leaf;
  logic [10:0]              sum_node;
  logic [10:0]              new_node;
  logic [5:0]               nodes_made;
  logic                     merge_end;
  logic [PICKS-1:0]         pick_leaf;

  assign leaf_after = leaf_head + 6'd1;
  assign leaf_weight_after = sort_weight[leaf_after[INDEX_BITS-1:0]];
  assign leaf_ready = leaf_head < active;
  assign node_ready = node_pending != 6'd0;
  assign node_head_after = (32'(node_head) == QUEUE - 1) ? '0 : node_head + 1'b1;
  assign take_leaf = leaf_ready & (~node_ready | (leaf_weight <= node_head_weight));
  assign pick_weight = take_leaf ? leaf_weight : node_head_weight;
  assign sum_leaf = first_weight + leaf_weight;
  assign sum_node = first_weight + node_head_weight;
  assign new_node = take_leaf ? sum_leaf : sum_node;
  assign merge_end = second_pick & (nodes_made == active - 6'd2);

  always_ff @(posedge clk) begin
    if (!in_merge) begin
      second_pick <= 1'b0;
      leaf_head <= 6'd0;
      nodes_made <= 6'd0;
      node_head <= '0;
      node_tail <= '0;
      node_pending <= 6'd0;
    end else begin
      second_pick <= ~second_pick;
      if (take_leaf) begin
        leaf_head <= leaf_after;
      end else begin
        node_head <= node_head_after;
      end
      if (second_pick) begin
        nodes_made <= nodes_made + 6'd1;
        node_tail <= (32'(node_tail) == QUEUE - 1) ? '0 : node_tail + 1'b1;
      end
      node_pending <= node_pending + {5'd0, second_pick} - {5'd0, ~take_leaf};
    end
  end

  always_ff @(posedge clk) begin
    if (in_merge) begin
      if (second_pick) begin
        node_weight[node_tail] <= new_node;
      end else begin
        first_weight <= pick_weight;
      end
    end
  end

  // Load the leaf head
  always_ff @(posedge clk) begin
    if (in_sort) begin
      leaf_weight <= sort_weight[0];
    end else if (in_merge && take_leaf) begin
      leaf_weight <= leaf_weight_after;
    end
  end

  // Load the node head, from the queue or from the node made now
  always_ff @(posedge clk) begin
    if (in_merge) begin
      if (!take_leaf && node_pending > 6'd1) begin
        node_head_weight <= node_weight[node_head_after];
      end else if (second_pick && (node_pending == 6'd0 || (!take_leaf && node_pending == 6'd1))) begin
        node_head_weight <= new_node;
      end
    end
  end

  // Record the picks for the depth walk
  always_ff @(posedge clk) begin
    if (in_merge) begin
      pick_leaf <= {pick_leaf[PICKS-2:0], take_leaf};
    end else if (in_depth) begin
      pick_leaf <= pick_leaf >> 2;
    end
  end

  // Depths from the root down, two picks a cycle
  // Node depths come out in pick order reversed, so pending node depths are only ever the last
  // depth taken or one more. Two counts replace a queue of depths.
  logic [4:0]  node_depth;
  logic [5:0]  depth_count_same;
  logic [5:0]  depth_count_next;
  logic        depth_root;
  logic [4:0]  parent_depth;
  logic [4:0]  child_depth;
  logic [1:0]  child_leaves;
  logic [1:0]  child_nodes;
  logic [5:0]  leaf_tail;
  logic [INDEX_BITS-1:0] leaf_tail_second;
  logic [5:0]  leaf_symbol_first;
  logic [5:0]  leaf_symbol_second;
  logic        depth_overflow;
  logic [3:0]  code_length [SYMBOLS];
  logic [11:0] length_code [1:MAX_LENGTH];
  logic        depth_end;

  assign parent_depth = depth_root ? 5'd0 : (depth_count_same != 6'd0 ? node_depth : node_depth + 5'd1);
  assign child_depth = parent_depth + 5'd1;
  assign child_leaves = {1'b0, pick_leaf[0]} + {1'b0, pick_leaf[1]};
  assign child_nodes = 2'd2 - child_leaves;
  assign leaf_tail_second = leaf_tail[INDEX_BITS-1:0] - 1'b1;
  assign leaf_symbol_first = sort_symbol[leaf_tail[INDEX_BITS-1:0]];
  assign leaf_symbol_second = sort_symbol[leaf_tail_second];
  assign depth_end = step_last;

  always_ff @(posedge clk) begin
    if (!in_depth) begin
      depth_root <= 1'b1;
      node_depth <= 5'd0;
      depth_count_same <= 6'd0;
      depth_count_next <= 6'd0;
      leaf_tail <= active - 6'd1;
    end else begin
      depth_root <= 1'b0;
      leaf_tail <= leaf_tail - {4'd0, child_leaves};
      node_depth <= parent_depth;
      if (depth_root || depth_count_same != 6'd0) begin
        depth_count_same <= depth_count_same - {5'd0, ~depth_root};
        depth_count_next <= depth_count_next + {4'd0, child_nodes};
      end else begin
        depth_count_same <= depth_count_next - 6'd1;
        depth_count_next <= {4'd0, child_nodes};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_sort) begin
      depth_overflow <= 1'b0;
    end else if (in_depth && child_leaves != 2'd0 && child_depth > 5'(MAX_LENGTH)) begin
      depth_overflow <= 1'b1;
    end
  end

  // Set the lengths of the leaves
  always_ff @(posedge clk) begin
    for (int s = 0; s < SYMBOLS; s++) begin
      if (in_sort) begin
        code_length[s] <= 4'd0;
      end else if (in_depth) begin
        if (pick_leaf[0] && leaf_symbol_first == 6'(s)) begin
          code_length[s] <= child_depth[3:0];
        end else if (pick_leaf[1] && ((pick_leaf[0] ? leaf_symbol_second : leaf_symbol_first) == 6'(s))) begin
          code_length[s] <= child_depth[3:0];
        end
      end
    end
  end

  // Canonical codes
  // Each length's counter becomes the end of its code range, and symbols are given codes from
  // the highest index down, so every length counts down from the end of its range.
  logic [12:0]           canon_run;
  logic [MAX_LENGTH-1:0] canon_select;
  logic [11:0]           canon_count;
  logic [11:0]           canon_first;
  logic [11:0]           canon_end;

  // Walk the lengths with a one-hot select
  // The select stands for step + 1 in the canonical step, kept in flops so the length registers
  // see no step decode ahead of their enables.
  always_ff @(posedge clk) begin
    if (rst || !in_canon) begin
      canon_select <= MAX_LENGTH'(1);
    end else begin
      canon_select <= {canon_select[MAX_LENGTH-2:0], 1'b0};
    end
  end

  always_comb begin
    canon_count = 12'd0;
    for (int l = 1; l <= MAX_LENGTH; l++) begin
      canon_count = canon_count | (canon_select[l-1] ? length_code[l] : 12'd0);
    end
  end

  assign canon_first = 12'(canon_run << 1);
  assign canon_end = canon_first + canon_count;

  always_ff @(posedge clk) begin
    if (in_sort) begin
      canon_run <= 13'd0;
    end else if (in_canon) begin
      canon_run <= 13'(canon_end);
    end
  end

  // Write stage registers
  logic        write_valid;
  logic [5:0]  write_symbol;
  logic [3:0]  write_length;
  logic [31:0] write_value;
  logic        write_slot_valid;
  logic [11:0] write_code;
  logic [11:0] write_reversed;

  always_ff @(posedge clk) begin
    for (int l = 1; l <= MAX_LENGTH; l++) begin
      if (in_sort) begin
        length_code[l] <= 12'd0;
      end else if (in_depth && child_depth == 5'(l)) begin
        length_code[l] <= length_code[l] + 12'(child_leaves);
      end else if (in_canon && canon_select[l-1]) begin
        length_code[l] <= canon_end;
      end else if (write_valid && write_length == 4'(l)) begin
        length_code[l] <= write_code;
      end
    end
  end

  // Read the symbols from the highest down
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= in_write & ~step_last;
    end
  end

  always_ff @(posedge clk) begin
    write_symbol <= step_symbol;
    write_length <= code_length[step_symbol[INDEX_BITS-1:0]];
    write_value <= (step_slot & head_valid) ? head_value : 32'd0;
    write_slot_valid <= step_slot & head_valid;
  end

  // Reverse the code over its length
  assign write_code = (write_length == 4'd0) ? 12'd0 : length_code[write_length == 4'd0 ? 4'd1 : write_length] - 12'd1;

  always_comb begin
    for (int m = 0; m < 12; m++) begin
      write_reversed[m] = write_code[11 - m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cb_wr_en <= 1'b0;
    end else begin
      cb_wr_en <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    cb_wr_sym <= write_symbol;
    cb_wr_len <= write_length;
    cb_wr_code <= write_reversed >> (4'd12 - write_length);
    cb_wr_value <= write_value;
    cb_wr_slot_valid <= write_slot_valid;
  end

  // Step counter
  logic [5:0] step_limit;
  logic [5:0] step_next;

  always_comb begin
    step_limit = 6'd0;
    if (in_sort) begin
      step_limit = 6'(SYMBOLS + 1);
    end
    if (in_depth) begin
      step_limit = active - 6'd2;
    end
    if (in_canon) begin
      step_limit = 6'(MAX_LENGTH - 1);
    end
    if (in_write) begin
      step_limit = 6'(SYMBOLS);
    end
  end

  assign step_last = step == step_limit;

  always_comb begin
    if (in_idle || in_scan || in_merge || step_last || (in_canon && depth_overflow)) begin
      step_next = 6'd0;
    end else begin
      step_next = step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    step <= step_next;
  end

  // The list turns once in the sort and once in the write
  // The rotate enable is a flop set from the next state and step, because it fans out to
  // every list register.
  always_ff @(posedge clk) begin
    if (rst) begin
      list_rotate <= 1'b0;
    end else begin
      list_rotate <= (state_next == SORT || state_next == WRITE) && step_next < 6'(DICT_SIZE);
    end
  end

  assign halve = retry & in_sort;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (clear_count == 8'd130) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (bld_start) begin
          state_next = SCAN;
        end
      end
      SCAN: begin
        if (scan_empty) begin
          if (skip_code) begin
            state_next = FINISH;
          end else begin
            state_next = SORT;
          end
        end
      end
      SORT: begin
        if (step_last) begin
          state_next = MERGE;
        end
      end
      MERGE: begin
        if (merge_end) begin
          state_next = DEPTH;
        end
      end
      DEPTH: begin
        if (depth_end) begin
          state_next = CANON;
        end
      end
      CANON: begin
        if (depth_overflow) begin
          state_next = SORT;
        end else if (step_last) begin
          state_next = WRITE;
        end
      end
      WRITE: begin
        if (step_last) begin
          state_next = FINISH;
        end
      end
      default: begin
        if (!write_valid && !cb_wr_en) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Register the state and its one-hot decodes
  // The decodes are taken from the next state, so every enable in the builder starts at a flop
  // of its own rather than at a decode of the shared state register.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
      in_clear <= 1'b1;
      in_idle <= 1'b0;
      in_scan <= 1'b0;
      in_sort <= 1'b0;
      in_merge <= 1'b0;
      in_depth <= 1'b0;
      in_canon <= 1'b0;
      in_write <= 1'b0;
    end else begin
      state <= state_next;
      in_clear <= state_next == CLEAR;
      in_idle <= state_next == IDLE;
      in_scan <= state_next == SCAN;
      in_sort <= state_next == SORT;
      in_merge <= state_next == MERGE;
      in_depth <= state_next == DEPTH;
      in_canon <= state_next == CANON;
      in_write <= state_next == WRITE;
    end
  end

  // Pulses, retry and skip flags
  always_ff @(posedge clk) begin
    if (rst) begin
      bld_scan_done <= 1'b0;
      bld_done <= 1'b0;
      retry <= 1'b0;
      skip_code <= 1'b0;
    end else begin
      bld_scan_done <= in_scan & scan_empty;
      bld_done <= (state == FINISH) & ~write_valid & ~cb_wr_en;
      if (in_idle) begin
        retry <= 1'b0;
      end else if (in_canon && depth_overflow) begin
        retry <= 1'b1;
      end
      if (in_idle && bld_start) begin
        skip_code <= bld_skip_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_idle && bld_start) begin
      cb_wr_sel <= bld_half;
    end
  end

  assign bld_ready = in_idle;
  assign bld_busy = ~in_idle;

endmodule
