`timescale 1ns / 1ps
// Self-checking testbench of nlm_top
module nlm_top_tb;

  import nlm_model_pkg::*;
  import nlm_top_bench_pkg::*;

  // Minimum reset lengths, in cycles of each clock and in ns for both pins
  // together. They can be changed with +reset_clk_cycles, +reset_reg_cycles
  // and +reset_both_ns.
  int unsigned reset_clk_cycles;
  int unsigned reset_reg_cycles;
  real reset_both_ns;

  // A pin level reaches the port registers three edges after it is sampled:
  // two synchronizer stages, then the register that takes the reset.
  localparam int unsigned RESET_LATENCY_EDGES = 3;

  localparam int unsigned REG_TIMEOUT_CYCLES = 2000;
  localparam int unsigned MAX_REPORTS = 20;

  // Clocks and resets
  real clk_period_ns;
  real clk_high_ns;
  real reg_period_ns;
  real reg_clk_offset_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // Ports
  logic [39:0] color_tdata;
  logic color_tvalid;
  logic color_tuser;
  logic color_tlast;
  logic color_tready;
  logic [39:0] mono_tdata;
  logic mono_tvalid;
  logic mono_tuser;
  logic mono_tlast;
  logic mono_tready;
  logic [7:0] disp_tdata;
  logic disp_tvalid;
  logic disp_tuser;
  logic disp_tlast;
  logic disp_tready;
  logic [39:0] luma_tdata;
  logic luma_tvalid;
  logic luma_tuser;
  logic luma_tlast;
  logic luma_tready;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  nlm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .color_tdata(color_tdata),
    .color_tvalid(color_tvalid),
    .color_tuser(color_tuser),
    .color_tlast(color_tlast),
    .color_tready(color_tready),
    .mono_tdata(mono_tdata),
    .mono_tvalid(mono_tvalid),
    .mono_tuser(mono_tuser),
    .mono_tlast(mono_tlast),
    .mono_tready(mono_tready),
    .disp_tdata(disp_tdata),
    .disp_tvalid(disp_tvalid),
    .disp_tuser(disp_tuser),
    .disp_tlast(disp_tlast),
    .disp_tready(disp_tready),
    .luma_tdata(luma_tdata),
    .luma_tvalid(luma_tvalid),
    .luma_tuser(luma_tuser),
    .luma_tlast(luma_tlast),
    .luma_tready(luma_tready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int unsigned seed;
  int unsigned errors;
  bit judging;
  longint unsigned clk_cycle;
  longint unsigned watchdog_cycles;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Clock generation
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.941;
    clk_high_ns = real'(int'(clk_period_ns * 500.0)) / 1000.0;
    forever begin
      #(clk_period_ns - clk_high_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 5.0;
    reg_clk_offset_ns = real'($urandom_range(1, 997)) * reg_period_ns / 1000.0;
    #(reg_clk_offset_ns);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
    end
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // Watchdog
  always @(posedge clk)
    if (watchdog_cycles != 0 && clk_cycle > watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running after %0d cycles", test_name, clk_cycle);
      $display("BENCH FAIL");
      $fatal(1);
    end

  // ---------------------------------------------------------------------------
  // Reset windows and port assertions

  bit [RESET_LATENCY_EDGES:0] clk_pin_samples;
  bit [RESET_LATENCY_EDGES:0] reg_pin_samples;
  bit clk_closed;
  bit reg_closed;

  // Set while frames that are not judged may run on the reset width, whose
  // reads go past the words written
  bit luma_unknown_allowed;

  // At an edge the clk domain is in reset, and its ports must be shut, when
  // rst_n was low at the edge three edges earlier.
  always @(posedge clk) begin
    clk_pin_samples = {clk_pin_samples[RESET_LATENCY_EDGES-1:0], rst_n === 1'b1};
    clk_closed = !clk_pin_samples[RESET_LATENCY_EDGES];

    if (judging && clk_closed) begin
      if (color_tready !== 1'b0)
        fail("color_tready is not low while the clk domain is in reset");
      if (mono_tready !== 1'b0)
        fail("mono_tready is not low while the clk domain is in reset");
      if (disp_tready !== 1'b0)
        fail("disp_tready is not low while the clk domain is in reset");
      if (luma_tvalid !== 1'b0)
        fail("luma_tvalid is not low while the clk domain is in reset");
    end

    if (judging && !clk_closed) begin
      if ($isunknown({color_tready, mono_tready, disp_tready, luma_tvalid}))
        fail("unknown value on a stream handshake output");
      if (luma_tvalid === 1'b1 && $isunknown({luma_tdata, luma_tuser, luma_tlast}) &&
          !luma_unknown_allowed)
        fail("unknown value on luma data while luma_tvalid is high");
      if ($isunknown(scan_out))
        fail("unknown value on scan_out");
    end
  end

  always @(posedge reg_clk) begin
    reg_pin_samples = {reg_pin_samples[RESET_LATENCY_EDGES-1:0], reg_rst_n === 1'b1};
    reg_closed = !reg_pin_samples[RESET_LATENCY_EDGES];
    if (judging && reg_closed && reg_ack !== 1'b0)
      fail("reg_ack is not low while the reg_clk domain is in reset");
  end

  // ---------------------------------------------------------------------------
  // Stream sources

  typedef struct packed {
    logic user;
    logic last;
    logic [39:0] data;
  } beat_t;

  beat_t color_queue[$];
  beat_t mono_queue[$];
  beat_t disp_queue[$];

  // Percent of cycles in which a source with data holds tvalid low
  int unsigned color_gap_percent;
  int unsigned mono_gap_percent;
  int unsigned disp_gap_percent;

  // While a clk reset is under way the sources keep tvalid high with noise
  bit sources_in_reset;
  bit sources_flush;

  // Sources that hold keep a waiting beat and offer no new one
  bit sources_hold;

  // Pacing: four beats in five follow 1 to 6 idle cycles
  bit color_paced;
  bit mono_paced;
  bit disp_paced;
  int unsigned color_idle_left;
  int unsigned mono_idle_left;
  int unsigned disp_idle_left;

  longint unsigned color_rows_sent;

  always @(posedge clk) begin
    if (color_tvalid === 1'b1 && color_tready === 1'b1 && color_tlast === 1'b1)
      color_rows_sent <= color_rows_sent + 1;
    if (sources_flush) begin
      color_queue.delete();
      color_tvalid <= 1'b0;
    end else if (sources_in_reset) begin
      color_tvalid <= $urandom_range(0, 3) != 0;
      color_tdata <= {$urandom, $urandom};
      color_tuser <= 1'($urandom);
      color_tlast <= 1'($urandom);
    end else if (!(color_tvalid === 1'b1 && color_tready !== 1'b1)) begin
      if (color_queue.size() > 0 && !sources_hold && (color_idle_left == 0 || !color_paced) &&
          $urandom_range(0, 99) >= color_gap_percent) begin
        color_tvalid <= 1'b1;
        color_tdata <= color_queue[0].data;
        color_tuser <= color_queue[0].user;
        color_tlast <= color_queue[0].last;
        void'(color_queue.pop_front());
        if (color_paced && $urandom_range(0, 4) != 0)
          color_idle_left <= $urandom_range(1, 6);
      end else begin
        if (color_idle_left > 0 && !sources_hold)
          color_idle_left <= color_idle_left - 1;
        color_tvalid <= 1'b0;
        color_tdata <= {$urandom, $urandom};
        color_tuser <= 1'($urandom);
        color_tlast <= 1'($urandom);
      end
    end
  end

  always @(posedge clk) begin
    if (sources_flush) begin
      mono_queue.delete();
      mono_tvalid <= 1'b0;
    end else if (sources_in_reset) begin
      mono_tvalid <= $urandom_range(0, 3) != 0;
      mono_tdata <= {$urandom, $urandom};
      mono_tuser <= 1'($urandom);
      mono_tlast <= 1'($urandom);
    end else if (!(mono_tvalid === 1'b1 && mono_tready !== 1'b1)) begin
      if (mono_queue.size() > 0 && !sources_hold && (mono_idle_left == 0 || !mono_paced) &&
          $urandom_range(0, 99) >= mono_gap_percent) begin
        mono_tvalid <= 1'b1;
        mono_tdata <= mono_queue[0].data;
        mono_tuser <= mono_queue[0].user;
        mono_tlast <= mono_queue[0].last;
        void'(mono_queue.pop_front());
        if (mono_paced && $urandom_range(0, 4) != 0)
          mono_idle_left <= $urandom_range(1, 6);
      end else begin
        if (mono_idle_left > 0 && !sources_hold)
          mono_idle_left <= mono_idle_left - 1;
        mono_tvalid <= 1'b0;
        mono_tdata <= {$urandom, $urandom};
        mono_tuser <= 1'($urandom);
        mono_tlast <= 1'($urandom);
      end
    end
  end

  always @(posedge clk) begin
    if (sources_flush) begin
      disp_queue.delete();
      disp_tvalid <= 1'b0;
    end else if (sources_in_reset) begin
      disp_tvalid <= $urandom_range(0, 3) != 0;
      disp_tdata <= 8'($urandom);
      disp_tuser <= 1'($urandom);
      disp_tlast <= 1'($urandom);
    end else if (!(disp_tvalid === 1'b1 && disp_tready !== 1'b1)) begin
      if (disp_queue.size() > 0 && !sources_hold && (disp_idle_left == 0 || !disp_paced) &&
          $urandom_range(0, 99) >= disp_gap_percent) begin
        disp_tvalid <= 1'b1;
        disp_tdata <= disp_queue[0].data[7:0];
        disp_tuser <= disp_queue[0].user;
        disp_tlast <= disp_queue[0].last;
        void'(disp_queue.pop_front());
        if (disp_paced && $urandom_range(0, 4) != 0)
          disp_idle_left <= $urandom_range(1, 6);
      end else begin
        if (disp_idle_left > 0 && !sources_hold)
          disp_idle_left <= disp_idle_left - 1;
        disp_tvalid <= 1'b0;
        disp_tdata <= 8'($urandom);
        disp_tuser <= 1'($urandom);
        disp_tlast <= 1'($urandom);
      end
    end
  end

  // Frame starts taken at each input port
  longint unsigned color_starts_taken;
  longint unsigned mono_starts_taken;
  longint unsigned disp_starts_taken;

  always @(posedge clk) begin
    if (color_tvalid === 1'b1 && color_tready === 1'b1 && color_tuser === 1'b1)
      color_starts_taken <= color_starts_taken + 1;
    if (mono_tvalid === 1'b1 && mono_tready === 1'b1 && mono_tuser === 1'b1)
      mono_starts_taken <= mono_starts_taken + 1;
    if (disp_tvalid === 1'b1 && disp_tready === 1'b1 && disp_tuser === 1'b1)
      disp_starts_taken <= disp_starts_taken + 1;
  end

  // Complete rows and bytes taken at each input port since its last frame start
  int unsigned color_frame_rows;
  int unsigned mono_frame_rows;
  int unsigned disp_frame_bytes;

  always @(posedge clk) begin
    if (color_tvalid === 1'b1 && color_tready === 1'b1)
      color_frame_rows <= (color_tuser === 1'b1 ? 0 : color_frame_rows) + 32'(color_tlast === 1'b1);
    if (mono_tvalid === 1'b1 && mono_tready === 1'b1)
      mono_frame_rows <= (mono_tuser === 1'b1 ? 0 : mono_frame_rows) + 32'(mono_tlast === 1'b1);
    if (disp_tvalid === 1'b1 && disp_tready === 1'b1)
      disp_frame_bytes <= (disp_tuser === 1'b1 ? 0 : disp_frame_bytes) + 1;
  end

  // Disparity starts against the color beat that completes row 10
  logic disp_start_taken;
  logic row_ten_end_taken;
  logic row_ten_end_waiting;
  int unsigned starts_coupled;
  int unsigned starts_alone;
  int unsigned row_ten_ends_alone;
  int unsigned row_ten_end_waits;

  assign disp_start_taken = disp_tvalid === 1'b1 && disp_tready === 1'b1 && disp_tuser === 1'b1;
  assign row_ten_end_taken = color_tvalid === 1'b1 && color_tready === 1'b1 && color_tuser !== 1'b1 &&
                             color_tlast === 1'b1 && color_frame_rows == 10;
  assign row_ten_end_waiting = color_tvalid === 1'b1 && color_tready !== 1'b1 && color_tuser !== 1'b1 &&
                               color_tlast === 1'b1 && color_frame_rows == 10;

  always @(posedge clk) begin
    if (disp_start_taken && row_ten_end_taken)
      starts_coupled <= starts_coupled + 1;
    else if (disp_start_taken)
      starts_alone <= starts_alone + 1;
    else if (row_ten_end_taken)
      row_ten_ends_alone <= row_ten_ends_alone + 1;
    if (row_ten_end_waiting && !clk_closed)
      row_ten_end_waits <= row_ten_end_waits + 1;
  end

  typedef struct {
    int unsigned coupled;
    int unsigned alone;
    int unsigned color_alone;
    int unsigned waits;
  } pairing_t;

  function automatic pairing_t pairing_mark();
    pairing_t mark;
    mark.coupled = starts_coupled;
    mark.alone = starts_alone;
    mark.color_alone = row_ten_ends_alone;
    mark.waits = row_ten_end_waits;
    return mark;
  endfunction

  // Frame starts since the mark, coupled or alone on either port
  function automatic void pairing_expect(pairing_t mark, int unsigned coupled, int unsigned alone,
                                         int unsigned color_alone, string what);
    pairing_t now = pairing_mark();
    if (now.coupled - mark.coupled != coupled || now.alone - mark.alone != alone ||
        now.color_alone - mark.color_alone != color_alone)
      fail($sformatf("%s: %0d disparity starts taken with the color beat that completes row 10, %0d disparity starts and %0d such color beats taken alone, %0d, %0d and %0d expected",
                     what, now.coupled - mark.coupled, now.alone - mark.alone,
                     now.color_alone - mark.color_alone, coupled, alone, color_alone));
  endfunction

  function automatic bit sources_empty();
    return color_queue.size() == 0 && mono_queue.size() == 0 && disp_queue.size() == 0 &&
           color_tvalid !== 1'b1 && mono_tvalid !== 1'b1 && disp_tvalid !== 1'b1;
  endfunction

  // Beats of image rows: tuser on the first beat when the rows open a frame
  function automatic void image_beats(nlm_image_t image, int first, int count, bit frame_start,
                                      ref beat_t beats[$]);
    for (int r = first; r < first + count; r++) begin
      int words = image[r].size() / 4;
      for (int k = 0; k < words; k++) begin
        beat_t beat;
        for (int i = 0; i < 4; i++)
          beat.data[10 * i +: 10] = image[r][4 * k + i];
        beat.user = frame_start && r == first && k == 0;
        beat.last = k == words - 1;
        beats.push_back(beat);
      end
    end
  endfunction

  function automatic void disparity_beats(disparity_rows_t rows, int first, int count,
                                          bit frame_start, ref beat_t beats[$]);
    for (int r = first; r < first + count; r++)
      for (int g = 0; g < rows[r].size(); g++) begin
        beat_t beat;
        beat.data = 40'(rows[r][g] & 8'hFF);
        beat.user = frame_start && r == first && g == 0;
        beat.last = g == rows[r].size() - 1;
        beats.push_back(beat);
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration history: configs[k] is the pending set at the k-th COMMIT,
  // configs[0] the reset values. A frame may use any entry from config_used on.

  nlm_config pending;
  nlm_config configs[$];
  int config_used;

  function automatic void configs_reset();
    nlm_config defaults = new();
    pending = new();
    configs.delete();
    configs.push_back(defaults);
    config_used = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Luma monitor and scoreboard

  typedef int unsigned pixel_row_t[$];

  nlm_frame expected_frames[$];
  nlm_frame current_frame;
  int current_row;
  int current_beat;
  bit current_failed;
  int candidate_index[$];
  bit candidate_alive[$];
  pixel_row_t candidate_pixels[$];
  bit luma_ignore;
  bit luma_stall_mode;
  int unsigned frames_checked;
  int unsigned rows_checked;
  longint unsigned luma_beats;

  // Figures of the last frame
  longint unsigned row_first_cycles[int];
  longint unsigned frame_last_cycle;

  function automatic void scoreboard_flush();
    expected_frames.delete();
    current_frame = null;
  endfunction

  function automatic void expect_frame(nlm_frame frame);
    expected_frames.push_back(frame);
  endfunction

  function automatic bit scoreboard_empty();
    return expected_frames.size() == 0 && current_frame == null;
  endfunction

  function automatic void open_frame();
    current_frame = expected_frames.pop_front();
    row_first_cycles.delete();
    current_row = 0;
    current_beat = 0;
    current_failed = 0;
    candidate_index.delete();
    candidate_alive.delete();
    for (int k = config_used; k < configs.size(); k++)
      if (stripe_acting(configs[k].stripe) == current_frame.stripe) begin
        candidate_index.push_back(k);
        candidate_alive.push_back(1);
      end
    if (current_frame.exact && candidate_index.size() == 0) begin
      fail($sformatf("frame %s: no committed configuration has stripe %0d", current_frame.name,
                     current_frame.stripe));
      current_failed = 1;
    end
  endfunction

  function automatic void close_frame();
    if (current_frame.exact && !current_failed)
      for (int i = 0; i < candidate_index.size(); i++)
        if (candidate_alive[i]) begin
          config_used = candidate_index[i];
          break;
        end
    frames_checked++;
    frame_last_cycle = clk_cycle;
    current_frame = null;
  endfunction

  function automatic void row_expectations();
    candidate_pixels.delete();
    for (int i = 0; i < candidate_index.size(); i++) begin
      pixel_row_t row;
      if (candidate_alive[i])
        for (int x = 0; x < int'(current_frame.stripe); x++)
          row.push_back(current_frame.expected_pixel(configs[candidate_index[i]], x, current_row));
      candidate_pixels.push_back(row);
    end
  endfunction

  // Whether whole-row beats match a row of a frame under some candidate set
  function automatic bit row_matches(nlm_frame frame, int row, beat_t beats[$]);
    for (int k = config_used; k < configs.size(); k++) begin
      bit same = stripe_acting(configs[k].stripe) == frame.stripe;
      for (int x = 0; same && x < int'(frame.stripe); x++)
        if (beats[x / 4].data[10 * (x % 4) +: 10] != 10'(frame.expected_pixel(configs[k], x, row)))
          same = 0;
      if (same)
        return 1;
    end
    return 0;
  endfunction

  // Rows of a frame that is not judged pixel by pixel are held until they are
  // whole. A row that opens with tuser and matches row 0 of the next frame
  // belongs to that frame, so the unjudged frame may give any number of rows.
  beat_t loose_beats[$];
  int loose_rows;

  function automatic void open_next_frame();
    while (expected_frames.size() > 0 && expected_frames[0].rows_expected == 0)
      void'(expected_frames.pop_front());
    if (expected_frames.size() > 0)
      open_frame();
    loose_rows = 0;
    loose_beats.delete();
  endfunction

  function automatic void check_luma_beat(bit [39:0] data, bit user, bit last);
    beat_t beat;
    beat_t beats[$];
    beat.data = data;
    beat.user = user;
    beat.last = last;

    if (current_frame == null)
      open_next_frame();
    if (current_frame == null) begin
      fail("luma beat while no output row is expected");
      return;
    end
    if (current_frame.exact) begin
      check_exact_beat(beat);
      return;
    end

    loose_beats.push_back(beat);
    if (loose_beats.size() < int'(current_frame.stripe) / 4)
      return;
    beats = loose_beats;
    loose_beats.delete();
    if (beats[0].user && expected_frames.size() > 0 && expected_frames[0].exact &&
        expected_frames[0].rows_expected > 0 && row_matches(expected_frames[0], 0, beats)) begin
      close_frame();
      open_next_frame();
      foreach (beats[i])
        check_exact_beat(beats[i]);
      return;
    end
    foreach (beats[i])
      if (beats[i].last !== (i == beats.size() - 1))
        fail($sformatf("frame %s row %0d beat %0d: luma_tlast is %0b", current_frame.name,
                       loose_rows, i, beats[i].last));
    loose_rows++;
    rows_checked++;
    if (loose_rows == int'(current_frame.rows_expected))
      close_frame();
  endfunction

  function automatic void check_exact_beat(beat_t beat);
    int beats_per_row = int'(current_frame.stripe) / 4;
    bit any_alive;

    if (current_beat == 0)
      row_first_cycles[current_row] = clk_cycle;
    if (beat.user !== (current_row == 0 && current_beat == 0))
      fail($sformatf("frame %s row %0d beat %0d: luma_tuser is %0b", current_frame.name,
                     current_row, current_beat, beat.user));
    if (beat.last !== (current_beat == beats_per_row - 1))
      fail($sformatf("frame %s row %0d beat %0d: luma_tlast is %0b", current_frame.name,
                     current_row, current_beat, beat.last));

    if (!current_failed && current_frame.judged(current_row)) begin
      if (current_beat == 0)
        row_expectations();
      any_alive = 0;
      for (int i = 0; i < candidate_index.size(); i++)
        if (candidate_alive[i]) begin
          for (int p = 0; p < 4; p++)
            if (beat.data[10 * p +: 10] != 10'(candidate_pixels[i][4 * current_beat + p]))
              candidate_alive[i] = 0;
          any_alive |= candidate_alive[i];
        end
      if (!any_alive) begin
        string detail = "";
        int shown = 0;
        while (shown + 1 < candidate_pixels.size() && candidate_pixels[shown].size() == 0)
          shown++;
        for (int p = 0; p < 4; p++)
          detail = {detail, $sformatf(" x=%0d got %0d expected %0d;", 4 * current_beat + p,
                                      beat.data[10 * p +: 10],
                                      candidate_pixels[shown].size() > 0 ?
                                      candidate_pixels[shown][4 * current_beat + p] : 0)};
        fail($sformatf("frame %s row %0d: no configuration gives these pixels (%0d candidates):%s",
                       current_frame.name, current_row, candidate_index.size(), detail));
        current_failed = 1;
      end
    end

    current_beat++;
    if (current_beat == beats_per_row) begin
      current_beat = 0;
      current_row++;
      rows_checked++;
      if (current_row == int'(current_frame.rows_expected))
        close_frame();
    end
  endfunction

  // A luma beat that waits stays on the port unchanged until it transfers
  bit luma_waiting;
  logic [41:0] luma_waiting_beat;

  always @(posedge clk) begin
    if (judging && !clk_closed && luma_waiting &&
        (luma_tvalid !== 1'b1 || {luma_tuser, luma_tlast, luma_tdata} !== luma_waiting_beat))
      fail("a waiting luma beat changed before it transferred");
    luma_waiting = luma_tvalid === 1'b1 && luma_tready !== 1'b1 && !clk_closed && rst_n === 1'b1;
    luma_waiting_beat = {luma_tuser, luma_tlast, luma_tdata};
  end

  always @(posedge clk) begin
    if (luma_tvalid === 1'b1 && luma_tready === 1'b1) begin
      luma_beats = luma_beats + 1;
      if (judging && !luma_ignore)
        check_luma_beat(luma_tdata, luma_tuser, luma_tlast);
    end
  end

  // Luma rows kept while capture_luma is set, to tell which inputs a wrong row
  // was computed from. A row ends at tlast. captured_starts holds the tuser of
  // its first beat, and captured_flawed whether a later beat had tuser or any
  // beat an unknown bit.
  bit capture_luma;
  pixel_row_t captured_rows[$];
  bit captured_starts[$];
  bit captured_flawed[$];
  pixel_row_t capture_row;
  bit capture_flawed;

  always @(posedge clk)
    if (capture_luma && luma_tvalid === 1'b1 && luma_tready === 1'b1) begin
      if (capture_row.size() == 0) begin
        captured_starts.push_back(luma_tuser);
        capture_flawed = 0;
      end else if (luma_tuser !== 1'b0) begin
        capture_flawed = 1;
      end
      if ($isunknown({luma_tdata, luma_tuser, luma_tlast}))
        capture_flawed = 1;
      for (int p = 0; p < 4; p++)
        capture_row.push_back(int'(luma_tdata[10 * p +: 10]));
      if (luma_tlast === 1'b1) begin
        captured_rows.push_back(capture_row);
        captured_flawed.push_back(capture_flawed);
        capture_row.delete();
      end
    end

  function automatic void capture_start();
    captured_rows.delete();
    captured_starts.delete();
    captured_flawed.delete();
    capture_row.delete();
    capture_luma = 1;
  endfunction

  // Whether a luma row is output row y of the color of one frame, the mono of
  // another and the disparities of a third
  function automatic bit row_from(nlm_frame color_frame, nlm_frame mono_frame,
                                  nlm_frame disparity_frame, nlm_config settings, int y,
                                  pixel_row_t pixels);
    nlm_image_t color = color_frame.color;
    nlm_image_t mono = mono_frame.mono;
    if (y >= disparity_frame.disparity.size() || pixels.size() != int'(color_frame.stripe) ||
        disparity_frame.disparity[y].size() != groups_of(color_frame.stripe))
      return 0;
    foreach (pixels[x])
      if (pixels[x] != nlm_pixel(color, mono, x, y, disparity_frame.disparity[y][x / 8],
                                 WINDOW_COLUMNS, settings.table_entries, settings.shift_color,
                                 settings.shift_mono, settings.self_weight))
        return 0;
    return 1;
  endfunction

  // Prints which frames' color, mono and disparity give each run of captured
  // rows. Output rows are counted from the last luma_tuser.
  function automatic void report_sources(nlm_frame frames[$], nlm_config settings);
    int output_rows[$];
    string labels[$];
    int found[3] = '{-1, -1, -1};
    int y = 0;
    int k = 0;

    foreach (captured_rows[r]) begin
      y = captured_starts[r] ? 0 : y + 1;
      if (found[0] < 0 || !row_from(frames[found[0]], frames[found[1]], frames[found[2]],
                                    settings, y, captured_rows[r])) begin
        found = '{-1, -1, -1};
        foreach (frames[c])
          foreach (frames[m])
            foreach (frames[d])
              if (found[0] < 0 && row_from(frames[c], frames[m], frames[d], settings, y,
                                           captured_rows[r]))
                found = '{c, m, d};
      end
      output_rows.push_back(y);
      labels.push_back(found[0] < 0 ? "no mix of the frames sent" :
                       $sformatf("color of %s, mono of %s, disparity of %s", frames[found[0]].name,
                                 frames[found[1]].name, frames[found[2]].name));
    end

    while (k < output_rows.size()) begin
      int first = k;
      while (k + 1 < output_rows.size() && output_rows[k + 1] == output_rows[k] + 1 &&
             labels[k + 1] == labels[first])
        k++;
      $display("luma rows %0d to %0d, output rows %0d to %0d: %s", first, k, output_rows[first],
               output_rows[k], labels[first]);
      k++;
    end
    if (output_rows.size() == 0)
      $display("no luma row came out");
  endfunction

  // Output stalls of 1 to 40 cycles; the phase is counted from the first beat
  int unsigned stall_left;
  int unsigned run_left;
  int unsigned stalls_started;
  bit [13:0] stall_phases;
  longint unsigned phase_origin;

  always @(posedge clk) begin
    if (!luma_stall_mode) begin
      luma_tready <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left = stall_left - 1;
      luma_tready <= 1'b0;
    end else if (run_left > 0) begin
      run_left = run_left - 1;
      luma_tready <= 1'b1;
    end else begin
      stall_left = $urandom_range(1, 40) - 1;
      run_left = $urandom_range(0, 30);
      luma_tready <= 1'b0;
      if (luma_beats > 0) begin
        stalls_started++;
        stall_phases[(clk_cycle - phase_origin) % 14] = 1'b1;
      end
    end
    if (luma_beats == 0)
      phase_origin = clk_cycle;
  end

  // ---------------------------------------------------------------------------
  // Register port master (reg_clk) and handshake checks

  longint unsigned reg_requests;
  longint unsigned reg_acks;
  bit reg_req_seen;
  bit reg_ack_seen;
  logic [31:0] reg_rdata_seen;
  realtime last_ack_time;

  // Every ack answers one request: it rises only while req is high, falls
  // only after req has fallen, and rises once per request.
  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1 || !judging) begin
      reg_requests = 0;
      reg_acks = 0;
    end else begin
      if (reg_req === 1'b1 && !reg_req_seen)
        reg_requests++;
      if (reg_ack === 1'b1 && !reg_ack_seen) begin
        reg_acks++;
        if (reg_req !== 1'b1)
          fail("reg_ack rose while reg_req was low");
        if (reg_acks > reg_requests)
          fail("reg_ack rose twice for one request");
      end
      if (reg_ack !== 1'b1 && reg_ack_seen && reg_req === 1'b1)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && reg_ack_seen && reg_write === 1'b0 && reg_rdata !== reg_rdata_seen)
        fail("reg_rdata changed while reg_ack was high");
      if ($isunknown(reg_ack))
        fail("unknown value on reg_ack");
    end
    reg_req_seen = reg_req === 1'b1;
    reg_ack_seen = reg_ack === 1'b1;
    reg_rdata_seen = reg_rdata;
  end

  // One four-phase access. The master samples at the rising edge of reg_clk
  // and drives at the falling one. It drops the access when reg_rst_n falls;
  // completed says whether the handshake ended normally.
  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] value,
                            output bit [31:0] data, output bit completed);
    int unsigned cycles = 0;
    completed = 0;
    data = 0;
    @(negedge reg_clk);
    if (reg_rst_n !== 1'b1)
      return;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && reg_rst_n === 1'b1 && cycles < REG_TIMEOUT_CYCLES);
    if (reg_rst_n !== 1'b1) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
      return;
    end
    if (cycles >= REG_TIMEOUT_CYCLES) begin
      fail($sformatf("register access to 0x%02h got no reg_ack", address));
      @(negedge reg_clk);
      reg_req = 1'b0;
      return;
    end
    last_ack_time = $realtime;
    data = reg_rdata;
    if (!write && $isunknown(reg_rdata))
      fail($sformatf("unknown reg_rdata from 0x%02h", address));
    @(negedge reg_clk);
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack === 1'b1 && reg_rst_n === 1'b1 && cycles < REG_TIMEOUT_CYCLES);
    if (reg_rst_n !== 1'b1)
      return;
    if (cycles >= REG_TIMEOUT_CYCLES) begin
      fail($sformatf("reg_ack from 0x%02h never fell", address));
      return;
    end
    completed = 1;
  endtask

  // Writes keep the bench's copy of the pending set; COMMIT records it
  task automatic reg_write_word(bit [7:0] address, bit [31:0] value);
    bit [31:0] ignored;
    bit completed;
    // The block may act on a write before the handshake ends
    if (address >= ADDR_STRIPE && address <= ADDR_TABLE + 7)
      pending.write_register(address, value);
    if (address == ADDR_CONTROL && value[0])
      configs.push_back(pending.copy());
    reg_access(1, address, value, ignored, completed);
    if (!completed)
      fail($sformatf("write to 0x%02h did not complete", address));
  endtask

  task automatic reg_read_word(bit [7:0] address, output bit [31:0] value);
    bit completed;
    reg_access(0, address, 0, value, completed);
    if (!completed)
      fail($sformatf("read of 0x%02h did not complete", address));
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read_word(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value,
                     expected));
  endtask

  // Loads a whole pending set and commits it
  task automatic load_config(nlm_config settings);
    reg_write_word(ADDR_STRIPE, settings.register_value(ADDR_STRIPE));
    reg_write_word(ADDR_SHIFTS, settings.register_value(ADDR_SHIFTS));
    for (int k = 0; k < 8; k++)
      reg_write_word(8'(ADDR_TABLE + k), settings.register_value(8'(ADDR_TABLE + k)));
    reg_write_word(ADDR_CONTROL, 1);
  endtask

  // Commit made while nothing is in flight: the next frame must use it
  task automatic load_config_idle(nlm_config settings);
    load_config(settings);
    config_used = configs.size() - 1;
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic wait_fraction(real period);
    #(period * real'($urandom_range(100, 900)) / 1000.0);
    away_from_edges();
  endtask

  // Reset pins never change within 60 ps of an edge of either clock, so the
  // synchronizers sample them the same way in every simulator.
  function automatic real edge_distance(real since_origin, real half_a, real half_b);
    real period = half_a + half_b;
    real phase = since_origin - $floor(since_origin / period) * period;
    real distance = phase;
    if (period - phase < distance)
      distance = period - phase;
    if ((phase > half_a ? phase - half_a : half_a - phase) < distance)
      distance = phase > half_a ? phase - half_a : half_a - phase;
    return distance;
  endfunction

  task automatic away_from_edges();
    while (edge_distance($realtime, clk_period_ns - clk_high_ns, clk_high_ns) < 0.06 ||
           edge_distance($realtime - reg_clk_offset_ns, reg_period_ns / 2.0, reg_period_ns / 2.0) < 0.06)
      #0.05;
  endtask

  function automatic void clk_reset_begin();
    luma_ignore = 1;
    sources_in_reset = 1;
    scoreboard_flush();
    configs_reset();
  endfunction

  function automatic void clk_reset_end();
    sources_in_reset = 0;
    sources_flush = 1;
    luma_ignore = 0;
  endfunction

  // rst_n low for the given number of clk periods, from a random phase
  task automatic clk_reset(int unsigned cycles);
    @(posedge clk);
    wait_fraction(clk_period_ns);
    rst_n = 1'b0;
    clk_reset_begin();
    #(clk_period_ns * real'(cycles));
    rst_n = 1'b1;
    clk_reset_end();
    @(negedge clk);
    @(negedge clk);
    sources_flush = 0;
  endtask

  task automatic reg_reset(int unsigned cycles);
    @(posedge reg_clk);
    wait_fraction(reg_period_ns);
    reg_rst_n = 1'b0;
    #(reg_period_ns * real'(cycles));
    reg_rst_n = 1'b1;
  endtask

  // Both pins fall together and rise together
  task automatic both_reset();
    @(posedge clk);
    wait_fraction(clk_period_ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clk_reset_begin();
    #(reset_both_ns);
    away_from_edges();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clk_reset_end();
    @(negedge clk);
    @(negedge clk);
    sources_flush = 0;
  endtask

  // Waits for the clk domain to leave reset
  task automatic wait_clk_open();
    do @(posedge clk);
    while (clk_closed || rst_n !== 1'b1);
    repeat (2) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Frames

  // Queues the three streams of a frame and its expectation
  task automatic send_frame(nlm_frame frame);
    image_beats(frame.color, 0, frame.color.size(), 1, color_queue);
    image_beats(frame.mono, 0, frame.mono.size(), 1, mono_queue);
    disparity_beats(frame.disparity, 0, frame.disparity.size(), 1, disp_queue);
    expect_frame(frame);
  endtask

  function automatic nlm_frame new_frame(int unsigned stripe, int unsigned rows, string name,
                                         int unsigned max_disparity = 63);
    nlm_frame frame = new(stripe, rows, name);
    int unsigned style = $urandom_range(0, 9);
    frame.fill(style, max_disparity);
    return frame;
  endfunction

  // Images that are neither flat nor periodic, so that the rows of each camera
  // and every disparity change the result
  function automatic nlm_frame textured_frame(int unsigned stripe, int unsigned rows, string name);
    nlm_frame frame = new(stripe, rows, name);
    frame.fill(2 * $urandom_range(0, 2), 63);
    return frame;
  endfunction

  // Every candidate weighs 38 or more, so that input rows or disparities taken
  // from another frame show in every pixel
  function automatic nlm_config every_candidate_counts(int unsigned stripe);
    nlm_config settings = new();
    foreach (settings.table_entries[i])
      settings.table_entries[i] = byte'(255 - 7 * i);
    settings.shift_color = 4;
    settings.shift_mono = 4;
    settings.self_weight = 100;
    settings.stripe = stripe;
    return settings;
  endfunction

  // Cycles of one output row at full rate, and of a frame with its fill
  function automatic longint unsigned frame_cycles(int unsigned stripe, int unsigned rows);
    longint unsigned row = longint'(groups_of(stripe)) * 14;
    longint unsigned input_row = longint'(beats_of(mono_pixels(stripe)));
    return (rows + 11) * (input_row + row) + 2000;
  endfunction

  task automatic wait_done(longint unsigned cycles, string what);
    longint unsigned limit = clk_cycle + cycles;
    while (!(scoreboard_empty() && sources_empty()) && clk_cycle < limit)
      @(posedge clk);
    if (!scoreboard_empty()) begin
      int unsigned rows_missing = 0;
      foreach (expected_frames[i])
        rows_missing += expected_frames[i].rows_expected;
      if (current_frame != null)
        rows_missing += current_frame.rows_expected - current_row;
      fail($sformatf("%s: %0d output rows missing after %0d cycles (frame %s)", what,
                     rows_missing, cycles,
                     current_frame != null ? current_frame.name :
                     expected_frames.size() > 0 ? expected_frames[0].name : "-"));
      scoreboard_flush();
    end
    if (!sources_empty())
      fail($sformatf("%s: inputs not accepted after %0d cycles (color %0d, mono %0d, disp %0d beats left)",
                     what, cycles, color_queue.size(), mono_queue.size(), disp_queue.size()));
    repeat (50) @(posedge clk);
  endtask

  // STATUS must hold the required bits and no others but the allowed ones;
  // it is cleared afterwards. Rows of a frame that changes S are checked
  // against the old width, so such a frame may set bits 3 and 5.
  localparam bit [31:0] STRIPE_CHANGE_BITS = (1 << STATUS_DISPARITY_LENGTH) | (1 << STATUS_SHORT_ROW);

  task automatic status_expect(bit [31:0] required, bit [31:0] allowed, string what);
    bit [31:0] value;
    reg_read_word(ADDR_STATUS, value);
    if ((value & required) != required || (value & ~(required | allowed)) != 0)
      fail($sformatf("%s: STATUS is 0x%02h, bits 0x%02h must be set and only 0x%02h more may be",
                     what, value, required, allowed));
    if (value != 0) begin
      reg_write_word(ADDR_STATUS, ~value);
      reg_expect(ADDR_STATUS, value, {what, ", after writing 0 to the set bits"});
    end
    reg_write_word(ADDR_STATUS, value);
    reg_expect(ADDR_STATUS, 0, {what, ", after clearing"});
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic start_up();
    // Noise on every input before the first reset; nothing is judged yet
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    sources_in_reset = 1;
    repeat ($urandom_range(3, 20)) begin
      @(negedge reg_clk);
      {reg_req, reg_write} = 2'($urandom);
      reg_addr = 8'($urandom);
      reg_wdata = $urandom;
    end
    reg_req = 1'b0;
    both_reset();
    wait_clk_open();
    repeat (reset_reg_cycles) @(posedge reg_clk);
    judging = 1;
  endtask

  task automatic test_workload();
    nlm_config settings = new();
    nlm_frame frame;
    int unsigned rows = 4;

    settings.randomize_weights();
    settings.stripe = DEFAULT_STRIPE;
    load_config_idle(settings);
    frame = new_frame(DEFAULT_STRIPE, rows, "workload");
    frame.fill(9, 8);
    send_frame(frame);
    watchdog_cycles = clk_cycle + 3 * frame_cycles(DEFAULT_STRIPE, rows);
    wait_done(2 * frame_cycles(DEFAULT_STRIPE, rows), "workload");
    $display("FIGURE mpixels_per_s %0.1f", measured_rate(DEFAULT_STRIPE, rows));
  endtask

  // Waits until a frame start has taken a waiting COMMIT
  task automatic wait_commit_taken(longint unsigned cycles, output bit taken);
    bit [31:0] value;
    longint unsigned limit = clk_cycle + cycles;
    do reg_read_word(ADDR_CONTROL, value);
    while (value[0] && clk_cycle < limit);
    taken = !value[0];
  endtask

  // A new set is committed around the start of each frame but the first, when
  // its eleventh color row has gone in. Some updates rewrite only part of the
  // set, and some are written while the previous COMMIT may still wait.
  task automatic commit_traffic(int unsigned stripe, longint unsigned frame_rows[$]);
    for (int f = 0; f + 1 < frame_rows.size(); f++) begin
      nlm_config settings = new();
      bit taken;
      settings.randomize_weights();
      settings.stripe = stripe;
      if ($urandom_range(0, 3) != 0)
        wait_commit_taken(frame_cycles(stripe, 4), taken);
      // Later frames have started already
      if (color_rows_sent >= frame_rows[frame_rows.size() - 1])
        break;
      if ($urandom_range(0, 2) == 0) begin
        reg_write_word(ADDR_SHIFTS, settings.register_value(ADDR_SHIFTS));
        reg_write_word(8'(ADDR_TABLE + $urandom_range(0, 7)), $urandom);
      end else begin
        reg_write_word(ADDR_STRIPE, settings.register_value(ADDR_STRIPE));
        reg_write_word(ADDR_SHIFTS, settings.register_value(ADDR_SHIFTS));
        for (int k = 0; k < 8; k++)
          reg_write_word(8'(ADDR_TABLE + k), settings.register_value(8'(ADDR_TABLE + k)));
      end
      while (color_rows_sent < frame_rows[f + 1] + 10)
        @(posedge clk);
      repeat ($urandom_range(0, 120)) @(posedge clk);
      reg_write_word(ADDR_CONTROL, 1);
    end
  endtask

  task automatic frames_at(int unsigned stripe, int unsigned count);
    nlm_config settings = new();
    longint unsigned budget = 0;
    longint unsigned frame_rows[$];
    longint unsigned rows_before;
    bit taken;
    pairing_t mark;
    settings.randomize_weights();
    settings.stripe = stripe;
    load_config_idle(settings);
    rows_before = color_rows_sent;
    mark = pairing_mark();
    for (int f = 0; f < int'(count); f++) begin
      int unsigned rows = $urandom_range(1, 4);
      frame_rows.push_back(rows_before);
      rows_before += rows + 10;
      send_frame(new_frame(stripe, rows, $sformatf("S%0d-%0d", stripe, f)));
      budget += frame_cycles(stripe, rows);
    end
    wait_commit_taken(budget, taken);
    if (!taken)
      fail("COMMIT still waiting after the next frame has started");
    commit_traffic(stripe, frame_rows);
    wait_done(budget + 5000, $sformatf("frames at S=%0d", stripe));
    pairing_expect(mark, count, 0, 0, $sformatf("frame starts at S=%0d", stripe));
  endtask

  // A write while COMMIT waits clears it; the next frame keeps the old set
  task automatic commit_cancel(int unsigned stripe);
    nlm_config old_settings;
    nlm_config settings = new();
    bit [31:0] value;

    // Start from a known active set
    settings.randomize_weights();
    settings.stripe = stripe;
    load_config_idle(settings);
    send_frame(new_frame(stripe, 1, "before cancelled commit"));
    wait_done(frame_cycles(stripe, 1), "before cancelled commit");
    old_settings = configs[config_used].copy();

    settings = new();
    settings.randomize_weights();
    settings.stripe = stripe;
    load_config(settings);
    reg_expect(ADDR_CONTROL, 1, "COMMIT waiting");
    reg_write_word(ADDR_CONTROL, 0);
    reg_expect(ADDR_CONTROL, 1, "COMMIT after writing 0");
    reg_write_word(ADDR_CONTROL, 1);
    void'(configs.pop_back());
    reg_expect(ADDR_CONTROL, 1, "COMMIT after writing 1 again");

    // Words outside the pending set leave COMMIT alone
    reg_write_word(8'($urandom_range(5, 7)), $urandom);
    reg_write_word(ADDR_ID, $urandom);
    reg_write_word(ADDR_STATUS, 32'h3F);
    reg_write_word(8'($urandom_range(16, 255)), $urandom);
    reg_expect(ADDR_CONTROL, 1, "COMMIT after writes outside the pending set");
    value = $urandom;
    reg_write_word(ADDR_TABLE + 8'($urandom_range(0, 7)), value);
    void'(configs.pop_back());
    reg_expect(ADDR_CONTROL, 0, "COMMIT after a pending write");
    config_used = configs.size() - 1;
    if (!configs[config_used].same_as(old_settings))
      fail("bench: configuration history lost the active set");
    send_frame(new_frame(stripe, 2, "after cancelled commit"));
    wait_done(frame_cycles(stripe, 2), "cancelled commit");

    reg_write_word(ADDR_CONTROL, 1);
    config_used = configs.size() - 1;
    send_frame(new_frame(stripe, 2, "after second commit"));
    wait_done(frame_cycles(stripe, 2), "second commit");
    reg_expect(ADDR_CONTROL, 0, "COMMIT after its frame");
  endtask

  task automatic test_frames();
    int unsigned stripes[$] = '{8, 12, 16, 20, 24, 28, 32, 36, 44, 52, 60};
    stripes.shuffle();
    void'($value$plusargs("stripe=%d", stripes[0]));
    color_gap_percent = $urandom_range(0, 1) * $urandom_range(0, 30);
    mono_gap_percent = $urandom_range(0, 1) * $urandom_range(0, 30);
    disp_gap_percent = $urandom_range(0, 1) * $urandom_range(0, 60);
    watchdog_cycles = clk_cycle + 600000;
    frames_at(stripes[0], 6);
    status_expect(0, STRIPE_CHANGE_BITS, "after well-formed frames");
    commit_cancel(stripes[0]);
    status_expect(0, 0, "after frames at one stripe width");
    frames_at(stripes[1], 4);
    status_expect(0, STRIPE_CHANGE_BITS, "after well-formed frames");
    frames_of_heights(stripes[2]);
    status_expect(0, STRIPE_CHANGE_BITS, "after frames of every height");
    late_inputs(8 * $urandom_range(5, 8));
    status_expect(0, STRIPE_CHANGE_BITS, "after late inputs");
  endtask

  // Twelve frames back to back whose starts fall on every buffer of the rings
  task automatic frames_of_heights(int unsigned stripe);
    nlm_config settings = new();
    int unsigned offsets[$];
    int unsigned previous = 0;
    longint unsigned budget = 0;
    settings.randomize_weights();
    settings.stripe = stripe;
    load_config_idle(settings);
    for (int i = 1; i < 12; i++)
      offsets.push_back(i);
    offsets.shuffle();
    offsets.push_back($urandom_range(0, 11));
    foreach (offsets[i]) begin
      int unsigned rows = (offsets[i] + 12 - previous) % 12;
      if (rows < 11)
        rows += 12;
      previous = offsets[i];
      send_frame(new_frame(stripe, rows - 10, $sformatf("height %0d", rows - 10)));
      budget += frame_cycles(stripe, rows - 10);
    end
    wait_done(budget, $sformatf("frames of every height at S=%0d", stripe));
  endtask

  // Disparity slower than the groups, so groups wait between their color and
  // mono strips once the disparity FIFO has run dry; then mono late, so rows
  // wait at their boundaries
  task automatic late_inputs(int unsigned stripe);
    nlm_config settings = new();
    int unsigned rows = 8;
    int unsigned color_gaps = color_gap_percent;
    int unsigned mono_gaps = mono_gap_percent;
    int unsigned disp_gaps = disp_gap_percent;
    settings.randomize_weights();
    settings.stripe = stripe;
    load_config_idle(settings);
    color_gap_percent = 0;
    mono_gap_percent = 0;
    disp_gap_percent = $urandom_range(95, 98);
    send_frame(new_frame(stripe, rows, "late disparity"));
    wait_done(frame_cycles(stripe, rows) + 40 * rows * groups_of(stripe), "late disparity");
    disp_gap_percent = 0;
    mono_gap_percent = $urandom_range(40, 70);
    send_frame(new_frame(stripe, 3, "late mono"));
    wait_done(3 * frame_cycles(stripe, 3), "late mono");
    color_gap_percent = color_gaps;
    mono_gap_percent = mono_gaps;
    disp_gap_percent = disp_gaps;
  endtask

  task automatic test_stalls();
    int unsigned stripe = 8 * $urandom_range(4, 8);
    void'($value$plusargs("stripe=%d", stripe));
    watchdog_cycles = clk_cycle + 600000;
    luma_stall_mode = 1;
    frames_at(stripe, 5);
    frames_at(stripe + 4, 4);
    luma_stall_mode = 0;
    $display("stalls: %0d started, phases seen %014b", stalls_started, stall_phases);
    if (stall_phases != '1)
      fail("stalls did not start at every phase of a group");
    status_expect(0, STRIPE_CHANGE_BITS, "after stalled frames");
  endtask

  // Output rate from the first beat of output row 1 to the first beat of the frame's last row.
  // Both ends fall at the same phase of a group, so the window holds whole group periods; ending at
  // the frame's last beat instead would leave out most of the last group's 14 cycles.
  function automatic real measured_rate(int unsigned stripe, int unsigned rows);
    return row_rate(stripe, rows);
  endfunction

  // Rows that take less than a group start and end within a few cycles, so
  // their rate is taken between the first beats of rows 1 and rows - 1.
  function automatic real row_rate(int unsigned stripe, int unsigned rows);
    real microseconds = real'(row_first_cycles[rows - 1] - row_first_cycles[1]) * clk_period_ns /
                        1000.0;
    return real'((rows - 2) * stripe) / microseconds;
  endfunction

  task automatic test_edges();
    nlm_config settings = new();
    nlm_frame frame;
    pairing_t mark;
    longint unsigned budget = 0;
    watchdog_cycles = clk_cycle + 300000;

    // Smallest stripe, written below the limit
    settings.randomize_weights();
    settings.stripe = 4;
    load_config_idle(settings);
    reg_expect(ADDR_STRIPE, 4, "STRIPE below the limit");
    mark = pairing_mark();
    send_frame(new_frame(8, 6, "S8"));
    wait_done(frame_cycles(8, 6), "S=8");
    $display("rate at S=8: %0.1f Mpixel/s", row_rate(8, 6));

    // Frame starts back to back at S=8
    for (int f = 0; f < 3; f++) begin
      int unsigned rows = $urandom_range(1, 2);
      send_frame(new_frame(8, rows, $sformatf("S8 back to back %0d", f)));
      budget += frame_cycles(8, rows);
    end
    wait_done(budget, "S=8 back to back");
    pairing_expect(mark, 4, 0, 0, "frame starts at S=8");

    // Largest stripe with the largest disparity: its half group reads past the buffer
    settings.randomize_weights();
    settings.stripe = MAX_STRIPE;
    load_config_idle(settings);
    frame = new_frame(MAX_STRIPE, 2, "S1460 d63", 63);
    foreach (frame.disparity[r, g])
      frame.disparity[r][g] = ($urandom_range(0, 1) != 0) ? 63 : $urandom_range(63, 255);
    mark = pairing_mark();
    send_frame(frame);
    wait_done(frame_cycles(MAX_STRIPE, 2), "S=1460");
    pairing_expect(mark, 1, 0, 0, "frame start at S=1460");
    $display("rate at S=1460: %0.1f Mpixel/s", real'(MAX_STRIPE) * 1000.0 /
             (real'(row_first_cycles[1] - row_first_cycles[0]) * clk_period_ns));
    status_expect(0, STRIPE_CHANGE_BITS, "after stripe edges");
  endtask

  // A pending write lands at every cycle around the frame start that takes a
  // waiting COMMIT, one clk cycle further in each step and at a random phase
  // within it. That frame runs on the old set or on the committed one, COMMIT
  // is clear afterwards, and the next COMMIT takes the written word. The block
  // takes no whole frame of one camera ahead of the other streams, so the last
  // mono row is held back and sent at the step's offset once the rest of the
  // frame has been taken. The frame start then follows the row's last beat by
  // 4 cycles, 27 cycles after the push at S = 16, and the steps move it from
  // about 18 cycles before the write takes effect to 12 cycles after it.
  localparam int RACE_FIRST_CYCLE = -33;
  localparam int RACE_STEPS = 30;

  task automatic commit_race(int unsigned stripe);
    nlm_config settings = new();
    int unsigned write_wait = 2 + int'($ceil(real'(-RACE_FIRST_CYCLE) * clk_period_ns /
                                             reg_period_ns));
    int unsigned on_committed = 0;
    int unsigned on_old = 0;

    // Start from a known active set
    settings.randomize_weights();
    settings.stripe = stripe;
    load_config_idle(settings);
    send_frame(new_frame(stripe, 1, "before commit race"));
    wait_done(frame_cycles(stripe, 1), "before commit race");

    for (int step = 0; step < RACE_STEPS; step++) begin
      nlm_frame frame = textured_frame(stripe, 1, $sformatf("commit race %0d", step));
      beat_t last_row[$];
      bit matched[2];
      longint unsigned disp_before = disp_starts_taken;
      longint unsigned limit = clk_cycle + frame_cycles(stripe, 1);
      real offset_ns = (real'(RACE_FIRST_CYCLE + step) + real'($urandom_range(0, 99)) / 100.0) *
                       clk_period_ns;
      settings = new();
      settings.randomize_weights();
      settings.stripe = stripe;
      load_config(settings);

      // Everything but the last mono row
      image_beats(frame.color, 0, frame.color.size(), 1, color_queue);
      image_beats(frame.mono, 0, frame.mono.size() - 1, 1, mono_queue);
      image_beats(frame.mono, frame.mono.size() - 1, 1, 0, last_row);
      disparity_beats(frame.disparity, 0, frame.disparity.size(), 1, disp_queue);
      expect_frame(frame);
      while ((color_queue.size() > 0 || mono_queue.size() > 0 || color_tvalid === 1'b1 ||
              mono_tvalid === 1'b1 || disp_starts_taken == disp_before) && clk_cycle < limit)
        @(posedge clk);
      if (clk_cycle >= limit)
        fail($sformatf("%s: inputs before the last mono row not taken (color %0d, mono %0d left)",
                       frame.name, color_queue.size(), mono_queue.size()));
      repeat (60) @(posedge clk);

      // The write waits long enough for the earliest push to fall after the fork
      fork
        begin
          repeat (write_wait) @(negedge reg_clk);
          reg_write_word(8'(ADDR_TABLE + $urandom_range(0, 7)), $urandom);
        end
        begin
          @(negedge reg_clk);
          #(real'(write_wait) * reg_period_ns + offset_ns);
          @(posedge clk);
          foreach (last_row[i])
            mono_queue.push_back(last_row[i]);
        end
      join
      wait_done(frame_cycles(stripe, 1), frame.name);
      reg_expect(ADDR_CONTROL, 0, {frame.name, ": COMMIT"});

      // The scoreboard keeps the frame's candidate sets until the next frame opens
      foreach (candidate_index[i])
        if (candidate_alive[i])
          matched[candidate_index[i] == configs.size() - 1] = 1;
      if (matched[1] && !matched[0])
        on_committed++;
      if (matched[0] && !matched[1])
        on_old++;

      reg_write_word(ADDR_CONTROL, 1);
      config_used = configs.size() - 1;
      send_frame(new_frame(stripe, 1, $sformatf("after commit race %0d", step)));
      wait_done(frame_cycles(stripe, 1), "after a commit race");
    end

    $display("commit race: %0d frames on the committed set, %0d on the old one, %0d on either",
             on_committed, on_old, RACE_STEPS - on_committed - on_old);
    if (on_committed == 0 || on_old == 0)
      fail("commit race: the frame starts did not fall on both sides of the write");
  endtask

  task automatic test_registers();
    nlm_config settings = new();
    watchdog_cycles = clk_cycle + 200000;

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CONTROL, 0, "CONTROL after reset");
    reg_expect(ADDR_STATUS, 0, "STATUS after reset");
    reg_expect(ADDR_STRIPE, DEFAULT_STRIPE, "STRIPE after reset");
    reg_expect(ADDR_SHIFTS, 32'h0000_FF00, "SHIFTS after reset");
    for (int k = 0; k < 8; k++)
      reg_expect(8'(ADDR_TABLE + k), 0, "TABLE after reset");

    // Read-only and unmapped words
    reg_write_word(ADDR_ID, $urandom);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    for (int i = 0; i < 12; i++) begin
      bit [7:0] address;
      do address = 8'($urandom);
      while (address <= ADDR_SHIFTS || (address >= ADDR_TABLE && address <= ADDR_TABLE + 7));
      if (i < 3)
        address = 8'(5 + i);
      reg_write_word(address, $urandom);
      reg_expect(address, 0, "unmapped word");
    end

    // Every bit of the pending set, and the unused bits
    for (int pass = 0; pass < 3; pass++) begin
      bit [31:0] pattern = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom;
      reg_write_word(ADDR_STRIPE, pattern);
      reg_expect(ADDR_STRIPE, pattern & 32'h7FC, "STRIPE read back");
      reg_write_word(ADDR_SHIFTS, pattern);
      reg_expect(ADDR_SHIFTS, pattern & 32'hFFFF, "SHIFTS read back");
      for (int k = 0; k < 8; k++) begin
        bit [31:0] word = $urandom ^ pattern;
        reg_write_word(8'(ADDR_TABLE + k), word);
        reg_expect(8'(ADDR_TABLE + k), word, "TABLE read back");
      end
    end
    reg_expect(ADDR_CONTROL, 0, "CONTROL after pending writes");
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 0, "CONTROL after writing 0 to COMMIT");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 0, "STATUS after clearing nothing");

    // A commit applies the whole pending set to the next frame
    settings.randomize_weights();
    settings.stripe = 16;
    load_config_idle(settings);
    reg_expect(ADDR_CONTROL, 1, "COMMIT waiting");
    send_frame(new_frame(16, 2, "first commit"));
    wait_done(frame_cycles(16, 2), "first commit");
    reg_expect(ADDR_CONTROL, 0, "COMMIT after its frame");
    send_frame(new_frame(16, 1, "no commit"));
    wait_done(frame_cycles(16, 1), "no commit");

    // Pending reads after a commit, then the cancel case
    for (int k = 0; k < 8; k++)
      reg_expect(8'(ADDR_TABLE + k), settings.register_value(8'(ADDR_TABLE + k)), "pending TABLE");
    commit_cancel(16);
    commit_race(16);

    // The default set passes pixels unchanged
    clk_reset(reset_clk_cycles);
    wait_clk_open();
    settings = new();
    settings.stripe = 12;
    reg_write_word(ADDR_STRIPE, 12);
    reg_write_word(ADDR_CONTROL, 1);
    config_used = configs.size() - 1;
    send_frame(new_frame(12, 2, "default weights"));
    wait_done(frame_cycles(12, 2), "default weights");
  endtask

  // Malformed input, each case followed by a well-formed frame

  // Beats of a frame's color rows with one row changed by the caller
  function automatic int row_start(beat_t beats[$], int row);
    int found = 0;
    if (row == 0)
      return 0;
    foreach (beats[i])
      if (beats[i].last) begin
        found++;
        if (found == row)
          return i + 1;
      end
    return -1;
  endfunction

  task automatic malformed_case(string name, int unsigned stripe, bit [31:0] required);
    int unsigned rows = 5;
    nlm_frame frame = new_frame(stripe, rows, name);
    nlm_frame good = new_frame(stripe, 2, {"good after ", name});
    beat_t color[$];
    beat_t mono[$];
    beat_t disparity[$];
    bit slow_color = 0;
    longint unsigned rows_before = color_rows_sent;
    longint unsigned mono_starts_before = mono_starts_taken;
    int color_split = -1;
    int mono_split = -1;
    int coupled_expected = -1;
    int alone_expected = 0;
    pairing_t mark = pairing_mark();

    image_beats(frame.color, 0, frame.color.size(), 1, color);
    image_beats(frame.mono, 0, frame.mono.size(), 1, mono);
    disparity_beats(frame.disparity, 0, frame.disparity.size(), 1, disparity);

    case (name)
      "short color frame": begin
        color.delete();
        image_beats(frame.color, 0, rows + 7, 1, color);
        frame.rows_expected = rows - 3;
      end
      "color frame of eight rows", "eight rows while COMMIT waits": begin
        // Such a frame has no output row, so no disparity either
        color.delete();
        mono.delete();
        disparity.delete();
        image_beats(frame.color, 0, 8, 1, color);
        image_beats(frame.mono, 0, 8, 1, mono);
        frame.rows_expected = 0;
      end
      "lost tlast": begin
        // Rows 12 and 13 arrive as one row, so the frame is one row short
        color[row_start(color, 13) - 1].last = 1'b0;
        frame.color.delete(13);
        frame.spoil_input_row(12);
        frame.rows_expected = rows - 1;
      end
      "long color row": begin
        int start = row_start(color, 6);
        for (int k = 0; k < 420; k++) begin
          beat_t beat;
          beat.data = {$urandom, $urandom};
          beat.user = 1'b0;
          beat.last = 1'b0;
          color.insert(start, beat);
        end
        for (int i = start - 1; i < start + 420; i++)
          color[i].last = i == start + 419;
      end
      "long mono row": begin
        int start = row_start(mono, 2);
        for (int k = 0; k < 420; k++) begin
          beat_t beat;
          beat.data = {$urandom, $urandom};
          beat.user = 1'b0;
          beat.last = 1'b0;
          mono.insert(start, beat);
        end
        for (int i = start - 1; i < start + 420; i++)
          mono[i].last = i == start + 419;
      end
      "long mono row, ring full": begin
        // The twelfth row is cut while color is slow, so every buffer is taken
        int start = row_start(mono, 11);
        for (int k = 0; k < 420; k++) begin
          beat_t beat;
          beat.data = {$urandom, $urandom};
          beat.user = 1'b0;
          beat.last = 1'b0;
          mono.insert(start, beat);
        end
        for (int i = start - 1; i < start + 420; i++)
          mono[i].last = i == start + 419;
        slow_color = 1;
      end
      "unequal row counts": begin
        nlm_frame extra = new_frame(stripe, 2, "extra rows");
        image_beats(extra.mono, 0, 2, 0, mono);
        disparity_beats(extra.disparity, 0, 2, 0, disparity);
      end
      "mono frame three rows short": begin
        mono.delete();
        image_beats(frame.mono, 0, rows + 7, 1, mono);
        frame.rows_expected = rows - 3;
      end
      "disparity three rows short": begin
        disparity.delete();
        disparity_beats(frame.disparity, 0, rows - 3, 1, disparity);
        frame.rows_expected = rows - 3;
      end
      "disparity tlast misplaced": begin
        foreach (disparity[i])
          disparity[i].last = 1'b0;
        disparity[0].last = 1'b1;
        disparity[disparity.size() - 1].last = 1'b1;
      end
      "short color row": begin
        // Row 12 loses its last two beats
        int start = row_start(color, 13);
        color.delete(start - 1);
        color.delete(start - 2);
        color[start - 3].last = 1'b1;
        frame.spoil_input_row(12);
      end
      "one-beat color rows 9 and 10": begin
        // Color pauses before row 9 until mono has completed row 9, so the two one-beat rows
        // meet an empty FIFO and row 10 must still wait for the disparity start.
        int start = row_start(color, 9);
        int length = row_start(color, 10) - start;
        for (int i = start + 2 * length - 1; i > start + length; i--)
          color.delete(i);
        for (int i = start + length - 1; i > start; i--)
          color.delete(i);
        color[start].last = 1'b1;
        color[start + 1].last = 1'b1;
        frame.spoil_input_row(10);
        color_split = start;
        coupled_expected = 2;
      end
      "short color row 10 behind a full FIFO": begin
        // Row 10 keeps four beats and mono stops after row 8, so the first three fill the
        // color FIFO and the last waits on the port with tready low.
        int start = row_start(color, 10);
        int length = row_start(color, 11) - start;
        for (int i = start + length - 1; i > start + 3; i--)
          color.delete(i);
        color[start + 3].last = 1'b1;
        frame.spoil_input_row(10);
        color_split = start + 3;
        mono_split = row_start(mono, 9);
        coupled_expected = 1;
        alone_expected = 1;
      end
      "stray tuser": begin
        // A tuser in the middle of row 6
        color[row_start(color, 6) + 2].user = 1'b1;
        frame.exact = 0;
      end
      default: fail({"bench: unknown case ", name});
    endcase

    if (color_split < 0)
      color_split = color.size();
    if (mono_split < 0)
      mono_split = mono.size();
    for (int i = 0; i < color_split; i++)
      color_queue.push_back(color[i]);
    for (int i = 0; i < mono_split; i++)
      mono_queue.push_back(mono[i]);
    foreach (disparity[i])
      disp_queue.push_back(disparity[i]);
    expect_frame(frame);

    // held rows
    if (color_split < color.size()) begin
      longint unsigned limit = clk_cycle + frame_cycles(stripe, rows);
      bit ready = 0;
      while (!ready && clk_cycle < limit) begin
        @(posedge clk);
        if (mono_split < mono.size())
          ready = color_queue.size() == 0 && color_tvalid !== 1'b1 && color_tready === 1'b0;
        else
          ready = mono_starts_taken > mono_starts_before && mono_frame_rows >= 10 &&
                  color_queue.size() == 0 && color_tvalid !== 1'b1 && color_tready === 1'b1;
      end
      if (!ready)
        fail($sformatf("%s: color port not %s before the held rows", name,
                       mono_split < mono.size() ? "backed up" : "open"));
      repeat (30) @(posedge clk);
      for (int i = color_split; i < color.size(); i++)
        color_queue.push_back(color[i]);
      repeat (20) @(posedge clk);
      for (int i = mono_split; i < mono.size(); i++)
        mono_queue.push_back(mono[i]);
    end

    send_frame(good);
    if (slow_color) begin
      int unsigned gaps = color_gap_percent;
      color_gap_percent = 90;
      while (color_rows_sent < rows_before + frame.color.size() && clk_cycle < watchdog_cycles)
        @(posedge clk);
      color_gap_percent = gaps;
    end
    wait_done(frame_cycles(stripe, rows) + frame_cycles(stripe, 2) + 5000, name);
    status_expect(required, 6'h3F, name);
    if (coupled_expected >= 0)
      pairing_expect(mark, coupled_expected, alone_expected, alone_expected, name);
    if (mono_split < mono.size() && row_ten_end_waits == mark.waits)
      fail($sformatf("%s: the last beat of color row 10 never waited with tready low", name));
  endtask

  // A case that fails is followed by a reset, so that each case is judged alone
  task automatic malformed_alone(string name, nlm_config settings, bit [31:0] required);
    int unsigned errors_before = errors;
    // The short frame never starts in the feeder, so the next frame takes the commit
    if (name == "eight rows while COMMIT waits") begin
      nlm_config update = new();
      update.randomize_weights();
      update.stripe = settings.stripe;
      load_config_idle(update);
    end
    malformed_case(name, settings.stripe, required);
    if (errors != errors_before) begin
      $display("case %s failed; the block is reset before the next case", name);
      clk_reset(reset_clk_cycles);
      wait_clk_open();
      load_config_idle(settings);
    end
  endtask

  task automatic test_malformed();
    nlm_config settings = new();
    int unsigned stripe = 8 * $urandom_range(2, 4) + 4 * $urandom_range(0, 1);
    void'($value$plusargs("stripe=%d", stripe));
    watchdog_cycles = clk_cycle + 400000;
    settings.randomize_weights();
    settings.stripe = stripe;
    load_config_idle(settings);
    malformed_alone("short color frame", settings, 1 << STATUS_DROPPED);
    malformed_alone("color frame of eight rows", settings, 0);
    malformed_alone("eight rows while COMMIT waits", settings, 0);
    malformed_alone("lost tlast", settings, 0);
    malformed_alone("long color row", settings, 1 << STATUS_COLOR_CUT);
    malformed_alone("long mono row", settings, 1 << STATUS_MONO_CUT);
    malformed_alone("long mono row, ring full", settings, 1 << STATUS_MONO_CUT);
    malformed_alone("unequal row counts", settings, 1 << STATUS_DROPPED);
    malformed_alone("mono frame three rows short", settings, 1 << STATUS_ABANDONED);
    malformed_alone("disparity three rows short", settings, 1 << STATUS_ABANDONED);
    malformed_alone("disparity tlast misplaced", settings, 1 << STATUS_DISPARITY_LENGTH);
    malformed_alone("short color row", settings, 1 << STATUS_SHORT_ROW);
    malformed_alone("one-beat color rows 9 and 10", settings, 1 << STATUS_SHORT_ROW);
    malformed_alone("short color row 10 behind a full FIFO", settings, 1 << STATUS_SHORT_ROW);
    malformed_alone("stray tuser", settings, 0);
    two_beat_mono_row(settings);
    runt_frames(settings);
  endtask

  task automatic malformed_recover(string name, nlm_config settings, int unsigned errors_before);
    if (errors != errors_before) begin
      $display("case %s failed; the block is reset before the next case", name);
      clk_reset(reset_clk_cycles);
      wait_clk_open();
      load_config_idle(settings);
    end
  endtask

  // A mono row of two beats after the last row of a frame, dropped at its end.
  // The next frame's first mono row then pauses after its first beat, so the
  // writer holds four pixels with its FIFO empty, and that frame must be exact.
  task automatic two_beat_mono_row(nlm_config settings);
    string name = "two-beat mono row";
    int unsigned stripe = settings.stripe;
    int unsigned errors_before = errors;
    int unsigned frames_before = frames_checked;
    longint unsigned limit;
    nlm_frame frame = new_frame(stripe, 3, {"before a ", name});
    nlm_frame good = new_frame(stripe, 2, {"after a ", name});
    beat_t mono[$];

    send_frame(frame);
    for (int k = 0; k < 2; k++) begin
      beat_t beat;
      beat.data = {$urandom, $urandom};
      beat.user = 1'b0;
      beat.last = k == 1;
      mono_queue.push_back(beat);
    end

    // Only the first beat of the next frame's mono stream goes in until the
    // frame before it is out
    image_beats(good.color, 0, good.color.size(), 1, color_queue);
    image_beats(good.mono, 0, good.mono.size(), 1, mono);
    disparity_beats(good.disparity, 0, good.disparity.size(), 1, disp_queue);
    expect_frame(good);
    mono_queue.push_back(mono.pop_front());
    limit = clk_cycle + frame_cycles(stripe, 3) + 5000;
    while (frames_checked == frames_before && clk_cycle < limit)
      @(posedge clk);
    repeat (100) @(posedge clk);
    foreach (mono[i])
      mono_queue.push_back(mono[i]);
    wait_done(frame_cycles(stripe, 2) + 5000, name);
    status_expect(1 << STATUS_DROPPED, 0, name);
    malformed_recover(name, settings, errors_before);
  endtask

  // Frames of two input rows on both cameras, each followed by a frame of one
  // output row. The next frame start lies two rows past the runt's base, so
  // the runt ends at the boundary with no status bit and the frame after it is
  // exact. Each pair moves the rings on by 13 rows, so over twelve pairs that
  // frame start falls on every buffer.
  task automatic runt_frames(nlm_config settings);
    int unsigned stripe = settings.stripe;
    int unsigned errors_before = errors;
    longint unsigned budget = 0;
    for (int i = 0; i < 12; i++) begin
      nlm_frame runt = new_frame(stripe, 1, $sformatf("runt %0d", i));
      image_beats(runt.color, 0, 2, 1, color_queue);
      image_beats(runt.mono, 0, 2, 1, mono_queue);
      send_frame(new_frame(stripe, 1, $sformatf("after runt %0d", i)));
      budget += frame_cycles(stripe, 1);
    end
    wait_done(budget, "runt frames");
    status_expect(0, 0, "runt frames");
    malformed_recover("runt frames", settings, errors_before);
  endtask

  // ---------------------------------------------------------------------------
  // Realignment after stray frame starts

  nlm_config realign_settings;

  // A frame of 20 input rows with a tuser at row split of one camera, at the
  // row's first beat or in mid-row. The old frame gives produced rows; when
  // the start is taken as real, the next frame gives none and the one after
  // it must be exact.
  task automatic realign_case(string name, int unsigned stripe, bit on_mono, bit mid_row,
                              int unsigned split, int unsigned produced, bit next_lost,
                              bit [31:0] required, bit [31:0] allowed);
    int unsigned rows = 10;
    int unsigned errors_before = errors;
    nlm_frame frame = new_frame(stripe, rows, name);
    nlm_frame good = new_frame(stripe, 2, {"good after ", name});
    beat_t color[$];
    beat_t mono[$];

    image_beats(frame.color, 0, frame.color.size(), 1, color);
    image_beats(frame.mono, 0, frame.mono.size(), 1, mono);
    if (on_mono)
      mono[row_start(mono, split) + (mid_row ? 2 : 0)].user = 1'b1;
    else
      color[row_start(color, split) + (mid_row ? 2 : 0)].user = 1'b1;
    frame.rows_expected = produced;
    if (mid_row)
      frame.spoil_input_row(split);

    foreach (color[i])
      color_queue.push_back(color[i]);
    foreach (mono[i])
      mono_queue.push_back(mono[i]);
    disparity_beats(frame.disparity, 0, frame.disparity.size(), 1, disp_queue);
    expect_frame(frame);
    if (next_lost) begin
      nlm_frame lost = new_frame(stripe, 2, {"lost after ", name});
      send_frame(lost);
      lost.rows_expected = 0;
    end
    send_frame(good);
    wait_done(frame_cycles(stripe, rows) + 2 * frame_cycles(stripe, 2) + 5000, name);
    status_expect(required, allowed, name);
    realign_recover(name, errors_before);
  endtask

  // Frames whose two cameras differ in length by the given rows (mono longer
  // when positive); the next frame follows
  task automatic length_case(string name, int unsigned stripe, int mono_extra,
                             int unsigned produced, bit [31:0] required, bit [31:0] allowed);
    int unsigned rows = 10;
    int unsigned errors_before = errors;
    nlm_frame frame = new_frame(stripe, rows, name);
    nlm_frame extra = new_frame(stripe, 4, "extra rows");
    nlm_frame good = new_frame(stripe, 2, {"good after ", name});
    beat_t mono[$];

    image_beats(frame.color, 0, frame.color.size(), 1, color_queue);
    image_beats(frame.mono, 0, frame.mono.size() + (mono_extra < 0 ? mono_extra : 0), 1, mono);
    if (mono_extra > 0)
      image_beats(extra.mono, 0, mono_extra, 0, mono);
    foreach (mono[i])
      mono_queue.push_back(mono[i]);
    disparity_beats(frame.disparity, 0, frame.disparity.size(), 1, disp_queue);
    frame.rows_expected = produced;
    expect_frame(frame);
    send_frame(good);
    wait_done(frame_cycles(stripe, rows) + frame_cycles(stripe, 2) + 5000, name);
    status_expect(required, allowed, name);
    realign_recover(name, errors_before);
  endtask

  task automatic realign_recover(string name, int unsigned errors_before);
    if (errors != errors_before) begin
      $display("case %s failed; the block is reset before the next case", name);
      clk_reset(reset_clk_cycles);
      wait_clk_open();
      load_config_idle(realign_settings);
    end
  endtask

  // A stray mono frame far longer than what color still has of its old frame.
  // Mono drops it while color arrives slowly, so both cameras pair at the next
  // frame. One row of the stray frame is longer than a buffer.
  localparam longint unsigned FAR_AHEAD_CYCLES = 60000;

  task automatic mono_far_ahead(int unsigned stripe);
    int unsigned rows = 50;
    longint unsigned limit;
    int unsigned errors_before = errors;
    int unsigned color_gaps = color_gap_percent;
    longint unsigned rows_before = color_rows_sent;
    nlm_frame frame = new_frame(stripe, rows, "mono far ahead");
    nlm_frame good = new_frame(stripe, 2, "good after mono far ahead");
    beat_t mono[$];
    int start;

    image_beats(frame.color, 0, frame.color.size(), 1, color_queue);
    image_beats(frame.mono, 0, frame.mono.size(), 1, mono);
    mono[row_start(mono, 3)].user = 1'b1;
    start = row_start(mono, 11);
    for (int k = 0; k < 420; k++) begin
      beat_t beat;
      beat.data = {$urandom, $urandom};
      beat.user = 1'b0;
      beat.last = 1'b0;
      mono.insert(start, beat);
    end
    for (int i = start - 1; i < start + 420; i++)
      mono[i].last = i == start + 419;
    foreach (mono[i])
      mono_queue.push_back(mono[i]);
    disparity_beats(frame.disparity, 0, frame.disparity.size(), 1, disp_queue);
    frame.rows_expected = 0;
    expect_frame(frame);
    send_frame(good);

    // Color is held only by its own gaps, so its frame must go in within the
    // limit whatever mono does
    color_gap_percent = 95;
    limit = clk_cycle + FAR_AHEAD_CYCLES;
    while (color_rows_sent < rows_before + frame.color.size() && clk_cycle < limit)
      @(posedge clk);
    if (color_rows_sent < rows_before + frame.color.size())
      fail($sformatf("mono far ahead: %0d of %0d color rows accepted after %0d cycles",
                     color_rows_sent - rows_before, frame.color.size(), FAR_AHEAD_CYCLES));
    color_gap_percent = color_gaps;
    wait_done(frame_cycles(stripe, 2) + 5000, "mono far ahead");
    status_expect(1 << STATUS_ABANDONED, (1 << STATUS_DROPPED) | (1 << STATUS_MONO_CUT),
                  "mono far ahead");
    realign_recover("mono far ahead", errors_before);
  endtask

  // Frames whose streams carry the given numbers of rows, each frame with the
  // rows that must come out exact (0 for a lost frame). Images hold the rows of
  // the longer camera, so output row y of a frame uses the same input whatever
  // is cut from the streams.
  typedef struct {
    int unsigned color_rows;
    int unsigned mono_rows;
    int unsigned disparity_rows;
    int unsigned produced;
  } stream_rows_t;

  task automatic uneven_frames(string name, int unsigned stripe, stream_rows_t rows[$],
                               bit [31:0] required, bit [31:0] allowed);
    string letters = "fghijklm";
    int unsigned errors_before = errors;
    longint unsigned budget = 5000;
    int unsigned rows_due = 0;
    nlm_frame frames[$];

    foreach (rows[i]) begin
      int unsigned longer = (rows[i].color_rows > rows[i].mono_rows) ? rows[i].color_rows :
                            rows[i].mono_rows;
      int unsigned height = longer > 10 ? longer - 10 : 0;
      nlm_frame frame = textured_frame(stripe, height,
                                       $sformatf("%s, frame %s", name, letters.substr(i, i)));
      image_beats(frame.color, 0, rows[i].color_rows, 1, color_queue);
      image_beats(frame.mono, 0, rows[i].mono_rows, 1, mono_queue);
      disparity_beats(frame.disparity, 0, rows[i].disparity_rows, 1, disp_queue);
      frame.rows_expected = rows[i].produced;
      rows_due += rows[i].produced;
      expect_frame(frame);
      frames.push_back(frame);
      budget += frame_cycles(stripe, height);
    end

    capture_start();
    wait_done(budget, name);
    capture_luma = 0;
    if (errors != errors_before)
      report_sources(frames, realign_settings);
    status_expect(required, allowed, name);
    $display("%s at S=%0d: %0d frames, %0d rows due; %s", name, stripe, frames.size(),
             rows_due, errors == errors_before ? "pass" : "FAIL");
    realign_recover(name, errors_before);
  endtask

  // ---------------------------------------------------------------------------
  // Color frames that end at row 10 or before

  // A lead frame of two output rows, the malformed frame f, then two
  // well-formed frames of one to three rows, every stream paced. f is built as
  // the case says from a frame as long as its longer camera, and gives the
  // rows in produced. With commit set, a new set is committed once the lead
  // frame is out, so it waits through f and the next frame must use it. The
  // wait ends after the frames' time at the paced rate, so streams that stop
  // show as missing rows and inputs not taken.
  task automatic row_ten_case(string name, int unsigned stripe, int unsigned color_rows,
                              int unsigned mono_rows, int unsigned disparity_rows,
                              int unsigned produced, bit commit, bit [31:0] required,
                              bit [31:0] allowed);
    int unsigned errors_before = errors;
    int unsigned longer = color_rows > mono_rows ? color_rows : mono_rows;
    longint unsigned budget = 5000;
    nlm_frame lead;
    nlm_frame frame;
    nlm_frame frames[$];
    beat_t color[$];

    realign_settings = every_candidate_counts(stripe);
    load_config_idle(realign_settings);
    color_paced = 1;
    mono_paced = 1;
    disp_paced = 1;
    capture_start();

    lead = textured_frame(stripe, 2, {name, ", lead frame"});
    frames.push_back(lead);
    send_frame(lead);
    budget += 2 * frame_cycles(stripe, 2);
    if (commit) begin
      nlm_config update = new();
      update.randomize_weights();
      update.stripe = stripe;
      wait_done(2 * frame_cycles(stripe, 2) + 5000, {name, ", lead frame"});
      load_config_idle(update);
    end

    // Frame f
    frame = textured_frame(stripe, longer > 10 ? longer - 10 : 0, {name, ", frame f"});
    frames.push_back(frame);
    image_beats(frame.color, 0, color_rows, 1, color);
    case (name)
      "lost tlast leaves ten color rows":
        color[row_start(color, 5) - 1].last = 1'b0;
      "color tuser at the start of row 10":
        color[row_start(color, 10)].user = 1'b1;
      "color tuser in row 10": begin
        color[row_start(color, 10) + 2].user = 1'b1;
        frame.spoil_input_row(10);
      end
      default: ;
    endcase
    foreach (color[i])
      color_queue.push_back(color[i]);
    image_beats(frame.mono, 0, mono_rows, 1, mono_queue);
    disparity_beats(frame.disparity, 0, disparity_rows, 1, disp_queue);
    frame.rows_expected = produced;
    expect_frame(frame);
    budget += 2 * frame_cycles(stripe, longer > 10 ? longer - 10 : 0);

    // Two well-formed frames
    for (int k = 0; k < 2; k++) begin
      int unsigned height = $urandom_range(1, 3);
      nlm_frame good = textured_frame(stripe, height,
                                      $sformatf("%s, frame %0d after f", name, k + 1));
      frames.push_back(good);
      send_frame(good);
      budget += 2 * frame_cycles(stripe, height);
    end

    watchdog_cycles = clk_cycle + 2 * budget + 50000;
    wait_done(budget, name);
    capture_luma = 0;
    color_paced = 0;
    mono_paced = 0;
    disp_paced = 0;
    if (errors != errors_before)
      report_sources(frames, commit ? configs[configs.size() - 1] : realign_settings);
    status_expect(required, allowed, name);
    $display("%s at S=%0d: %0d color, %0d mono and %0d disparity rows in f, %0d rows due; %s",
             name, stripe, color_rows, mono_rows, disparity_rows, produced,
             errors == errors_before ? "pass" : "FAIL");
    realign_recover(name, errors_before);
  endtask

  // Malformed frames of the table drawn at random, each followed by a
  // well-formed frame, every stream paced. The malformed frames give the rows
  // that the table states, exact, and STATUS is not judged here. A disparity
  // stream short by whole rows keeps at least one row, since a frame without
  // any would take the next frame's start for its own.
  localparam int unsigned MALFORMED_MIXES = 2;

  task automatic malformed_mix(int mix);
    int unsigned stripe = 4 * $urandom_range(2, 16);
    int unsigned errors_before = errors;
    string name = $sformatf("malformed mix %0d", mix);
    string kinds = "";
    stream_rows_t rows[$];

    for (int k = 0; k < 4; k++) begin
      int unsigned height = $urandom_range(2, 6);
      int unsigned missing = $urandom_range(1, 4);
      int unsigned good_height = $urandom_range(1, 3);
      stream_rows_t bad = '{height + 10, height + 10, height, height};
      case ($urandom_range(0, 5))
        0: begin
          bad.color_rows -= missing;
          bad.produced = bad.color_rows > 10 ? bad.color_rows - 10 : 0;
          kinds = {kinds, $sformatf(" color %0d rows short,", missing)};
        end
        1: begin
          bad.mono_rows += missing;
          kinds = {kinds, $sformatf(" mono %0d rows long,", missing)};
        end
        2: begin
          bad.mono_rows -= missing;
          bad.produced = bad.mono_rows > 10 ? bad.mono_rows - 10 : 0;
          kinds = {kinds, $sformatf(" mono %0d rows short,", missing)};
        end
        3: begin
          bad.disparity_rows = $urandom_range(1, height - 1);
          bad.produced = bad.disparity_rows;
          kinds = {kinds, $sformatf(" disparity %0d rows short,", height - bad.disparity_rows)};
        end
        4: begin
          bad = '{10, 10 + missing, missing, 0};
          kinds = {kinds, $sformatf(" ten color rows against %0d,", 10 + missing)};
        end
        default: begin
          int unsigned runt = $urandom_range(2, 10);
          bad = '{runt, runt, 0, 0};
          kinds = {kinds, $sformatf(" %0d rows on both cameras,", runt)};
        end
      endcase
      rows.push_back(bad);
      rows.push_back('{good_height + 10, good_height + 10, good_height, good_height});
    end

    realign_settings = every_candidate_counts(stripe);
    load_config_idle(realign_settings);
    color_paced = 1;
    mono_paced = 1;
    disp_paced = 1;
    watchdog_cycles = clk_cycle + 400000;
    uneven_frames(name, stripe, rows, 0, 6'h3F);
    color_paced = 0;
    mono_paced = 0;
    disp_paced = 0;
    $display("%s at S=%0d:%s; each followed by a well-formed frame; %s", name, stripe,
             kinds.substr(0, kinds.len() - 2), errors == errors_before ? "pass" : "FAIL");
  endtask

  task automatic test_realign();
    int unsigned stripe = 16;
    bit [31:0] abandoned = 1 << STATUS_ABANDONED;
    bit [31:0] dropped = 1 << STATUS_DROPPED;
    bit [31:0] short_row = 1 << STATUS_SHORT_ROW;
    void'($value$plusargs("stripe=%d", stripe));
    watchdog_cycles = clk_cycle + 500000;
    realign_settings = new();
    realign_settings.randomize_weights();
    realign_settings.stripe = stripe;
    load_config_idle(realign_settings);

    // Stray starts more than four rows before the end of a 20-row frame
    realign_case("stray mono tuser in mid-row", stripe, 1, 1, 13, 4, 0,
                 abandoned | short_row | dropped, 0);
    realign_case("stray mono tuser at a row start", stripe, 1, 0, 14, 4, 0, abandoned | dropped, 0);
    realign_case("stray color tuser at a row start", stripe, 0, 0, 15, 5, 0, abandoned | dropped, 0);
    realign_case("stray color tuser in mid-row", stripe, 0, 1, 14, 5, 0,
                 abandoned | short_row | dropped, 0);

    // Four rows or fewer before the end (the split row counted): a real start
    realign_case("color tuser four rows before the end", stripe, 0, 0, 16, 6, 1,
                 abandoned | dropped, 0);
    realign_case("mono tuser four rows before the end", stripe, 1, 0, 16, 6, 1,
                 abandoned | dropped, 0);
    realign_case("mono tuser in mid-row four rows before the end", stripe, 1, 1, 16, 7, 1,
                 abandoned | short_row | dropped, 0);

    // Five rows from a mid-row split to the end (the split row counted) is
    // more than four, so the start is stray and the next frame must be exact
    realign_case("mono tuser in mid-row five rows before the end", stripe, 1, 1, 15, 6, 0,
                 abandoned | short_row | dropped, 0);

    // The color frame ends at output row 6, whose window would hold the
    // flagged row, so rows 0 to 5 come out and row 5 reads the two-beat split
    // row (bit 5). The disparities of rows 6 to 9 are dropped, so bit 4 must
    // be set too, and the stray start is dropped once mono has passed it by
    // more than four rows (bit 0).
    realign_case("color tuser in mid-row five rows before the end", stripe, 0, 1, 15, 6, 0,
                 abandoned | short_row | dropped, 0);

    // Frame starts pair when at most four rows apart
    length_case("mono frame four rows longer", stripe, 4, 10, dropped, 0);
    length_case("mono frame four rows short", stripe, -4, 6, abandoned | dropped, 0);

    mono_far_ahead(stripe);

    // Cameras more than four rows apart: the frame after the faulty one is
    // lost with its disparities, and the frames after that are exact
    realign_settings = every_candidate_counts(stripe);
    load_config_idle(realign_settings);
    uneven_frames("mono frame five rows short", stripe,
                  '{'{16, 11, 6, 1}, '{13, 13, 3, 0}, '{13, 13, 3, 3}, '{13, 13, 3, 3},
                    '{13, 13, 3, 3}}, abandoned, dropped);
    uneven_frames("color frame five rows short", stripe,
                  '{'{11, 16, 6, 1}, '{13, 13, 3, 0}, '{13, 13, 3, 3}, '{13, 13, 3, 3},
                    '{13, 13, 3, 3}}, abandoned, dropped);
    uneven_frames("color frame five rows long", stripe,
                  '{'{21, 16, 6, 6}, '{13, 13, 3, 0}, '{13, 13, 3, 3}, '{13, 13, 3, 3},
                    '{13, 13, 3, 3}}, abandoned, dropped);
    uneven_frames("mono frame five rows long", stripe,
                  '{'{16, 21, 6, 6}, '{13, 13, 3, 0}, '{13, 13, 3, 3}, '{13, 13, 3, 3},
                    '{13, 13, 3, 3}}, abandoned, dropped);

    // Two stray drops in one seek. The next starts pair whatever the lead, so
    // no camera may be held there.
    uneven_frames("mono frame 35 rows short", stripe,
                  '{'{60, 25, 50, 15}, '{50, 50, 40, 0}, '{50, 50, 40, 40}, '{50, 50, 40, 40}},
                  abandoned, dropped);
    uneven_frames("mono five rows short, then 47", stripe,
                  '{'{16, 11, 6, 1}, '{60, 13, 3, 0}, '{12, 12, 2, 2}, '{12, 12, 2, 2},
                    '{12, 12, 2, 2}}, abandoned, dropped);

    // The short mono frame leaves the writers a camera lead, and the last
    // frame of the stream must still come out with no later frame behind it
    realign_settings = every_candidate_counts(44);
    load_config_idle(realign_settings);
    uneven_frames("mono two rows short, then a frame of one output row", 44,
                  '{'{16, 14, 6, 4}, '{11, 11, 1, 1}}, abandoned, dropped);

    // Color frames that end at row 10 or before, each followed by frames that
    // must come out exact
    row_ten_case("color frame three rows short", 36, 10, 13, 3, 0, 0, dropped, 0);
    row_ten_case("frame too short for an output row", 8, 10, 6, 0, 0, 0, 0, 0);
    row_ten_case("lost tlast leaves ten color rows", stripe, 11, 11, 1, 0, 0, dropped, 0);
    row_ten_case("color tuser at the start of row 10", stripe, 16, 16, 6, 0, 0,
                 abandoned | dropped, 0);
    row_ten_case("color tuser in row 10", stripe, 16, 16, 6, 1, 0,
                 abandoned | dropped | short_row, 0);
    row_ten_case("ten-row frame while COMMIT waits", stripe, 10, 10, 0, 0, 1, 0, 0);

    for (int mix = 0; mix < int'(MALFORMED_MIXES); mix++)
      malformed_mix(mix);
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic and at every cycle of a register access

  // Starts frames and returns while they are under way
  task automatic traffic(int unsigned stripe, int unsigned frames);
    nlm_config settings = new();
    settings.randomize_weights();
    settings.stripe = stripe;
    load_config_idle(settings);
    for (int f = 0; f < int'(frames); f++)
      send_frame(new_frame(stripe, 3, $sformatf("traffic %0d", f)));
  endtask

  // After a clk reset: registers at reset values, then a frame that must be exact
  task automatic after_clk_reset(int unsigned stripe, string what);
    reg_expect(ADDR_CONTROL, 0, {what, ": CONTROL"});
    reg_expect(ADDR_STATUS, 0, {what, ": STATUS"});
    reg_expect(ADDR_SHIFTS, 32'h0000_FF00, {what, ": SHIFTS"});
    reg_expect(ADDR_TABLE + 3, 0, {what, ": TABLE3"});
    traffic(stripe, 1);
    wait_done(frame_cycles(stripe, 3) + 10000, what);
  endtask

  // Access in the first reg_clk cycle after rst_n rises: it waits for the
  // domain to leave reset and must then take effect.
  task automatic clk_reset_then_access(int unsigned stripe);
    fork
      clk_reset(reset_clk_cycles);
      begin
        bit [31:0] value;
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_write_word(ADDR_STRIPE, stripe);
        reg_expect(ADDR_STRIPE, stripe, "write in the first cycle after rst_n");
        reg_read_word(ADDR_ID, value);
        if (value != ID_VALUE)
          fail("ID read after rst_n");
      end
    join
  endtask

  task automatic reg_reset_then_access();
    bit [31:0] value;
    reg_reset(reset_reg_cycles);
    reg_read_word(ADDR_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID read in the first cycle after reg_rst_n gives 0x%08h", value));
  endtask

  // Clocks from the rise of reg_req to the fall of reg_ack
  int unsigned access_clk_cycles;

  task automatic measure_access();
    bit [31:0] value;
    bit completed;
    longint unsigned start;
    fork
      reg_access(0, ADDR_ID, 0, value, completed);
      begin
        wait (reg_req === 1'b1);
        start = clk_cycle;
        wait (reg_ack === 1'b1);
        wait (reg_ack === 1'b0);
        access_clk_cycles = int'(clk_cycle - start);
      end
    join
    $display("register access: %0d clk cycles from request to idle", access_clk_cycles);
  endtask

  // rst_n falls the given number of clk cycles after reg_req rises
  task automatic clk_reset_during_access(bit write, int unsigned offset);
    bit [31:0] value;
    bit [31:0] stripe_before = 32'(8 * $urandom_range(2, 180));
    bit [31:0] written = 32'(8 * $urandom_range(2, 180) + 4);
    bit [31:0] readback;
    bit completed;
    realtime reset_time;
    reg_write_word(ADDR_STRIPE, stripe_before);
    fork
      if (write)
        reg_access(1, ADDR_STRIPE, written, value, completed);
      else
        reg_access(0, (offset % 2 != 0) ? ADDR_ID : ADDR_STRIPE, 0, value, completed);
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(posedge clk);
        wait_fraction(clk_period_ns);
        rst_n = 1'b0;
        reset_time = $realtime;
        clk_reset_begin();
        #(clk_period_ns * real'(reset_clk_cycles));
        rst_n = 1'b1;
        clk_reset_end();
        @(negedge clk);
        @(negedge clk);
        sources_flush = 0;
      end
    join
    if (!completed)
      fail($sformatf("access caught by rst_n at cycle %0d did not complete", offset));
    wait_clk_open();
    reg_read_word(ADDR_STRIPE, readback);
    if (write) begin
      // The acknowledge needs two reg_clk edges to cross, so the clk side
      // had carried the write out before then and must not run it again.
      if (reset_time > last_ack_time - 2.0 * reg_period_ns && readback != DEFAULT_STRIPE)
        fail($sformatf("write acknowledged before rst_n (cycle %0d) ran again: STRIPE 0x%0h",
                       offset, readback));
      if (readback != DEFAULT_STRIPE && readback != written)
        fail($sformatf("write caught by rst_n at cycle %0d: STRIPE 0x%0h", offset, readback));
    end else if (offset % 2 != 0) begin
      if (value != ID_VALUE)
        fail($sformatf("read of ID caught by rst_n at cycle %0d returned 0x%08h", offset, value));
    end else begin
      if (value != stripe_before && value != DEFAULT_STRIPE)
        fail($sformatf("read of STRIPE caught by rst_n at cycle %0d returned 0x%08h", offset,
                       value));
      if (readback != DEFAULT_STRIPE)
        fail($sformatf("STRIPE after rst_n is 0x%0h", readback));
    end
  endtask

  // reg_rst_n falls the given number of reg_clk cycles after reg_req rises
  task automatic reg_reset_during_access(bit write, int unsigned offset);
    bit [31:0] value;
    bit [31:0] stripe_before = 32'(8 * $urandom_range(2, 180));
    bit [31:0] written = 32'(8 * $urandom_range(2, 180) + 4);
    bit [31:0] readback;
    bit completed;
    reg_write_word(ADDR_STRIPE, stripe_before);
    fork
      reg_access(write, write ? ADDR_STRIPE : ADDR_ID, written, value, completed);
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(posedge reg_clk);
        wait_fraction(reg_period_ns);
        reg_rst_n = 1'b0;
        #(reg_period_ns * real'(reset_reg_cycles));
        reg_rst_n = 1'b1;
      end
    join
    reg_read_word(ADDR_ID, readback);
    if (readback != ID_VALUE)
      fail($sformatf("ID read in the first cycle after reg_rst_n (cycle %0d) gives 0x%08h",
                     offset, readback));
    reg_read_word(ADDR_STRIPE, readback);
    if (write && readback != stripe_before && readback != written)
      fail($sformatf("write caught by reg_rst_n at cycle %0d: STRIPE 0x%0h", offset, readback));
    if (!write && readback != stripe_before)
      fail($sformatf("read caught by reg_rst_n at cycle %0d changed STRIPE to 0x%0h", offset,
                     readback));
    if (!write && completed && value != ID_VALUE)
      fail($sformatf("read caught by reg_rst_n at cycle %0d returned 0x%08h", offset, value));
  endtask

  // Both resets fall together the given number of clk cycles after reg_req rises
  task automatic both_reset_during_access(int unsigned offset);
    bit [31:0] value;
    bit [31:0] written = 32'(8 * $urandom_range(2, 180) + 4);
    bit [31:0] readback;
    bit completed;
    reg_write_word(ADDR_STRIPE, 32'(8 * $urandom_range(2, 180)));
    fork
      reg_access(1, ADDR_STRIPE, written, value, completed);
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(posedge clk);
        both_reset();
      end
    join
    reg_read_word(ADDR_ID, readback);
    if (readback != ID_VALUE)
      fail($sformatf("ID read in the first cycle after both resets gives 0x%08h", readback));
    reg_read_word(ADDR_STRIPE, readback);
    if (readback != DEFAULT_STRIPE)
      fail($sformatf("write caught by both resets at cycle %0d: STRIPE 0x%0h", offset, readback));
  endtask

  task automatic test_resets();
    int unsigned stripe = 8 * $urandom_range(2, 4);
    int unsigned short_stripes[4] = '{16, 20, 28, 32};
    watchdog_cycles = clk_cycle + 400000;

    // rst_n alone in mid-traffic, with output stalls
    luma_stall_mode = 1;
    traffic(stripe, 3);
    repeat ($urandom_range(400, 1200)) @(posedge clk);
    clk_reset_then_access(stripe);
    luma_stall_mode = 0;
    after_clk_reset(stripe, "after rst_n in traffic");

    // rst_n while groups are in the tiles; the next frame runs on the reset
    // values, with no COMMIT, at the reset stripe width
    traffic(stripe, 2);
    wait (luma_tvalid === 1'b1);
    repeat ($urandom_range(0, 13)) @(posedge clk);
    clk_reset(reset_clk_cycles);
    wait_clk_open();
    reg_expect(ADDR_CONTROL, 0, "CONTROL after rst_n in a group");
    send_frame(new_frame(DEFAULT_STRIPE, 1, "reset values after rst_n in a group"));
    wait_done(frame_cycles(DEFAULT_STRIPE, 1), "reset values after rst_n in a group");

    // reg_rst_n alone in mid-traffic: the frames go on untouched
    traffic(stripe, 2);
    repeat ($urandom_range(200, 800)) @(posedge clk);
    fork
      begin
        bit [31:0] value;
        bit completed;
        reg_access(0, ADDR_ID, 0, value, completed);
      end
      begin
        wait (reg_req === 1'b1);
        repeat ($urandom_range(0, 6)) @(posedge reg_clk);
        reg_reset_then_access();
      end
    join
    reg_expect(ADDR_STRIPE, stripe, "STRIPE after reg_rst_n");
    wait_done(2 * frame_cycles(stripe, 3) + 10000, "traffic through reg_rst_n");

    // Both in mid-traffic
    traffic(stripe, 3);
    repeat ($urandom_range(400, 1200)) @(posedge clk);
    both_reset();
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after both resets");
    reg_expect(ADDR_STRIPE, DEFAULT_STRIPE, "STRIPE after both resets");
    after_clk_reset(stripe, "after both resets in traffic");

    // Every cycle of a register access
    measure_access();
    for (int offset = 0; offset <= int'(access_clk_cycles) + 2; offset++) begin
      clk_reset_during_access(1, offset);
      clk_reset_during_access(0, offset);
    end
    for (int offset = 0; offset <= int'(access_clk_cycles * clk_period_ns / reg_period_ns) + 2;
         offset++) begin
      reg_reset_during_access(1, offset);
      reg_reset_during_access(0, offset);
    end
    for (int offset = 0; offset <= int'(access_clk_cycles) + 2; offset += 2)
      both_reset_during_access(offset);

    // Still working afterwards
    configs_reset();
    after_clk_reset(stripe, "after the access sweeps");

    // In test mode the resets follow the pin without the synchronizer delay
    scan_mode_reset();
    after_clk_reset(stripe, "after a reset in scan_mode");

    // rst_n between the frame starts of the streams
    reset_between_starts(16);

    // rst_n in plain traffic, with the streams as far apart as the block lets them run
    reset_after_color_start();
    reset_in_frame_start_fill();
    reset_with_short_frames();

    // rst_n after one stream's frame start
    reset_after_disparity_start();
    reset_after_mono_start();

    // rst_n with the disparity stream a frame ahead in short frames, in frames
    // of one row, twice before the first pairing, and with the sources going on
    reset_disparity_ahead(24);
    reset_disparity_ahead(short_stripes[$urandom_range(0, 3)]);
    reset_in_one_row_frames(64);
    reset_in_one_row_frames($urandom_range(0, 1) != 0 ? 80 : 104);
    reset_twice_before_pairing();
    reset_with_sources_going_on();

    // rst_n at random points of random traffic
    reset_draws();

    // A second rst_n while color pauses between frames
    reset_in_color_pause();
    color_pause_draws();
  endtask

  localparam int unsigned RESET_PAIRING_FRAMES = 7;

  // rst_n falls once both cameras have taken the start of frame 2 while the
  // disparity stream offers its own start of frame 2, which its port must not
  // take before color completes row 10 of that frame. Color runs at full rate,
  // mono and disparity are paced until the reset, and then the sources hold
  // their beats until the block is configured again and go on at full rate.
  // Color drops the rest of frame 2, whose disparities are owed and dropped
  // with it, so frame 2 gives no row, frames 3 to 6 must be exact, and STATUS
  // may show a stray start and dropped data.
  task automatic reset_between_starts(int unsigned stripe);
    string name = "rst_n between the frame starts";
    nlm_config settings = every_candidate_counts(stripe);
    nlm_frame frames[$];
    longint unsigned color_before = color_starts_taken;
    longint unsigned mono_before = mono_starts_taken;
    longint unsigned disp_before = disp_starts_taken;
    int unsigned frames_before = frames_checked;
    int unsigned errors_before = errors;
    longint unsigned limit;
    bit color_past_row_10;
    bit early;
    bit reached;

    load_config_idle(settings);
    mono_paced = 1;
    disp_paced = 1;
    for (int f = 0; f < int'(RESET_PAIRING_FRAMES); f++) begin
      frames.push_back(textured_frame(stripe, 2, $sformatf("reset pairing %0d", f)));
      send_frame(frames[f]);
    end
    // Rows of frame 1 up to the reset may be anything
    frames[1].exact = 0;

    // Point of the reset, with the start rule checked on the way
    limit = clk_cycle + 4 * frame_cycles(stripe, 2);
    do begin
      @(posedge clk);
      color_past_row_10 = color_starts_taken > color_before + 3 ||
                          (color_starts_taken == color_before + 3 && color_frame_rows > 10);
      early = disp_starts_taken > disp_before + 2 && !color_past_row_10;
      reached = color_starts_taken == color_before + 3 && mono_starts_taken == mono_before + 3 &&
                disp_starts_taken == disp_before + 2 && disp_tvalid === 1'b1 &&
                disp_tuser === 1'b1;
    end while (!reached && !early && clk_cycle < limit);
    if (early)
      fail($sformatf("%s: the disparity port took the start of frame 2 with color in frame %0d after %0d rows",
                     name, color_starts_taken - color_before - 1, color_frame_rows));
    else if (!reached)
      fail({$sformatf("%s: the point was not reached in %0d cycles ", name,
                      4 * frame_cycles(stripe, 2)),
            $sformatf("(color, mono and disparity took %0d, %0d and %0d frame starts)",
                      color_starts_taken - color_before, mono_starts_taken - mono_before,
                      disp_starts_taken - disp_before)});
    if (frames_checked == frames_before)
      fail($sformatf("%s: frame 0 was not out before the reset", name));
    $display("%s", {$sformatf("%s: rst_n falls with color in frame %0d after %0d rows, ", name,
                              color_starts_taken - color_before - 1, color_frame_rows),
                    $sformatf("mono in frame %0d after %0d rows, ", mono_starts_taken - mono_before - 1,
                              mono_frame_rows),
                    $sformatf("disparity in frame %0d after %0d bytes%s",
                              disp_starts_taken - disp_before - 1, disp_frame_bytes,
                              reached ? ", the start of frame 2 waiting" : "")});

    wait_fraction(clk_period_ns);
    rst_n = 1'b0;
    sources_hold = 1;
    luma_ignore = 1;
    scoreboard_flush();
    configs_reset();
    #(clk_period_ns * real'(reset_clk_cycles));
    rst_n = 1'b1;
    if (reached && !early &&
        (color_starts_taken != color_before + 3 || mono_starts_taken != mono_before + 3 ||
         disp_starts_taken != disp_before + 2 || color_frame_rows > 10))
      fail({$sformatf("%s: the streams went past the point before the ports shut ", name),
            $sformatf("(starts %0d, %0d and %0d, color %0d rows)", color_starts_taken - color_before,
                      mono_starts_taken - mono_before, disp_starts_taken - disp_before,
                      color_frame_rows)});
    luma_ignore = 0;
    wait_clk_open();

    load_config_idle(settings);
    frames[2].rows_expected = 0;
    for (int f = 2; f < int'(RESET_PAIRING_FRAMES); f++)
      expect_frame(frames[f]);
    capture_start();
    mono_paced = 0;
    disp_paced = 0;
    sources_hold = 0;
    wait_done(RESET_PAIRING_FRAMES * frame_cycles(stripe, 2), name);
    capture_luma = 0;
    if (errors != errors_before)
      report_sources(frames, settings);
    status_expect(0, (1 << STATUS_ABANDONED) | (1 << STATUS_DROPPED), name);
  endtask

  // Frames of one size back to back, with rst_n in mid-traffic. rst_n falls
  // once color has taken its first beat of frame reset_frame, or with on_mono
  // once mono has taken that frame's start and mono_rows complete rows of it,
  // and the first out_before frames must be out by then. The sources hold
  // their beats through the reset and the configuration that follows, and then
  // all go on at full rate. Frame reset_frame began before the reset, so it
  // gives no row, and every later frame, whose starts all come after the
  // reset, must be exact. STATUS may show a stray start and dropped data.
  task automatic reset_in_traffic(string name, int unsigned stripe, int unsigned height,
                                  int unsigned count, bit paced, bit on_mono,
                                  int unsigned reset_frame, int unsigned mono_rows,
                                  int unsigned out_before);
    nlm_config settings = every_candidate_counts(stripe);
    nlm_frame frames[$];
    longint unsigned color_before = color_starts_taken;
    longint unsigned mono_before = mono_starts_taken;
    longint unsigned disp_before = disp_starts_taken;
    int color_frame;
    int mono_frame;
    int disp_frame;
    int unsigned frames_before = frames_checked;
    int unsigned errors_before = errors;
    longint unsigned budget = 0;
    longint unsigned limit;
    bit reached;

    load_config_idle(settings);
    mono_paced = paced;
    disp_paced = paced;
    for (int f = 0; f < int'(count); f++) begin
      frames.push_back(textured_frame(stripe, height, $sformatf("%s, frame %0d", name, f)));
      send_frame(frames[f]);
      budget += frame_cycles(stripe, height);
    end
    watchdog_cycles = clk_cycle + 3 * budget;

    // Frame indices below count from this case's first frame
    limit = clk_cycle + budget;
    do begin
      @(posedge clk);
      color_frame = int'(color_starts_taken - color_before) - 1;
      mono_frame = int'(mono_starts_taken - mono_before) - 1;
      if (on_mono)
        reached = mono_frame > int'(reset_frame) ||
                  (mono_frame == int'(reset_frame) && mono_frame_rows >= mono_rows);
      else
        reached = color_frame >= int'(reset_frame);
    end while (!reached && clk_cycle < limit);
    if (!reached)
      fail($sformatf("%s: the point of the reset was not reached in %0d cycles", name, budget));
    if (frames_checked - frames_before < out_before)
      fail($sformatf("%s: %0d frames out before the reset, not %0d", name,
                     frames_checked - frames_before, out_before));

    wait_fraction(clk_period_ns);
    color_frame = int'(color_starts_taken - color_before) - 1;
    mono_frame = int'(mono_starts_taken - mono_before) - 1;
    disp_frame = int'(disp_starts_taken - disp_before) - 1;
    $display("%s", {$sformatf("%s: rst_n falls with color in frame %0d after %0d of %0d rows, ",
                              name, color_frame, color_frame_rows, height + 10),
                    $sformatf("mono in frame %0d after %0d rows, ", mono_frame, mono_frame_rows),
                    $sformatf("disparity in frame %0d after %0d of %0d bytes, %0d frames out",
                              disp_frame, disp_frame_bytes, height * groups_of(stripe),
                              frames_checked - frames_before)});
    rst_n = 1'b0;
    sources_hold = 1;
    luma_ignore = 1;
    scoreboard_flush();
    configs_reset();
    #(clk_period_ns * real'(reset_clk_cycles));
    rst_n = 1'b1;

    // The ports are shut from three edges after rst_n fell until after it
    // rises, so a beat taken by now went in before the reset
    if (color_starts_taken - color_before > reset_frame + 1 ||
        mono_starts_taken - mono_before > reset_frame + 1 ||
        disp_starts_taken - disp_before > reset_frame + 1)
      fail($sformatf("%s: frame %0d began before the reset (color %0d, mono %0d, disparity %0d starts)",
                     name, reset_frame + 1, color_starts_taken - color_before,
                     mono_starts_taken - mono_before, disp_starts_taken - disp_before));
    luma_ignore = 0;
    wait_clk_open();

    load_config_idle(settings);
    for (int f = int'(reset_frame) + 1; f < int'(count); f++)
      expect_frame(frames[f]);
    capture_start();
    mono_paced = 0;
    disp_paced = 0;
    sources_hold = 0;
    wait_done(longint'(count - reset_frame) * frame_cycles(stripe, height) + 5000, name);
    capture_luma = 0;
    if (errors != errors_before)
      report_sources(frames, settings);
    status_expect(0, (1 << STATUS_ABANDONED) | (1 << STATUS_DROPPED), name);
    if (errors != errors_before) begin
      $display("case %s failed; the block is reset before the next case", name);
      clk_reset(reset_clk_cycles);
      wait_clk_open();
    end
  endtask

  // All three streams at full rate. Color's first row of a frame goes into its
  // ring beside the old frame's last output row, so rst_n falls after color's
  // frame start and near the end of the disparities of the frame before. The
  // second draw resets at frame 1 to keep the run short.
  task automatic reset_after_color_start();
    int unsigned stripe = 8 * $urandom_range(36, 46);
    int unsigned height = $urandom_range(6, 9);
    reset_in_traffic("rst_n after color's frame start at S=368, H=9", 368, 9, 8, 0, 0, 3, 0, 2);
    reset_in_traffic($sformatf("rst_n after color's frame start at S=%0d, H=%0d", stripe, height),
                     stripe, height, 4, 0, 0, 1, 0, 0);
  endtask

  // Mono and disparity paced, color at full rate. At a frame start color fills
  // its ring while the output waits for mono's first eleven rows, and rst_n
  // falls three mono rows into frame 2.
  task automatic reset_in_frame_start_fill();
    reset_in_traffic("rst_n in the frame start fill at S=120, H=33", 120, 33, 6, 1, 1, 2, 3, 1);
  endtask

  // Short frames of 12 or 13 input rows, about one ring of buffers. Mono and
  // disparity paced, color at full rate, and rst_n falls once color has taken
  // its first beat of frame 2.
  task automatic reset_with_short_frames();
    int unsigned stripe = 8 * $urandom_range(2, 5);
    int unsigned height = $urandom_range(2, 3);
    reset_in_traffic("rst_n with short frames at S=16, H=2", 16, 2, 7, 1, 0, 2, 0, 1);
    reset_in_traffic($sformatf("rst_n with short frames at S=%0d, H=%0d", stripe, height),
                     stripe, height, 7, 1, 0, 2, 0, 1);
  endtask

  // ---------------------------------------------------------------------------
  // rst_n at chosen points of traffic in which each stream keeps its own pace

  // Each stream has a feeder that queues its frames one at a time, up to the
  // stream's released count. A stream with pauses waits at each frame end until
  // its last beat has been taken, and then up to its pause, so that any stream
  // can lead at a frame start.
  localparam int DRAW_COLOR = 0;
  localparam int DRAW_MONO = 1;
  localparam int DRAW_DISPARITY = 2;
  localparam int unsigned DRAW_PAUSE_MIN = 50;

  // More clk cycles than the writes of a configuration and COMMIT take
  localparam longint unsigned RESET_COMMIT_CYCLES = 1500;

  // Reset points that name no stream
  localparam int POINT_NONE = -1;
  localparam int POINT_PAIRED = -2;
  localparam int POINT_BEFORE_PAIRING = -3;
  localparam int POINT_COLOR_PAUSE = -4;

  // What a frame begun before the reset may give
  localparam int LOOSE_NONE = 0;
  localparam int LOOSE_EXACT = 1;
  localparam int LOOSE_ANY = 2;

  // rst_n falls delay cycles after the stream has taken the start of the frame
  // and then rows complete rows of it (bytes on the disparity stream), and,
  // unless mono_frame is negative, mono has taken mono_rows rows of mono_frame
  // or gone further. With stand set the stream must still be there when its
  // port shuts. With refused set the point is the stream offering the start of
  // the frame, which its port must not take in the delay nor before it shuts.
  // POINT_PAIRED counts the delay from the pairing of frame 0. A second reset
  // at POINT_BEFORE_PAIRING counts it from the end of the first reset's
  // configuration, and falls earlier once both cameras have taken a frame start
  // since the first reset, because no pairing comes before a whole first row on
  // each camera. At POINT_COLOR_PAUSE color pauses for pause cycles once it has
  // sent its last beat before the start of the frame, and the delay counts from
  // the start of that pause, which must still last when rst_n falls.
  typedef struct {
    int stream;
    int frame;
    int rows;
    int mono_frame;
    int mono_rows;
    longint unsigned delay;
    bit stand;
    bit refused;
    int unsigned pause;
  } reset_point_t;

  function automatic reset_point_t point_at(int stream, int frame, int rows, longint unsigned delay,
                                            bit stand);
    reset_point_t point;
    point.stream = stream;
    point.frame = frame;
    point.rows = rows;
    point.mono_frame = -1;
    point.mono_rows = 0;
    point.delay = delay;
    point.stand = stand;
    point.refused = 0;
    point.pause = 0;
    return point;
  endfunction

  function automatic reset_point_t point_in_color_pause(int frame, int unsigned pause,
                                                        longint unsigned delay);
    reset_point_t point = point_at(POINT_COLOR_PAUSE, frame, 0, delay, 0);
    point.pause = pause;
    return point;
  endfunction

  function automatic reset_point_t point_refused(int stream, int frame, longint unsigned delay);
    reset_point_t point = point_at(stream, frame, 0, delay, 1);
    point.refused = 1;
    return point;
  endfunction

  function automatic reset_point_t no_point();
    return point_at(POINT_NONE, 0, 0, 0, 0);
  endfunction

  bit draw_feeding;
  bit draw_pausing;
  int draw_released[3];
  int draw_queued[3];
  int unsigned draw_pause_max[3];
  int draw_feeders;

  // One pause of color before one frame, whatever draw_pausing says, and the
  // cycle in which it began (0 until then)
  int draw_color_gap_frame;
  int unsigned draw_color_gap_cycles;
  longint unsigned draw_color_gap_began;

  // Frame starts taken when the last COMMIT was acknowledged
  longint unsigned commit_starts[3];

  always @(posedge reg_ack)
    if (reg_write === 1'b1 && reg_addr === ADDR_CONTROL && reg_wdata[0] === 1'b1)
      commit_starts = '{color_starts_taken, mono_starts_taken, disp_starts_taken};

  function automatic bit stream_drained(int stream);
    case (stream)
      DRAW_COLOR: return color_queue.size() == 0 && color_tvalid !== 1'b1;
      DRAW_MONO: return mono_queue.size() == 0 && mono_tvalid !== 1'b1;
      default: return disp_queue.size() == 0 && disp_tvalid !== 1'b1;
    endcase
  endfunction

  task automatic draw_feed(int stream, nlm_frame frames[$]);
    foreach (frames[f]) begin
      int unsigned pause;
      if (stream == DRAW_COLOR && f == draw_color_gap_frame) begin
        while (draw_feeding && !stream_drained(stream))
          @(posedge clk);
        draw_color_gap_began = clk_cycle;
        for (int unsigned c = 0; draw_feeding && c < draw_color_gap_cycles; c++)
          @(posedge clk);
      end
      while (draw_feeding && f >= draw_released[stream])
        @(posedge clk);
      if (!draw_feeding)
        break;
      case (stream)
        DRAW_COLOR: image_beats(frames[f].color, 0, frames[f].color.size(), 1, color_queue);
        DRAW_MONO: image_beats(frames[f].mono, 0, frames[f].mono.size(), 1, mono_queue);
        default: disparity_beats(frames[f].disparity, 0, frames[f].disparity.size(), 1, disp_queue);
      endcase
      draw_queued[stream]++;
      if (draw_pause_max[stream] == 0)
        continue;
      pause = $urandom_range(DRAW_PAUSE_MIN, draw_pause_max[stream]);
      while (draw_feeding && draw_pausing && !stream_drained(stream))
        @(posedge clk);
      while (draw_feeding && draw_pausing && pause > 0) begin
        @(posedge clk);
        pause--;
      end
    end
    draw_feeders--;
  endtask

  // Every frame released and every stream at full rate
  function automatic void draw_full_rate(int unsigned count);
    draw_released = '{count, count, count};
    draw_pausing = 0;
    color_paced = 0;
    mono_paced = 0;
    disp_paced = 0;
  endfunction

  // Rough cycles of one frame, its fill included, for the draw's slowest pace
  function automatic longint unsigned draw_frame_cycles(int unsigned stripe, int unsigned height,
                                                        bit paced, int unsigned pause);
    longint unsigned input_row = longint'(beats_of(mono_pixels(stripe))) * (paced ? 4 : 1);
    longint unsigned output_row = longint'(groups_of(stripe)) * 14;
    longint unsigned row = input_row > output_row ? input_row : output_row;
    return 10 * input_row + longint'(height) * row + longint'(pause);
  endfunction

  function automatic void add_note(ref string notes, input string note);
    notes = notes == "" ? note : {notes, "; ", note};
  endfunction

  // Complete rows (bytes on the disparity stream) taken since a stream's frame start
  function automatic int rows_taken(int stream);
    case (stream)
      DRAW_COLOR: return int'(color_frame_rows);
      DRAW_MONO: return int'(mono_frame_rows);
      default: return int'(disp_frame_bytes);
    endcase
  endfunction

  function automatic longint unsigned starts_taken(int stream);
    case (stream)
      DRAW_COLOR: return color_starts_taken;
      DRAW_MONO: return mono_starts_taken;
      default: return disp_starts_taken;
    endcase
  endfunction

  function automatic bit start_offered(int stream);
    case (stream)
      DRAW_COLOR: return color_tvalid === 1'b1 && color_tuser === 1'b1;
      DRAW_MONO: return mono_tvalid === 1'b1 && mono_tuser === 1'b1;
      default: return disp_tvalid === 1'b1 && disp_tuser === 1'b1;
    endcase
  endfunction

  // The stream offers the start of frame, or has taken it
  function automatic bit start_reached(int stream, int frame, longint unsigned case_starts);
    longint unsigned starts = starts_taken(stream) - case_starts;
    return starts > longint'(frame) || (starts == longint'(frame) && start_offered(stream));
  endfunction

  function automatic bit stream_reached(int stream, int frame, int rows, longint unsigned starts);
    return starts > longint'(frame + 1) ||
           (starts == longint'(frame + 1) && rows_taken(stream) >= rows);
  endfunction

  function automatic bit point_reached(reset_point_t point, longint unsigned case_starts[3]);
    longint unsigned starts[3] = '{color_starts_taken - case_starts[0],
                                   mono_starts_taken - case_starts[1],
                                   disp_starts_taken - case_starts[2]};
    return stream_reached(point.stream, point.frame, point.rows, starts[point.stream]) &&
           (point.mono_frame < 0 ||
            stream_reached(DRAW_MONO, point.mono_frame, point.mono_rows, starts[DRAW_MONO]));
  endfunction

  // Judges the luma rows captured after the last reset. Every frame from
  // must_first on comes out whole and exact, in order. A frame from loose_first
  // to must_first - 1 began before the reset on some stream, so it may be
  // absent. With LOOSE_NONE it gives no row and with LOOSE_EXACT only its own
  // exact rows. With LOOSE_ANY the rows before frame must_first are not judged.
  // Returns the number of faults and describes them in notes; out lists the
  // frames that came out.
  function automatic int judge_after_reset(nlm_frame frames[$], nlm_config settings,
                                           int loose_first, int must_first, int loose,
                                           output string notes, output string out);
    int faults = 0;
    int next = loose == LOOSE_ANY ? must_first : loose_first;
    int must = must_first;
    int skipped = 0;
    int r = 0;
    notes = "";
    out = "";
    while (r < captured_rows.size()) begin
      int last = r;
      int found = -1;
      int wrong = 0;
      int rows;
      while (last + 1 < captured_rows.size() && !captured_starts[last + 1])
        last++;
      rows = last - r + 1;
      for (int f = next; f < frames.size() && found < 0; f++)
        if (captured_starts[r] && row_from(frames[f], frames[f], frames[f], settings, 0,
                                           captured_rows[r]))
          found = f;
      if (found < 0 && loose == LOOSE_ANY && must == must_first) begin
        skipped += rows;
        r = last + 1;
        continue;
      end
      if (found < 0) begin
        faults++;
        add_note(notes, $sformatf("luma rows %0d to %0d are not frame %0d or a later one", r,
                                  last, next));
        out = {out, " ?"};
        r = last + 1;
        continue;
      end

      for (int y = 0; y < rows; y++)
        if (captured_flawed[r + y] || !row_from(frames[found], frames[found], frames[found],
                                                settings, y, captured_rows[r + y]))
          wrong++;
      if (wrong > 0) begin
        faults++;
        add_note(notes, $sformatf("%0d of the %0d rows of frame %0d are wrong", wrong, rows, found));
      end
      if (found > must) begin
        faults++;
        add_note(notes, $sformatf("frames %0d to %0d gave no row", must, found - 1));
      end
      if (found < must_first && loose == LOOSE_NONE) begin
        faults++;
        add_note(notes, $sformatf("frame %0d began before the reset and gave %0d rows", found,
                                  rows));
      end else if (found >= must_first && rows != int'(frames[found].output_rows)) begin
        faults++;
        add_note(notes, $sformatf("frame %0d gave %0d of %0d rows", found, rows,
                                  frames[found].output_rows));
      end
      out = rows == int'(frames[found].output_rows) ? {out, $sformatf(" %0d", found)} :
                                                    {out, $sformatf(" %0d (%0d rows)", found, rows)};
      frames_checked++;
      rows_checked += rows;
      next = found + 1;
      if (found >= must)
        must = found + 1;
      r = last + 1;
    end
    if (must < frames.size()) begin
      faults++;
      add_note(notes, $sformatf("frames %0d to %0d gave no row", must, frames.size() - 1));
    end
    if (out == "")
      out = " none";
    if (skipped > 0)
      out = {$sformatf(" %0d rows not judged,", skipped), out};
    return faults;
  endfunction

  // Frames of one size with rst_n at one or two points, after a clean reset.
  // Before the first reset each stream runs at full rate or paced, may pause at
  // its frame ends, and is fed up to released_before frames. With hold set the
  // sources hold their beats through each reset and the configuration and
  // COMMIT that follow, and then every stream goes on at full rate. Without it
  // every stream goes on at full rate through the reset and the configuration.
  // Frames out whole before the first reset are judged by the scoreboard, the
  // rows after the last reset by judge_after_reset. A frame must be exact when
  // its first beats on all three streams transferred after the last reset, or
  // without hold, after the last COMMIT was acknowledged.
  task automatic reset_at_point(string name, int unsigned stripe, int unsigned height,
                                int unsigned count, int released_before[3], bit paced[3],
                                int unsigned pauses[3], reset_point_t first, reset_point_t second,
                                bit hold, int loose, output bit passed);
    nlm_config settings = every_candidate_counts(stripe);
    nlm_frame frames[$];
    reset_point_t points[$];
    longint unsigned case_starts[3];
    longint unsigned reset_starts[3];
    int unsigned frames_before;
    int unsigned errors_before;
    int must_first = 0;
    int out_before = 0;
    int faults = 0;
    int unsigned settle = 0;
    int unsigned settle_cycles = 10 * beats_of(mono_pixels(stripe)) + 28 * groups_of(stripe) +
                                 500;
    int unsigned longest_pause = 0;
    longint unsigned estimate;
    longint unsigned limit;
    bit [31:0] status;
    bit [31:0] status_allowed = (1 << STATUS_ABANDONED) | (1 << STATUS_DROPPED);
    string notes = "";
    string out;
    string pacing = "";
    string resets = "";
    string names[3] = '{"color", "mono", "disparity"};

    foreach (pauses[s])
      if (pauses[s] > longest_pause)
        longest_pause = pauses[s];
    foreach (names[s]) begin
      pacing = {pacing, s == 0 ? "" : ", ", names[s], " ",
                pauses[s] > 0 ? $sformatf("pauses to %0d", pauses[s]) : paced[s] ? "paced" : "full"};
      if (released_before[s] < released_before[0] || released_before[s] < released_before[1] ||
          released_before[s] < released_before[2])
        pacing = {pacing, $sformatf(" held after frame %0d", released_before[s] - 1)};
    end
    estimate = draw_frame_cycles(stripe, height, paced[0] | paced[1] | paced[2], longest_pause);
    points.push_back(first);
    if (second.stream != POINT_NONE)
      points.push_back(second);
    draw_color_gap_frame = -1;
    draw_color_gap_began = 0;
    foreach (points[k])
      if (points[k].stream == POINT_COLOR_PAUSE) begin
        draw_color_gap_frame = points[k].frame;
        draw_color_gap_cycles = points[k].pause;
      end

    // Clean start
    clk_reset(reset_clk_cycles);
    wait_clk_open();
    load_config_idle(settings);
    case_starts = '{color_starts_taken, mono_starts_taken, disp_starts_taken};
    reset_starts = case_starts;
    frames_before = frames_checked;
    errors_before = errors;
    for (int f = 0; f < int'(count); f++) begin
      frames.push_back(textured_frame(stripe, height, $sformatf("%s, frame %0d", name, f)));
      if (f < released_before[DRAW_COLOR] && f < released_before[DRAW_MONO] &&
          f < released_before[DRAW_DISPARITY])
        expect_frame(frames[f]);
    end
    watchdog_cycles = clk_cycle + 4 * longint'(count) * (estimate + frame_cycles(stripe, height)) +
                      50000;

    // Traffic
    color_paced = paced[DRAW_COLOR];
    mono_paced = paced[DRAW_MONO];
    disp_paced = paced[DRAW_DISPARITY];
    draw_pause_max = pauses;
    draw_released = released_before;
    draw_queued = '{0, 0, 0};
    draw_pausing = 1;
    draw_feeding = 1;
    draw_feeders = 3;
    fork
      draw_feed(DRAW_COLOR, frames);
      draw_feed(DRAW_MONO, frames);
      draw_feed(DRAW_DISPARITY, frames);
    join_none

    limit = clk_cycle + 4 * longint'(count) * estimate + 10000;
    foreach (points[k]) begin
      reset_point_t point = points[k];
      longint unsigned origin = clk_cycle;
      longint unsigned reset_cycle;
      string where = "into the traffic";
      bit reached = 0;
      bit start_taken = 0;
      string leaders = "";
      string began[$];
      int frame[3];
      int rows[3];

      // Point of the reset. A refused start counts as reached once it is
      // taken too, so that the check below sees it.
      if (point.refused) begin
        while (!start_reached(point.stream, point.frame, case_starts[point.stream]) &&
               clk_cycle < limit && !(draw_queued == draw_released && sources_empty()))
          @(posedge clk);
        reached = start_reached(point.stream, point.frame, case_starts[point.stream]);
        if (reached) begin
          origin = clk_cycle;
          where = $sformatf("after the %s stream offered the start of frame %0d",
                            names[point.stream], point.frame);
        end else begin
          faults++;
          add_note(notes, $sformatf("reset %0d: the %s stream did not offer the start of frame %0d",
                                    k + 1, names[point.stream], point.frame));
        end
      end else if (point.stream >= 0) begin
        while (!point_reached(point, case_starts) && clk_cycle < limit &&
               !(draw_queued == draw_released && sources_empty()))
          @(posedge clk);
        reached = point_reached(point, case_starts);
        if (reached) begin
          origin = clk_cycle;
          if (point.rows == 0)
            where = $sformatf("after %s took the start of frame %0d", names[point.stream],
                              point.frame);
          else
            where = $sformatf("after %s took %0d %s of frame %0d", names[point.stream], point.rows,
                              point.stream == DRAW_DISPARITY ? "bytes" : "rows", point.frame);
          if (point.mono_frame >= 0)
            where = {where, $sformatf(" and mono %0d rows of frame %0d", point.mono_rows,
                                      point.mono_frame)};
        end else begin
          faults++;
          add_note(notes, $sformatf("reset %0d: the %s stream did not reach frame %0d, %0d rows",
                                    k + 1, names[point.stream], point.frame, point.rows));
        end
      end else if (point.stream == POINT_PAIRED) begin
        // Frame 0 has paired once both cameras have a whole row of it
        while (!(color_starts_taken > case_starts[0] && mono_starts_taken > case_starts[1] &&
                 disp_starts_taken > case_starts[2] &&
                 (color_frame_rows > 0 || color_starts_taken > case_starts[0] + 1) &&
                 (mono_frame_rows > 0 || mono_starts_taken > case_starts[1] + 1)) &&
             clk_cycle < limit)
          @(posedge clk);
        repeat (50) @(posedge clk);
        origin = clk_cycle;
        where = "after frame 0 paired";
      end else if (point.stream == POINT_COLOR_PAUSE) begin
        while (draw_color_gap_began == 0 && clk_cycle < limit)
          @(posedge clk);
        reached = draw_color_gap_began != 0;
        origin = clk_cycle;
        where = $sformatf("into color's pause of %0d cycles before frame %0d", point.pause,
                          point.frame);
        if (!reached) begin
          faults++;
          add_note(notes, $sformatf("reset %0d: color did not reach its pause before frame %0d",
                                    k + 1, point.frame));
        end
      end else begin
        where = "after the streams went on";
      end
      reset_cycle = clk_cycle + point.delay;
      while (clk_cycle < reset_cycle && clk_cycle < limit &&
             !(draw_queued == draw_released && sources_empty()) &&
             !(point.stream == POINT_BEFORE_PAIRING && color_starts_taken > reset_starts[0] &&
               mono_starts_taken > reset_starts[1]) &&
             !(point.refused && starts_taken(point.stream) - case_starts[point.stream] > point.frame))
        @(posedge clk);
      if (point.refused && reached &&
          starts_taken(point.stream) - case_starts[point.stream] > point.frame) begin
        start_taken = 1;
        faults++;
        add_note(notes, {$sformatf("reset %0d: the %s port took the start of frame %0d ", k + 1,
                                   names[point.stream], point.frame),
                         $sformatf("%0d cycles after it was offered, with color in frame %0d after %0d rows",
                                   clk_cycle - origin, int'(color_starts_taken - case_starts[0]) - 1,
                                   color_frame_rows)});
      end

      // rst_n; without hold the sources go on at full rate
      wait_fraction(clk_period_ns);
      rst_n = 1'b0;
      sources_hold = hold;
      draw_pausing = 0;
      luma_ignore = 1;
      if (point.stream == POINT_COLOR_PAUSE && reached &&
          draw_queued[DRAW_COLOR] > point.frame) begin
        faults++;
        add_note(notes, $sformatf("reset %0d: color's pause had ended when rst_n fell", k + 1));
      end
      if (k == 0)
        out_before = int'(frames_checked - frames_before);
      scoreboard_flush();
      configs_reset();
      reset_cycle = clk_cycle;
      if (!hold) begin
        draw_full_rate(count);
        luma_unknown_allowed = 1;
      end
      #(clk_period_ns * real'(reset_clk_cycles));
      rst_n = 1'b1;

      // The ports are shut from three edges after rst_n fell, so these are the
      // positions at the reset
      reset_starts = '{color_starts_taken, mono_starts_taken, disp_starts_taken};
      foreach (frame[s]) begin
        frame[s] = int'(reset_starts[s] - case_starts[s]) - 1;
        rows[s] = rows_taken(s);
      end
      must_first = frame[0];
      foreach (frame[s])
        if (frame[s] > must_first)
          must_first = frame[s];
      foreach (frame[s])
        if (frame[s] == must_first)
          began.push_back(names[s]);
      foreach (began[i])
        leaders = {leaders, i == 0 ? "" : i + 1 == began.size() ? " and " : ", ", began[i]};
      must_first++;
      if (point.stand && reached && !point.refused &&
          (frame[point.stream] != point.frame || rows[point.stream] != point.rows)) begin
        faults++;
        add_note(notes, $sformatf("reset %0d: the %s stream had gone past the point", k + 1,
                                  names[point.stream]));
      end
      if (point.refused && reached && !start_taken && frame[point.stream] != point.frame - 1) begin
        faults++;
        add_note(notes, $sformatf("reset %0d: the %s port took the start of frame %0d before it shut",
                                  k + 1, names[point.stream], point.frame));
      end
      resets = {resets,
                $sformatf("rst_n %0d falls %0d cycles %s ", k + 1, reset_cycle - origin, where),
                $sformatf("with color in frame %0d after %0d rows, ", frame[0], rows[0]),
                $sformatf("mono in frame %0d after %0d rows, ", frame[1], rows[1]),
                $sformatf("disparity in frame %0d after %0d bytes, ", frame[2], rows[2]),
                $sformatf("frame %0d begun by %s; ", must_first - 1, leaders)};
      capture_start();

      // Configuration again, then every stream at full rate
      wait_clk_open();
      load_config_idle(settings);
      if (!hold) begin
        foreach (frame[s])
          if (int'(commit_starts[s] - case_starts[s]) > must_first)
            must_first = int'(commit_starts[s] - case_starts[s]);
        resets = {resets, $sformatf("COMMIT acknowledged after the starts of frames %0d, %0d, %0d; ",
                                    commit_starts[0] - case_starts[0] - 1,
                                    commit_starts[1] - case_starts[1] - 1,
                                    commit_starts[2] - case_starts[2] - 1)};
      end
      draw_full_rate(count);
      sources_hold = 0;
    end
    if (must_first >= int'(count)) begin
      faults++;
      add_note(notes, "no frame is left to judge");
    end

    // Rows after the last reset. The wait ends once the inputs are in, the rows
    // due are out, and no beat has come for longer than a frame start takes.
    // Without hold, frames begun before COMMIT may run at the reset width.
    limit = clk_cycle + longint'(int'(count) - must_first + 1) * frame_cycles(stripe, height) +
            5000;
    if (!hold) begin
      limit += longint'(must_first - out_before + 1) * frame_cycles(MAX_STRIPE, height);
      status_allowed |= STRIPE_CHANGE_BITS;
    end
    if (watchdog_cycles < limit + 50000)
      watchdog_cycles = limit + 50000;
    while (clk_cycle < limit && settle < settle_cycles) begin
      @(posedge clk);
      settle++;
      if (luma_tvalid === 1'b1 && luma_tready === 1'b1)
        settle = 0;
      if (draw_feeders > 0 || !sources_empty() ||
          captured_rows.size() < (int'(count) - must_first) * int'(height))
        settle = 0;
    end
    capture_luma = 0;
    if (!sources_empty()) begin
      faults++;
      add_note(notes, $sformatf("inputs not taken (color %0d, mono %0d, disparity %0d beats left)",
                                color_queue.size(), mono_queue.size(), disp_queue.size()));
    end
    begin
      string frame_notes;
      int frame_faults = judge_after_reset(frames, settings, out_before, must_first, loose,
                                           frame_notes, out);
      faults += frame_faults;
      if (frame_faults > 0)
        add_note(notes, frame_notes);
    end

    // STATUS may show a stray start or a dropped frame and dropped data
    reg_read_word(ADDR_STATUS, status);
    if ((status & ~status_allowed) != 0) begin
      faults++;
      add_note(notes, $sformatf("STATUS 0x%02h", status));
    end
    if (status != 0)
      reg_write_word(ADDR_STATUS, status);

    passed = faults == 0 && errors == errors_before;
    $display("%s", {$sformatf("%s: S=%0d H=%0d, %s, sources %s; ", name, stripe, height, pacing,
                              hold ? "hold through the reset" : "go on through the reset"),
                    resets,
                    $sformatf("frames %0d to %0d must be exact, out after the reset:%s, STATUS 0x%02h; %s",
                              must_first, count - 1, out, status, passed ? "pass" : "FAIL")});
    if (faults > 0) begin
      $display("%s: %s", name, notes);
      report_sources(frames, settings);
      fail($sformatf("%s: %s", name, notes));
    end

    luma_unknown_allowed = 0;
    draw_feeding = 0;
    while (draw_feeders > 0)
      @(posedge clk);
  endtask

  // Color and mono wait at the end of frame 1 while the disparity stream
  // offers the start of frame 2, which its port must not take before color
  // completes row 10 of frame 2. rst_n falls four output rows later, with the
  // byte still on the port, and frames 2 to 5 must be exact. Frame 1's last
  // disparities leave the FIFO well within those rows, so a port that took
  // the start as soon as it had room would be caught.
  task automatic reset_after_disparity_start();
    int unsigned stripe = 128;
    bit passed;
    reset_at_point($sformatf("rst_n with the disparity's frame start waiting at S=%0d, H=4", stripe),
                   stripe, 4, 6, '{2, 2, 6}, '{0, 0, 0}, '{0, 0, 0},
                   point_refused(DRAW_DISPARITY, 2, 4 * 14 * groups_of(stripe)), no_point(), 1,
                   LOOSE_NONE, passed);
  endtask

  // Mono begins frame 2 while color waits at the end of frame 1, and rst_n
  // falls just after that start. Color's first start after the reset is stray,
  // frame 2 gives no row and frames 3 to 5 must be exact.
  task automatic reset_after_mono_start();
    bit passed;
    reset_at_point("rst_n after mono's frame start at S=148, H=6", 148, 6, 6, '{2, 6, 6},
                   '{0, 0, 0}, '{0, 0, 0}, point_at(DRAW_MONO, 2, 0, 0, 0), no_point(), 1,
                   LOOSE_NONE, passed);
  endtask

  // Frames of two output rows, color and mono paced, the disparity stream at
  // full rate. Frame 2's first output row starts once mono has sent 11 rows of
  // it, and the disparity port then takes the rest of frame 2 and frame 3's
  // first byte, while color has sent all of frame 2 and waits for a buffer.
  // rst_n falls half an output row (7 cycles a group) after mono's 11th row.
  // Frame 3 may be lost, and frames 4 on must be exact.
  task automatic reset_disparity_ahead(int unsigned stripe);
    reset_point_t point = point_at(DRAW_COLOR, 2, 12, 7 * groups_of(stripe), 1);
    bit passed;
    point.mono_frame = 2;
    point.mono_rows = 11;
    reset_at_point($sformatf("rst_n with the disparity stream ahead at S=%0d, H=2", stripe), stripe,
                   2, 8, '{8, 8, 8}, '{1, 1, 0}, '{0, 0, 0}, point, no_point(), 1, LOOSE_EXACT,
                   passed);
  endtask

  // Frames of one output row at full rate. Color writes row 0 of frame 3
  // beside frame 2's only output row, which starts once mono has sent all of
  // frame 2, and the disparity port takes frame 3's first byte while that row
  // runs. rst_n falls 12 cycles a group after mono's last row, near the end of
  // the output row, with color still at one row of frame 3. Frame 3 may be lost,
  // and frames 4 on must be exact.
  task automatic reset_in_one_row_frames(int unsigned stripe);
    reset_point_t point = point_at(DRAW_COLOR, 3, 1, 12 * groups_of(stripe), 1);
    bit passed;
    point.mono_frame = 2;
    point.mono_rows = 11;
    reset_at_point($sformatf("rst_n in frames of one row at S=%0d", stripe), stripe, 1, 7,
                   '{7, 7, 7}, '{0, 0, 0}, '{0, 0, 0}, point, no_point(), 1, LOOSE_EXACT, passed);
  endtask

  // Two resets before the first pairing, at full rate. The first falls just
  // after color's first beat of frame 3, the streams go on, and the second
  // falls with 6 color rows of frame 3 left. Frames 4 on must be exact.
  task automatic reset_twice_before_pairing();
    bit passed;
    reset_at_point("rst_n twice before the first pairing at S=96, H=20", 96, 20, 7, '{7, 7, 7},
                   '{0, 0, 0}, '{0, 0, 0}, point_at(DRAW_COLOR, 3, 0, 0, 1),
                   point_at(DRAW_COLOR, 3, 24, 0, 1), 1, LOOSE_EXACT, passed);
  endtask

  // Sources that go on at full rate through rst_n and through the writes of
  // the same configuration and COMMIT. rst_n falls with 10 color rows of frame
  // 3 left. Frames begun before COMMIT was acknowledged are not judged, and
  // every later one must be exact.
  task automatic reset_with_sources_going_on();
    bit passed;
    reset_at_point("rst_n with the sources going on at S=80, H=15", 80, 15, 10, '{10, 10, 10},
                   '{0, 0, 0}, '{0, 0, 0}, point_at(DRAW_COLOR, 3, 15, 0, 1), no_point(), 0,
                   LOOSE_ANY, passed);
  endtask

  // Two resets, all three streams at full rate. The first falls just after
  // color's first beat of frame 3, with the disparity stream in frame 2's last
  // row. Color drops the rest of frame 3 and then pauses for 241 cycles before
  // frame 4 while mono and the disparity stream go on, and the second reset
  // falls 200 cycles into that pause. Every frame whose starts all come after
  // it must be exact, which is 5 to 8 once mono has begun frame 4.
  task automatic reset_in_color_pause();
    bit passed;
    reset_at_point("rst_n twice, the second in color's pause, at S=64, H=14", 64, 14, 9,
                   '{9, 9, 9}, '{0, 0, 0}, '{0, 0, 0}, point_at(DRAW_COLOR, 3, 0, 0, 1),
                   point_in_color_pause(4, 241, COLOR_PAUSE_DELAY), 1, LOOSE_EXACT, passed);
  endtask

  // The same two resets at S = 64 to 120, H = 12 to 20 and pauses of 100 to
  // 2,000 cycles, the first after color's first beat of frame 1 or 2 and the
  // second at any cycle of the pause, +pause_draws of them
  localparam int unsigned COLOR_PAUSE_DELAY = 200;
  localparam int unsigned COLOR_PAUSE_DRAWS = 6;

  task automatic color_pause_draws();
    int unsigned draws = COLOR_PAUSE_DRAWS;
    int unsigned failed = 0;
    void'($value$plusargs("pause_draws=%d", draws));
    for (int draw = 0; draw < int'(draws); draw++) begin
      int unsigned stripe = 8 * $urandom_range(8, 15);
      int unsigned height = $urandom_range(12, 20);
      int unsigned pause = $urandom_range(100, 2000);
      int frame = $urandom_range(1, 2);
      int count = frame + 4;
      bit passed;
      reset_at_point($sformatf("rst_n in color's pause, draw %0d", draw), stripe, height, count,
                     '{count, count, count}, '{0, 0, 0}, '{0, 0, 0},
                     point_at(DRAW_COLOR, frame, 0, 0, 1),
                     point_in_color_pause(frame + 1, pause, $urandom_range(0, pause - 10)), 1,
                     LOOSE_EXACT, passed);
      failed += !passed;
    end
    $display("color pause draws: %0d judged, %0d failed", draws, failed);
  endtask

  // Draws of rst_n at a random cycle of random traffic, +reset_draws of them
  localparam int unsigned RESET_DRAWS = 1;

  task automatic reset_draws();
    int unsigned draws = RESET_DRAWS;
    int unsigned judged = 0;
    int unsigned failed = 0;
    void'($value$plusargs("reset_draws=%d", draws));
    for (int draw = 0; draw < int'(draws); draw++) begin
      int unsigned stripe = $urandom_range(0, 9) == 0 ? 8 : 4 * $urandom_range(4, 100);
      int unsigned height;
      int unsigned count = 5;
      bit paced[3];
      int unsigned pauses[3] = '{0, 0, 0};
      int unsigned pause = 200 + 28 * groups_of(stripe);
      longint unsigned delay;
      longint unsigned full_frame;
      reset_point_t first;
      reset_point_t second = no_point();
      bit hold = 1;
      bit passed;

      case ($urandom_range(0, 15))
        0: height = 1;
        1, 2: height = $urandom_range(13, 24);
        default: height = $urandom_range(2, 12);
      endcase
      foreach (paced[s])
        paced[s] = $urandom_range(0, 1);
      case ($urandom_range(0, 4))
        1: pauses[DRAW_COLOR] = pause;
        2: pauses[DRAW_MONO] = pause;
        3: pauses[DRAW_DISPARITY] = pause;
        4: pauses = '{pause, pause, 0};
        default: ;
      endcase
      foreach (pauses[s])
        if (pauses[s] > 0)
          paced[s] = 0;

      // Three frames before the reset and two or more after it. In every other
      // draw rst_n falls shortly after one stream's start of frame 1 or 2,
      // because that is where the streams stand in a different order.
      if ($urandom_range(0, 1) == 0) begin
        delay = 5 * draw_frame_cycles(stripe, height, paced[0] | paced[1] | paced[2],
                                      pauses[0] + pauses[1] + pauses[2] > 0 ? pause : 0) / 2;
        first = point_at(POINT_PAIRED, 0, 0, $urandom_range(0, int'(delay)), 0);
      end else begin
        delay = pause + 2 * beats_of(mono_pixels(stripe));
        first = point_at($urandom_range(0, 2), $urandom_range(1, 2), 0,
                         $urandom_range(0, int'(delay)), 0);
      end

      // One draw in six resets again before the first pairing. In another the
      // sources go on through the reset and the configuration, with enough
      // frames that some begin after COMMIT.
      full_frame = draw_frame_cycles(stripe, height, 0, 0);
      case ($urandom_range(0, 5))
        0: begin
          second = point_at(POINT_BEFORE_PAIRING, 0, 0, $urandom_range(0, 2 * int'(full_frame)), 0);
          count = 6;
        end
        1: begin
          hold = 0;
          count = 6 + int'(RESET_COMMIT_CYCLES / full_frame);
        end
        default: ;
      endcase

      reset_at_point($sformatf("reset draw %0d", draw), stripe, height, count, '{3, 3, 3}, paced,
                     pauses, first, second, hold, hold ? LOOSE_EXACT : LOOSE_ANY, passed);
      judged++;
      failed += !passed;
    end
    $display("reset draws: %0d judged, %0d failed", judged, failed);

    // Clean state for whatever follows
    clk_reset(reset_clk_cycles);
    wait_clk_open();
  endtask

  // rst_n is released after scan_mode has fallen again, so that the usual
  // synchronizer delay applies to the release.
  task automatic scan_mode_reset();
    @(negedge clk);
    scan_mode = 1'b1;
    repeat (4) @(negedge clk);
    wait_fraction(clk_period_ns);
    rst_n = 1'b0;
    clk_reset_begin();
    @(posedge clk);
    repeat (reset_clk_cycles) begin
      @(posedge clk);
      if (color_tready !== 1'b0 || mono_tready !== 1'b0 || disp_tready !== 1'b0 ||
          luma_tvalid !== 1'b0)
        fail("a stream port is open one cycle after rst_n fell in scan_mode");
    end
    @(negedge clk);
    scan_mode = 1'b0;
    repeat (4) @(negedge clk);
    wait_fraction(clk_period_ns);
    rst_n = 1'b1;
    clk_reset_end();
    repeat (2) @(negedge clk);
    sources_flush = 0;
    wait_clk_open();
  endtask

  initial begin
    errors = 0;
    judging = 0;
    clk_cycle = 0;
    watchdog_cycles = 0;
    luma_ignore = 0;
    luma_stall_mode = 0;
    luma_beats = 0;
    frames_checked = 0;
    rows_checked = 0;
    stall_left = 0;
    run_left = 0;
    stalls_started = 0;
    stall_phases = 0;
    phase_origin = 0;
    sources_in_reset = 0;
    sources_flush = 0;
    color_gap_percent = 0;
    mono_gap_percent = 0;
    disp_gap_percent = 0;
    color_rows_sent = 0;
    sources_hold = 0;
    color_paced = 0;
    mono_paced = 0;
    disp_paced = 0;
    color_idle_left = 0;
    mono_idle_left = 0;
    disp_idle_left = 0;
    color_starts_taken = 0;
    mono_starts_taken = 0;
    disp_starts_taken = 0;
    color_frame_rows = 0;
    mono_frame_rows = 0;
    disp_frame_bytes = 0;
    capture_luma = 0;
    clk_pin_samples = '1;
    reg_pin_samples = '1;
    clk_closed = 0;
    reg_closed = 0;
    luma_unknown_allowed = 0;
    reg_requests = 0;
    reg_acks = 0;
    reg_req_seen = 0;
    reg_ack_seen = 0;
    luma_waiting = 0;
    current_frame = null;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    luma_tready = 1'b1;
    color_tvalid = 1'b0;
    mono_tvalid = 1'b0;
    disp_tvalid = 1'b0;
    configs_reset();

    if (!$value$plusargs("reset_clk_cycles=%d", reset_clk_cycles))
      reset_clk_cycles = 3;
    if (!$value$plusargs("reset_reg_cycles=%d", reset_reg_cycles))
      reset_reg_cycles = 4;
    if (!$value$plusargs("reset_both_ns=%f", reset_both_ns))
      reset_both_ns = 20.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "frames";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s, clk %0.3f ns, reg_clk %0.3f ns", test_name, clk_period_ns, reg_period_ns);

    start_up();
    case (test_name)
      "workload": test_workload();
      "frames": test_frames();
      "stalls": test_stalls();
      "malformed": test_malformed();
      "resets": test_resets();
      "registers": test_registers();
      "edges": test_edges();
      "realign": test_realign();
      default: fail({"unknown test ", test_name});
    endcase

    $display("%0d frames and %0d rows checked, %0d luma beats, %0d cycles", frames_checked,
             rows_checked, luma_beats, clk_cycle);
    if (errors == 0 && frames_checked == 0 && test_name != "resets")
      fail("no frame was checked");
    if (errors > MAX_REPORTS)
      $display("%0d more errors not shown", errors - MAX_REPORTS);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
