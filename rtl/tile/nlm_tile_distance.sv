// Patch distances of the window row's candidates
//
// Each candidate j is the 5x5 patch at slice columns j..j+4, compared with the reference patch.
// An absolute difference takes one subtraction: a + ~b gives a - b - 1 with a carry where a > b, and
// b - a in its complement otherwise, so the term is the sum or its complement and a positive difference
// lacks a 1. The 25 terms and their missing ones are added in carry-save form, the ones in the free low
// bits of the carry rows and in one extra row. The first stage takes three 3:2 levels, and the second
// the other four and the carry-propagate add. The centre pixel of every candidate and the row flags
// travel alongside for the later stages.
module nlm_tile_distance #(
  parameter int WINDOW_COLUMNS = 9
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            advance,
  input  logic                            row_valid,
  input  logic                            row_first,
  input  logic                            row_mono,
  input  logic                            row_last,
  input  logic [50*(WINDOW_COLUMNS+4)-1:0] row_data,
  input  logic [249:0]                    reference,
  output logic                            distance_valid,
  output logic                            distance_first,
  output logic                            distance_mono,
  output logic                            distance_last,
  output logic [WINDOW_COLUMNS-1:0][14:0]  distance,
  output logic [WINDOW_COLUMNS-1:0][9:0]   centre
);

  // The 25 terms and one row for a missing 1, through seven 3:2 levels to two rows
  localparam int TERM_ROWS    = 26;
  localparam int LEVELS       = 7;
  localparam int FIRST_LEVELS = 3;

  function automatic int rows_after(int levels);
    int remaining;
    remaining = TERM_ROWS;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int carries_before(int levels);
    int count;
    count = 0;
    for (int level = 0; level < levels; level++) begin
      count = count + rows_after(level) / 3;
    end
    return count;
  endfunction

  localparam int FIRST_ROWS     = rows_after(FIRST_LEVELS);
  localparam int FIRST_CARRIES  = carries_before(FIRST_LEVELS);
  localparam int SECOND_CARRIES = carries_before(LEVELS) - FIRST_CARRIES;

  if (rows_after(LEVELS) != 2 || 1 + FIRST_CARRIES + SECOND_CARRIES != 25) begin : g_tree_error
    $error("the tree must end in two rows and take exactly one missing 1 for each of the 25 terms");
  end

  logic [1:0]                                     stage_valid;
  logic [1:0]                                     stage_first;
  logic [1:0]                                     stage_mono;
  logic [1:0]                                     stage_last;
  logic [WINDOW_COLUMNS-1:0][FIRST_ROWS-1:0][14:0] difference_rows;
  logic [WINDOW_COLUMNS-1:0][SECOND_CARRIES-1:0]   difference_ones;
  logic [WINDOW_COLUMNS-1:0][1:0][14:0]            partial_rows;
  logic [WINDOW_COLUMNS-1:0][9:0]                  difference_centre;

  for (genvar j = 0; j < WINDOW_COLUMNS; j++) begin : g_candidate
    logic [249:0]                 patch;
    logic [TERM_ROWS-1:0][14:0]   term;
    logic [24:0]                  missing;

    assign patch = row_data[50*j +: 250];

    // Absolute differences in ones' complement
    for (genvar p = 0; p < 25; p++) begin : g_pixel
      logic [9:0]  a;
      logic [9:0]  b;
      logic [10:0] difference;

      assign a          = patch[10*p +: 10];
      assign b          = reference[10*p +: 10];
      assign difference = {1'b0, a} + {1'b0, ~b};
      assign missing[p] = difference[10];
      assign term[p]    = {5'd0, difference[10] ? difference[9:0] : ~difference[9:0]};
    end

    assign term[25] = {14'd0, missing[0]};

    nlm_tile_compress #(
      .ROWS         (TERM_ROWS),
      .WIDE_ROWS    (25),
      .INPUT_BITS   (10),
      .SHIFT_CYCLE  (1),
      .WIDTH        (15),
      .START_LEVEL  (0),
      .LEVELS       (FIRST_LEVELS),
      .IN_ROWS      (TERM_ROWS),
      .OUT_ROWS     (FIRST_ROWS),
      .FILL_CARRIES (1'b1),
      .CARRIES      (FIRST_CARRIES)
    ) u_first (
      .clk      (clk),
      .enable   (advance),
      .rows     (term),
      .carry_in (missing[1 +: FIRST_CARRIES]),
      .sums     (difference_rows[j])
    );

    always_ff @(posedge clk) begin
      if (advance) begin
        difference_ones[j] <= missing[24 -: SECOND_CARRIES];
      end
    end

    nlm_tile_compress #(
      .ROWS         (TERM_ROWS),
      .WIDE_ROWS    (25),
      .INPUT_BITS   (10),
      .SHIFT_CYCLE  (1),
      .WIDTH        (15),
      .START_LEVEL  (FIRST_LEVELS),
      .LEVELS       (LEVELS - FIRST_LEVELS),
      .IN_ROWS      (FIRST_ROWS),
      .OUT_ROWS     (2),
      .FILL_CARRIES (1'b1),
      .CARRIES      (SECOND_CARRIES),
      .REGISTERED   (1'b0)
    ) u_second (
      .clk      (clk),
      .enable   (advance),
      .rows     (difference_rows[j]),
      .carry_in (difference_ones[j]),
      .sums     (partial_rows[j])
    );

    always_ff @(posedge clk) begin
      if (advance) begin
        difference_centre[j] <= patch[120 +: 10];
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        distance[j] <= partial_rows[j][0] + partial_rows[j][1];
        centre[j]   <= difference_centre[j];
      end
    end
  end

  // Row flags
  always_ff @(posedge clk) begin
    if (advance) begin
      stage_first <= {stage_first[0], row_first};
      stage_mono  <= {stage_mono[0], row_mono};
      stage_last  <= {stage_last[0], row_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 2'd0;
    end else if (advance) begin
      stage_valid <= {stage_valid[0], row_valid};
    end
  end

  assign distance_valid = stage_valid[1];
  assign distance_first = stage_first[1];
  assign distance_mono  = stage_mono[1];
  assign distance_last  = stage_last[1];

endmodule
