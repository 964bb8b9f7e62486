// Classification control

module prc_classify (
  input  logic         clk,
  input  logic         rst,
  input  logic         cls_start,
  input  logic         cls_half,
  input  logic         cls_abort,
  output logic         cls_idle,
  output logic         cls_busy,
  output logic         cls_done,
  output logic [87:0]  cls_class_count,
  output logic         rda_en,
  output logic         rda_half,
  output logic [6:0]   rda_addr,
  output logic         rda_pair,
  input  logic [127:0] rda_data,
  output logic [3:0]   upd_valid,
  output logic [127:0] upd_value,
  output logic [27:0]  upd_index,
  input  logic [3:0]   bank_busy
);

  logic        reading;
  logic        draining;
  logic [7:0]  read_count;
  logic        data_wait;
  logic        data_valid;
  logic [3:0]  lane_busy;
  logic [71:0] lane_count [4];
  logic        drained;

  // Issue 256 reads of port A
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      draining <= 1'b0;
      read_count <= 8'd0;
      rda_en <= 1'b0;
    end else begin
      rda_en <= reading & ~cls_abort;
      if (cls_start) begin
        reading <= 1'b1;
        read_count <= 8'd0;
      end else if (reading) begin
        read_count <= read_count + 8'd1;
        if (read_count == 8'd255 || cls_abort) begin
          reading <= 1'b0;
          draining <= 1'b1;
        end
      end else if (drained) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cls_start) begin
      rda_half <= cls_half;
    end
    rda_addr <= read_count[7:1];
    rda_pair <= read_count[0];
  end

  // Track the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      data_wait <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      data_wait <= rda_en;
      data_valid <= data_wait;
    end
  end

  // Lanes
  for (genvar k = 0; k < 4; k++) begin : g_lane
    prc_classify_lane u_classify_lane (
      .clk          (clk),
      .rst          (rst),
      .clear_counts (cls_start),
      .word_valid   (data_valid),
      .word         (rda_data[32*k +: 32]),
      .upd_valid    (upd_valid[k]),
      .upd_value    (upd_value[32*k +: 32]),
      .upd_index    (upd_index[7*k +: 7]),
      .busy         (lane_busy[k]),
      .class_count  (lane_count[k])
    );
  end

  // Wait for the banks to drain
  assign drained = draining & ~rda_en & ~data_wait & ~data_valid & ~(|lane_busy) & ~(|bank_busy);

  // Sum the class counts of the lanes
  always_ff @(posedge clk) begin
    if (drained) begin
      for (int c = 0; c < 8; c++) begin
        cls_class_count[11*c +: 11] <= 11'(lane_count[0][9*c +: 9]) + 11'(lane_count[1][9*c +: 9])
                                     + 11'(lane_count[2][9*c +: 9]) + 11'(lane_count[3][9*c +: 9]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cls_done <= 1'b0;
    end else begin
      cls_done <= drained;
    end
  end

  assign cls_idle = ~reading & ~draining;
  assign cls_busy = ~cls_idle;

endmodule
