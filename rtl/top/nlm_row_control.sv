// Row control: the buffer rings of both cameras and the frame rules.
//
// While running a frame, the row control offers the next output row to the
// feeder when both windows and the row's first disparity are there. At a row
// boundary where the color window can never complete, the frame ends; where
// color is fine but mono or disparity has moved on to the next frame (or a
// group of the row ran without its disparity), the frame is abandoned. Either
// way both base rows are released and the control seeks: it releases complete
// rows without a frame flag and drops disparities without tuser until all three
// streams stand at a frame start. The control counts how far the color rows run
// ahead of the mono rows since the two last started a frame together or since
// reset, and a frame start that the other camera has passed by more than a few
// rows is taken as stray and dropped with its frame. The writers are held so
// that neither camera starts more than one row ahead of the other. The start
// gate places the disparity starts, and the row control tells it when color
// needs one and when the next one is owed by a dropped frame.
module nlm_row_control #(
  parameter int WINDOW_COLUMNS = 9
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [10:0] stripe,
  input  logic       color_row_start,
  input  logic       color_row_flag,
  input  logic       color_row_done,
  input  logic       color_row_split,
  input  logic [9:0] color_row_beats,
  output logic [3:0] color_write_buffer,
  output logic       color_buffer_free,
  output logic [3:0] color_rows_held,
  input  logic       mono_row_start,
  input  logic       mono_row_flag,
  input  logic       mono_row_done,
  input  logic       mono_row_split,
  input  logic [9:0] mono_row_beats,
  output logic [3:0] mono_write_buffer,
  output logic       mono_buffer_free,
  output logic [3:0] mono_rows_held,
  input  logic       disp_head_valid,
  input  logic       disp_head_tuser,
  input  logic       disp_tuser_queued,
  output logic       disp_drop,
  input  logic       disparity_wait,
  input  logic       reset_start_owed,
  output logic       start_needed,
  output logic       start_owed,
  output logic       disparity_wanted,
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

  localparam logic signed [5:0] START_SLACK = 6'sd4;
  localparam logic signed [5:0] WRITE_LEAD_LIMIT = 6'sd1;

  logic color_release_all;
  logic color_complete;
  logic color_started;
  logic color_flag;
  logic color_split;
  logic color_window_ready;
  logic color_window_broken;
  logic mono_release_all;
  logic mono_complete;
  logic mono_started;
  logic mono_flag;
  logic mono_split;
  logic mono_window_ready;
  logic mono_window_broken;
  logic color_row_short;
  logic mono_row_short;
  logic color_ring_free;
  logic mono_ring_free;
  logic color_flag_held;

  logic       seeking_q;
  logic       row_first_q;
  logic       missing_q;
  logic [3:0] mono_dropped_q;
  logic [1:0] strays_q;
  logic       color_strayed_q;
  logic       mono_strayed_q;
  logic [1:0] stray_owed_q;
  logic       stray_owed;
  logic [1:0] owed_new;
  logic [2:0] owed_sum;
  logic       strays_left;
  logic signed [5:0] lead_q;
  logic       start_unused_q;
  logic       start_long_q;
  logic signed [5:0] write_lead_q;
  logic signed [5:0] write_lead_synced;
  logic       first_pairing_q;

  logic frame_end;
  logic abandon;
  logic seek_color;
  logic seek_mono;
  logic seek_disp;
  logic seek_done;
  logic color_passed;
  logic mono_passed;
  logic stray_color;
  logic stray_mono;
  logic disp_owed;
  logic disp_owed_drop;
  logic stray_owed_drop;
  logic starts_apart;
  logic color_counted;
  logic mono_counted;
  logic starts_met;
  logic starts_pair;
  logic color_write_held;
  logic mono_write_held;

  nlm_row_ring #(
    .ROW_EXTRA(WINDOW_COLUMNS + 3)
  ) u_color_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .stripe       (stripe),
    .row_start    (color_row_start),
    .row_flag     (color_row_flag),
    .row_done     (color_row_done),
    .row_split    (color_row_split),
    .row_beats    (color_row_beats),
    .window_take  (row_take),
    .release_base (color_release_all),
    .row_short    (color_row_short),
    .base         (color_base),
    .write_buffer (color_write_buffer),
    .buffer_free  (color_ring_free),
    .base_complete(color_complete),
    .base_started (color_started),
    .base_flag    (color_flag),
    .base_split   (color_split),
    .window_ready (color_window_ready),
    .window_broken(color_window_broken),
    .rows_held    (color_rows_held),
    .flag_held    (color_flag_held)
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
    .row_split    (mono_row_split),
    .row_beats    (mono_row_beats),
    .window_take  (row_take),
    .release_base (mono_release_all),
    .row_short    (mono_row_short),
    .base         (mono_base),
    .write_buffer (mono_write_buffer),
    .buffer_free  (mono_ring_free),
    .base_complete(mono_complete),
    .base_started (mono_started),
    .base_flag    (mono_flag),
    .base_split   (mono_split),
    .window_ready (mono_window_ready),
    .window_broken(mono_window_broken),
    .rows_held    (mono_rows_held),
    .flag_held    ()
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

  // Frame starts of the two cameras pair when they lie at most START_SLACK rows
  // apart, counted from the rows released since the last pairing or reset. A
  // camera that has gone further past the other's frame start without one of
  // its own shows that start to be stray, and that frame is dropped up to its
  // next flagged row. The writer holds keep the count within the rows that
  // both rings hold and the slack of a stray start, so 6 bits are enough.
  assign color_passed = color_started & (color_flag ? (lead_q > START_SLACK) : (lead_q >= START_SLACK));
  assign mono_passed = mono_started & (mono_flag ? (lead_q < -START_SLACK) : (lead_q <= -START_SLACK));
  // After two stray drops in one seek the next frame starts pair whatever their distance, so the count
  // stops. Frames whose lengths differ by more than START_SLACK rows keep the count apart, and would else
  // be dropped for ever.
  assign strays_left = strays_q != 2'd2;
  assign stray_color = seeking_q & strays_left & color_complete & color_flag & mono_passed;
  assign stray_mono = seeking_q & strays_left & mono_complete & mono_flag & color_passed;
  assign starts_apart = strays_left & ((lead_q > START_SLACK) | (lead_q < -START_SLACK));

  // A frame that ends before its first row leaves its disparity start at the
  // head. With 11 rows or more on either camera the frame had disparities of its
  // own, so that byte goes with the rest of them.
  // A frame whose starts are stray on both cameras owns the next disparity
  // frame, which goes after that byte.
  assign disp_owed = start_unused_q & (start_long_q | (mono_dropped_q >= 4'd11));
  assign disp_owed_drop = seeking_q & disp_owed & disp_head_valid & disp_head_tuser;
  assign stray_owed = stray_owed_q != 2'd0;
  assign stray_owed_drop = seeking_q & !disp_owed & stray_owed & disp_head_valid & disp_head_tuser;

  assign starts_met = seeking_q & color_complete & color_flag & mono_complete & mono_flag & !starts_apart;
  assign starts_pair = starts_met & disp_head_valid & disp_head_tuser & !disp_owed & !stray_owed;

  assign seek_done = starts_pair;

  assign color_release_all = color_release | seek_color | stray_color | frame_end | abandon;
  assign mono_release_all = mono_release | seek_mono | stray_mono | frame_end | abandon;
  assign disp_drop = seek_disp | disp_owed_drop | stray_owed_drop;

  // A row split by a mid-row tuser and the flagged row after it are one input
  // row, so only the flagged part counts in the lead. Counting the split part
  // too would make the other camera seem one row nearer, and a stray frame of
  // five rows would pair.
  assign color_counted = color_release_all & !color_split;
  assign mono_counted = mono_release_all & !mono_split;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strays_q <= 2'd0;
      color_strayed_q <= 1'b0;
      mono_strayed_q <= 1'b0;
      stray_owed_q <= 2'd0;
      lead_q <= '0;
      start_unused_q <= 1'b0;
      start_long_q <= 1'b0;
    end else begin
      if (seek_done) begin
        strays_q <= 2'd0;
      end else if (stray_color | stray_mono) begin
        strays_q <= strays_q + 2'd1;
      end
      if (seek_done) begin
        color_strayed_q <= 1'b0;
        mono_strayed_q <= 1'b0;
      end else begin
        color_strayed_q <= color_strayed_q | stray_color;
        mono_strayed_q <= mono_strayed_q | stray_mono;
      end
      // Before the first pairing after a reset, a stray color start means that mono had begun the
      // next frame before the reset. Color's frame then owns the disparity start that it would couple.
      stray_owed_q <= owed_sum > 3'd3 ? 2'd3 : 2'(owed_sum);

      if (seek_done) begin
        lead_q <= '0;
      end else if (strays_left & color_counted & !mono_counted) begin
        lead_q <= lead_q + 6'sd1;
      end else if (strays_left & mono_counted & !color_counted) begin
        lead_q <= lead_q - 6'sd1;
      end
      if ((frame_end | abandon) & row_first_q) begin
        start_unused_q <= 1'b1;
        start_long_q <= abandon;
      end else if (seek_done | disp_owed_drop) begin
        start_unused_q <= 1'b0;
      end
    end
  end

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
      frame_abandoned <= abandon | stray_color | stray_mono;
      data_dropped <= disp_drop | (seek_mono & (mono_dropped_q == 4'd10));
    end
  end

  // writer holds
  // A camera that has started one row more than the other waits for it, unless the other's ring is
  // full, which happens only while the other holds a frame start that this camera has yet to reach.
  assign color_write_held = (write_lead_q >= WRITE_LEAD_LIMIT) & mono_ring_free;
  assign mono_write_held = (write_lead_q <= -WRITE_LEAD_LIMIT) & color_ring_free;
  assign color_buffer_free = color_ring_free & !color_write_held;
  assign mono_buffer_free = mono_ring_free & !mono_write_held;

  // The lead restarts from the rows that each ring holds of the new frame once both cameras stand
  // at starts that pair. The disparity start comes only with color's row 10, and a lead kept from
  // cameras of unequal length before would hold color short of that row in a frame of 11 rows.
  assign write_lead_synced = 6'(color_rows_held) + 6'(color_row_start) - 6'(mono_rows_held) - 6'(mono_row_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_lead_q <= '0;
    end else if (starts_met) begin
      write_lead_q <= write_lead_synced;
    end else if (color_row_start & !mono_row_start & (write_lead_q != 6'sd31)) begin
      write_lead_q <= write_lead_q + 6'sd1;
    end else if (mono_row_start & !color_row_start & (write_lead_q != -6'sd31)) begin
      write_lead_q <= write_lead_q - 6'sd1;
    end
  end

  // disparity starts
  // Color needs a disparity start while seeking with a frame start of its own in the ring and none
  // queued that is not owed. A row that waits for its bytes while running wants the next byte,
  // whatever it is.
  assign start_owed = disp_owed | stray_owed;
  assign owed_new = 2'((stray_color & mono_strayed_q) | (stray_mono & color_strayed_q) | (stray_color & first_pairing_q))
                    + 2'(reset_start_owed);
  assign owed_sum = 3'(stray_owed_q) + 3'(owed_new) - 3'(stray_owed_drop);
  assign start_needed = seeking_q & color_flag_held & !(disp_tuser_queued & !start_owed);
  assign disparity_wanted = !seeking_q & !disp_head_valid
                            & ((boundary & !missing_q & color_window_ready & mono_window_ready) | disparity_wait);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pairing_q <= 1'b1;
    end else if (seek_done) begin
      first_pairing_q <= 1'b0;
    end
  end

  assign row_first = row_first_q;
  assign row_short = color_row_short | mono_row_short;

endmodule
