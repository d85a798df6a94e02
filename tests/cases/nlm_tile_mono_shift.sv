// Behavioural compute tile that weighs mono rows with the color shift, for
// the tile testbench to fail on. Build the bench with this file in place of
// rtl/tile/*.sv; every run must end in BENCH FAIL.
module nlm_tile #(
  parameter int WINDOW_COLUMNS = 7
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             strip_valid,
  input  logic                             strip_first,
  input  logic                             strip_mono,
  input  logic                             strip_last,
  input  logic [50*(WINDOW_COLUMNS+4)-1:0] strip_data,
  input  logic                             hold,
  input  logic                             cfg_valid,
  input  logic [3:0]                       cfg_addr,
  input  logic [31:0]                      cfg_data,
  output logic                             result_valid,
  output logic [9:0]                       result_data,
  input  logic                             scan_en,
  input  logic [3:0]                       scan_in,
  output logic [3:0]                       scan_out
);
  import nlm_model_pkg::*;

  byte unsigned table_entries[32];
  int unsigned shift_color;
  int unsigned shift_mono;
  int unsigned self_weight;
  nlm_slices_t slices;
  int unsigned row;

  assign scan_out = 4'b0000;

  always @(posedge clk) begin
    result_valid <= 1'b0;
    if (!rst_n) begin
      foreach (table_entries[i])
        table_entries[i] = 8'd0;
      shift_color = 0;
      shift_mono = 0;
      self_weight = 255;
      row = 0;
    end else begin
      if (cfg_valid) begin
        if (cfg_addr < 8)
          for (int i = 0; i < 4; i++)
            table_entries[4 * cfg_addr + i] = cfg_data[8 * i +: 8];
        else if (cfg_addr == 8) begin
          shift_color = cfg_data[3:0];
          shift_mono = cfg_data[7:4];
          self_weight = cfg_data[15:8];
        end
      end
      if (strip_valid && !hold) begin
        if (strip_first)
          row = 0;
        slices[row] = NLM_SLICE_BITS'(strip_data);
        row++;
        if (strip_last) begin
          result_valid <= 1'b1;
          result_data <= 10'(nlm_strip_pixel(slices, WINDOW_COLUMNS, table_entries, shift_color,
                                             shift_color, self_weight));
        end
      end
    end
  end

endmodule
