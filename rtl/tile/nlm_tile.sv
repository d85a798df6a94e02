// Compute tile: one output pixel per 14 window rows
//
// Every cycle the tile takes one strip of the window, measures the distance of each of its
// candidate patches to the reference patch, turns the distances into table weights and adds
// the weights and the weighted centre pixels into two running sums. After the pixel's last row
// a sequential divider normalizes the sums. A registered hold freezes the stages from distance
// to the accumulators, while the divider and the result register run on.
module nlm_tile #(
  parameter int WINDOW_COLUMNS = 9
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            strip_valid,
  input  logic                            strip_first,
  input  logic                            strip_mono,
  input  logic                            strip_last,
  input  logic [50*(WINDOW_COLUMNS+4)-1:0] strip_data,
  input  logic                            hold,
  input  logic                            cfg_valid,
  input  logic [3:0]                      cfg_addr,
  input  logic [31:0]                     cfg_data,
  output logic                            result_valid,
  output logic [9:0]                      result_data,
  // Scan ports are only read once layout stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            scan_en,
  input  logic [3:0]                      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                      scan_out
);

  localparam int PRODUCT_BITS = $clog2(WINDOW_COLUMNS * 255 * 1023 + 1);
  localparam int WEIGHT_BITS  = $clog2(WINDOW_COLUMNS * 255 + 1);

  logic                            advance;
  logic                            row_valid;
  logic                            row_first;
  logic                            row_mono;
  logic                            row_last;
  logic [50*(WINDOW_COLUMNS+4)-1:0] row_data;
  logic [249:0]                    reference;

  logic                            distance_valid;
  logic                            distance_first;
  logic                            distance_mono;
  logic                            distance_last;
  logic [WINDOW_COLUMNS-1:0][14:0]  distance;
  logic [WINDOW_COLUMNS-1:0][9:0]   centre;

  logic [255:0]                    table_entries;
  logic [3:0]                      shift_color;
  logic [3:0]                      shift_mono;
  logic [7:0]                      self_weight;

  logic                            weight_valid;
  logic                            weight_first;
  logic                            weight_last;
  logic [WINDOW_COLUMNS-1:0][7:0]   weight;
  logic [WINDOW_COLUMNS-1:0][9:0]   weight_centre;

  logic                            sum_valid;
  logic                            sum_first;
  logic                            sum_last;
  logic [PRODUCT_BITS-1:0]         product_sum;
  logic [WEIGHT_BITS-1:0]          weight_sum;
  logic [9:0]                      sum_reference;

  logic                            pixel_done;
  logic [24:0]                     weighted;
  logic [14:0]                     weights;
  logic [9:0]                      reference_pixel;

  // Scan chains are stitched in layout
  assign scan_out = 4'd0;

  nlm_tile_input #(
    .WINDOW_COLUMNS (WINDOW_COLUMNS)
  ) u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .strip_valid (strip_valid),
    .strip_first (strip_first),
    .strip_mono  (strip_mono),
    .strip_last  (strip_last),
    .strip_data  (strip_data),
    .hold        (hold),
    .row_valid   (row_valid),
    .row_first   (row_first),
    .row_mono    (row_mono),
    .row_last    (row_last),
    .row_data    (row_data),
    .reference   (reference),
    .advance     (advance)
  );

  nlm_tile_config u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .table_entries (table_entries),
    .shift_color   (shift_color),
    .shift_mono    (shift_mono),
    .self_weight   (self_weight)
  );

  nlm_tile_distance #(
    .WINDOW_COLUMNS (WINDOW_COLUMNS)
  ) u_distance (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .row_valid      (row_valid),
    .row_first      (row_first),
    .row_mono       (row_mono),
    .row_last       (row_last),
    .row_data       (row_data),
    .reference      (reference),
    .distance_valid (distance_valid),
    .distance_first (distance_first),
    .distance_mono  (distance_mono),
    .distance_last  (distance_last),
    .distance       (distance),
    .centre         (centre)
  );

  nlm_tile_weight #(
    .WINDOW_COLUMNS (WINDOW_COLUMNS)
  ) u_weight (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .distance_valid (distance_valid),
    .distance_first (distance_first),
    .distance_mono  (distance_mono),
    .distance_last  (distance_last),
    .distance       (distance),
    .centre         (centre),
    .table_entries  (table_entries),
    .shift_color    (shift_color),
    .shift_mono     (shift_mono),
    .self_weight    (self_weight),
    .weight_valid   (weight_valid),
    .weight_first   (weight_first),
    .weight_last    (weight_last),
    .weight         (weight),
    .weight_centre  (weight_centre)
  );

  nlm_tile_products #(
    .WINDOW_COLUMNS (WINDOW_COLUMNS)
  ) u_products (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .weight_valid  (weight_valid),
    .weight_first  (weight_first),
    .weight_last   (weight_last),
    .weight        (weight),
    .weight_centre (weight_centre),
    .sum_valid     (sum_valid),
    .sum_first     (sum_first),
    .sum_last      (sum_last),
    .product_sum   (product_sum),
    .weight_sum    (weight_sum),
    .sum_reference (sum_reference)
  );

  nlm_tile_accumulate #(
    .WINDOW_COLUMNS (WINDOW_COLUMNS)
  ) u_accumulate (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .sum_valid       (sum_valid),
    .sum_first       (sum_first),
    .sum_last        (sum_last),
    .product_sum     (product_sum),
    .weight_sum      (weight_sum),
    .sum_reference   (sum_reference),
    .pixel_done      (pixel_done),
    .weighted        (weighted),
    .weights         (weights),
    .reference_pixel (reference_pixel)
  );

  nlm_tile_normalize u_normalize (
    .clk             (clk),
    .rst_n           (rst_n),
    .pixel_done      (pixel_done),
    .weighted        (weighted),
    .weights         (weights),
    .reference_pixel (reference_pixel),
    .result_valid    (result_valid),
    .result_data     (result_data)
  );

endmodule
