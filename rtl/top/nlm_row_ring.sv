// Ring of the 12 line buffers of one camera.
//
// Complete rows sit in order from the base buffer on, and the writer fills the
// buffer just after them. Each buffer keeps a flag telling that its row began
// with tuser, and a mark telling that a mid-row tuser ended it. The feeder
// needs rows base to base + 10 of one frame: the window is ready when those 11
// rows are complete with no flag past the base, and it can never be ready once
// a flagged row, complete or in progress, lies inside.
// A row's length is checked when it leaves the ring, if a window used it, so the
// check sees the stripe width of the frame that the row belonged to.
module nlm_row_ring #(
  parameter int ROW_EXTRA = 10
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [10:0] stripe,
  input  logic       row_start,
  input  logic       row_flag,
  input  logic       row_done,
  input  logic       row_split,
  input  logic [9:0] row_beats,
  input  logic       window_take,
  input  logic       release_base,
  output logic       row_short,
  output logic [3:0] base,
  output logic [3:0] write_buffer,
  output logic       buffer_free,
  output logic       base_complete,
  output logic       base_started,
  output logic       base_flag,
  output logic       base_split,
  output logic       window_ready,
  output logic       window_broken,
  output logic [3:0] rows_held,
  output logic       flag_held
);

  logic [3:0]  base_q;
  logic [3:0]  write_q;
  logic [3:0]  count_q;
  logic [11:0] flag_q;
  logic [11:0] split_q;
  logic        writing_q;
  logic [11:0] flag_rotated;
  logic [10:1] flag_known;
  logic [10:0] flag_present;
  logic [9:0]  beats_q [12];
  logic [11:0] used_q;
  logic [9:0]  expected_beats_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q <= '0;
      write_q <= '0;
      count_q <= '0;
      writing_q <= 1'b0;
    end else begin
      if (release_base) begin
        base_q <= base_q == 4'd11 ? 4'd0 : base_q + 4'd1;
      end
      if (row_done) begin
        write_q <= write_q == 4'd11 ? 4'd0 : write_q + 4'd1;
      end
      count_q <= count_q + 4'(row_done) - 4'(release_base);
      if (row_done) begin
        writing_q <= 1'b0;
      end else if (row_start) begin
        writing_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_q <= '0;
    end else if (row_start) begin
      flag_q[write_q] <= row_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      split_q[write_q] <= row_split;
    end
  end

  // row length
  always_ff @(posedge clk) begin
    expected_beats_q <= 10'((12'(stripe) + 12'(ROW_EXTRA) + 12'd3) >> 2);
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      beats_q[write_q] <= row_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      row_short <= 1'b0;
    end else begin
      if (window_take) begin
        used_q <= used_q | ~(12'd1 << (base_q == 4'd0 ? 4'd11 : base_q - 4'd1));
      end else if (release_base) begin
        used_q[base_q] <= 1'b0;
      end
      row_short <= release_base & used_q[base_q] & (beats_q[base_q] < expected_beats_q);
    end
  end

  // flags relative to the base
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      flag_rotated[k] = flag_q[(32'(base_q) + k) % 12];
    end
    for (int k = 0; k < 11; k++) begin
      flag_present[k] = flag_rotated[k] & ((4'(k) < count_q) | ((4'(k) == count_q) & writing_q));
    end
    flag_known = flag_present[10:1];
  end

  assign base = base_q;
  assign write_buffer = write_q;
  assign buffer_free = count_q != 4'd12;
  assign base_complete = count_q != 4'd0;
  assign base_started = (count_q != 4'd0) | writing_q;
  assign base_flag = flag_rotated[0];
  assign base_split = split_q[base_q];
  assign window_broken = |flag_known;
  assign window_ready = (count_q >= 4'd11) & !window_broken;
  // A flagged row in the twelfth place leaves no buffer free, so flag_held need not see it.
  assign rows_held = count_q + 4'(writing_q);
  assign flag_held = |flag_present;

endmodule
