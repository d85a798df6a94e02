// Frame start gate of the color and disparity ports.
//
// The disparity port takes a frame's tuser byte only in the same cycle as the
// color beat that completes row 10 of color's frame, and it completes its row j
// only once color has completed row j + 10. Whatever cycle a clk reset falls in,
// color then has more rows left in its frame than the disparity stream exactly
// when the disparity stream has not yet begun color's frame. After a reset both
// ports therefore drop their rows in pairs, a color row ending in the same cycle
// as a disparity row, and the stream that runs out of rows first tells which
// disparity start belongs to color's next frame.
module nlm_start_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic color_valid,
  input  logic color_first,
  input  logic color_last,
  input  logic color_transfer,
  input  logic color_ready,
  input  logic color_room,
  input  logic color_beat_valid,
  input  logic color_beat_first,
  input  logic color_beat_last,
  output logic color_peek,
  output logic color_allow_first,
  output logic color_allow_last,
  input  logic disp_valid,
  input  logic disp_first,
  input  logic disp_last,
  input  logic disp_transfer,
  input  logic disp_ready,
  input  logic disp_room,
  input  logic disp_beat_valid,
  input  logic disp_beat_first,
  input  logic disp_beat_last,
  input  logic disp_first_queued,
  input  logic disp_empty,
  output logic disp_allow_first,
  output logic disp_allow_last,
  input  logic start_needed,
  input  logic start_owed,
  input  logic disparity_wanted,
  output logic reset_start_owed
);

  localparam logic [3:0] START_ROW = 4'd10;
  localparam logic [3:0] OWED_TAKE_ROWS = 4'd10;
  localparam logic signed [5:0] WINDOW_LAG = 6'sd11;

  logic       resetting_q;
  logic       behind_q;
  logic       dropping_q;
  logic       paced_q;
  logic [3:0] reset_rows_q;
  logic       pass_q;
  logic       couple_q;
  logic       coupled_q;
  logic       color_ahead_q;
  logic [3:0] color_rows_q;
  logic [9:0] color_beats_q;
  logic [9:0] color_length_q;
  logic signed [5:0] lag_q;

  logic color_first_q;
  logic color_row_q;
  logic color_last_q;
  logic disp_first_q;
  logic disp_last_q;
  logic color_shows_first;
  logic color_shows_row;
  logic color_shows_last;
  logic disp_shows_first;
  logic disp_shows_last;
  logic paired_rows;
  logic couple;
  logic free_start;
  logic color_first_taken;
  logic color_last_taken;
  logic color_first_in;
  logic color_last_in;
  logic disp_first_in;
  logic disp_last_in;
  logic signed [5:0] lag_now;
  logic start_row;
  logic last_stay;
  logic last_after_beat;
  logic last_after_row;
  logic peek_at_start;
  logic take_point;
  logic owed_couple;

  // beats on the ports
  // Each port's beat is seen one cycle before the other port acts on it, which keeps the port
  // bits of one stream away from the tready of the other. A beat that was there and that is not
  // taken in this cycle (tready low) is still there in the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_first_q <= 1'b0;
      color_row_q <= 1'b0;
      color_last_q <= 1'b0;
      disp_first_q <= 1'b0;
      disp_last_q <= 1'b0;
    end else begin
      color_first_q <= color_valid & !color_transfer & color_first;
      color_row_q <= color_valid & !color_transfer & !color_first;
      color_last_q <= color_valid & !color_transfer & !color_first & color_last;
      disp_first_q <= disp_valid & !disp_transfer & disp_first;
      disp_last_q <= disp_valid & !disp_transfer & !disp_first & disp_last;
    end
  end

  assign color_shows_first = color_first_q & !color_ready;
  assign color_shows_row = color_row_q & !color_ready;
  assign color_shows_last = color_last_q & !color_ready;
  assign disp_shows_first = disp_first_q & !disp_ready;
  assign disp_shows_last = disp_last_q & !disp_ready;

  assign color_first_taken = color_transfer & color_first;
  assign color_last_taken = color_transfer & !color_first & color_last;

  // Beats that transferred in the cycle before, as the input registers hold them. State that only
  // the gate's own decisions read follows these, so that no port bit reaches it.
  assign color_first_in = color_beat_valid & color_beat_first;
  assign color_last_in = color_beat_valid & !color_beat_first & color_beat_last;
  assign disp_first_in = disp_beat_valid & disp_beat_first;
  assign disp_last_in = disp_beat_valid & !disp_beat_first & disp_beat_last;

  // after a reset
  // Both ports are peeked beat by beat. A color row and a disparity row end only together, so
  // the rows that each has left keep their difference until one stream shows a tuser. When the
  // disparity stream runs out first, its next frame is the one that color is dropping, and it is
  // taken as owed, early as below or else once color shows its own tuser.
  assign paired_rows = !behind_q & color_shows_last & disp_shows_last & color_room & disp_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resetting_q <= 1'b1;
      behind_q <= 1'b0;
      dropping_q <= 1'b0;
      paced_q <= 1'b0;
      reset_rows_q <= '0;
    end else if (resetting_q) begin
      if (color_first_in) begin
        resetting_q <= 1'b0;
        behind_q <= 1'b0;
        dropping_q <= 1'b0;
        paced_q <= 1'b0;
      end else begin
        if (disp_shows_first & color_shows_row) begin
          behind_q <= 1'b1;
        end
        if (disp_first_in) begin
          dropping_q <= 1'b1;
        end
        if (owed_couple) begin
          paced_q <= 1'b1;
        end
        if (color_last_in & (reset_rows_q != 4'd15)) begin
          reset_rows_q <= reset_rows_q + 4'd1;
        end
      end
    end
  end

  // owed start taken early
  // Color completed at most ten rows of its frame before the reset, since the disparity stream had
  // not begun it. So once color has completed eleven rows since the reset, it has completed row 10,
  // and the owed start can go in as a running frame's does: with color's beat that completes a row,
  // and its rows paced by the lag from there. Taking it with that beat leaves no cycle in which
  // color may have ended its frame without the owed start.
  assign take_point = behind_q & !dropping_q & (reset_rows_q >= OWED_TAKE_ROWS);
  assign owed_couple = resetting_q & take_point & color_shows_last & color_room & disp_shows_first
                       & disp_room & !disp_first_queued;

  assign reset_start_owed = resetting_q & disp_first_in;

  // color row count
  // The color beat that completes row 10 must be seen on the port before it is taken. Its place is
  // taken from the length of the row before, and the choice is made for each outcome of this
  // cycle's transfer beforehand, so that the port's bits reach only the last gates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_rows_q <= 4'd15;
      color_beats_q <= '0;
      color_length_q <= '0;
    end else if (color_transfer) begin
      if (color_first) begin
        color_rows_q <= 4'(color_last);
        color_beats_q <= 10'(!color_last);
      end else if (color_last) begin
        if (color_rows_q != 4'd15) begin
          color_rows_q <= color_rows_q + 4'd1;
        end
        color_beats_q <= '0;
        color_length_q <= color_beats_q + 10'd1;
      end else begin
        color_beats_q <= color_beats_q + 10'd1;
      end
    end
  end

  assign last_stay = (color_rows_q == START_ROW) & (11'(color_beats_q) + 11'd1 >= 11'(color_length_q));
  assign last_after_beat = (color_rows_q == START_ROW) & (11'(color_beats_q) + 11'd2 >= 11'(color_length_q));
  assign last_after_row = (color_rows_q == START_ROW - 4'd1) & (color_beats_q == '0);
  assign peek_at_start = !color_transfer ? last_stay
                       : color_first ? 1'b0
                       : color_last ? last_after_row
                       : last_after_beat;
  assign start_row = color_rows_q == START_ROW;

  assign color_peek = resetting_q | (start_needed & peek_at_start);

  // starts
  // An owed start, a frame whose row 10 went by without one, and a row that waits for bytes while
  // the port holds a tuser after an empty FIFO take the disparity start alone.
  assign free_start = start_owed | pass_q | (disparity_wanted & disp_empty);
  assign couple = !resetting_q & start_needed & last_stay & color_shows_last & color_room
                  & disp_shows_first & disp_room & !disp_first_queued & !free_start;

  // A coupling chosen in one cycle transfers on both ports in the next, and its beats reach the
  // input registers one cycle later still.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      couple_q <= 1'b0;
      coupled_q <= 1'b0;
      pass_q <= 1'b0;
    end else begin
      couple_q <= couple | owed_couple;
      coupled_q <= couple_q;
      if (disp_first_in) begin
        pass_q <= 1'b0;
      end else if (!resetting_q & start_needed & ((color_last_taken & start_row & !couple_q)
                                                  | (color_first_taken & (color_rows_q <= START_ROW)))) begin
        pass_q <= 1'b1;
      end
    end
  end

  // disparity rows behind color
  // The lag is color's completed rows less the disparity stream's in the disparity stream's frame.
  // A disparity row end still in the input register is taken off before the lag is compared. A
  // running row that waits for bytes with the FIFO empty takes them whatever the lag: this happens
  // only when the active stripe width is wider than the stream's, before a COMMIT after a reset,
  // and the row would else wait for color rows that its own buffers keep out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_ahead_q <= 1'b0;
      lag_q <= '0;
    end else if (disp_first_in & (coupled_q | (!start_owed & !resetting_q))) begin
      color_ahead_q <= color_first_in;
      lag_q <= coupled_q ? WINDOW_LAG - 6'(disp_beat_last)
                         : 6'(color_rows_q) - 6'(disp_beat_last);
    end else begin
      if (color_first_in) begin
        color_ahead_q <= 1'b1;
      end
      if (color_last_in & !disp_last_in & (lag_q != 6'sd31)) begin
        lag_q <= lag_q + 6'sd1;
      end else if (disp_last_in & !color_last_in & (lag_q != -6'sd32)) begin
        lag_q <= lag_q - 6'sd1;
      end
    end
  end

  assign lag_now = lag_q - 6'(disp_last_in);

  // port permissions
  // While color waits at row 10 for a start, any disparity row still open belongs to a frame that
  // color has left, such as the rows of a disparity frame whose color frame ended before row 10.
  // Those rows go freely, because the start that color waits for is queued behind them.
  always_comb begin
    if (resetting_q) begin
      color_allow_first = disp_shows_first & (!behind_q | dropping_q);
      color_allow_last = paired_rows | (behind_q & !take_point) | owed_couple;
      disp_allow_first = (behind_q & !dropping_q & color_shows_first & disp_room) | owed_couple;
      disp_allow_last = paired_rows | color_shows_first | (dropping_q & (!paced_q | (lag_now >= WINDOW_LAG)));
    end else begin
      color_allow_first = 1'b1;
      color_allow_last = couple | !start_row | !start_needed;
      disp_allow_first = free_start | couple;
      disp_allow_last = color_ahead_q | (lag_now >= WINDOW_LAG) | (disparity_wanted & disp_empty)
                        | (start_needed & start_row);
    end
  end

endmodule
