// Running sums of one pixel over its 14 window rows
//
// Each sum is one adder in a one-cycle loop with its load and hold choice, and nothing else.
// Row 0 loads the row sums in place of adding them, a frozen stage holds both sums, and the
// cycle after row 13 is added the normalizer takes the finished sums.
module nlm_tile_accumulate #(
  parameter int WINDOW_COLUMNS = 9,
  parameter int PRODUCT_BITS   = $clog2(WINDOW_COLUMNS * 255 * 1023 + 1),
  parameter int WEIGHT_BITS    = $clog2(WINDOW_COLUMNS * 255 + 1)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    advance,
  input  logic                    sum_valid,
  input  logic                    sum_first,
  input  logic                    sum_last,
  input  logic [PRODUCT_BITS-1:0] product_sum,
  input  logic [WEIGHT_BITS-1:0]  weight_sum,
  input  logic [9:0]              sum_reference,
  output logic                    pixel_done,
  output logic [24:0]             weighted,
  output logic [14:0]             weights,
  output logic [9:0]              reference_pixel
);

  logic add_row;

  assign add_row = advance & sum_valid;

  always_ff @(posedge clk) begin
    if (add_row) begin
      if (sum_first) begin
        weighted        <= 25'(product_sum);
        weights         <= 15'(weight_sum);
        reference_pixel <= sum_reference;
      end else begin
        weighted <= weighted + 25'(product_sum);
        weights  <= weights + 15'(weight_sum);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_done <= 1'b0;
    end else begin
      pixel_done <= add_row & sum_last;
    end
  end

endmodule
