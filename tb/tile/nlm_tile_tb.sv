`timescale 1ns / 1ps

// Self-checking testbench of the compute tile against nlm_model_pkg
module nlm_tile_tb;
  import nlm_model_pkg::*;

  // Must equal the default WINDOW_COLUMNS of nlm_tile
  localparam int W = 9;
  localparam int SLICE_BITS = 50 * (W + 4);

  // Tile interface figures
  localparam int RESULTS_IN_HOLD = 2;
  localparam int RESULT_TIMEOUT = 100;
  localparam int MAX_CYCLES = 400000;

  // Results are ignored at this many edges from the first that samples
  // rst_n low, and result_valid must be low at later edges in reset.
  localparam int RESET_QUIET = 1;

  localparam int HOLD_OFF = 0;
  localparam int HOLD_RANDOM = 1;
  localparam int HOLD_WINDOW = 2;
  localparam int HOLD_HIGH = 3;

  // Ports
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  strip_valid = 1'b0;
  logic                  strip_first = 1'b0;
  logic                  strip_mono = 1'b0;
  logic                  strip_last = 1'b0;
  logic [SLICE_BITS-1:0] strip_data = '0;
  logic                  hold = 1'b0;
  logic                  cfg_valid = 1'b0;
  logic [3:0]            cfg_addr = '0;
  logic [31:0]           cfg_data = '0;
  logic                  result_valid;
  logic [9:0]            result_data;
  logic                  scan_en = 1'b0;
  logic [3:0]            scan_in = '0;
  logic [3:0]            scan_out;

  nlm_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .strip_valid  (strip_valid),
    .strip_first  (strip_first),
    .strip_mono   (strip_mono),
    .strip_last   (strip_last),
    .strip_data   (strip_data),
    .hold         (hold),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .result_valid (result_valid),
    .result_data  (result_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clock
  real period_ns;
  real high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // Random numbers (own generator, so runs repeat on every simulator)
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Loop bounds that are variables keep the simulator from unrolling the
  // stimulus loops, which made the build slow.
  int unsigned strip_rows = NLM_ROWS;
  int unsigned slice_pixels = 5 * (W + 4);
  int unsigned slice_words = (SLICE_BITS + 31) / 32;
  int unsigned config_words = 9;

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [SLICE_BITS-1:0] random_bits();
    logic [SLICE_BITS-1:0] bits;
    bits = '0;
    for (int unsigned word = 0; word < slice_words; word++)
      bits = (bits << 32) | SLICE_BITS'(random32());
    return bits;
  endfunction

  // Active configuration as the tile should hold it
  byte unsigned table_entries[32];
  int unsigned shift_color;
  int unsigned shift_mono;
  int unsigned self_weight;

  function automatic void config_defaults();
    foreach (table_entries[i])
      table_entries[i] = 8'd0;
    shift_color = 0;
    shift_mono = 0;
    self_weight = 255;
  endfunction

  function automatic void config_apply(logic [3:0] address, logic [31:0] data);
    if (address < 8)
      for (int i = 0; i < 4; i++)
        table_entries[4 * address + i] = data[8 * i +: 8];
    else if (address == 8) begin
      shift_color = data[3:0];
      shift_mono = data[7:4];
      self_weight = data[15:8];
    end
  endfunction

  // Scoreboard
  typedef struct {
    int unsigned value;
    int unsigned transfer_cycle;
    int unsigned early_holds;
    int unsigned holds;
  } expected_t;

  typedef struct {
    int unsigned latency;
    int unsigned early_holds;
    int unsigned holds;
  } latency_t;

  expected_t expected[$];
  latency_t latencies[$];
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned checked = 0;
  int unsigned quiet_cycles = 0;
  int unsigned results_in_hold = 0;
  int unsigned most_results_in_hold = 0;
  int unsigned reset_edges = 0;
  int unsigned since_reset_fall = RESET_QUIET;
  bit          reset_done = 1'b0;
  bit          hold_before = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Hold generator
  int hold_mode = HOLD_OFF;
  int unsigned hold_percent = 0;
  int unsigned hold_longest = 1;
  int unsigned hold_left = 0;
  int unsigned hold_from = 0;
  int unsigned hold_length = 0;

  always @(negedge clk) begin
    case (hold_mode)
      HOLD_RANDOM: begin
        if (hold_left != 0) begin
          hold_left--;
          hold <= 1'b1;
        end else if (chance(hold_percent)) begin
          hold_left = random_below(hold_longest);
          hold <= 1'b1;
        end else
          hold <= 1'b0;
      end
      HOLD_WINDOW:
        hold <= (cycle + 1 >= hold_from) && (cycle + 1 < hold_from + hold_length);
      HOLD_HIGH:
        hold <= 1'b1;
      default:
        hold <= 1'b0;
    endcase
  end

  // Unused scan inputs carry noise. scan_en stays 0, because it is the shift
  // mode's enable and forces the clock gates open.
  always @(negedge clk)
    scan_in <= 4'(random32());

  // Drivers change the tile's inputs on the falling edge only, and read what
  // the rising edge sampled from the variables below. A process resumed by
  // the rising edge can otherwise have its assignments seen by that same
  // edge in Verilator.
  bit sampled_transfer = 1'b0;
  bit sampled_rst_n = 1'b0;

  // Monitor
  always @(posedge clk) begin
    expected_t due;

    cycle++;
    sampled_transfer = strip_valid && !hold;
    sampled_rst_n = rst_n;

    if (cycle > MAX_CYCLES) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL");
      $fatal(1);
    end

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        since_reset_fall = 0;
        expected.delete();
      end
    end else
      reset_edges = 0;
    if (reset_done && $isunknown(result_valid))
      fail("result_valid unknown");
    if (result_valid === 1'b1 && $isunknown(result_data))
      fail("result_data unknown");

    if (!rst_n && reset_edges > RESET_QUIET && result_valid === 1'b1)
      fail("result_valid high in reset");

    if (hold && !hold_before)
      results_in_hold = 0;
    // A hold in the two cycles after the row-13 transfer finds the row still
    // ahead of the accumulator, so it must delay the result.
    if (hold)
      foreach (expected[i]) begin
        expected[i].holds++;
        if (cycle - expected[i].transfer_cycle <= 2)
          expected[i].early_holds++;
      end

    if (result_valid === 1'b1 && since_reset_fall >= RESET_QUIET && rst_n) begin
      if (hold) begin
        results_in_hold++;
        if (results_in_hold > most_results_in_hold)
          most_results_in_hold = results_in_hold;
        if (results_in_hold > RESULTS_IN_HOLD)
          fail($sformatf("result %0d after hold rose", results_in_hold));
      end
      if (expected.size() == 0)
        fail($sformatf("result %0d with no pixel due", result_data));
      else begin
        due = expected.pop_front();
        checked++;
        if (result_data !== 10'(due.value))
          fail($sformatf("result %0d, expected %0d", result_data, due.value));
        latencies.push_back('{latency: cycle - due.transfer_cycle, early_holds: due.early_holds,
                               holds: due.holds});
      end
      quiet_cycles = 0;
    end else if (expected.size() != 0 && !hold) begin
      quiet_cycles++;
      if (quiet_cycles == RESULT_TIMEOUT)
        fail("no result within the timeout");
    end else
      quiet_cycles = 0;

    hold_before = hold;
    if (since_reset_fall < RESET_QUIET)
      since_reset_fall++;
  end

  // Drivers
  task automatic strip_idle();
    strip_valid <= 1'b0;
    strip_first <= chance(50);
    strip_mono <= chance(50);
    strip_last <= chance(50);
    strip_data <= random_bits();
  endtask

  task automatic cfg_idle();
    cfg_valid <= 1'b0;
    cfg_addr <= 4'(random32());
    cfg_data <= random32();
  endtask

  // Present one strip and wait for the edge at which it transfers
  task automatic strip_send(nlm_slice_t slice, int unsigned row);
    strip_valid <= 1'b1;
    strip_first <= (row == 0);
    strip_mono <= nlm_row_mono(row);
    strip_last <= (row == 13);
    strip_data <= slice[SLICE_BITS-1:0];
    do
      @(negedge clk);
    while (!sampled_transfer);
  endtask

  // Send the 14 strips of a pixel with bubbles of up to gap_longest cycles. A pixel cut
  // after row stop_after is left unfinished, and nothing is expected of it.
  task automatic pixel_send(nlm_slices_t slices, int unsigned gap_percent, int unsigned gap_longest,
                            int stop_after = 13);
    int unsigned value = nlm_strip_pixel(slices, W, table_entries, shift_color, shift_mono,
                                         self_weight);
    for (int unsigned row = 0; row < strip_rows; row++) begin
      strip_send(slices[row], row);
      if (row == 13)
        expected.push_back('{value: value, transfer_cycle: cycle, early_holds: 0, holds: 0});
      if (int'(row) == stop_after)
        break;
      if (chance(gap_percent)) begin
        strip_idle();
        repeat (1 + random_below(gap_longest))
          @(negedge clk);
      end
    end
    strip_idle();
  endtask

  task automatic wait_idle();
    int unsigned waited = 0;
    while (expected.size() != 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0)
      fail("pixels still due after 2000 cycles");
  endtask

  // One configuration word; the model takes it at the edge where the tile does
  task automatic cfg_write(logic [3:0] address, logic [31:0] data);
    cfg_valid <= 1'b1;
    cfg_addr <= address;
    cfg_data <= data;
    @(negedge clk);
    if (sampled_rst_n)
      config_apply(address, data);
    cfg_idle();
  endtask

  // Table styles
  localparam int TABLE_RANDOM = 0;
  localparam int TABLE_ZERO = 1;
  localparam int TABLE_FULL = 2;
  localparam int TABLE_SPARSE = 3;
  localparam int TABLE_FALLING = 4;
  localparam int TABLE_STYLES = 5;

  function automatic logic [31:0] table_word(int style, int unsigned word);
    logic [31:0] data;
    for (int i = 0; i < 4; i++) begin
      int unsigned entry = 4 * word + i;
      case (style)
        TABLE_ZERO:    data[8 * i +: 8] = 8'd0;
        TABLE_FULL:    data[8 * i +: 8] = 8'd255;
        TABLE_SPARSE:  data[8 * i +: 8] = chance(25) ? 8'(random_below(3)) : 8'd0;
        TABLE_FALLING: data[8 * i +: 8] = 8'(255 - 8 * entry);
        default:       data[8 * i +: 8] = 8'(random32());
      endcase
    end
    return data;
  endfunction

  function automatic int unsigned random_shift();
    case (random_below(4))
      0: return 0;
      1: return 15;
      default: return random_below(16);
    endcase
  endfunction

  function automatic int unsigned random_self_weight();
    case (random_below(5))
      0: return 0;
      1: return 255;
      2: return 1;
      default: return random_below(256);
    endcase
  endfunction

  // Load all nine words in a random order, sometimes with gaps
  task automatic cfg_load(int style, int unsigned color, int unsigned mono, int unsigned self,
                          bit with_gaps = 1'b1);
    int unsigned order[9];
    for (int unsigned i = 0; i < config_words; i++)
      order[i] = i;
    for (int i = int'(config_words) - 1; i > 0; i--) begin
      int unsigned j = random_below(i + 1);
      int unsigned swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int unsigned i = 0; i < config_words; i++) begin
      if (order[i] == 8)
        cfg_write(4'd8, {16'(random32()), 8'(self), 4'(mono), 4'(color)});
      else
        cfg_write(4'(order[i]), table_word(style, order[i]));
      if (with_gaps && chance(20))
        repeat (1 + random_below(3))
          @(negedge clk);
    end
  endtask

  task automatic cfg_random();
    cfg_load(int'(random_below(TABLE_STYLES)), random_shift(), random_shift(),
             random_self_weight());
  endtask

  // Pixel styles
  localparam int PIXEL_UNIFORM = 0;
  localparam int PIXEL_NOISE = 1;
  localparam int PIXEL_EQUAL = 2;
  localparam int PIXEL_EXTREME = 3;
  localparam int PIXEL_STYLES = 4;
  localparam int PIXEL_IMAGE = 4;
  localparam int PIXEL_ANY = 5;

  function automatic bit [9:0] noisy(int base, int unsigned amplitude);
    int value = base + int'(random_below(2 * amplitude + 1)) - int'(amplitude);
    if (value < 0)
      return 10'd0;
    if (value > 1023)
      return 10'd1023;
    return 10'(value);
  endfunction

  function automatic int unsigned random_amplitude();
    case (random_below(8))
      0: return 0;
      1: return 1;
      2: return 2;
      3: return 5;
      4: return 20;
      5: return 60;
      6: return 200;
      default: return 1023;
    endcase
  endfunction

  function automatic void pixel_random(int style, output nlm_slices_t slices);
    int unsigned base = random_below(1024);
    int unsigned amplitude = random_amplitude();
    int unsigned mono_amplitude = chance(50) ? amplitude : random_amplitude();
    if (style == PIXEL_EQUAL && chance(50))
      base = chance(50) ? 0 : 1023;
    for (int unsigned row = 0; row < strip_rows; row++) begin
      slices[row] = '0;
      for (int unsigned p = 0; p < slice_pixels; p++)
        case (style)
          PIXEL_UNIFORM: slices[row][10 * p +: 10] = 10'(random32());
          PIXEL_EQUAL:   slices[row][10 * p +: 10] = 10'(base);
          PIXEL_EXTREME: slices[row][10 * p +: 10] = chance(50) ? 10'd0 : 10'd1023;
          default:       slices[row][10 * p +: 10] = noisy(base, nlm_row_mono(row) ? mono_amplitude
                                                                                 : amplitude);
        endcase
    end
  endfunction

  // Images for the image-level check
  nlm_image_t color;
  nlm_image_t mono;

  function automatic bit [9:0] image_value(int style, int unsigned row, int unsigned column,
                                           int unsigned base, int unsigned amplitude);
    case (style)
      0: return 10'(random32());
      1: return 10'(base);
      2: return ((row + column) % 2 == 0) ? 10'd0 : 10'd1023;
      3: return noisy(int'(base + 9 * column + 5 * row) % 1024, amplitude);
      default: return noisy(int'(base), amplitude);
    endcase
  endfunction

  // Build images, then slices through the group functions, and compare the
  // image-level and strip-level model on the way
  task automatic pixel_from_images(output nlm_slices_t slices);
    int unsigned columns = 24 + W + 3 + 64;
    int style = int'(random_below(5));
    int mono_style = chance(70) ? style : int'(random_below(5));
    int unsigned base = random_below(1024);
    int unsigned amplitude = random_amplitude();
    int unsigned x0 = 8 * random_below(3);
    int unsigned tile = random_below(8);
    int unsigned disparity = chance(20) ? 64 + random_below(192) : random_below(64);
    nlm_group_t group;
    int unsigned by_image;
    int unsigned by_strip;

    color.delete();
    mono.delete();
    for (int unsigned row = 0; row < 11; row++) begin
      nlm_row_t color_row;
      nlm_row_t mono_row;
      for (int unsigned column = 0; column < columns; column++) begin
        color_row.push_back(image_value(style, row, column, base, amplitude));
        mono_row.push_back(image_value(mono_style, row, column, base, amplitude));
      end
      color.push_back(color_row);
      mono.push_back(mono_row);
    end

    nlm_group_strips(color, mono, x0, 0, disparity, W, group);
    for (int unsigned row = 0; row < strip_rows; row++)
      slices[row] = nlm_tile_slice(group[row], tile, W);
    by_image = nlm_pixel(color, mono, x0 + tile, 0, disparity, W, table_entries, shift_color,
                         shift_mono, self_weight);
    by_strip = nlm_strip_pixel(slices, W, table_entries, shift_color, shift_mono, self_weight);
    if (by_image != by_strip)
      fail($sformatf("model: image level %0d, strip level %0d", by_image, by_strip));
  endtask

  // Pixel server. Every pixel is built and sent here, so the stimulus code is
  // compiled once and not at every call.
  int unsigned pixels_left = 0;
  int unsigned request_gap_percent = 0;
  int unsigned request_gap_longest = 1;
  int request_stop_after = 13;
  int request_style = PIXEL_ANY;

  initial begin : pixel_server
    nlm_slices_t slices;
    int style;
    forever begin
      wait (pixels_left != 0);
      style = request_style;
      if (style == PIXEL_ANY)
        style = chance(25) ? PIXEL_IMAGE : int'(random_below(PIXEL_STYLES));
      if (style == PIXEL_IMAGE)
        pixel_from_images(slices);
      else
        pixel_random(style, slices);
      pixel_send(slices, request_gap_percent, request_gap_longest,
                 (pixels_left == 1) ? request_stop_after : 13);
      pixels_left--;
    end
  end

  task automatic pixels(int unsigned count, int unsigned gap_percent = 0,
                        int unsigned gap_longest = 1, int stop_after = 13,
                        int style = PIXEL_ANY);
    request_gap_percent = gap_percent;
    request_gap_longest = gap_longest;
    request_stop_after = stop_after;
    request_style = style;
    pixels_left = count;
    wait (pixels_left == 0);
  endtask

  // Tests
  task automatic test_random(int unsigned count);
    for (int unsigned n = 0; n < count; n++) begin
      if (n % 40 == 0) begin
        hold_mode = HOLD_OFF;
        wait_idle();
        cfg_random();
        hold_mode = HOLD_RANDOM;
        hold_percent = random_below(30);
        hold_longest = 1 + random_below(30);
      end
      pixels(1, chance(50) ? 20 : 0, 3);
      if (chance(10))
        repeat (random_below(30))
          @(negedge clk);
    end
  endtask

  task automatic test_structured();
    for (int unsigned n = 0; n < 600; n++) begin
      if (n % 30 == 0) begin
        wait_idle();
        cfg_random();
      end
      if (n % 2 == 0)
        pixels(1, 0, 1, 13, PIXEL_IMAGE);
      else
        pixels(1, 0, 1, 13, (n % 4 == 1) ? PIXEL_EQUAL : PIXEL_EXTREME);
    end
  endtask

  task automatic test_weights();
    for (int unsigned n = 0; n < 900; n++) begin
      if (n % 15 == 0) begin
        int style = int'(random_below(TABLE_STYLES));
        int unsigned self = random_self_weight();
        wait_idle();
        // Zero table and zero self weight: every pixel takes the bypass
        if (chance(30)) begin
          style = TABLE_ZERO;
          self = 0;
        end
        cfg_load(style, random_shift(), random_shift(), self);
      end
      pixels(1, 10, 2);
    end
  endtask

  // Raise hold at every phase of two back-to-back pixels, for several lengths
  task automatic test_hold();
    int unsigned lengths[5] = '{1, 2, 3, 7, 40};
    for (int unsigned pass = 0; pass < 2; pass++)
      foreach (lengths[l])
        for (int unsigned offset = 0; offset < 48; offset++) begin
          wait_idle();
          if (offset % 8 == 0)
            cfg_random();
          hold_mode = HOLD_WINDOW;
          hold_from = cycle + 2 + offset;
          hold_length = lengths[l];
          pixels(2 + pass);
          wait_idle();
          hold_mode = HOLD_OFF;
        end

    // Long random holds with pixels close together
    hold_mode = HOLD_RANDOM;
    hold_percent = 20;
    hold_longest = 60;
    for (int unsigned n = 0; n < 200; n++)
      pixels(1, 5, 2);
    hold_mode = HOLD_OFF;
  endtask

  task automatic test_config();
    for (int unsigned n = 0; n < 150; n++) begin
      int unsigned choice = random_below(6);
      wait_idle();
      case (choice)
        // Words while hold is high, then the first strip at once
        0: begin
          hold_mode = HOLD_HIGH;
          @(negedge clk);
          cfg_load(int'(random_below(TABLE_STYLES)), random_shift(), random_shift(),
                   random_self_weight(), 1'b0);
          hold_mode = HOLD_OFF;
        end
        // Ignored addresses, which must leave the configuration as it is
        1: begin
          repeat (1 + random_below(6))
            cfg_write(4'(9 + random_below(7)), random32());
        end
        // One word only
        2: begin
          int unsigned address = random_below(9);
          if (address == 8)
            cfg_write(4'd8, {16'(random32()), 8'(random_self_weight()), 4'(random_shift()),
                             4'(random_shift())});
          else
            cfg_write(4'(address), table_word(TABLE_RANDOM, address));
        end
        // Hold toggling around the words
        3: begin
          hold_mode = HOLD_RANDOM;
          hold_percent = 50;
          hold_longest = 4;
          cfg_random();
          hold_mode = HOLD_OFF;
        end
        default:
          cfg_load(int'(random_below(TABLE_STYLES)), random_shift(), random_shift(),
                   random_self_weight(), 1'b0);
      endcase
      pixels(1 + random_below(4), 10, 2);
    end
  endtask

  task automatic test_reset();
    for (int unsigned n = 0; n < 120; n++) begin
      int unsigned cut = random_below(3);
      hold_mode = chance(50) ? HOLD_RANDOM : HOLD_OFF;
      hold_percent = 20;
      hold_longest = 5;
      if (chance(60)) begin
        wait_idle();
        cfg_random();
      end
      pixels(random_below(3), 10, 2);

      // Reset in the middle of a pixel, right after its last strip, or later
      if (cut == 0)
        pixels(1, 10, 2, int'(random_below(13)));
      else begin
        pixels(1, 10, 2);
        if (cut == 2)
          repeat (random_below(30))
            @(negedge clk);
      end
      hold_mode = HOLD_OFF;

      // Strips and words offered in reset are not taken
      rst_n <= 1'b0;
      fork
        begin
          nlm_slices_t slices;
          pixel_random(PIXEL_UNIFORM, slices);
          for (int unsigned row = 0; row < strip_rows; row++) begin
            strip_valid <= 1'b1;
            strip_first <= (row == 0);
            strip_mono <= nlm_row_mono(row);
            strip_last <= (row == 13);
            strip_data <= slices[row][SLICE_BITS-1:0];
            cfg_valid <= 1'b1;
            cfg_addr <= 4'(random_below(9));
            cfg_data <= random32();
            @(negedge clk);
          end
          strip_idle();
          cfg_idle();
        end
        repeat (chance(50) ? 1 : 1 + random_below(20))
          @(negedge clk);
      join_any
      disable fork;
      strip_idle();
      cfg_idle();
      rst_n <= 1'b1;
      config_defaults();

      // The defaults pass pixels unchanged, from the first cycle after reset
      pixels(random_below(3));
    end
  endtask

  // Back-to-back pixels and lone pixels without hold
  task automatic test_latency();
    for (int unsigned n = 0; n < 500; n++) begin
      if (n % 50 == 0) begin
        wait_idle();
        cfg_random();
      end
      pixels(1);
      if (n % 10 == 9)
        repeat (random_below(40))
          @(negedge clk);
    end
  endtask

  // Sustained workload. The tile gets what one tile of the top gets in the
  // top's workload test: the configuration words that the feeder loaded, and
  // one frame of the same surface, whose parameters were read off that frame
  // (offset 197, slopes 5 and 2, noise 21, mono shift 7), with the same
  // stripe, rows, disparities and strip order. Strips go back to back.
  localparam int WORKLOAD_STRIPE = 1456;
  localparam int WORKLOAD_ROWS = 4;
  localparam int WORKLOAD_OFFSET = 197;
  localparam int WORKLOAD_SLOPE_X = 5;
  localparam int WORKLOAD_SLOPE_Y = 2;
  localparam int WORKLOAD_NOISE = 21;
  localparam int WORKLOAD_SHIFT = 7;
  localparam logic [31:0] WORKLOAD_CONFIG [9] = '{
    32'hD69D_C174, 32'h1F3C_6559, 32'h8011_1EA9, 32'h6D7B_216A, 32'h5300_A3D8,
    32'h512D_DD57, 32'hF6D6_E556, 32'h7699_7C2B, 32'h0000_0015
  };

  nlm_image_t workload_color;
  nlm_image_t workload_mono;
  int unsigned workload_disparity[$];
  bit workload_armed = 1'b0;

  // The top's window opens at this edge too
  always @(posedge clk)
    if (workload_armed && rst_n && strip_valid && !hold) begin
      workload_armed = 1'b0;
      $display("FIGURE workload_start_ns %0.3f", $realtime);
    end

  // One configuration word, left on the bus as the feeder leaves it
  task automatic cfg_write_held(logic [3:0] address, logic [31:0] data);
    cfg_valid <= 1'b1;
    cfg_addr <= address;
    cfg_data <= data;
    @(negedge clk);
    if (sampled_rst_n)
      config_apply(address, data);
    cfg_valid <= 1'b0;
  endtask

  // Noisy slope folded into 0 to 1023
  function automatic bit [9:0] workload_surface(int row, int column);
    int value = WORKLOAD_OFFSET + row * WORKLOAD_SLOPE_Y + column * WORKLOAD_SLOPE_X +
                ((row * 7 + column * 13) % 17) * 9 + int'(random_below(WORKLOAD_NOISE + 1)) -
                WORKLOAD_NOISE / 2;
    value = value % 2048;
    if (value < 0)
      value = -value;
    if (value > 1023)
      value = 2047 - value;
    return 10'(value);
  endfunction

  // The frame is drawn from a state of its own, so that every simulator builds
  // the same frame whatever order the other processes draw in at this edge.
  task automatic workload_frame(int unsigned seed, output int unsigned tile);
    longint unsigned saved_state = random_state;
    int unsigned rows = WORKLOAD_ROWS + 10;
    int unsigned color_columns = 4 * ((WORKLOAD_STRIPE + W + 3 + 3) / 4);
    int unsigned mono_columns = 4 * ((WORKLOAD_STRIPE + W + 66 + 3) / 4);
    int unsigned groups = (WORKLOAD_STRIPE + 7) / 8;

    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    repeat (4)
      void'(random32());
    tile = random_below(8);
    workload_color.delete();
    workload_mono.delete();
    for (int unsigned row = 0; row < rows; row++) begin
      nlm_row_t color_row;
      nlm_row_t mono_row;
      for (int unsigned column = 0; column < color_columns; column++)
        color_row.push_back(workload_surface(int'(row), int'(column)));
      for (int unsigned column = 0; column < mono_columns; column++)
        mono_row.push_back(workload_surface(int'(row), int'(column) - WORKLOAD_SHIFT));
      workload_color.push_back(color_row);
      workload_mono.push_back(mono_row);
    end

    workload_disparity.delete();
    for (int unsigned group = 0; group < WORKLOAD_ROWS * groups; group++)
      case (random_below(8))
        0: workload_disparity.push_back(64 + random_below(192));
        1: workload_disparity.push_back(8);
        default: workload_disparity.push_back((WORKLOAD_SHIFT + random_below(3) + 62) % 64);
      endcase
    random_state = saved_state;
  endtask

  task automatic test_workload(int unsigned seed);
    int unsigned groups = (WORKLOAD_STRIPE + 7) / 8;
    int unsigned tile;

    workload_frame(seed, tile);
    wait_idle();
    for (int unsigned address = 0; address < config_words; address++)
      cfg_write_held(4'(address), WORKLOAD_CONFIG[address]);
    repeat (8)
      @(negedge clk);

    workload_armed = 1'b1;
    for (int unsigned y = 0; y < WORKLOAD_ROWS; y++)
      for (int unsigned group = 0; group < groups; group++) begin
        int unsigned x0 = 8 * group;
        int unsigned disparity = workload_disparity[y * groups + group];
        nlm_group_t strips;
        nlm_slices_t slices;
        int unsigned value;
        int unsigned by_image;

        nlm_group_strips(workload_color, workload_mono, x0, y, disparity, W, strips);
        for (int unsigned row = 0; row < strip_rows; row++)
          slices[row] = nlm_tile_slice(strips[row], tile, W);
        value = nlm_strip_pixel(slices, W, table_entries, shift_color, shift_mono, self_weight);
        by_image = nlm_pixel(workload_color, workload_mono, x0 + tile, y, disparity, W,
                             table_entries, shift_color, shift_mono, self_weight);
        if (by_image != value)
          fail($sformatf("model: image level %0d, strip level %0d", by_image, value));

        for (int unsigned row = 0; row < strip_rows; row++) begin
          strip_send(slices[row], row);
          if (row == 13)
            expected.push_back('{value: value, transfer_cycle: cycle, early_holds: 0, holds: 0});
        end
      end

    // The feeder keeps its last strip and shows the next group's flags
    strip_valid <= 1'b0;
    strip_first <= 1'b1;
    strip_mono <= 1'b0;
    strip_last <= 1'b0;
  endtask

  // Every pixel of a run without hold takes the same latency
  task automatic latency_steady();
    foreach (latencies[i])
      if (latencies[i].holds != 0 || latencies[i].latency != latencies[0].latency)
        fail($sformatf("latency %0d with %0d hold cycles, %0d before", latencies[i].latency,
                       latencies[i].holds, latencies[0].latency));
  endtask

  // Without hold every pixel takes the same latency, and each cycle of hold
  // delays a pixel by at most one cycle.
  task automatic latency_check();
    int unsigned base = 0;
    bit found = 1'b0;
    foreach (latencies[i])
      if (latencies[i].holds == 0 && (!found || latencies[i].latency < base)) begin
        base = latencies[i].latency;
        found = 1'b1;
      end
    if (!found) begin
      fail("no pixel without hold");
      return;
    end
    foreach (latencies[i]) begin
      if (latencies[i].holds == 0 && latencies[i].latency != base)
        fail($sformatf("latency %0d without hold, %0d before", latencies[i].latency, base));
      if (latencies[i].latency < base + latencies[i].early_holds)
        fail($sformatf("latency %0d with %0d early hold cycles", latencies[i].latency,
                       latencies[i].early_holds));
      if (latencies[i].latency > base + latencies[i].holds)
        fail($sformatf("latency %0d with %0d hold cycles", latencies[i].latency,
                       latencies[i].holds));
    end
    $display("FIGURE latency_cycles %0d", base);
  endtask

  // Sequence
  initial begin
    string test;
    int unsigned seed;

    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    repeat (4)
      void'(random32());

    config_defaults();
    strip_idle();
    cfg_idle();
    rst_n <= 1'b0;
    repeat (3)
      @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    reset_done = 1'b1;

    // Defaults first: the tile passes pixels unchanged
    pixels(3);

    case (test)
      "random":     test_random(1200);
      "structured": test_structured();
      "weights":    test_weights();
      "hold":       test_hold();
      "config":     test_config();
      "reset":      test_reset();
      "latency":    test_latency();
      "workload":   test_workload(seed);
      default:      fail({"unknown test ", test});
    endcase

    hold_mode = HOLD_OFF;
    wait_idle();
    repeat (40)
      @(negedge clk);

    $display("test %s seed %0d: %0d results checked, %0d cycles, at most %0d results in a hold",
             test, seed, checked, cycle, most_results_in_hold);
    // The workload run leaves the bench's figures to the other runs
    if (test == "workload")
      latency_steady();
    else
      latency_check();
    if (checked == 0)
      fail("no result checked");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
