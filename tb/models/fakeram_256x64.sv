// Line-buffer SRAM model for the benches, with plain writes
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  logic [63:0] scramble;

  initial scramble = 64'h9E37_79B9_7F4A_7C15;

  // Idle edges drive 'x xor a running pattern: the four-state simulator sees
  // unknown data, and a two-state one sees garbage instead of the last word.
  always @(posedge clk) begin
    scramble <= {scramble[62:0], scramble[63] ^ scramble[62] ^ scramble[60] ^ scramble[59]};
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (int i = 0; i < 256; i++)
          mem[i] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (int i = 0; i < 256; i++)
          mem[i] <= 'x;
      rd_out <= 64'bx ^ scramble;
    end
  end

endmodule
