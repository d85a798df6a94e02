// Line-buffer writer of one camera: packs 4-pixel beats into 6-pixel words.
//
// Three beats make two words, so the writer keeps 0, 4 or 2 pixels between
// beats. A row ends on tlast or on a tuser beat in the middle of a row; in the
// second case the tuser beat stays at the head and starts the next row, and the
// row is reported as split. A row starts only when the row control has a free
// buffer, and words past 255 are dropped with a status pulse. The row's beat
// count goes to the row control, which checks it once the row is used, against
// that frame's stripe width.
module nlm_row_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [41:0] head_data,
  output logic        head_pop,
  input  logic        buffer_free,
  input  logic [3:0]  buffer,
  output logic        row_start,
  output logic        row_flag,
  output logic        row_done,
  output logic        row_split,
  output logic [9:0]  row_beats,
  output logic        write_enable,
  output logic [3:0]  write_buffer,
  output logic [7:0]  write_address,
  output logic [59:0] write_data,
  output logic        row_cut
);

  localparam logic [1:0] HELD_NONE = 2'd0;
  localparam logic [1:0] HELD_FOUR = 2'd1;
  localparam logic [1:0] HELD_TWO = 2'd2;

  logic [39:0] beat_pixels;
  logic        beat_tuser;
  logic        beat_tlast;

  logic        row_active_q;
  logic [1:0]  held_q;
  logic [39:0] held_pixels_q;
  logic [8:0]  word_count_q;
  logic [9:0]  beat_count_q;
  logic        flush_q;
  logic        cut_seen_q;

  logic        take;
  logic        end_row;
  logic        emit;
  logic [59:0] emit_data;
  logic [1:0]  held_now;
  logic [1:0]  held_next;
  logic [39:0] held_pixels_next;
  logic        flush_next;
  logic [8:0]  word_count_now;
  logic [9:0]  beat_count_now;
  logic [9:0]  beat_count_next;
  logic        emit_dropped;

  assign beat_pixels = head_data[39:0];
  assign beat_tuser = head_data[40];
  assign beat_tlast = head_data[41];

  // packing
  always_comb begin
    take = 1'b0;
    end_row = 1'b0;
    row_split = 1'b0;
    emit = 1'b0;
    emit_data = '0;
    row_start = 1'b0;
    held_now = row_active_q ? held_q : HELD_NONE;
    held_next = held_q;
    held_pixels_next = held_pixels_q;
    flush_next = 1'b0;
    word_count_now = row_active_q ? word_count_q : 9'd0;
    beat_count_now = row_active_q ? beat_count_q : 10'd0;
    beat_count_next = beat_count_now;

    if (flush_q) begin
      emit = 1'b1;
      emit_data = {40'd0, held_pixels_q[19:0]};
      end_row = 1'b1;
    end else if (head_valid & row_active_q & beat_tuser) begin
      emit = held_q != HELD_NONE;
      emit_data = held_q == HELD_TWO ? {40'd0, held_pixels_q[19:0]} : {20'd0, held_pixels_q};
      end_row = 1'b1;
      row_split = 1'b1;
    end else if (head_valid & (row_active_q | buffer_free)) begin
      take = 1'b1;
      row_start = !row_active_q;
      if (beat_count_now != 10'h3FF) begin
        beat_count_next = beat_count_now + 10'd1;
      end
      case (held_now)
        HELD_FOUR: begin
          emit = 1'b1;
          emit_data = {beat_pixels[19:0], held_pixels_q};
          held_pixels_next = {20'd0, beat_pixels[39:20]};
          held_next = HELD_TWO;
          flush_next = beat_tlast;
        end
        HELD_TWO: begin
          emit = 1'b1;
          emit_data = {beat_pixels, held_pixels_q[19:0]};
          held_next = HELD_NONE;
          end_row = beat_tlast;
        end
        default: begin
          emit = beat_tlast;
          emit_data = {20'd0, beat_pixels};
          held_pixels_next = beat_pixels;
          held_next = HELD_FOUR;
          end_row = beat_tlast;
        end
      endcase
    end
  end

  assign head_pop = take;
  assign row_flag = beat_tuser;
  assign row_done = end_row;
  assign row_beats = beat_count_next;
  assign emit_dropped = emit & word_count_now[8];

  // row state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active_q <= 1'b0;
      flush_q <= 1'b0;
      held_q <= HELD_NONE;
      word_count_q <= '0;
      beat_count_q <= '0;
      cut_seen_q <= 1'b0;
    end else begin
      flush_q <= flush_next;
      if (end_row) begin
        row_active_q <= 1'b0;
        held_q <= HELD_NONE;
      end else if (take) begin
        row_active_q <= 1'b1;
        held_q <= held_next;
      end
      if (take) begin
        beat_count_q <= beat_count_next;
      end
      if (emit & !word_count_now[8]) begin
        word_count_q <= word_count_now + 9'd1;
      end else if (row_start) begin
        word_count_q <= 9'd0;
      end
      if (end_row) begin
        cut_seen_q <= 1'b0;
      end else if (emit_dropped) begin
        cut_seen_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_pixels_q <= held_pixels_next;
    end
  end

  // line-buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= emit & !word_count_now[8];
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      write_buffer <= buffer;
      write_address <= word_count_now[7:0];
      write_data <= emit_data;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_cut <= 1'b0;
    end else begin
      row_cut <= emit_dropped & !cut_seen_q;
    end
  end

endmodule
