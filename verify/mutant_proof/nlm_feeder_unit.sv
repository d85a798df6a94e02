// Registers, feeder, row control, row writers and disparity input of the top, as one unit for the proofs
module nlm_feeder_unit #(
  parameter int WINDOW_COLUMNS = 9
) (
  input  logic         clk,
  input  logic         rst_early_n,
  input  logic         rst_main_n,
  input  logic         hold,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_addr,
  input  logic [31:0]  access_wdata,
  input  logic         groups_idle,
  input  logic         color_head_valid,
  input  logic [41:0]  color_head_data,
  input  logic         mono_head_valid,
  input  logic [41:0]  mono_head_data,
  input  logic [7:0]   disp_tdata,
  input  logic         disp_tvalid,
  input  logic         disp_tuser,
  input  logic         disp_tlast,
  input  logic [767:0] color_read_data,
  input  logic [767:0] mono_read_data,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         disp_tready,
  output logic         color_head_pop,
  output logic         mono_head_pop,
  output logic         color_write_enable,
  output logic [3:0]   color_write_target,
  output logic [7:0]   color_write_address,
  output logic [59:0]  color_write_data,
  output logic         mono_write_enable,
  output logic [3:0]   mono_write_target,
  output logic [7:0]   mono_write_address,
  output logic [59:0]  mono_write_data,
  output logic [11:0]  color_read_mask,
  output logic [7:0]   color_read_address,
  output logic [11:0]  mono_read_mask,
  output logic [7:0]   mono_read_address,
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

  logic         commit_take;
  logic         cfg_load_busy;
  logic         commit_pending;
  logic [5:0]   status_set;
  logic [10:0]  stripe;
  logic [3:0]   shift_color;
  logic [3:0]   shift_mono;
  logic [7:0]   self_weight;
  logic [255:0] table_entries;
  logic         frame_abandoned;
  logic         data_dropped;
  logic         row_short;
  logic         disp_length_error;
  logic         color_row_cut;
  logic         mono_row_cut;

  logic       disp_head_valid;
  logic       disp_head_tuser;
  logic       disp_head_tlast;
  logic [5:0] disp_head_value;
  logic       disp_pop;
  logic       disp_drop;
  logic       color_row_start;
  logic       color_row_flag;
  logic       color_row_done;
  logic       color_row_split;
  logic [9:0] color_row_beats;
  logic [3:0] color_write_buffer;
  logic       color_buffer_free;
  logic       mono_row_start;
  logic       mono_row_flag;
  logic       mono_row_done;
  logic       mono_row_split;
  logic [9:0] mono_row_beats;
  logic [3:0] mono_write_buffer;
  logic       mono_buffer_free;
  logic       row_ready;
  logic       row_first;
  logic       row_take;
  logic       boundary;
  logic [3:0] color_base;
  logic [3:0] mono_base;
  logic       color_release;
  logic       mono_release;
  logic       disparity_missing;

  nlm_registers u_registers (
    .clk               (clk),
    .rst_n             (rst_main_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .commit_take       (commit_take),
    .cfg_load_busy     (cfg_load_busy),
    .status_set        (status_set),
    .commit_pending    (commit_pending),
    .active_stripe     (stripe),
    .active_shift_color(shift_color),
    .active_shift_mono (shift_mono),
    .active_self_weight(self_weight),
    .active_table      (table_entries)
  );

  assign status_set = {row_short, data_dropped, disp_length_error,
                       mono_row_cut, color_row_cut, frame_abandoned};

  nlm_disparity_input u_disparity_input (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .rst_main_n  (rst_main_n),
    .disp_tdata  (disp_tdata),
    .disp_tvalid (disp_tvalid),
    .disp_tuser  (disp_tuser),
    .disp_tlast  (disp_tlast),
    .disp_tready (disp_tready),
    .head_valid  (disp_head_valid),
    .head_tuser  (disp_head_tuser),
    .head_tlast  (disp_head_tlast),
    .head_value  (disp_head_value),
    .head_pop    (disp_pop | disp_drop)
  );

  nlm_row_writer u_color_writer (
    .clk          (clk),
    .rst_n        (rst_main_n),
    .head_valid   (color_head_valid),
    .head_data    (color_head_data),
    .head_pop     (color_head_pop),
    .buffer_free  (color_buffer_free),
    .buffer       (color_write_buffer),
    .row_start    (color_row_start),
    .row_flag     (color_row_flag),
    .row_done     (color_row_done),
    .row_split    (color_row_split),
    .row_beats    (color_row_beats),
    .write_enable (color_write_enable),
    .write_buffer (color_write_target),
    .write_address(color_write_address),
    .write_data   (color_write_data),
    .row_cut      (color_row_cut)
  );

  nlm_row_writer u_mono_writer (
    .clk          (clk),
    .rst_n        (rst_main_n),
    .head_valid   (mono_head_valid),
    .head_data    (mono_head_data),
    .head_pop     (mono_head_pop),
    .buffer_free  (mono_buffer_free),
    .buffer       (mono_write_buffer),
    .row_start    (mono_row_start),
    .row_flag     (mono_row_flag),
    .row_done     (mono_row_done),
    .row_split    (mono_row_split),
    .row_beats    (mono_row_beats),
    .write_enable (mono_write_enable),
    .write_buffer (mono_write_target),
    .write_address(mono_write_address),
    .write_data   (mono_write_data),
    .row_cut      (mono_row_cut)
  );

  nlm_row_control #(
    .WINDOW_COLUMNS(WINDOW_COLUMNS)
  ) u_row_control (
    .clk               (clk),
    .rst_n             (rst_main_n),
    .stripe            (stripe),
    .color_row_start   (color_row_start),
    .color_row_flag    (color_row_flag),
    .color_row_done    (color_row_done),
    .color_row_split   (color_row_split),
    .color_row_beats   (color_row_beats),
    .color_write_buffer(color_write_buffer),
    .color_buffer_free (color_buffer_free),
    .mono_row_start    (mono_row_start),
    .mono_row_flag     (mono_row_flag),
    .mono_row_done     (mono_row_done),
    .mono_row_split    (mono_row_split),
    .mono_row_beats    (mono_row_beats),
    .mono_write_buffer (mono_write_buffer),
    .mono_buffer_free  (mono_buffer_free),
    .disp_head_valid   (disp_head_valid),
    .disp_head_tuser   (disp_head_tuser),
    .disp_drop         (disp_drop),
    .boundary          (boundary),
    .color_release     (color_release),
    .mono_release      (mono_release),
    .disparity_missing (disparity_missing),
    .row_take          (row_take),
    .row_ready         (row_ready),
    .row_first         (row_first),
    .color_base        (color_base),
    .mono_base         (mono_base),
    .frame_abandoned   (frame_abandoned),
    .data_dropped      (data_dropped),
    .row_short         (row_short)
  );

  nlm_feeder #(
    .WINDOW_COLUMNS(WINDOW_COLUMNS)
  ) u_feeder (
    .clk               (clk),
    .rst_n             (rst_main_n),
    .hold              (hold),
    .stripe_beats      (stripe[10:2]),
    .shift_color       (shift_color),
    .shift_mono        (shift_mono),
    .self_weight       (self_weight),
    .table_entries     (table_entries),
    .commit_pending    (commit_pending),
    .commit_take       (commit_take),
    .cfg_load_busy     (cfg_load_busy),
    .row_ready         (row_ready),
    .row_first         (row_first),
    .color_base        (color_base),
    .mono_base         (mono_base),
    .boundary          (boundary),
    .row_take          (row_take),
    .color_release     (color_release),
    .mono_release      (mono_release),
    .disparity_missing (disparity_missing),
    .disp_head_valid   (disp_head_valid),
    .disp_head_tuser   (disp_head_tuser),
    .disp_head_tlast   (disp_head_tlast),
    .disp_head_value   (disp_head_value),
    .disp_pop          (disp_pop),
    .disparity_length_error(disp_length_error),
    .color_read_data   (color_read_data),
    .mono_read_data    (mono_read_data),
    .color_read_mask   (color_read_mask),
    .color_read_address(color_read_address),
    .mono_read_mask    (mono_read_mask),
    .mono_read_address (mono_read_address),
    .groups_idle       (groups_idle),
    .group_start       (group_start),
    .group_first       (group_first),
    .group_last        (group_last),
    .group_half        (group_half),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .strip_valid       (strip_valid),
    .strip_first       (strip_first),
    .strip_mono        (strip_mono),
    .strip_last        (strip_last),
    .strip_data        (strip_data)
  );

endmodule
