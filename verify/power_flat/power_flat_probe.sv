`timescale 1ns / 1ps
// Marks the steady workload for the flat power run
module power_flat_probe;

  // The window opens at the first clock edge at which a strip enters tile 0 after the reset has been
  // asserted and released, which comes after the configuration load. The bench drives rst_n high
  // before its first reset, and a netlist's flops may start with strip_valid set. The bench ends the
  // window with $finish once the frame has left the block.
  realtime opened_ns;
  longint unsigned window_cycles;
  longint unsigned valid_cycles;
  bit reset_seen;
  bit open;

  initial begin
    reset_seen = 0;
    open = 0;
  end

  always @(posedge nlm_top_tb.clk) begin
    if (nlm_top_tb.rst_n === 1'b0)
      reset_seen = 1;
    if (open) begin
      window_cycles++;
      if (nlm_top_tb.dut.u_tile0.strip_valid === 1'b1)
        valid_cycles++;
    end else if (reset_seen && nlm_top_tb.rst_n === 1'b1 && nlm_top_tb.dut.u_tile0.strip_valid === 1'b1) begin
      open = 1;
      opened_ns = $realtime;
      $display("POWER WINDOW open %0.3f ns", opened_ns);
    end
  end

  final begin
    if (open)
      $display("POWER WINDOW close %0.3f ns, %0d cycles, strip valid in %0d", $realtime, window_cycles, valid_cycles);
    else
      $display("POWER WINDOW never opened");
  end

endmodule
