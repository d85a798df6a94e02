// The real feeder unit never leaves a checked frame start unused: in the first idle cycle after a
// configuration check the row starts, so cfg_checked_q is never kept past that cycle.
module feeder_lemma (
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
  input  logic [767:0] mono_read_data
);

  logic checking_q = 1'b0;

  nlm_feeder_unit u_unit (
    .clk             (clk),
    .rst_early_n     (rst_early_n),
    .rst_main_n      (rst_main_n),
    .hold            (hold),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .groups_idle     (groups_idle),
    .color_head_valid(color_head_valid),
    .color_head_data (color_head_data),
    .mono_head_valid (mono_head_valid),
    .mono_head_data  (mono_head_data),
    .disp_tdata      (disp_tdata),
    .disp_tvalid     (disp_tvalid),
    .disp_tuser      (disp_tuser),
    .disp_tlast      (disp_tlast),
    .color_read_data (color_read_data),
    .mono_read_data  (mono_read_data)
  );

  logic [10:0] stripe_last_q;

  always_ff @(posedge clk) begin
    checking_q <= 1'b1;
    stripe_last_q <= u_unit.stripe;
  end

  // The proof starts with both resets, from any state.
  always_comb begin
    if (!checking_q) begin
      assume (!rst_early_n & !rst_main_n);
    end
  end

  // Names used below
  localparam logic [2:0] CFG_IDLE = 3'd0;
  localparam logic [2:0] CFG_DRAIN = 3'd1;

  logic [2:0] state;
  logic       row_offered;
  logic       feeder_quiet;
  logic       caches_empty;

  assign state = u_unit.u_feeder.cfg_state_q;

  // What the row control needs to offer a row, apart from the feeder's boundary
  assign row_offered = !u_unit.u_row_control.seeking_q & !u_unit.u_row_control.missing_q
                       & u_unit.u_row_control.color_window_ready & !u_unit.u_row_control.mono_window_broken
                       & u_unit.u_row_control.mono_window_ready & u_unit.disp_head_valid
                       & (u_unit.disp_head_tuser == u_unit.u_row_control.row_first_q);
  assign feeder_quiet = !u_unit.u_feeder.in_row_q & !u_unit.u_feeder.mono_next_q & !u_unit.u_feeder.color_busy
                        & !u_unit.u_feeder.mono_reading;
  assign caches_empty = !u_unit.u_feeder.color_ready_q & !u_unit.u_feeder.mono_ready_q & !u_unit.u_feeder.mono_busy;

  // The lemma
  always_comb begin
    assert (!(rst_main_n & (state == CFG_IDLE) & u_unit.u_feeder.cfg_checked_q & !u_unit.u_feeder.row_take));
  end

  // Helpers that make the lemma inductive: while the configuration is checked and loaded, nothing
  // that the row offer or the boundary depends on can change.
  always_comb begin
    if (checking_q) begin
      assert (state <= 3'd4);
      if (state != CFG_IDLE) begin
        assert (row_offered & feeder_quiet);
      end
      if ((state != CFG_IDLE) & (state != CFG_DRAIN)) begin
        assert (caches_empty);
      end
      if (u_unit.u_feeder.cfg_checked_q) begin
        assert ((state == CFG_IDLE) & row_offered & feeder_quiet & caches_empty);
      end
    end
  end

  // Line-buffer rings and writers
  always_comb begin
    if (checking_q) begin
      assert (u_unit.u_row_control.u_color_ring.count_q <= 4'd12);
      assert (u_unit.u_row_control.u_color_ring.base_q < 4'd12);
      assert (u_unit.u_row_control.u_color_ring.write_q
              == 4'((5'(u_unit.u_row_control.u_color_ring.base_q)
                     + 5'(u_unit.u_row_control.u_color_ring.count_q)) % 5'd12));
      assert (!u_unit.u_color_writer.flush_q | u_unit.u_color_writer.row_active_q);
      assert (!u_unit.u_color_writer.row_active_q | (u_unit.u_row_control.u_color_ring.count_q <= 4'd11));
      assert (u_unit.u_row_control.u_mono_ring.count_q <= 4'd12);
      assert (u_unit.u_row_control.u_mono_ring.base_q < 4'd12);
      assert (u_unit.u_row_control.u_mono_ring.write_q
              == 4'((5'(u_unit.u_row_control.u_mono_ring.base_q)
                     + 5'(u_unit.u_row_control.u_mono_ring.count_q)) % 5'd12));
      assert (!u_unit.u_mono_writer.flush_q | u_unit.u_mono_writer.row_active_q);
      assert (!u_unit.u_mono_writer.row_active_q | (u_unit.u_row_control.u_mono_ring.count_q <= 4'd11));
    end
  end

  // No ring releases a base that it does not hold. A row starts with 11 rows in each ring and
  // releases one base of each, so a ring holds at least one row outside the seek.
  always_comb begin
    if (checking_q) begin
      if (u_unit.u_feeder.in_row_q | u_unit.u_feeder.color_busy | u_unit.u_feeder.mono_reading
          | u_unit.u_feeder.mono_next_q) begin
        assert (!u_unit.u_row_control.seeking_q);
      end
      if (!u_unit.u_row_control.seeking_q) begin
        assert (u_unit.u_row_control.u_color_ring.count_q >= 4'd1);
        assert (u_unit.u_row_control.u_mono_ring.count_q >= 4'd1);
      end
      // Within a row only the color load of its last group releases a color base.
      if (u_unit.u_feeder.in_row_q) begin
        assert (state == CFG_IDLE);
        assert (u_unit.u_feeder.u_color_loader.release_q
                == (u_unit.u_feeder.mono_next_q & u_unit.u_feeder.last_group));
      end
      // The stripe width changes only with a commit, in a cycle before the tile load, or in reset.
      assert (u_unit.u_feeder.last_group_q == 8'((10'(stripe_last_q[10:2]) + 10'd1) >> 1) - 8'd1);
      if (u_unit.stripe != stripe_last_q) begin
        assert ((state == 3'd4) | (u_unit.u_row_control.seeking_q
                                   & (u_unit.u_row_control.u_color_ring.count_q == 4'd0)
                                   & (u_unit.u_row_control.u_mono_ring.count_q == 4'd0)));
      end
      if (u_unit.u_feeder.in_row_q & !u_unit.u_feeder.u_color_loader.release_q) begin
        assert (u_unit.u_row_control.u_color_ring.count_q >= 4'd11);
      end
      if (u_unit.u_feeder.u_color_loader.reading_q & u_unit.u_feeder.u_color_loader.release_q) begin
        assert (u_unit.u_row_control.u_color_ring.count_q >= 4'd11);
      end
      // The mono load of a row's last group ends the row as it starts.
      if (u_unit.u_feeder.in_row_q) begin
        assert (u_unit.u_row_control.u_mono_ring.count_q >= 4'd11);
        assert (!(u_unit.u_feeder.u_mono_loader.reading_q & u_unit.u_feeder.u_mono_loader.release_q));
      end
      if (u_unit.u_feeder.u_mono_loader.reading_q & u_unit.u_feeder.u_mono_loader.release_q) begin
        assert (u_unit.u_row_control.u_mono_ring.count_q >= 4'd11);
      end
    end
  end

  // Disparity FIFO: a write never lands on the head entry
  always_comb begin
    if (checking_q) begin
      assert (u_unit.u_disparity_input.u_slave.count_q <= 4'd8);
      assert (u_unit.u_disparity_input.u_slave.write_pointer_q
              == 3'(u_unit.u_disparity_input.u_slave.read_pointer_q + u_unit.u_disparity_input.u_slave.count_q));
      assert (!u_unit.u_disparity_input.u_slave.ready_q | (u_unit.u_disparity_input.u_slave.count_q <= 4'd6));
      assert (!u_unit.u_disparity_input.u_slave.input_valid_q | (u_unit.u_disparity_input.u_slave.count_q <= 4'd7));
    end
  end

endmodule
