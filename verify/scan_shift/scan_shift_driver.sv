// Shifts a pattern through every scan chain at once and checks what leaves each scan_out
module scan_shift_driver #(
  parameter int PORTS = 4
) (
  output logic             clock,
  output logic             scan_en,
  output logic             scan_mode,
  output logic             reset_n,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  `include "scan_chains.svh"

  localparam time HALF_PERIOD = 5ns;

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > result)
        result = CHAIN_LENGTH[chain];
    return result;
  endfunction

  // A single one among zeros comes first, then random bits, so the stream is longer than any chain
  // and each chain sees it shifted out whole.
  localparam int LEAD = 32;
  localparam int STREAM = LEAD + longest() + 32;
  localparam int CYCLES = longest() + STREAM;

  logic stream [PORTS][STREAM];
  int checked [PORTS];
  int wrong [PORTS];
  int unknown [PORTS];
  int first_wrong [PORTS];

  initial begin
    if (CHAINS != PORTS)
      $fatal(1, "scan_shift: %0d traced chains for %0d scan ports", CHAINS, PORTS);

    // patterns
    for (int chain = 0; chain < PORTS; chain++) begin
      for (int bit_index = 0; bit_index < STREAM; bit_index++)
        stream[chain][bit_index] = (bit_index < LEAD) ? (bit_index == 8 + chain) : 1'($urandom);
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end

    // shift mode, with the reset pins released or, with +reset_low, held low throughout
    clock = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    reset_n = $test$plusargs("reset_low") ? 1'b0 : 1'b1;
    scan_in = '0;
    #(HALF_PERIOD);

    // Cycle k compares scan_out after k rising edges with the bit driven k - length edges before,
    // inverted when the chain holds an odd number of inversions.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < PORTS; chain++) begin
        int source;
        source = cycle - CHAIN_LENGTH[chain];
        if (source >= 0 && source < STREAM) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          if (scan_out[chain] !== (stream[chain][source] ^ CHAIN_INVERT[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
          end
        end
        scan_in[chain] = (cycle < STREAM) ? stream[chain][cycle] : 1'b0;
      end
      #(HALF_PERIOD);
      clock = 1'b1;
      #(HALF_PERIOD);
      clock = 1'b0;
    end

    // results
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < PORTS; chain++) begin
        $display("chain %0d: length %0d, invert %0d, %0d bits checked, %0d wrong, %0d unknown, first wrong at cycle %0d",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERT[chain], checked[chain], wrong[chain], unknown[chain],
                 first_wrong[chain]);
        if (wrong[chain] != 0 || checked[chain] < CHAIN_LENGTH[chain] + 1)
          failed++;
      end
      $display("shifted %0d cycles through %0d chains with the resets %s", CYCLES, PORTS, reset_n ? "released" : "low");
      if (failed != 0)
        $error("SCAN SHIFT FAIL: %0d chains wrong", failed);
      else
        $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
