// Strip sequencer and strip register.
//
// The 14 strips of a group leave in the fixed order: color dy = 0, -3, -2, -1,
// +1, +2, +3, then mono dy = -3 to +3. Most steps move the window down by one
// cache row, so the strip register shifts its rows up by one and loads only the
// bottom row from the cache; color dy = 0, -3 and +1 and mono dy = -3 load all
// five rows. Everything here freezes while the registered hold is high.
module nlm_feeder_strip #(
  parameter int WINDOW_COLUMNS = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic color_ready,
  input  logic mono_ready,
  input  logic [11*(WINDOW_COLUMNS+11)*10-1:0] color_cache,
  input  logic [11*(WINDOW_COLUMNS+11)*10-1:0] mono_cache,
  output logic color_taken,
  output logic mono_taken,
  output logic group_start,
  output logic strip_valid,
  output logic strip_first,
  output logic strip_mono,
  output logic strip_last,
  output logic [50*(WINDOW_COLUMNS+11)-1:0] strip_data
);

  localparam int COLUMNS = WINDOW_COLUMNS + 11;

  logic [13:0] phase_q;
  logic        issue;
  logic [9:0]  row_next [5][COLUMNS];

  function automatic logic [9:0] color_pixel(input int row, input int column);
    return color_cache[10*(row*COLUMNS+column) +: 10];
  endfunction

  function automatic logic [9:0] mono_pixel(input int row, input int column);
    return mono_cache[10*(row*COLUMNS+column) +: 10];
  endfunction

  function automatic logic [9:0] strip_pixel(input int row, input int column);
    return strip_data[10*(5*column+row) +: 10];
  endfunction

  // sequence
  assign issue = !hold & (|phase_q[6:0] ? color_ready : mono_ready);
  assign color_taken = issue & phase_q[6];
  assign mono_taken = issue & phase_q[13];
  assign group_start = issue & phase_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 14'd1;
      strip_valid <= 1'b0;
      strip_first <= 1'b0;
      strip_mono <= 1'b0;
      strip_last <= 1'b0;
    end else if (!hold) begin
      strip_valid <= issue;
      strip_first <= phase_q[0];
      strip_mono <= |phase_q[13:7];
      strip_last <= phase_q[13];
      if (issue) begin
        phase_q <= {phase_q[12:0], phase_q[13]};
      end
    end
  end

  // strip rows
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < 4; r++) begin
        row_next[r][c] = ({10{phase_q[0]}} & color_pixel(r + 3, c))
                       | ({10{phase_q[1]}} & color_pixel(r, c))
                       | ({10{phase_q[4]}} & color_pixel(r + 4, c))
                       | ({10{phase_q[7]}} & mono_pixel(r, c))
                       | ({10{phase_q[2] | phase_q[3] | phase_q[5] | phase_q[6]}} & strip_pixel(r + 1, c))
                       | ({10{|phase_q[13:8]}} & strip_pixel(r + 1, c));
      end
      row_next[4][c] = ({10{phase_q[0]}} & color_pixel(7, c))
                     | ({10{phase_q[1]}} & color_pixel(4, c))
                     | ({10{phase_q[2]}} & color_pixel(5, c))
                     | ({10{phase_q[3]}} & color_pixel(6, c))
                     | ({10{phase_q[4]}} & color_pixel(8, c))
                     | ({10{phase_q[5]}} & color_pixel(9, c))
                     | ({10{phase_q[6]}} & color_pixel(10, c));
      for (int s = 0; s < 7; s++) begin
        row_next[4][c] = row_next[4][c] | ({10{phase_q[7+s]}} & mono_pixel(4 + s, c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int c = 0; c < COLUMNS; c++) begin
        for (int r = 0; r < 5; r++) begin
          strip_data[10*(5*c+r) +: 10] <= row_next[r][c];
        end
      end
    end
  end

endmodule
