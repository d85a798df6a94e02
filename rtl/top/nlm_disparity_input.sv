// Disparity stream input: one byte per group in a small FIFO, saturated to 63
// on the way out. The byte's tlast travels with it and is checked where the
// byte is used, against the group count of that frame's stripe width. The port
// takes a byte only once it is on the port and the start gate lets its kind
// through, and after a byte with tuser it takes nothing more until that byte has
// left the FIFO.
module nlm_disparity_input (
  input  logic       clk,
  input  logic       rst_early_n,
  input  logic       rst_main_n,
  input  logic [7:0] disp_tdata,
  input  logic       disp_tvalid,
  input  logic       disp_tuser,
  input  logic       disp_tlast,
  output logic       disp_tready,
  output logic       head_valid,
  output logic       head_tuser,
  output logic       head_tlast,
  output logic [5:0] head_value,
  input  logic       head_pop,
  output logic       tuser_queued,
  input  logic       allow_first,
  input  logic       allow_last,
  output logic       port_room,
  output logic       port_empty,
  output logic       beat_valid,
  output logic       beat_first,
  output logic       beat_last
);

  logic [9:0] head_data;
  logic [9:0] beat_data;

  nlm_stream_slave #(
    .WIDTH     (10),
    .DEPTH     (8),
    .FIRST_BIT (8),
    .LAST_BIT  (9),
    .HOLD_FIRST(1'b1)
  ) u_slave (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .rst_main_n  (rst_main_n),
    .port_data   ({disp_tlast, disp_tuser, disp_tdata}),
    .port_valid  (disp_tvalid),
    .port_ready  (disp_tready),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop),
    .rows_held   (4'd0),
    .row_started (1'b0),
    .first_queued(tuser_queued),
    .peek        (1'b1),
    .allow_first (allow_first),
    .allow_last  (allow_last),
    .allow_other (1'b1),
    .room        (port_room),
    .empty       (port_empty)
  );

  assign beat_first = beat_data[8];
  assign beat_last = beat_data[9];
  assign head_tuser = head_data[8];
  assign head_tlast = head_data[9];
  assign head_value = head_data[7:6] != 2'd0 ? 6'd63 : head_data[5:0];

endmodule
