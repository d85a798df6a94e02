// Rounded division of the weighted sum by the weight sum, and the result register
//
// We divide 2*weighted + weights by 2*weights with a restoring divider, one quotient bit per cycle
// from the most significant, and load the last bit straight into the result register. Because
// every row adds weight times a 10-bit pixel, weighted never exceeds 1023*weights, so the quotient
// always fits in 10 bits and the clamp to 1023 needs no logic. A zero weight sum passes the
// reference pixel instead.
module nlm_tile_normalize (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pixel_done,
  input  logic [24:0] weighted,
  input  logic [14:0] weights,
  input  logic [9:0]  reference_pixel,
  output logic        result_valid,
  output logic [9:0]  result_data
);

  logic [25:0] numerator;
  logic [15:0] remainder;
  logic [9:0]  quotient;
  logic [14:0] divisor;
  logic        divisor_zero;
  logic [9:0]  bypass_pixel;
  logic [3:0]  step;
  logic [14:0] difference;
  logic        borrow;
  logic        fits;
  logic [9:0]  quotient_next;

  assign numerator = {weighted, 1'b0} + 26'(weights);

  // Halving both sides, the trial subtraction of 2*weights from {remainder, next bit} compares
  // the remainder with weights and passes the next bit through. The compare is the subtraction's
  // borrow, so the one-cycle loop has a single carry chain.
  assign {borrow, difference} = {1'b0, remainder[14:0]} - {1'b0, divisor};
  assign fits                 = remainder[15] | ~borrow;
  assign quotient_next        = {quotient[8:0], fits};

  // Division steps
  always_ff @(posedge clk) begin
    if (pixel_done) begin
      remainder    <= numerator[25:10];
      quotient     <= numerator[9:0];
      divisor      <= weights;
      divisor_zero <= (weights == 15'd0);
      bypass_pixel <= reference_pixel;
    end else if (step != 4'd0) begin
      remainder <= {(fits ? difference : remainder[14:0]), quotient[9]};
      quotient  <= quotient_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (pixel_done) begin
      step <= 4'd10;
    end else if (step != 4'd0) begin
      step <= step - 4'd1;
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data  <= 10'd0;
    end else begin
      result_valid <= (step == 4'd1);
      if (step == 4'd1) begin
        result_data <= divisor_zero ? bypass_pixel : quotient_next;
      end
    end
  end

endmodule
