// Scan shift of the routed tile
module scan_shift_tile_tb;

  logic clk;
  logic scan_en;
  logic scan_mode;
  logic reset_n;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_driver #(.PORTS(4)) u_driver (
    .clock(clk),
    .scan_en,
    .scan_mode,
    .reset_n,
    .scan_in,
    .scan_out
  );

  nlm_tile dut (
    .clk,
    .rst_n(reset_n),
    .strip_valid(1'b0),
    .strip_first(1'b0),
    .strip_mono(1'b0),
    .strip_last(1'b0),
    .strip_data('0),
    .hold(1'b0),
    .cfg_valid(1'b0),
    .cfg_addr('0),
    .cfg_data('0),
    .result_valid(),
    .result_data(),
    .scan_en,
    .scan_in,
    .scan_out
  );

endmodule
