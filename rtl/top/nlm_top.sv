// Savanna-NLM top level: stream ports, line buffers, feeder, eight tiles and
// the collector.
module nlm_top #(
  parameter int WINDOW_COLUMNS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] color_tdata,
  input  logic        color_tvalid,
  input  logic        color_tuser,
  input  logic        color_tlast,
  output logic        color_tready,
  input  logic [39:0] mono_tdata,
  input  logic        mono_tvalid,
  input  logic        mono_tuser,
  input  logic        mono_tlast,
  output logic        mono_tready,
  input  logic [7:0]  disp_tdata,
  input  logic        disp_tvalid,
  input  logic        disp_tuser,
  input  logic        disp_tlast,
  output logic        disp_tready,
  output logic [39:0] luma_tdata,
  output logic        luma_tvalid,
  output logic        luma_tuser,
  output logic        luma_tlast,
  input  logic        luma_tready,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int STRIP_BITS = 50 * (WINDOW_COLUMNS + 11);
  localparam int TILE_STRIP_BITS = 50 * (WINDOW_COLUMNS + 4);

  // resets
  logic rst_early_n;
  logic rst_main_n;
  logic tile_rst_n_q;

  // registers
  logic         access_valid;
  logic         access_write;
  logic [7:0]   access_addr;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         commit_take;
  logic         cfg_load_busy;
  logic [5:0]   status_set;
  logic         commit_pending;
  logic [10:0]  stripe;
  logic [3:0]   shift_color;
  logic [3:0]   shift_mono;
  logic [7:0]   self_weight;
  logic [255:0] table_entries;

  // input streams
  logic         color_head_valid;
  logic [41:0]  color_head_data;
  logic         color_head_pop;
  logic         mono_head_valid;
  logic [41:0]  mono_head_data;
  logic         mono_head_pop;
  logic         disp_head_valid;
  logic         disp_head_tuser;
  logic         disp_head_tlast;
  logic         disp_tuser_queued;
  logic [5:0]   disp_head_value;
  logic         disp_pop;
  logic         color_room;
  logic         color_peek;
  logic         color_allow_first;
  logic         color_allow_last;
  logic         disp_room;
  logic         disp_empty;
  logic         disp_allow_first;
  logic         disp_allow_last;
  logic         color_beat_valid;
  logic [41:0]  color_beat_data;
  logic         disp_beat_valid;
  logic         disp_beat_first;
  logic         disp_beat_last;
  logic         disparity_wait;
  logic         reset_start_owed;
  logic         start_needed;
  logic         start_owed;
  logic         disparity_wanted;
  logic         disp_drop;
  logic         disp_length_error;
  logic         row_short;

  // writers and rings
  logic         color_row_start;
  logic         color_row_flag;
  logic         color_row_done;
  logic         color_row_split;
  logic [9:0]   color_row_beats;
  logic [3:0]   color_write_buffer;
  logic         color_buffer_free;
  logic [3:0]   color_rows_held;
  logic         color_write_enable;
  logic [3:0]   color_write_target;
  logic [7:0]   color_write_address;
  logic [59:0]  color_write_data;
  logic         color_row_cut;
  logic         mono_row_start;
  logic         mono_row_flag;
  logic         mono_row_done;
  logic         mono_row_split;
  logic [9:0]   mono_row_beats;
  logic [3:0]   mono_write_buffer;
  logic         mono_buffer_free;
  logic [3:0]   mono_rows_held;
  logic         mono_write_enable;
  logic [3:0]   mono_write_target;
  logic [7:0]   mono_write_address;
  logic [59:0]  mono_write_data;
  logic         mono_row_cut;
  logic         frame_abandoned;
  logic         data_dropped;

  // line buffers
  logic [11:0]  color_chip_enable;
  logic [11:0]  color_buffer_write;
  logic [95:0]  color_buffer_address;
  logic [63:0]  color_write_word;
  logic [767:0] color_read_data;
  logic [11:0]  color_read_mask;
  logic [7:0]   color_read_address;
  logic [11:0]  mono_chip_enable;
  logic [11:0]  mono_buffer_write;
  logic [95:0]  mono_buffer_address;
  logic [63:0]  mono_write_word;
  logic [767:0] mono_read_data;
  logic [11:0]  mono_read_mask;
  logic [7:0]   mono_read_address;

  // feeder
  logic         row_ready;
  logic         row_first;
  logic         row_take;
  logic         boundary;
  logic [3:0]   color_base;
  logic [3:0]   mono_base;
  logic         color_release;
  logic         mono_release;
  logic         disparity_missing;
  logic         groups_idle;
  logic         group_start;
  logic         group_first;
  logic         group_last;
  logic         group_half;
  logic         hold;

  // tile bus
  logic                  strip_valid;
  logic                  strip_first;
  logic                  strip_mono;
  logic                  strip_last;
  logic [STRIP_BITS-1:0] strip_data;
  logic                  cfg_valid;
  logic [3:0]            cfg_addr;
  logic [31:0]           cfg_data;
  logic [7:0]            tile_result_valid;
  logic [79:0]           tile_result_data;

  assign scan_out = '0;

  // resets
  nlm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .scan_mode  (scan_mode),
    .rst_early_n(rst_early_n),
    .rst_main_n (rst_main_n)
  );

  always_ff @(posedge clk) begin
    tile_rst_n_q <= rst_main_n;
  end

  // register port and registers
  nlm_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst_n       (rst_main_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_done (access_done),
    .access_rdata(access_rdata)
  );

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

  // input streams
  // A camera takes no beat of a row that its ring has no buffer for, so that its stream never runs
  // into a frame that the block cannot yet place.
  nlm_stream_slave #(
    .WIDTH    (42),
    .DEPTH    (4),
    .ROW_LIMIT(12)
  ) u_color_input (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .rst_main_n  (rst_main_n),
    .port_data   ({color_tlast, color_tuser, color_tdata}),
    .port_valid  (color_tvalid),
    .port_ready  (color_tready),
    .beat_valid  (color_beat_valid),
    .beat_data   (color_beat_data),
    .head_valid  (color_head_valid),
    .head_data   (color_head_data),
    .head_pop    (color_head_pop),
    .rows_held   (color_rows_held),
    .row_started (color_row_start),
    .first_queued(),
    .peek        (color_peek),
    .allow_first (color_allow_first),
    .allow_last  (color_allow_last),
    .allow_other (1'b1),
    .room        (color_room),
    .empty       ()
  );

  nlm_stream_slave #(
    .WIDTH    (42),
    .DEPTH    (4),
    .ROW_LIMIT(12)
  ) u_mono_input (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .rst_main_n  (rst_main_n),
    .port_data   ({mono_tlast, mono_tuser, mono_tdata}),
    .port_valid  (mono_tvalid),
    .port_ready  (mono_tready),
    .beat_valid  (),
    .beat_data   (),
    .head_valid  (mono_head_valid),
    .head_data   (mono_head_data),
    .head_pop    (mono_head_pop),
    .rows_held   (mono_rows_held),
    .row_started (mono_row_start),
    .first_queued(),
    .peek        (1'b0),
    .allow_first (1'b1),
    .allow_last  (1'b1),
    .allow_other (1'b1),
    .room        (),
    .empty       ()
  );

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
    .head_pop    (disp_pop | disp_drop),
    .tuser_queued(disp_tuser_queued),
    .allow_first (disp_allow_first),
    .allow_last  (disp_allow_last),
    .port_room   (disp_room),
    .port_empty  (disp_empty),
    .beat_valid  (disp_beat_valid),
    .beat_first  (disp_beat_first),
    .beat_last   (disp_beat_last)
  );

  // A disparity frame start goes in together with the color beat that completes the frame's
  // row 10, so that a clk reset leaves the streams in places that the next pairing can tell apart.
  nlm_start_gate u_start_gate (
    .clk              (clk),
    .rst_n            (rst_main_n),
    .color_valid      (color_tvalid),
    .color_first      (color_tuser),
    .color_last       (color_tlast),
    .color_transfer   (color_tvalid & color_tready),
    .color_ready      (color_tready),
    .color_room       (color_room),
    .color_beat_valid (color_beat_valid),
    .color_beat_first (color_beat_data[40]),
    .color_beat_last  (color_beat_data[41]),
    .color_peek       (color_peek),
    .color_allow_first(color_allow_first),
    .color_allow_last (color_allow_last),
    .disp_valid       (disp_tvalid),
    .disp_first       (disp_tuser),
    .disp_last        (disp_tlast),
    .disp_transfer    (disp_tvalid & disp_tready),
    .disp_ready       (disp_tready),
    .disp_room        (disp_room),
    .disp_beat_valid  (disp_beat_valid),
    .disp_beat_first  (disp_beat_first),
    .disp_beat_last   (disp_beat_last),
    .disp_first_queued(disp_tuser_queued),
    .disp_empty       (disp_empty),
    .disp_allow_first (disp_allow_first),
    .disp_allow_last  (disp_allow_last),
    .start_needed     (start_needed),
    .start_owed       (start_owed),
    .disparity_wanted (disparity_wanted),
    .reset_start_owed (reset_start_owed)
  );

  // writers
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

  // row control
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
    .color_rows_held   (color_rows_held),
    .mono_row_start    (mono_row_start),
    .mono_row_flag     (mono_row_flag),
    .mono_row_done     (mono_row_done),
    .mono_row_split    (mono_row_split),
    .mono_row_beats    (mono_row_beats),
    .mono_write_buffer (mono_write_buffer),
    .mono_buffer_free  (mono_buffer_free),
    .mono_rows_held    (mono_rows_held),
    .disp_head_valid   (disp_head_valid),
    .disp_head_tuser   (disp_head_tuser),
    .disp_tuser_queued (disp_tuser_queued),
    .disp_drop         (disp_drop),
    .disparity_wait    (disparity_wait),
    .reset_start_owed  (reset_start_owed),
    .start_needed      (start_needed),
    .start_owed        (start_owed),
    .disparity_wanted  (disparity_wanted),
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

  // line buffers
  nlm_buffer_select u_color_select (
    .write_enable  (color_write_enable),
    .write_buffer  (color_write_target),
    .write_address (color_write_address),
    .read_mask     (color_read_mask),
    .read_address  (color_read_address),
    .chip_enable   (color_chip_enable),
    .buffer_write  (color_buffer_write),
    .buffer_address(color_buffer_address)
  );

  nlm_buffer_select u_mono_select (
    .write_enable  (mono_write_enable),
    .write_buffer  (mono_write_target),
    .write_address (mono_write_address),
    .read_mask     (mono_read_mask),
    .read_address  (mono_read_address),
    .chip_enable   (mono_chip_enable),
    .buffer_write  (mono_buffer_write),
    .buffer_address(mono_buffer_address)
  );

  assign color_write_word = {4'd0, color_write_data};
  assign mono_write_word = {4'd0, mono_write_data};

  nlm_line_buffer u_color_buffer0 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (color_chip_enable[0]),
    .we     (color_buffer_write[0]),
    .addr   (color_buffer_address[7:0]),
    .wdata  (color_write_word),
    .rdata  (color_read_data[63:0])
  );

  nlm_line_buffer u_color_buffer1 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (color_chip_enable[1]),
    .we     (color_buffer_write[1]),
    .addr   (color_buffer_address[15:8]),
    .wdata  (color_write_word),
    .rdata  (color_read_data[127:64])
  );

  nlm_line_buffer u_color_buffer2 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (color_chip_enable[2]),
    .we     (color_buffer_write[2]),
    .addr   (color_buffer_address[23:16]),
    .wdata  (color_write_word),
    .rdata  (color_read_data[191:128])
  );

  nlm_line_buffer u_color_buffer3 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (color_chip_enable[3]),
    .we     (color_buffer_write[3]),
    .addr   (color_buffer_address[31:24]),
    .wdata  (color_write_word),
    .rdata  (color_read_data[255:192])
  );

  nlm_line_buffer u_color_buffer4 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (color_chip_enable[4]),
    .we     (color_buffer_write[4]),
    .addr   (color_buffer_address[39:32]),
    .wdata  (color_write_word),
    .rdata  (color_read_data[319:256])
  );

  nlm_line_buffer u_color_buffer5 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (color_chip_enable[5]),
    .we     (color_buffer_write[5]),
    .addr   (color_buffer_address[47:40]),
    .wdata  (color_write_word),
    .rdata  (color_read_data[383:320])
  );

  nlm_line_buffer u_color_buffer6 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (color_chip_enable[6]),
    .we     (color_buffer_write[6]),
    .addr   (color_buffer_address[55:48]),
    .wdata  (color_write_word),
    .rdata  (color_read_data[447:384])
  );

  nlm_line_buffer u_color_buffer7 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (color_chip_enable[7]),
    .we     (color_buffer_write[7]),
    .addr   (color_buffer_address[63:56]),
    .wdata  (color_write_word),
    .rdata  (color_read_data[511:448])
  );

  nlm_line_buffer u_color_buffer8 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (color_chip_enable[8]),
    .we     (color_buffer_write[8]),
    .addr   (color_buffer_address[71:64]),
    .wdata  (color_write_word),
    .rdata  (color_read_data[575:512])
  );

  nlm_line_buffer u_color_buffer9 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (color_chip_enable[9]),
    .we     (color_buffer_write[9]),
    .addr   (color_buffer_address[79:72]),
    .wdata  (color_write_word),
    .rdata  (color_read_data[639:576])
  );

  nlm_line_buffer u_color_buffer10 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (color_chip_enable[10]),
    .we     (color_buffer_write[10]),
    .addr   (color_buffer_address[87:80]),
    .wdata  (color_write_word),
    .rdata  (color_read_data[703:640])
  );

  nlm_line_buffer u_color_buffer11 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (color_chip_enable[11]),
    .we     (color_buffer_write[11]),
    .addr   (color_buffer_address[95:88]),
    .wdata  (color_write_word),
    .rdata  (color_read_data[767:704])
  );

  nlm_line_buffer u_mono_buffer0 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (mono_chip_enable[0]),
    .we     (mono_buffer_write[0]),
    .addr   (mono_buffer_address[7:0]),
    .wdata  (mono_write_word),
    .rdata  (mono_read_data[63:0])
  );

  nlm_line_buffer u_mono_buffer1 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (mono_chip_enable[1]),
    .we     (mono_buffer_write[1]),
    .addr   (mono_buffer_address[15:8]),
    .wdata  (mono_write_word),
    .rdata  (mono_read_data[127:64])
  );

  nlm_line_buffer u_mono_buffer2 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (mono_chip_enable[2]),
    .we     (mono_buffer_write[2]),
    .addr   (mono_buffer_address[23:16]),
    .wdata  (mono_write_word),
    .rdata  (mono_read_data[191:128])
  );

  nlm_line_buffer u_mono_buffer3 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (mono_chip_enable[3]),
    .we     (mono_buffer_write[3]),
    .addr   (mono_buffer_address[31:24]),
    .wdata  (mono_write_word),
    .rdata  (mono_read_data[255:192])
  );

  nlm_line_buffer u_mono_buffer4 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (mono_chip_enable[4]),
    .we     (mono_buffer_write[4]),
    .addr   (mono_buffer_address[39:32]),
    .wdata  (mono_write_word),
    .rdata  (mono_read_data[319:256])
  );

  nlm_line_buffer u_mono_buffer5 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (mono_chip_enable[5]),
    .we     (mono_buffer_write[5]),
    .addr   (mono_buffer_address[47:40]),
    .wdata  (mono_write_word),
    .rdata  (mono_read_data[383:320])
  );

  nlm_line_buffer u_mono_buffer6 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (mono_chip_enable[6]),
    .we     (mono_buffer_write[6]),
    .addr   (mono_buffer_address[55:48]),
    .wdata  (mono_write_word),
    .rdata  (mono_read_data[447:384])
  );

  nlm_line_buffer u_mono_buffer7 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (mono_chip_enable[7]),
    .we     (mono_buffer_write[7]),
    .addr   (mono_buffer_address[63:56]),
    .wdata  (mono_write_word),
    .rdata  (mono_read_data[511:448])
  );

  nlm_line_buffer u_mono_buffer8 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (mono_chip_enable[8]),
    .we     (mono_buffer_write[8]),
    .addr   (mono_buffer_address[71:64]),
    .wdata  (mono_write_word),
    .rdata  (mono_read_data[575:512])
  );

  nlm_line_buffer u_mono_buffer9 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (mono_chip_enable[9]),
    .we     (mono_buffer_write[9]),
    .addr   (mono_buffer_address[79:72]),
    .wdata  (mono_write_word),
    .rdata  (mono_read_data[639:576])
  );

  nlm_line_buffer u_mono_buffer10 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (mono_chip_enable[10]),
    .we     (mono_buffer_write[10]),
    .addr   (mono_buffer_address[87:80]),
    .wdata  (mono_write_word),
    .rdata  (mono_read_data[703:640])
  );

  nlm_line_buffer u_mono_buffer11 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (mono_chip_enable[11]),
    .we     (mono_buffer_write[11]),
    .addr   (mono_buffer_address[95:88]),
    .wdata  (mono_write_word),
    .rdata  (mono_read_data[767:704])
  );

  // feeder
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
    .disparity_wait    (disparity_wait),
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

  // tiles
  // The tile is a hardened block, so it takes its own default window width; it must equal ours.
  nlm_tile u_tile0 (
    .clk         (clk),
    .rst_n       (tile_rst_n_q),
    .strip_valid (strip_valid),
    .strip_first (strip_first),
    .strip_mono  (strip_mono),
    .strip_last  (strip_last),
    .strip_data  (strip_data[50*0 +: TILE_STRIP_BITS]),
    .hold        (hold),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .result_valid(tile_result_valid[0]),
    .result_data (tile_result_data[9:0]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  nlm_tile u_tile1 (
    .clk         (clk),
    .rst_n       (tile_rst_n_q),
    .strip_valid (strip_valid),
    .strip_first (strip_first),
    .strip_mono  (strip_mono),
    .strip_last  (strip_last),
    .strip_data  (strip_data[50*1 +: TILE_STRIP_BITS]),
    .hold        (hold),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .result_valid(tile_result_valid[1]),
    .result_data (tile_result_data[19:10]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  nlm_tile u_tile2 (
    .clk         (clk),
    .rst_n       (tile_rst_n_q),
    .strip_valid (strip_valid),
    .strip_first (strip_first),
    .strip_mono  (strip_mono),
    .strip_last  (strip_last),
    .strip_data  (strip_data[50*2 +: TILE_STRIP_BITS]),
    .hold        (hold),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .result_valid(tile_result_valid[2]),
    .result_data (tile_result_data[29:20]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  nlm_tile u_tile3 (
    .clk         (clk),
    .rst_n       (tile_rst_n_q),
    .strip_valid (strip_valid),
    .strip_first (strip_first),
    .strip_mono  (strip_mono),
    .strip_last  (strip_last),
    .strip_data  (strip_data[50*3 +: TILE_STRIP_BITS]),
    .hold        (hold),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .result_valid(tile_result_valid[3]),
    .result_data (tile_result_data[39:30]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  nlm_tile u_tile4 (
    .clk         (clk),
    .rst_n       (tile_rst_n_q),
    .strip_valid (strip_valid),
    .strip_first (strip_first),
    .strip_mono  (strip_mono),
    .strip_last  (strip_last),
    .strip_data  (strip_data[50*4 +: TILE_STRIP_BITS]),
    .hold        (hold),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .result_valid(tile_result_valid[4]),
    .result_data (tile_result_data[49:40]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  nlm_tile u_tile5 (
    .clk         (clk),
    .rst_n       (tile_rst_n_q),
    .strip_valid (strip_valid),
    .strip_first (strip_first),
    .strip_mono  (strip_mono),
    .strip_last  (strip_last),
    .strip_data  (strip_data[50*5 +: TILE_STRIP_BITS]),
    .hold        (hold),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .result_valid(tile_result_valid[5]),
    .result_data (tile_result_data[59:50]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  nlm_tile u_tile6 (
    .clk         (clk),
    .rst_n       (tile_rst_n_q),
    .strip_valid (strip_valid),
    .strip_first (strip_first),
    .strip_mono  (strip_mono),
    .strip_last  (strip_last),
    .strip_data  (strip_data[50*6 +: TILE_STRIP_BITS]),
    .hold        (hold),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .result_valid(tile_result_valid[6]),
    .result_data (tile_result_data[69:60]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  nlm_tile u_tile7 (
    .clk         (clk),
    .rst_n       (tile_rst_n_q),
    .strip_valid (strip_valid),
    .strip_first (strip_first),
    .strip_mono  (strip_mono),
    .strip_last  (strip_last),
    .strip_data  (strip_data[50*7 +: TILE_STRIP_BITS]),
    .hold        (hold),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .result_valid(tile_result_valid[7]),
    .result_data (tile_result_data[79:70]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  // collector
  nlm_collector u_collector (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .rst_main_n  (rst_main_n),
    .group_start (group_start),
    .group_first (group_first),
    .group_last  (group_last),
    .group_half  (group_half),
    .result_valid(tile_result_valid[0]),
    .result_data (tile_result_data),
    .groups_idle (groups_idle),
    .hold        (hold),
    .luma_tdata  (luma_tdata),
    .luma_tvalid (luma_tvalid),
    .luma_tuser  (luma_tuser),
    .luma_tlast  (luma_tlast),
    .luma_tready (luma_tready)
  );

endmodule
