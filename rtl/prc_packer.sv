// Bit packer and page-out port

module prc_packer #(
  parameter int DICT_SIZE = 24,
  parameter int TAG_WIDTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       enc_start,
  input  logic [27:0]                enc_page,
  input  logic [TAG_WIDTH-1:0]       enc_tag,
  input  logic                       abort_valid,
  input  logic [TAG_WIDTH-1:0]       abort_tag,

  input  logic [4*(DICT_SIZE+8)-1:0] sel_code_length,
  input  logic [32*DICT_SIZE-1:0]    sel_dict_value,
  input  logic                       lane_valid,
  input  logic                       lane_emit,
  input  logic [175:0]               lane_bits,
  input  logic [23:0]                lane_len,
  output logic                       group_pop,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [255:0]               out_data,
  output logic                       out_last,
  output logic                       out_abort,

  output logic                       enc_closed,
  output logic                       enc_closed_abort,
  output logic                       enc_commit,
  output logic                       enc_drop,
  output logic [15:0]                enc_length,
  output logic                       packer_busy
);

  localparam int SYMBOLS = DICT_SIZE + 8;
  localparam int DICT_BASE = 64 + 4 * SYMBOLS;
  localparam int OFFSET_BASE = DICT_BASE + 32 * DICT_SIZE;
  localparam int HEADER_BITS = OFFSET_BASE + 1024;
  localparam int HEADER_BEATS = (HEADER_BITS + 255) / 256;

  // Page state
  logic                 held;
  logic                 opened;
  logic [TAG_WIDTH-1:0] page_tag;
  logic [27:0]          page_number;
  logic                 size_done;
  logic [7:0]           size_count;
  logic                 size_valid;
  logic [7:0]           size_sum_q;
  logic [15:0]          total;
  logic [15:0]          offsets [1:63];
  logic [3:0]           header_count;
  logic [8:0]           merged_count;
  logic                 final_offered;

  // Closed page and gap
  logic                 closed_valid;
  logic [TAG_WIDTH-1:0] closed_tag;
  logic [2:0]           gap_count;

  // Credit buffer and merge stage
  logic [175:0]         buffer_bits [8];
  logic [7:0]           buffer_len [8];
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [3:0]           buffer_count;
  logic                 stage_valid;
  logic [175:0]         stage_bits;
  logic [7:0]           stage_len;

  // Accumulator
  logic [511:0]         accumulator;
  logic [9:0]           fill;
  logic                 fill_room;

  // Output skid
  logic                 skid_valid;
  logic [255:0]         skid_data;
  logic                 skid_last;
  logic                 last_taken;

  logic                 abort_held;
  logic                 abort_start;
  logic                 abort_closed;
  logic                 fire;
  logic                 drop;
  logic                 kill;
  logic                 close_normal;
  logic                 size_result;
  logic [7:0]           size_sum;
  logic [HEADER_BEATS*256-1:0] header;
  logic                 header_offer;
  logic                 all_merged;
  logic                 payload_offer;
  logic                 offer_valid;
  logic [255:0]         offer_data;
  logic                 offer_last;
  logic [87:0]          pair_low;
  logic [87:0]          pair_high;
  logic [6:0]           pair_low_len;
  logic [6:0]           pair_high_len;
  logic                 pair_valid;
  logic [87:0]          pair_low_q;
  logic [87:0]          pair_high_q;
  logic [6:0]           pair_low_len_q;
  logic [6:0]           pair_high_len_q;
  logic [175:0]         group_bits;
  logic [7:0]           group_len;
  logic                 arrive;
  logic                 stage_ready;
  logic                 load_from_buffer;
  logic                 bypass;
  logic                 merge;
  logic                 fill_full;
  logic                 merge_high;
  logic [9:0]           fill_sum;
  logic [9:0]           fill_next;
  logic [431:0]         merge_low;
  logic [511:0]         merge_shifted;
  logic [255:0]         next_data;
  logic                 next_last;
  logic                 valid_if_ready;
  logic                 valid_if_waiting;
  logic                 skid_if_waiting;
  logic                 taken_last;

  // Match aborts with the held and the closed page
  assign abort_held = abort_valid && held && (abort_tag == page_tag);
  assign abort_start = abort_valid && enc_start && (abort_tag == enc_tag);
  assign abort_closed = abort_valid && closed_valid && (abort_tag == closed_tag);
  assign fire = (abort_held && (opened || out_valid)) || abort_closed;
  assign drop = abort_held || abort_start;

  // Sum the line lengths in the size pass
  assign size_result = lane_valid && !lane_emit && held && !size_done;
  assign size_sum = 8'(lane_len[5:0]) + 8'(lane_len[11:6]) + 8'(lane_len[17:12]) + 8'(lane_len[23:18]);

  // Register each group sum before the running total
  always_ff @(posedge clk) begin
    if (rst || enc_start) begin
      size_valid <= 1'b0;
    end else begin
      size_valid <= size_result;
    end
  end

  always_ff @(posedge clk) begin
    size_sum_q <= size_sum;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      size_done <= 1'b0;
      size_count <= '0;
      total <= '0;
    end else if (enc_start) begin
      size_done <= 1'b0;
      size_count <= '0;
      total <= '0;
    end else if (size_valid) begin
      size_count <= size_count + 8'd1;
      total <= total + 16'(size_sum_q);
      if (size_count == 8'd255) begin
        size_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (size_valid && size_count == 8'd255) begin
      enc_length <= total + 16'(size_sum_q);
    end
  end

  // Keep the line offsets
  always_ff @(posedge clk) begin
    for (int j = 1; j < 64; j++) begin
      if (size_valid && size_count == 8'(4 * j)) begin
        offsets[j] <= total;
      end
    end
  end

  // Lay out the header
  always_comb begin
    header = '0;
    header[27:0] = page_number;
    header[33:28] = 6'(DICT_SIZE);
    header[49:34] = enc_length;
    header[DICT_BASE-1:64] = sel_code_length;
    header[OFFSET_BASE-1:DICT_BASE] = sel_dict_value;
    for (int j = 1; j < 64; j++) begin
      header[OFFSET_BASE + 16*j +: 16] = offsets[j];
    end
  end

  // Offer header beats, then payload beats
  assign all_merged = merged_count[8];
  assign header_offer = held && size_done && (gap_count == 3'd0) && !skid_valid
                        && (header_count != 4'(HEADER_BEATS));
  assign payload_offer = held && (header_count == 4'(HEADER_BEATS)) && !final_offered && !skid_valid
                         && (fill_full || all_merged);
  assign offer_valid = header_offer || payload_offer;
  assign offer_data = header_offer ? header[256*header_count +: 256] : accumulator[255:0];
  assign offer_last = payload_offer && all_merged && (fill <= 10'd256);

  always_ff @(posedge clk) begin
    if (rst || enc_start) begin
      header_count <= '0;
      final_offered <= 1'b0;
    end else begin
      if (header_offer) begin
        header_count <= header_count + 4'd1;
      end
      if (offer_last) begin
        final_offered <= 1'b1;
      end
    end
  end

  // Join the four lane fields of a group
  assign pair_low = 88'(lane_bits[43:0]) | (88'(lane_bits[87:44]) << lane_len[5:0]);
  assign pair_high = 88'(lane_bits[131:88]) | (88'(lane_bits[175:132]) << lane_len[17:12]);
  assign pair_low_len = 7'(lane_len[5:0]) + 7'(lane_len[11:6]);
  assign pair_high_len = 7'(lane_len[17:12]) + 7'(lane_len[23:18]);

  // Register the two pairs before the group join
  always_ff @(posedge clk) begin
    if (rst || drop) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= lane_valid && lane_emit && held;
    end
  end

  always_ff @(posedge clk) begin
    pair_low_q <= pair_low;
    pair_high_q <= pair_high;
    pair_low_len_q <= pair_low_len;
    pair_high_len_q <= pair_high_len;
  end

  assign group_bits = 176'(pair_low_q) | (176'(pair_high_q) << pair_low_len_q);
  assign group_len = 8'(pair_low_len_q) + 8'(pair_high_len_q);

  // Move groups through the credit buffer into the merge stage
  assign arrive = pair_valid && held;
  assign stage_ready = !stage_valid || merge;
  assign load_from_buffer = stage_ready && (buffer_count != 4'd0);
  assign bypass = stage_ready && (buffer_count == 4'd0) && arrive;
  assign group_pop = load_from_buffer || bypass;

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      stage_valid <= 1'b0;
    end else begin
      if (arrive && !bypass) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load_from_buffer) begin
        read_pointer <= read_pointer + 3'd1;
      end
      buffer_count <= buffer_count + 4'(arrive && !bypass) - 4'(load_from_buffer);
      stage_valid <= group_pop || (stage_valid && !merge);
    end
  end

  // Write every arriving group at the write pointer.
  // A bypassed group leaves the pointer where it is, so the write needs no wait for the merge
  // decision and the entry is simply written again later.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (arrive && write_pointer == 3'(e)) begin
        buffer_bits[e] <= group_bits;
        buffer_len[e] <= group_len;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_buffer) begin
      stage_bits <= buffer_bits[read_pointer];
      stage_len <= buffer_len[read_pointer];
    end else if (bypass) begin
      stage_bits <= group_bits;
      stage_len <= group_len;
    end
  end

  // Merge the staged group behind the accumulator fill
  assign fill_full = fill[9] || fill[8];
  assign merge = stage_valid && (payload_offer || fill_room);

  // Shift by the low fill bits first.
  // Only the 256-bit step and the merge enable wait for the emit decision, so they come last.
  assign merge_low = 432'(stage_bits) << fill[7:0];
  assign merge_high = payload_offer ? fill[9] : fill[8];

  always_comb begin
    merge_shifted = merge_high ? {merge_low[255:0], 256'h0} : 512'(merge_low);
    if (!merge) begin
      merge_shifted = '0;
    end
  end

  // Update the fill in one cycle.
  // The sum with the staged length starts from flops, in parallel with the emit and merge
  // decisions, so the loop is one adder and a select. An emit takes 256 off the top two bits.
  assign fill_sum = fill + 10'(stage_len);

  always_comb begin
    if (payload_offer && merge) begin
      fill_next = {fill_sum[9:8] - 2'd1, fill_sum[7:0]};
    end else if (payload_offer) begin
      fill_next = fill_full ? {fill[9:8] - 2'd1, fill[7:0]} : 10'd0;
    end else if (merge) begin
      fill_next = fill_sum;
    end else begin
      fill_next = fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || enc_start) begin
      fill <= '0;
      fill_room <= 1'b1;
      merged_count <= '0;
    end else begin
      fill <= fill_next;
      fill_room <= (fill_next <= 10'd336);
      merged_count <= merged_count + 9'(merge);
    end
  end

  always_ff @(posedge clk) begin
    if (enc_start) begin
      accumulator <= '0;
    end else if (payload_offer) begin
      accumulator <= {256'h0, accumulator[511:256]} | merge_shifted;
    end else begin
      accumulator <= accumulator | merge_shifted;
    end
  end

  // Close the page in the cycle after its last beat transferred
  assign close_normal = last_taken && !abort_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      opened <= 1'b0;
    end else if (enc_start) begin
      held <= !abort_start;
      opened <= 1'b0;
    end else if (drop || close_normal) begin
      held <= 1'b0;
      opened <= 1'b0;
    end else if (out_valid) begin
      opened <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (enc_start) begin
      page_tag <= enc_tag;
      page_number <= enc_page;
    end
  end

  // Keep the closed page through its gap.
  // The close is seen one cycle after the transfer, so the count starts at 6 and still ends the
  // gap and the abort window with the transfer cycle as reference.
  always_ff @(posedge clk) begin
    if (rst) begin
      closed_valid <= 1'b0;
      gap_count <= '0;
    end else if (close_normal) begin
      closed_valid <= 1'b1;
      gap_count <= 3'd6;
    end else begin
      if (gap_count != 3'd0) begin
        gap_count <= gap_count - 3'd1;
      end
      if (abort_closed || gap_count == 3'd1) begin
        closed_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_normal) begin
      closed_tag <= page_tag;
    end
  end

  // Report page results
  always_ff @(posedge clk) begin
    if (rst) begin
      enc_closed <= 1'b0;
      enc_closed_abort <= 1'b0;
      enc_commit <= 1'b0;
      enc_drop <= 1'b0;
    end else begin
      enc_closed <= close_normal || drop;
      enc_closed_abort <= drop;
      enc_commit <= closed_valid && (gap_count == 3'd1) && !abort_closed;
      enc_drop <= drop || abort_closed;
    end
  end

  // Prepare the page-out registers for either value of out_ready.
  // out_ready arrives late, so it only selects between these values at the register inputs.
  assign kill = fire || drop;
  assign next_data = skid_valid ? skid_data : offer_data;
  assign next_last = skid_valid ? skid_last : offer_last;
  assign valid_if_ready = !rst && !kill && (skid_valid || offer_valid);
  assign valid_if_waiting = !rst && !kill && (out_valid || skid_valid || offer_valid);
  assign skid_if_waiting = !rst && !kill && out_valid && (skid_valid || offer_valid);
  assign taken_last = !rst && !kill && out_valid && out_last;

  // Load the output register and the skid buffer
  always_ff @(posedge clk) begin
    out_valid <= out_ready ? valid_if_ready : valid_if_waiting;
    skid_valid <= out_ready ? 1'b0 : skid_if_waiting;
    last_taken <= out_ready ? taken_last : 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_abort <= 1'b1;
    end else begin
      out_abort <= fire;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= out_ready ? next_data : (out_valid ? out_data : next_data);
    out_last <= out_ready ? next_last : (out_valid ? out_last : next_last);
  end

  always_ff @(posedge clk) begin
    if (offer_valid) begin
      skid_data <= offer_data;
      skid_last <= offer_last;
    end
  end

  assign packer_busy = held || closed_valid || (gap_count != 3'd0) || out_valid || skid_valid || out_abort
                       || enc_closed || enc_commit || enc_drop;

endmodule
