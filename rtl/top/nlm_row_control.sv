// Row control: the buffer rings of both cameras and the frame rules.
//
// While running a frame, the row control offers the next output row to the
// feeder when both windows and the row's first disparity are there. At a row
// boundary where the color window can never complete, the frame ends; where
// color is fine but mono or disparity has moved on to the next frame (or a
// group of the row ran without its disparity), the frame is abandoned. Either
// way both base rows are released and the control seeks: it releases complete
// rows without a frame flag and drops disparities without tuser until all three
// streams stand at a frame start.
module nlm_row_control #(
  parameter int WINDOW_COLUMNS = 9
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [10:0] stripe,
  input  logic       color_row_start,
  input  logic       color_row_flag,
  input  logic       color_row_done,
  input  logic [9:0] color_row_beats,
  output logic [3:0] color_write_buffer,
  output logic       color_buffer_free,
  input  logic       mono_row_start,
  input  logic       mono_row_flag,
  input  logic       mono_row_done,
  input  logic [9:0] mono_row_beats,
  output logic [3:0] mono_write_buffer,
  output logic       mono_buffer_free,
  input  logic       disp_head_valid,
  input  logic       disp_head_tuser,
  output logic       disp_drop,
  input  logic       boundary,
  input  logic       color_release,
  input  logic       mono_release,
  input  logic       disparity_missing,
  input  logic       row_take,
  output logic       row_ready,
  output logic       row_first,
  output logic [3:0] color_base,
  output logic [3:0] mono_base,
  output logic       frame_abandoned,
  output logic       data_dropped,
  output logic       row_short
);

  logic color_release_all;
  logic color_complete;
  logic color_flag;
  logic color_window_ready;
  logic color_window_broken;
  logic mono_release_all;
  logic mono_complete;
  logic mono_flag;
  logic mono_window_ready;
  logic mono_window_broken;
  logic color_row_short;
  logic mono_row_short;

  logic       seeking_q;
  logic       row_first_q;
  logic       missing_q;
  logic [3:0] mono_dropped_q;

  logic frame_end;
  logic abandon;
  logic seek_color;
  logic seek_mono;
  logic seek_disp;
  logic seek_done;

  nlm_row_ring #(
    .ROW_EXTRA(WINDOW_COLUMNS + 3)
  ) u_color_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .stripe       (stripe),
    .row_start    (color_row_start),
    .row_flag     (color_row_flag),
    .row_done     (color_row_done),
    .row_beats    (color_row_beats),
    .window_take  (row_take),
    .release_base (color_release_all),
    .row_short    (color_row_short),
    .base         (color_base),
    .write_buffer (color_write_buffer),
    .buffer_free  (color_buffer_free),
    .base_complete(color_complete),
    .base_flag    (color_flag),
    .window_ready (color_window_ready),
    .window_broken(color_window_broken)
  );

  nlm_row_ring #(
    .ROW_EXTRA(WINDOW_COLUMNS + 66)
  ) u_mono_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .stripe       (stripe),
    .row_start    (mono_row_start),
    .row_flag     (mono_row_flag),
    .row_done     (mono_row_done),
    .row_beats    (mono_row_beats),
    .window_take  (row_take),
    .release_base (mono_release_all),
    .row_short    (mono_row_short),
    .base         (mono_base),
    .write_buffer (mono_write_buffer),
    .buffer_free  (mono_buffer_free),
    .base_complete(mono_complete),
    .base_flag    (mono_flag),
    .window_ready (mono_window_ready),
    .window_broken(mono_window_broken)
  );

  // row boundary decisions
  always_comb begin
    row_ready = 1'b0;
    frame_end = 1'b0;
    abandon = 1'b0;
    if (!seeking_q & boundary) begin
      if (missing_q) begin
        abandon = 1'b1;
      end else if (color_window_broken) begin
        frame_end = 1'b1;
      end else if (color_window_ready) begin
        if (mono_window_broken) begin
          abandon = 1'b1;
        end else if (mono_window_ready & disp_head_valid) begin
          if (disp_head_tuser != row_first_q) begin
            abandon = 1'b1;
          end else begin
            row_ready = 1'b1;
          end
        end
      end
    end
  end

  // seeking the next frame start
  assign seek_color = seeking_q & color_complete & !color_flag;
  assign seek_mono = seeking_q & mono_complete & !mono_flag;
  assign seek_disp = seeking_q & disp_head_valid & !disp_head_tuser;
  assign seek_done = seeking_q & color_complete & color_flag & mono_complete & mono_flag
                     & disp_head_valid & disp_head_tuser;

  assign color_release_all = color_release | seek_color | frame_end | abandon;
  assign mono_release_all = mono_release | seek_mono | frame_end | abandon;
  assign disp_drop = seek_disp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeking_q <= 1'b1;
      row_first_q <= 1'b1;
      missing_q <= 1'b0;
      mono_dropped_q <= '0;
      frame_abandoned <= 1'b0;
      data_dropped <= 1'b0;
    end else begin
      if (frame_end | abandon) begin
        seeking_q <= 1'b1;
      end else if (seek_done) begin
        seeking_q <= 1'b0;
      end
      if (seek_done) begin
        row_first_q <= 1'b1;
      end else if (row_take) begin
        row_first_q <= 1'b0;
      end
      if (frame_end | abandon) begin
        missing_q <= 1'b0;
      end else if (disparity_missing) begin
        missing_q <= 1'b1;
      end
      if (frame_end | abandon) begin
        mono_dropped_q <= 4'd1;
      end else if (seek_mono & (mono_dropped_q != 4'd15)) begin
        mono_dropped_q <= mono_dropped_q + 4'd1;
      end
      frame_abandoned <= abandon;
      data_dropped <= seek_disp | (seek_mono & (mono_dropped_q == 4'd10));
    end
  end

  assign row_first = row_first_q;
  assign row_short = color_row_short | mono_row_short;

endmodule
