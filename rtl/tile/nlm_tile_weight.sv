// Table weights of the window row's candidates
module nlm_tile_weight #(
  parameter int WINDOW_COLUMNS = 9
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           advance,
  input  logic                           distance_valid,
  input  logic                           distance_first,
  input  logic                           distance_mono,
  input  logic                           distance_last,
  input  logic [WINDOW_COLUMNS-1:0][14:0] distance,
  input  logic [WINDOW_COLUMNS-1:0][9:0]  centre,
  input  logic [255:0]                   table_entries,
  input  logic [3:0]                     shift_color,
  input  logic [3:0]                     shift_mono,
  input  logic [7:0]                     self_weight,
  output logic                           weight_valid,
  output logic                           weight_first,
  output logic                           weight_last,
  output logic [WINDOW_COLUMNS-1:0][7:0]  weight,
  output logic [WINDOW_COLUMNS-1:0][9:0]  weight_centre
);

  localparam int SELF_CANDIDATE = (WINDOW_COLUMNS - 1) / 2;

  logic [3:0] shift;

  assign shift = distance_mono ? shift_mono : shift_color;

  for (genvar j = 0; j < WINDOW_COLUMNS; j++) begin : g_candidate
    logic [14:0] scaled;
    logic [4:0]  index;
    logic [7:0]  entry;

    assign scaled = distance[j] >> shift;
    assign index  = (scaled > 15'd31) ? 5'd31 : scaled[4:0];
    assign entry  = table_entries[8*index +: 8];

    always_ff @(posedge clk) begin
      if (advance) begin
        if (j == SELF_CANDIDATE && distance_first) begin
          weight[j] <= self_weight;
        end else begin
          weight[j] <= entry;
        end
        weight_centre[j] <= centre[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      weight_first <= distance_first;
      weight_last  <= distance_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else if (advance) begin
      weight_valid <= distance_valid;
    end
  end

endmodule
