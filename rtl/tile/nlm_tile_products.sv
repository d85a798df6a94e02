// Weighted centre pixels and the row sums
//
// The W products of an 8-bit weight and a 10-bit centre pixel are not formed one by one. All
// 8*W partial-product rows go into one carry-save tree, which the first stage reduces to six
// rows or fewer. The second stage adds those rows, which takes three 3:2 levels and one
// carry-propagate adder. The weight row sum is a plain adder in the first stage.
module nlm_tile_products #(
  parameter int WINDOW_COLUMNS = 9,
  parameter int PRODUCT_BITS   = $clog2(WINDOW_COLUMNS * 255 * 1023 + 1),
  parameter int WEIGHT_BITS    = $clog2(WINDOW_COLUMNS * 255 + 1)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           advance,
  input  logic                           weight_valid,
  input  logic                           weight_first,
  input  logic                           weight_last,
  input  logic [WINDOW_COLUMNS-1:0][7:0]  weight,
  input  logic [WINDOW_COLUMNS-1:0][9:0]  weight_centre,
  output logic                           sum_valid,
  output logic                           sum_first,
  output logic                           sum_last,
  output logic [PRODUCT_BITS-1:0]        product_sum,
  output logic [WEIGHT_BITS-1:0]         weight_sum,
  output logic [9:0]                     sum_reference
);

  function automatic int rows_after(int count, int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int levels_to_two(int count);
    int levels;
    levels = 0;
    while (rows_after(count, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int SELF_CANDIDATE = (WINDOW_COLUMNS - 1) / 2;
  localparam int PARTIAL_ROWS   = 8 * WINDOW_COLUMNS;
  localparam int LAST_LEVELS    = 3;
  localparam int FIRST_LEVELS   = levels_to_two(PARTIAL_ROWS) - LAST_LEVELS;
  localparam int MIDDLE_ROWS    = rows_after(PARTIAL_ROWS, FIRST_LEVELS);

  logic [PARTIAL_ROWS-1:0][PRODUCT_BITS-1:0] partial;
  logic [MIDDLE_ROWS-1:0][PRODUCT_BITS-1:0]  middle_rows;
  logic [PRODUCT_BITS-1:0]                   products_next;
  logic [WEIGHT_BITS-1:0]                    weights_next;
  logic [WEIGHT_BITS-1:0]                    middle_weights;
  logic [9:0]                                middle_reference;
  logic                                      middle_valid;
  logic                                      middle_first;
  logic                                      middle_last;

  // Partial products, one row per weight bit
  for (genvar j = 0; j < WINDOW_COLUMNS; j++) begin : g_candidate
    for (genvar k = 0; k < 8; k++) begin : g_bit
      assign partial[8*j+k] = weight[j][k] ? (PRODUCT_BITS'(weight_centre[j]) << k) : '0;
    end
  end

  nlm_tile_compress #(
    .ROWS        (PARTIAL_ROWS),
    .INPUT_BITS  (10),
    .SHIFT_CYCLE (8),
    .WIDTH       (PRODUCT_BITS),
    .START_LEVEL (0),
    .LEVELS      (FIRST_LEVELS),
    .IN_ROWS     (PARTIAL_ROWS),
    .OUT_ROWS    (MIDDLE_ROWS)
  ) u_first (
    .clk      (clk),
    .enable   (advance),
    .rows     (partial),
    .carry_in (1'b0),
    .sums     (middle_rows)
  );

  always_comb begin
    weights_next = '0;
    for (int j = 0; j < WINDOW_COLUMNS; j++) begin
      weights_next = weights_next + WEIGHT_BITS'(weight[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      middle_weights   <= weights_next;
      middle_reference <= weight_centre[SELF_CANDIDATE];
      middle_first     <= weight_first;
      middle_last      <= weight_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else if (advance) begin
      middle_valid <= weight_valid;
    end
  end

  // Product row sum
  always_comb begin
    products_next = '0;
    for (int row = 0; row < MIDDLE_ROWS; row++) begin
      products_next = products_next + middle_rows[row];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_sum   <= products_next;
      weight_sum    <= middle_weights;
      sum_reference <= middle_reference;
      sum_first     <= middle_first;
      sum_last      <= middle_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= middle_valid;
    end
  end

endmodule
