// Unknown outputs of the tile's netlist after reset
`timescale 1ps / 1ps

module nlm_tile_four_state_tb #(
  parameter int STRIP_BITS = 650,
  parameter int IDLE_CYCLES = 300,
  parameter int AFTER_CYCLES = 200
);

  localparam int CLOCK_PERIOD = 941;
  localparam int COLUMNS = STRIP_BITS / 50;
  localparam int WATCHDOG = 2000;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  strip_valid = 1'b0;
  logic                  strip_first = 1'b0;
  logic                  strip_mono = 1'b0;
  logic                  strip_last = 1'b0;
  logic [STRIP_BITS-1:0] strip_data = '0;
  logic                  hold = 1'b0;
  logic                  cfg_valid = 1'b0;
  logic [3:0]            cfg_addr = '0;
  logic [31:0]           cfg_data = '0;
  logic                  scan_en = 1'b0;
  logic [3:0]            scan_in = '0;
  logic                  result_valid;
  logic [9:0]            result_data;
  logic [3:0]            scan_out;

  nlm_tile dut (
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
    .result_valid (result_valid),
    .result_data  (result_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  four_state_registers probe ();

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // checks
  // result_data is data, but the tile resets it and holds it between results, so it is checked in
  // every cycle as well. scan_out carries the chains' last flops and is left unchecked.
  int  cycle = 0;
  bit  checking = 1'b0;
  int  unknown_cycles = 0;
  int  unknown_valid_cycles = 0;
  int  unknown_data_cycles = 0;
  int  results = 0;
  string phase = "reset";

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if ($isunknown(result_valid))
        unknown_valid_cycles <= unknown_valid_cycles + 1;
      if ($isunknown(result_data))
        unknown_data_cycles <= unknown_data_cycles + 1;
      if ($isunknown(result_valid) || $isunknown(result_data)) begin
        unknown_cycles <= unknown_cycles + 1;
        if (unknown_cycles < 10)
          $display("X_OUTPUT %s cycle %0d result_valid=%b result_data=%b", phase, cycle,
                   result_valid, result_data);
      end
      if (result_valid === 1'b1) begin
        results <= results + 1;
        $display("FOUR_STATE tile result %0d at cycle %0d", result_data, cycle);
      end
    end
  end

  // stimulus
  function automatic logic [STRIP_BITS-1:0] strip_of(input int row);
    logic [STRIP_BITS-1:0] data;
    for (int column = 0; column < COLUMNS; column++)
      for (int patch_row = 0; patch_row < 5; patch_row++)
        data[10 * (5 * column + patch_row) +: 10] = 10'(100 + 7 * row + 3 * column + patch_row);
    return data;
  endfunction

  task automatic send_strip(input int row, input int hold_cycles);
    strip_valid <= 1'b1;
    strip_first <= (row == 0);
    strip_mono  <= (row >= 7);
    strip_last  <= (row == 13);
    strip_data  <= strip_of(row);
    hold        <= (hold_cycles > 0);
    repeat (hold_cycles) @(posedge clk);
    hold <= 1'b0;
    @(posedge clk);
    strip_valid <= 1'b0;
    strip_first <= 1'b0;
    strip_mono  <= 1'b0;
    strip_last  <= 1'b0;
  endtask

  initial begin
    // One edge of reset is the tile's minimum.
    @(posedge clk);
    #1 rst_n = 1'b1;
    checking = 1'b1;
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);
    probe.report("after_reset");

    phase = "traffic";
    cfg_valid <= 1'b1;
    cfg_addr  <= 4'd8;
    cfg_data  <= 32'h0000_FF21;
    @(posedge clk);
    cfg_valid <= 1'b0;
    repeat (3) @(posedge clk);
    for (int row = 0; row < 14; row++)
      send_strip(row, (row == 5) ? 2 : 0);

    phase = "after_traffic";
    repeat (AFTER_CYCLES) @(posedge clk);
    probe.report("end");

    $display("FOUR_STATE tile unknown result_valid in %0d clk cycles", unknown_valid_cycles);
    $display("FOUR_STATE tile unknown result_data in %0d clk cycles", unknown_data_cycles);
    $display("FOUR_STATE tile cycles %0d unknown_output_cycles %0d results %0d", cycle,
             unknown_cycles, results);
    if (unknown_cycles != 0)
      $error("unknown tile outputs in %0d cycles", unknown_cycles);
    else if (results != 1)
      $error("the traffic gave %0d results instead of 1", results);
    else
      $display("FOUR_STATE PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG * CLOCK_PERIOD);
    $fatal(1, "watchdog");
  end

endmodule
