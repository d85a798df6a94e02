// Patch distances of the window row's candidates
//
// Each candidate j is the 5x5 patch at slice columns j..j+4, compared with the reference patch.
// The 25 absolute differences are added in carry-save form over the first two stages (two 3:2
// levels, then five), and the third stage adds the last two rows into the 15-bit distance. The
// centre pixel of every candidate and the row flags travel alongside for the later stages.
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

  localparam int DIFFERENCE_ROWS = 12;

  logic [2:0]                                        stage_valid;
  logic [2:0]                                        stage_first;
  logic [2:0]                                        stage_mono;
  logic [2:0]                                        stage_last;
  logic [WINDOW_COLUMNS-1:0][DIFFERENCE_ROWS-1:0][14:0] difference_rows;
  logic [WINDOW_COLUMNS-1:0][1:0][14:0]               partial_rows;
  logic [WINDOW_COLUMNS-1:0][9:0]                     difference_centre;
  logic [WINDOW_COLUMNS-1:0][9:0]                     partial_centre;

  for (genvar j = 0; j < WINDOW_COLUMNS; j++) begin : g_candidate
    logic [249:0]                      patch;
    logic [24:0][14:0]                 magnitude;

    assign patch = row_data[50*j +: 250];

    // Absolute differences
    for (genvar p = 0; p < 25; p++) begin : g_pixel
      logic [9:0] a;
      logic [9:0] b;
      logic [9:0] size;

      assign a            = patch[10*p +: 10];
      assign b            = reference[10*p +: 10];
      assign size         = (a > b) ? a - b : b - a;
      assign magnitude[p] = {5'd0, size};
    end

    nlm_tile_compress #(
      .ROWS        (25),
      .INPUT_BITS  (10),
      .SHIFT_CYCLE (1),
      .WIDTH       (15),
      .START_LEVEL (0),
      .LEVELS      (2),
      .IN_ROWS     (25),
      .OUT_ROWS    (DIFFERENCE_ROWS)
    ) u_first (
      .clk    (clk),
      .enable (advance),
      .rows   (magnitude),
      .sums   (difference_rows[j])
    );

    nlm_tile_compress #(
      .ROWS        (25),
      .INPUT_BITS  (10),
      .SHIFT_CYCLE (1),
      .WIDTH       (15),
      .START_LEVEL (2),
      .LEVELS      (5),
      .IN_ROWS     (DIFFERENCE_ROWS),
      .OUT_ROWS    (2)
    ) u_second (
      .clk    (clk),
      .enable (advance),
      .rows   (difference_rows[j]),
      .sums   (partial_rows[j])
    );

    always_ff @(posedge clk) begin
      if (advance) begin
        difference_centre[j] <= patch[120 +: 10];
        partial_centre[j]    <= difference_centre[j];
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        distance[j] <= partial_rows[j][0] + partial_rows[j][1];
        centre[j]   <= partial_centre[j];
      end
    end
  end

  // Row flags
  always_ff @(posedge clk) begin
    if (advance) begin
      stage_first <= {stage_first[1:0], row_first};
      stage_mono  <= {stage_mono[1:0], row_mono};
      stage_last  <= {stage_last[1:0], row_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else if (advance) begin
      stage_valid <= {stage_valid[1:0], row_valid};
    end
  end

  assign distance_valid = stage_valid[2];
  assign distance_first = stage_first[2];
  assign distance_mono  = stage_mono[2];
  assign distance_last  = stage_last[2];

endmodule
