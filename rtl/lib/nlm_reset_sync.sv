// Reset synchronizer with an early and a main output.
//
// The kit's scan flops have no asynchronous reset, so the pin is brought in
// through two flops and every register resets synchronously. The port registers
// take rst_early_n, and everything else rst_main_n one cycle later, on both
// edges of the reset. In scan mode both outputs follow the pin.
module nlm_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_early_n,
  output logic rst_main_n
);

  logic synced_n;
  logic delayed_n;

  nlm_sync2 u_sync (
    .clk(clk),
    .d(rst_n_pin),
    .q(synced_n)
  );

  always_ff @(posedge clk) begin
    delayed_n <= synced_n;
  end

  // scan bypass
  assign rst_early_n = scan_mode ? rst_n_pin : synced_n;
  assign rst_main_n = scan_mode ? rst_n_pin : delayed_n;

endmodule
