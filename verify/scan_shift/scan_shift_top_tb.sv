// Scan shift of the routed top with the routed tiles inside
module scan_shift_top_tb;

  logic clock;
  logic scan_en;
  logic scan_mode;
  logic reset_n;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scan_shift_driver #(.PORTS(16)) u_driver (
    .clock,
    .scan_en,
    .scan_mode,
    .reset_n,
    .scan_in,
    .scan_out
  );

  // Both clocks shift at the same rate and phase; no chain mixes them.
  nlm_top dut (
    .clk(clock),
    .rst_n(reset_n),
    .color_tdata('0),
    .color_tvalid(1'b0),
    .color_tuser(1'b0),
    .color_tlast(1'b0),
    .color_tready(),
    .mono_tdata('0),
    .mono_tvalid(1'b0),
    .mono_tuser(1'b0),
    .mono_tlast(1'b0),
    .mono_tready(),
    .disp_tdata('0),
    .disp_tvalid(1'b0),
    .disp_tuser(1'b0),
    .disp_tlast(1'b0),
    .disp_tready(),
    .luma_tdata(),
    .luma_tvalid(),
    .luma_tuser(),
    .luma_tlast(),
    .luma_tready(1'b0),
    .reg_clk(clock),
    .reg_rst_n(reset_n),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en,
    .scan_mode,
    .scan_in,
    .scan_out
  );

endmodule
