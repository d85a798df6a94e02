// The tile against its mutated copy, both driven by one strip port that keeps the tile protocol
module tile_miter #(
  // -1 asserts every group at once. A group number asserts that group alone and assumes every
  // group one cycle earlier, so the runs of all groups together make the same induction step.
  parameter int GROUP = -1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          strip_valid,
  input  logic          strip_first,
  input  logic          strip_mono,
  input  logic          strip_last,
  input  logic [649:0]  strip_data,
  input  logic          hold,
  input  logic          cfg_valid,
  input  logic [3:0]    cfg_addr,
  input  logic [31:0]   cfg_data,
  input  logic          scan_en,
  input  logic [3:0]    scan_in
);

  localparam int REFERENCE_LSB = 200;

  logic       golden_valid;
  logic [9:0] golden_data;
  logic [3:0] golden_scan;
  logic       mutant_valid;
  logic [9:0] mutant_data;
  logic [3:0] mutant_scan;

  nlm_tile golden (
    .clk          (clk),
    .rst_n        (rst_n),
    .strip_valid  (strip_valid),
    .strip_first  (strip_first),
    .strip_mono   (strip_mono),
    .strip_last   (strip_last),
    .strip_data   (strip_data),
    .hold         (hold),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .result_valid (golden_valid),
    .result_data  (golden_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (golden_scan)
  );

  mutant_nlm_tile mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .strip_valid  (strip_valid),
    .strip_first  (strip_first),
    .strip_mono   (strip_mono),
    .strip_last   (strip_last),
    .strip_data   (strip_data),
    .hold         (hold),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .result_valid (mutant_valid),
    .result_data  (mutant_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (mutant_scan)
  );

  // Protocol state: a strip waiting under hold, and the wait for the first strip after a reset
  logic         checking_q = 1'b0;
  logic         pending_q = 1'b0;
  logic         awaiting_q = 1'b0;
  logic         loaded_q = 1'b0;
  logic         last_first_q;
  logic         last_mono_q;
  logic         last_last_q;
  logic [649:0] last_data_q;

  always_ff @(posedge clk) begin
    checking_q <= 1'b1;
    pending_q <= strip_valid & hold & rst_n;
    last_first_q <= strip_first;
    last_mono_q <= strip_mono;
    last_last_q <= strip_last;
    last_data_q <= strip_data;
    if (!rst_n) begin
      awaiting_q <= 1'b1;
    end else if (strip_valid & !hold) begin
      awaiting_q <= 1'b0;
    end
    if (checking_q & golden.u_accumulate.add_row & golden.u_accumulate.sum_first) begin
      loaded_q <= 1'b1;
    end
  end

  // The proof starts with reset, from any state of either copy.
  always_comb begin
    if (!checking_q) begin
      assume (!rst_n);
    end
  end

  // The driver keeps a strip on the port until it transfers. Only cycles without reset are
  // constrained, because a reset of the top also drops the strip.
  always_comb begin
    if (pending_q & rst_n) begin
      assume (strip_valid);
      assume (strip_first == last_first_q);
      assume (strip_mono == last_mono_q);
      assume (strip_last == last_last_q);
      assume (strip_data == last_data_q);
    end
  end

  // The first strip after a reset is a row 0.
  always_comb begin
    if (awaiting_q & rst_n & strip_valid & !hold) begin
      assume (strip_first);
    end
  end

  localparam int GROUPS = 9;

  logic [GROUPS-1:0] holds;
  logic [GROUPS-1:0] held_q = '1;

  // Ports
  assign holds[0] = !checking_q
      | ((golden_valid == mutant_valid)
         & (golden_data == mutant_data)
         & (golden_scan == mutant_scan));

  // Input stage: the strip registers load only with a transfer in the RTL, and with every valid strip
  // in the mutant. The copies' rows part only between a reset and the first strip after it, and while
  // a strip waits under hold, which the mutant has already taken; their valid bits part only while
  // hold_q is high.
  assign holds[1] = !checking_q
      | ((golden.u_input.hold_q == mutant.u_input.hold_q)
         & (golden.u_input.hold_q | (golden.u_input.row_valid == mutant.u_input.row_valid))
         & (!golden.u_input.row_valid | !awaiting_q)
         & (!pending_q | golden.u_input.hold_q)
         & (!golden.u_input.row_valid | !golden.u_input.hold_q)
         & (awaiting_q
            | ((golden.u_input.row_data == mutant.u_input.row_data)
               & (golden.u_input.row_first == mutant.u_input.row_first)
               & (golden.u_input.row_mono == mutant.u_input.row_mono)
               & (golden.u_input.row_last == mutant.u_input.row_last))
            | (pending_q
               & (mutant.u_input.row_data == last_data_q)
               & (mutant.u_input.row_first == last_first_q)
               & (mutant.u_input.row_mono == last_mono_q)
               & (mutant.u_input.row_last == last_last_q)))
         & ((golden.u_input.reference == mutant.u_input.reference)
            | awaiting_q
            | (pending_q & last_first_q
               & (mutant.u_input.reference == last_data_q[REFERENCE_LSB +: 250]))));

  // Distance, weight and product stages hold equal contents wherever their valid bit is set
  assign holds[2] = !checking_q
      | ((golden.u_distance.stage_valid == mutant.u_distance.stage_valid)
         & (!golden.u_distance.stage_valid[0]
            | ((golden.u_distance.stage_first[0] == mutant.u_distance.stage_first[0])
               & (golden.u_distance.stage_mono[0] == mutant.u_distance.stage_mono[0])
               & (golden.u_distance.stage_last[0] == mutant.u_distance.stage_last[0])
               & (golden.u_distance.difference_rows == mutant.u_distance.difference_rows)
               & (golden.u_distance.difference_ones == mutant.u_distance.difference_ones)
               & (golden.u_distance.difference_centre == mutant.u_distance.difference_centre))));

  assign holds[3] = !checking_q
      | ((!golden.u_distance.stage_valid[1]
            | ((golden.u_distance.stage_first[1] == mutant.u_distance.stage_first[1])
               & (golden.u_distance.stage_mono[1] == mutant.u_distance.stage_mono[1])
               & (golden.u_distance.stage_last[1] == mutant.u_distance.stage_last[1])
               & (golden.u_distance.distance == mutant.u_distance.distance)
               & (golden.u_distance.centre == mutant.u_distance.centre))));

  assign holds[4] = !checking_q
      | ((golden.u_weight.weight_valid == mutant.u_weight.weight_valid)
         & (!golden.u_weight.weight_valid
            | ((golden.u_weight.weight == mutant.u_weight.weight)
               & (golden.u_weight.weight_centre == mutant.u_weight.weight_centre)
               & (golden.u_weight.weight_first == mutant.u_weight.weight_first)
               & (golden.u_weight.weight_last == mutant.u_weight.weight_last))));

  assign holds[5] = !checking_q
      | ((golden.u_products.middle_valid == mutant.u_products.middle_valid)
         & (!golden.u_products.middle_valid
            | ((golden.u_products.middle_rows == mutant.u_products.middle_rows)
               & (golden.u_products.middle_weights == mutant.u_products.middle_weights)
               & (golden.u_products.middle_reference == mutant.u_products.middle_reference)
               & (golden.u_products.middle_first == mutant.u_products.middle_first)
               & (golden.u_products.middle_last == mutant.u_products.middle_last))));

  assign holds[6] = !checking_q
      | ((golden.u_products.sum_valid == mutant.u_products.sum_valid)
         & (!golden.u_products.sum_valid
            | ((golden.u_products.product_sum == mutant.u_products.product_sum)
               & (golden.u_products.weight_sum == mutant.u_products.weight_sum)
               & (golden.u_products.sum_reference == mutant.u_products.sum_reference)
               & (golden.u_products.sum_first == mutant.u_products.sum_first)
               & (golden.u_products.sum_last == mutant.u_products.sum_last))));

  // The sums have no reset, so they agree once a row 0 has reached them after the proof's reset.
  // Until then the oldest valid row in the pipeline is a row 0, or none is there yet
  assign holds[7] = !checking_q
      | ((golden.u_accumulate.pixel_done == mutant.u_accumulate.pixel_done)
         & (!golden.u_accumulate.pixel_done | loaded_q)
         & (loaded_q ? ((golden.u_accumulate.weighted == mutant.u_accumulate.weighted)
                  & (golden.u_accumulate.weights == mutant.u_accumulate.weights)
                  & (golden.u_accumulate.reference_pixel == mutant.u_accumulate.reference_pixel))
            : golden.u_products.sum_valid ? golden.u_products.sum_first
            : golden.u_products.middle_valid ? golden.u_products.middle_first
            : golden.u_weight.weight_valid ? golden.u_weight.weight_first
            : golden.u_distance.stage_valid[1] ? golden.u_distance.stage_first[1]
            : golden.u_distance.stage_valid[0] ? golden.u_distance.stage_first[0]
            : golden.u_input.row_valid ? golden.u_input.row_first
            : awaiting_q));

  // Divider and configuration
  assign holds[8] = !checking_q
      | ((golden.u_normalize.step == mutant.u_normalize.step)
         & ((golden.u_normalize.step == 4'd0)
            | (loaded_q
               & (golden.u_normalize.remainder == mutant.u_normalize.remainder)
               & (golden.u_normalize.quotient == mutant.u_normalize.quotient)
               & (golden.u_normalize.divisor == mutant.u_normalize.divisor)
               & (golden.u_normalize.divisor_zero == mutant.u_normalize.divisor_zero)
               & (golden.u_normalize.bypass_pixel == mutant.u_normalize.bypass_pixel)))
         & (golden.u_config.write_valid == mutant.u_config.write_valid)
         & (golden.u_config.write_addr == mutant.u_config.write_addr)
         & (golden.u_config.write_data == mutant.u_config.write_data)
         & (golden.u_config.table_entries == mutant.u_config.table_entries)
         & (golden.u_config.shift_color == mutant.u_config.shift_color)
         & (golden.u_config.shift_mono == mutant.u_config.shift_mono)
         & (golden.u_config.self_weight == mutant.u_config.self_weight));

  always_ff @(posedge clk) begin
    held_q <= holds;
  end

  always_comb begin
    assert (checking_q | !loaded_q);
    for (int group = 0; group < GROUPS; group++) begin
      if ((GROUP < 0) | (GROUP == group)) begin
        assert (holds[group]);
      end else begin
        assume (held_q[group]);
      end
    end
  end

endmodule
