// Port registers of the strip bus and the reference patch
module nlm_tile_input #(
  parameter int WINDOW_COLUMNS = 9
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            strip_valid,
  input  logic                            strip_first,
  input  logic                            strip_mono,
  input  logic                            strip_last,
  input  logic [50*(WINDOW_COLUMNS+4)-1:0] strip_data,
  input  logic                            hold,
  output logic                            row_valid,
  output logic                            row_first,
  output logic                            row_mono,
  output logic                            row_last,
  output logic [50*(WINDOW_COLUMNS+4)-1:0] row_data,
  output logic [249:0]                    reference,
  output logic                            advance
);

  localparam int REFERENCE_LSB = 50 * ((WINDOW_COLUMNS - 1) / 2);

  logic hold_q;
  logic transfer;

  assign transfer = strip_valid & ~hold;

  // Strip and flags
  // The strip loads only with a transfer, so the 650 port registers and the distance logic behind them
  // hold still while the bus carries no row: the rows that the tile does not take are about two thirds
  // of the cycles on the sustained workload.
  always_ff @(posedge clk) begin
    if (transfer) begin
      row_data  <= strip_data;
      row_first <= strip_first;
      row_mono  <= strip_mono;
      row_last  <= strip_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      hold_q    <= 1'b0;
    end else begin
      row_valid <= transfer;
      hold_q    <= hold;
    end
  end

  // The reference loads at the port, so row 0 already meets its own reference in the next stage.
  always_ff @(posedge clk) begin
    if (transfer && strip_first) begin
      reference <= strip_data[REFERENCE_LSB +: 250];
    end
  end

  assign advance = ~hold_q;

endmodule
