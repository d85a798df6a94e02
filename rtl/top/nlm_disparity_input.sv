// Disparity stream input: one byte per group in a small FIFO, saturated to 63
// on the way out. The byte's tlast travels with it and is checked where the
// byte is used, against the group count of that frame's stripe width. After a
// byte with tuser the port takes nothing more until that byte has left the
// FIFO, so the stream never runs more than one byte into a frame that has not
// started.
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
  output logic       tuser_queued
);

  logic [9:0] head_data;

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
    .beat_valid  (),
    .beat_data   (),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop),
    .rows_held   (4'd0),
    .row_started (1'b0),
    .first_queued(tuser_queued)
  );

  assign head_tuser = head_data[8];
  assign head_tlast = head_data[9];
  assign head_value = head_data[7:6] != 2'd0 ? 6'd63 : head_data[5:0];

endmodule
