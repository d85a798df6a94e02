// Two-flop synchronizer
module nlm_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_q;

  always_ff @(posedge clk) begin
    first_q <= d;
    q <= first_q;
  end

endmodule
