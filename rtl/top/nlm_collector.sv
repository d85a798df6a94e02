// Collector: gathers the eight results of a group and sends them out as luma.
//
// Each group's tags (first of frame, last of row, half) are queued when its
// first strip leaves and matched with its results, which all eight tiles return
// in the same cycle. Groups wait in a small FIFO and leave as two beats, or one
// for a half group. Hold rises while two groups wait, because after that the
// tiles can still return one result already on its way and two more after hold
// reaches them, which fills the five places exactly. With one place fewer, hold
// would have to rise for every group and would cost two cycles of each.
module nlm_collector #(
  parameter int RESULTS_AFTER_HOLD = 2
) (
  input  logic        clk,
  input  logic        rst_early_n,
  input  logic        rst_main_n,
  input  logic        group_start,
  input  logic        group_first,
  input  logic        group_last,
  input  logic        group_half,
  input  logic        result_valid,
  input  logic [79:0] result_data,
  output logic        groups_idle,
  output logic        hold,
  output logic [39:0] luma_tdata,
  output logic        luma_tvalid,
  output logic        luma_tuser,
  output logic        luma_tlast,
  input  logic        luma_tready
);

  localparam int HOLD_LEVEL = 2;
  localparam int GROUP_DEPTH = HOLD_LEVEL + 1 + RESULTS_AFTER_HOLD;

  logic [2:0]  tag_q [4];
  logic [1:0]  tag_write_q;
  logic [1:0]  tag_read_q;
  logic [2:0]  tag_count_q;

  logic        result_valid_q;
  logic [79:0] result_data_q;
  logic [2:0]  result_tag_q;

  logic [82:0] group_q [GROUP_DEPTH];
  logic [2:0]  group_write_q;
  logic [2:0]  group_read_q;
  logic [3:0]  group_count_q;
  logic        second_beat_q;

  logic [82:0] head;
  logic        output_load;
  logic        beat_last;
  logic        group_pop;

  // tags of groups in flight
  always_ff @(posedge clk) begin
    if (!rst_main_n) begin
      tag_write_q <= '0;
      tag_read_q <= '0;
      tag_count_q <= '0;
    end else begin
      if (group_start) begin
        tag_write_q <= tag_write_q + 2'd1;
      end
      if (result_valid) begin
        tag_read_q <= tag_read_q + 2'd1;
      end
      tag_count_q <= tag_count_q + 3'(group_start) - 3'(result_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      tag_q[tag_write_q] <= {group_half, group_last, group_first};
    end
  end

  assign groups_idle = tag_count_q == 3'd0;

  // results
  always_ff @(posedge clk) begin
    if (!rst_main_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      result_data_q <= result_data;
      result_tag_q <= tag_q[tag_read_q];
    end
  end

  // group FIFO
  assign head = group_q[group_read_q];
  assign output_load = !luma_tvalid | luma_tready;
  assign beat_last = second_beat_q | head[82];
  assign group_pop = output_load & (group_count_q != 4'd0) & beat_last;

  always_ff @(posedge clk) begin
    if (!rst_main_n) begin
      group_write_q <= '0;
      group_read_q <= '0;
      group_count_q <= '0;
      second_beat_q <= 1'b0;
      hold <= 1'b0;
    end else begin
      if (result_valid_q) begin
        group_write_q <= group_write_q == 3'(GROUP_DEPTH - 1) ? 3'd0 : group_write_q + 3'd1;
      end
      if (group_pop) begin
        group_read_q <= group_read_q == 3'(GROUP_DEPTH - 1) ? 3'd0 : group_read_q + 3'd1;
      end
      group_count_q <= group_count_q + 4'(result_valid_q) - 4'(group_pop);
      if (output_load & (group_count_q != 4'd0)) begin
        second_beat_q <= !beat_last;
      end
      hold <= group_count_q + 4'(result_valid_q) >= 4'(HOLD_LEVEL);
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid_q) begin
      group_q[group_write_q] <= {result_tag_q, result_data_q};
    end
  end

  // luma port register
  // tuser and tlast are reset with tvalid, so no control output of the port is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      luma_tvalid <= 1'b0;
      luma_tuser <= 1'b0;
      luma_tlast <= 1'b0;
    end else if (output_load) begin
      luma_tvalid <= group_count_q != 4'd0;
      if (group_count_q != 4'd0) begin
        luma_tuser <= !second_beat_q & head[80];
        luma_tlast <= head[81] & beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load & (group_count_q != 4'd0)) begin
      luma_tdata <= second_beat_q ? head[79:40] : head[39:0];
    end
  end

endmodule
