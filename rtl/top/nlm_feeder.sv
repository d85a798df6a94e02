// Feeder: loads the two window caches group by group and broadcasts the strips.
//
// Loads alternate strictly between the cameras: the color cache of a group is
// loaded while the previous group's mono strips go out, and the mono cache while
// the group's color strips go out. A row starts only at a boundary (no row in
// progress, both loaders done reading) when the row control offers one. Before
// the first row of a frame, a waiting commit is taken and the new configuration
// is sent to the tiles once every group of the old frame has left them.
module nlm_feeder #(
  parameter int WINDOW_COLUMNS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic [8:0]   stripe_beats,
  input  logic [3:0]   shift_color,
  input  logic [3:0]   shift_mono,
  input  logic [7:0]   self_weight,
  input  logic [255:0] table_entries,
  input  logic         commit_pending,
  output logic         commit_take,
  output logic         cfg_load_busy,
  input  logic         row_ready,
  input  logic         row_first,
  input  logic [3:0]   color_base,
  input  logic [3:0]   mono_base,
  output logic         boundary,
  output logic         row_take,
  output logic         color_release,
  output logic         mono_release,
  output logic         disparity_missing,
  input  logic         disp_head_valid,
  input  logic         disp_head_tuser,
  input  logic         disp_head_tlast,
  input  logic [5:0]   disp_head_value,
  output logic         disp_pop,
  output logic         disparity_wait,
  output logic         disparity_length_error,
  input  logic [767:0] color_read_data,
  input  logic [767:0] mono_read_data,
  output logic [11:0]  color_read_mask,
  output logic [7:0]   color_read_address,
  output logic [11:0]  mono_read_mask,
  output logic [7:0]   mono_read_address,
  input  logic         groups_idle,
  output logic         group_start,
  output logic         group_first,
  output logic         group_last,
  output logic         group_half,
  output logic         cfg_valid,
  output logic [3:0]   cfg_addr,
  output logic [31:0]  cfg_data,
  output logic         strip_valid,
  output logic         strip_first,
  output logic         strip_mono,
  output logic         strip_last,
  output logic [50*(WINDOW_COLUMNS+11)-1:0] strip_data
);

  localparam int CACHE_BITS = 11 * (WINDOW_COLUMNS + 11) * 10;

  localparam logic [2:0] CFG_IDLE = 3'd0;
  localparam logic [2:0] CFG_DRAIN = 3'd1;
  localparam logic [2:0] CFG_BUSY = 3'd2;
  localparam logic [2:0] CFG_TAKE = 3'd3;
  localparam logic [2:0] CFG_LOAD = 3'd4;

  logic                  color_busy;
  logic                  color_done;
  logic                  color_ready_q;
  logic                  color_taken;
  logic [CACHE_BITS-1:0] color_cache;
  logic                  mono_busy;
  logic                  mono_done;
  logic                  mono_reading;
  logic                  mono_ready_q;
  logic                  mono_taken;
  logic [CACHE_BITS-1:0] mono_cache;

  logic       in_row_q;
  logic       mono_next_q;
  logic       missing_q;
  logic [7:0] group_q;
  logic [7:0] last_group_q;
  logic [7:0] word_q;
  logic [2:0] offset_q;
  logic       tag_first_q;
  logic       tag_last_q;
  logic       tag_half_q;

  logic [2:0] cfg_state_q;
  logic [3:0] cfg_index_q;
  logic       cfg_checked_q;

  logic       color_free;
  logic       mono_free;
  logic       last_group;
  logic       commit_clear;
  logic       color_start;
  logic       mono_start;
  logic       mono_disparity_ok;
  logic       mono_disparity_used;
  logic       mono_disparity_late;
  logic [5:0] disparity;
  logic [6:0] mono_column;
  logic [3:0] mono_word_step;
  logic [2:0] mono_offset;

  // caches
  nlm_feeder_loader #(
    .WINDOW_COLUMNS(WINDOW_COLUMNS),
    .ODD_OFFSETS   (1'b0)
  ) u_color_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (color_start),
    .start_base   (color_base),
    .start_word   (word_q),
    .start_offset (offset_q),
    .start_release(last_group),
    .read_data    (color_read_data),
    .read_mask    (color_read_mask),
    .read_address (color_read_address),
    .reading      (),
    .release_base (color_release),
    .busy         (color_busy),
    .done         (color_done),
    .cache        (color_cache)
  );

  nlm_feeder_loader #(
    .WINDOW_COLUMNS(WINDOW_COLUMNS),
    .ODD_OFFSETS   (1'b1)
  ) u_mono_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (mono_start),
    .start_base   (mono_base),
    .start_word   (word_q + 8'(mono_word_step)),
    .start_offset (mono_offset),
    .start_release(last_group),
    .read_data    (mono_read_data),
    .read_mask    (mono_read_mask),
    .read_address (mono_read_address),
    .reading      (mono_reading),
    .release_base (mono_release),
    .busy         (mono_busy),
    .done         (mono_done),
    .cache        (mono_cache)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_ready_q <= 1'b0;
      mono_ready_q <= 1'b0;
    end else begin
      if (color_done) begin
        color_ready_q <= 1'b1;
      end else if (color_taken) begin
        color_ready_q <= 1'b0;
      end
      if (mono_done) begin
        mono_ready_q <= 1'b1;
      end else if (mono_taken) begin
        mono_ready_q <= 1'b0;
      end
    end
  end

  // A cache is free once its last strip leaves, in that same cycle.
  assign color_free = !color_busy & (!color_ready_q | color_taken);
  assign mono_free = !mono_busy & (!mono_ready_q | mono_taken);

  // row boundary and configuration load
  assign boundary = !in_row_q & !mono_next_q & color_free & !mono_reading & (cfg_state_q == CFG_IDLE);
  assign commit_clear = !row_first | cfg_checked_q | !commit_pending;
  assign row_take = boundary & row_ready & commit_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_state_q <= CFG_IDLE;
      cfg_index_q <= '0;
      cfg_checked_q <= 1'b0;
      cfg_load_busy <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      case (cfg_state_q)
        CFG_IDLE: begin
          if (row_take) begin
            cfg_checked_q <= 1'b0;
          end else if (boundary & row_ready & !commit_clear) begin
            cfg_state_q <= CFG_DRAIN;
          end
        end
        CFG_DRAIN: begin
          if (groups_idle & !color_ready_q & !mono_ready_q & !mono_busy) begin
            cfg_state_q <= CFG_BUSY;
            cfg_load_busy <= 1'b1;
          end
        end
        CFG_BUSY: begin
          if (commit_pending) begin
            cfg_state_q <= CFG_TAKE;
          end else begin
            cfg_state_q <= CFG_IDLE;
            cfg_checked_q <= 1'b1;
            cfg_load_busy <= 1'b0;
          end
        end
        CFG_TAKE: begin
          cfg_state_q <= CFG_LOAD;
          cfg_index_q <= '0;
        end
        default: begin
          cfg_valid <= 1'b1;
          cfg_index_q <= cfg_index_q + 4'd1;
          if (cfg_index_q == 4'd8) begin
            cfg_state_q <= CFG_IDLE;
            cfg_checked_q <= 1'b1;
            cfg_load_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  assign commit_take = cfg_state_q == CFG_TAKE;

  always_ff @(posedge clk) begin
    if (cfg_state_q == CFG_LOAD) begin
      cfg_addr <= cfg_index_q;
      cfg_data <= cfg_index_q == 4'd8 ? {16'd0, self_weight, shift_mono, shift_color} : table_entries[32*cfg_index_q[2:0] +: 32];
    end
  end

  // group sequence
  always_ff @(posedge clk) begin
    last_group_q <= 8'((10'(stripe_beats) + 10'd1) >> 1) - 8'd1;
  end

  assign last_group = group_q == last_group_q;

  assign color_start = row_take | (in_row_q & !mono_next_q & color_free);

  always_comb begin
    mono_disparity_ok = 1'b0;
    mono_disparity_used = 1'b0;
    mono_disparity_late = 1'b0;
    if (group_q == 8'd0) begin
      mono_disparity_ok = 1'b1;
      mono_disparity_used = 1'b1;
    end else if (missing_q) begin
      mono_disparity_ok = 1'b1;
    end else if (disp_head_valid) begin
      mono_disparity_ok = 1'b1;
      mono_disparity_used = !disp_head_tuser;
      mono_disparity_late = disp_head_tuser;
    end
  end

  assign mono_start = in_row_q & mono_next_q & mono_free & mono_disparity_ok;
  assign disparity_missing = mono_start & mono_disparity_late;
  assign disp_pop = mono_start & mono_disparity_used;
  assign disparity_wait = in_row_q & mono_next_q & !mono_disparity_ok;
  assign disparity = mono_disparity_used ? disp_head_value : 6'd0;

  // tlast must mark the last group of the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disparity_length_error <= 1'b0;
    end else begin
      disparity_length_error <= disp_pop & (disp_head_tlast != last_group);
    end
  end
  assign mono_column = 7'(offset_q) + 7'(disparity);
  assign mono_word_step = 4'(mono_column / 7'd6);
  assign mono_offset = 3'(mono_column % 7'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_row_q <= 1'b0;
      mono_next_q <= 1'b0;
      missing_q <= 1'b0;
      group_q <= '0;
      word_q <= '0;
      offset_q <= '0;
    end else begin
      if (row_take) begin
        in_row_q <= 1'b1;
      end
      if (color_start) begin
        mono_next_q <= 1'b1;
      end
      if (mono_start) begin
        mono_next_q <= 1'b0;
        if (disparity_missing) begin
          missing_q <= 1'b1;
        end
        if (last_group) begin
          in_row_q <= 1'b0;
          missing_q <= 1'b0;
          group_q <= '0;
          word_q <= '0;
          offset_q <= '0;
        end else begin
          group_q <= group_q + 8'd1;
          if (offset_q >= 3'd4) begin
            word_q <= word_q + 8'd2;
            offset_q <= offset_q - 3'd4;
          end else begin
            word_q <= word_q + 8'd1;
            offset_q <= offset_q + 3'd2;
          end
        end
      end
    end
  end

  // group tags ride with the color cache
  always_ff @(posedge clk) begin
    if (color_start) begin
      tag_first_q <= row_take ? row_first : 1'b0;
      tag_last_q <= last_group;
      tag_half_q <= last_group & stripe_beats[0];
    end
  end

  assign group_first = tag_first_q;
  assign group_last = tag_last_q;
  assign group_half = tag_half_q;

  // strips
  nlm_feeder_strip #(
    .WINDOW_COLUMNS(WINDOW_COLUMNS)
  ) u_strip (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (hold),
    .color_ready(color_ready_q),
    .mono_ready (mono_ready_q),
    .color_cache(color_cache),
    .mono_cache (mono_cache),
    .color_taken(color_taken),
    .mono_taken (mono_taken),
    .group_start(group_start),
    .strip_valid(strip_valid),
    .strip_first(strip_first),
    .strip_mono (strip_mono),
    .strip_last (strip_last),
    .strip_data (strip_data)
  );

endmodule
