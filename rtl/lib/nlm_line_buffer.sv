// Line buffer: one 256x64 SRAM behind its own clock gate
module nlm_line_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ram_clk;

  nlm_clock_gate u_gate (
    .clk(clk),
    .enable(ce),
    .scan_en(scan_en),
    .gclk(ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk(ram_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
