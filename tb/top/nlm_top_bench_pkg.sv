// Frames, configurations and register map of the nlm_top testbench
package nlm_top_bench_pkg;

  import nlm_model_pkg::*;

  // Must equal the default WINDOW_COLUMNS of nlm_top, which the bench cannot override
  localparam int unsigned WINDOW_COLUMNS = 9;

  localparam int unsigned MAX_STRIPE = 1460;
  localparam int unsigned DEFAULT_STRIPE = 1456;

  // Register map
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_STRIPE = 8'h03;
  localparam bit [7:0] ADDR_SHIFTS = 8'h04;
  localparam bit [7:0] ADDR_TABLE = 8'h08;
  localparam bit [31:0] ID_VALUE = 32'h4E4C_4D01;

  // Status bits
  localparam int STATUS_ABANDONED = 0;
  localparam int STATUS_COLOR_CUT = 1;
  localparam int STATUS_MONO_CUT = 2;
  localparam int STATUS_DISPARITY_LENGTH = 3;
  localparam int STATUS_DROPPED = 4;
  localparam int STATUS_SHORT_ROW = 5;

  typedef int unsigned disparity_row_t[$];
  typedef disparity_row_t disparity_rows_t[$];

  // Pixels in a row and beats of four pixels
  function automatic int unsigned color_pixels(int unsigned stripe);
    return stripe + WINDOW_COLUMNS + 3;
  endfunction

  function automatic int unsigned mono_pixels(int unsigned stripe);
    return stripe + WINDOW_COLUMNS + 66;
  endfunction

  function automatic int unsigned beats_of(int unsigned pixels);
    return (pixels + 3) / 4;
  endfunction

  function automatic int unsigned groups_of(int unsigned stripe);
    return (stripe + 7) / 8;
  endfunction

  // The width that the block uses for a STRIPE value
  function automatic int unsigned stripe_acting(int unsigned value);
    int unsigned stripe = value & 32'h7FC;
    if (stripe < 8)
      return 8;
    if (stripe > MAX_STRIPE)
      return MAX_STRIPE;
    return stripe;
  endfunction

  // One set of configuration registers
  class nlm_config;
    byte unsigned table_entries[32];
    int unsigned shift_color;
    int unsigned shift_mono;
    int unsigned self_weight;
    int unsigned stripe;

    function new();
      foreach (table_entries[i])
        table_entries[i] = 0;
      shift_color = 0;
      shift_mono = 0;
      self_weight = 255;
      stripe = DEFAULT_STRIPE;
    endfunction

    function nlm_config copy();
      nlm_config other = new();
      other.table_entries = table_entries;
      other.shift_color = shift_color;
      other.shift_mono = shift_mono;
      other.self_weight = self_weight;
      other.stripe = stripe;
      return other;
    endfunction

    // Tables that fall with distance, as software would load them, or noise
    function void randomize_weights();
      int unsigned style = $urandom_range(0, 5);
      int unsigned top = $urandom_range(1, 255);
      for (int i = 0; i < 32; i++) begin
        case (style)
          0: table_entries[i] = byte'(top * (32 - i) / 32);
          1: table_entries[i] = byte'(top >> (i / 4));
          2: table_entries[i] = byte'((i < int'(top % 32)) ? top : top / 8);
          3: table_entries[i] = byte'($urandom_range(0, 255));
          4: table_entries[i] = (i < 4) ? byte'($urandom_range(0, 255)) : 8'd0;
          default: table_entries[i] = byte'((i == 31) ? 0 : $urandom_range(0, 255));
        endcase
      end
      shift_color = $urandom_range(0, 15);
      shift_mono = $urandom_range(0, 15);
      if ($urandom_range(0, 3) != 0) begin
        shift_color = $urandom_range(0, 6);
        shift_mono = $urandom_range(0, 6);
      end
      case ($urandom_range(0, 5))
        0: self_weight = 0;
        1: self_weight = 255;
        default: self_weight = $urandom_range(0, 255);
      endcase
    endfunction

    function bit [31:0] register_value(bit [7:0] address);
      if (address == ADDR_STRIPE)
        return 32'(stripe);
      if (address == ADDR_SHIFTS)
        return {16'h0, 8'(self_weight), 4'(shift_mono), 4'(shift_color)};
      if (address >= ADDR_TABLE && address <= ADDR_TABLE + 7) begin
        int base = 4 * (address - ADDR_TABLE);
        return {table_entries[base + 3], table_entries[base + 2], table_entries[base + 1],
                table_entries[base]};
      end
      return 0;
    endfunction

    function void write_register(bit [7:0] address, bit [31:0] value);
      if (address == ADDR_STRIPE)
        stripe = value & 32'h7FC;
      if (address == ADDR_SHIFTS) begin
        shift_color = value[3:0];
        shift_mono = value[7:4];
        self_weight = value[15:8];
      end
      if (address >= ADDR_TABLE && address <= ADDR_TABLE + 7) begin
        int base = 4 * (address - ADDR_TABLE);
        for (int i = 0; i < 4; i++)
          table_entries[base + i] = value[8 * i +: 8];
      end
    endfunction

    function bit same_as(nlm_config other);
      return table_entries == other.table_entries && shift_color == other.shift_color &&
             shift_mono == other.shift_mono && self_weight == other.self_weight &&
             stripe == other.stripe;
    endfunction
  endclass

  // Images of one frame: what the cameras send, and the output rows it must give
  class nlm_frame;
    int unsigned stripe;
    int unsigned output_rows;
    nlm_image_t color;
    nlm_image_t mono;
    disparity_rows_t disparity;

    // Rows that the block must produce. A frame that is not exact may give any
    // number of rows up to rows_expected, none judged pixel by pixel. In an
    // exact frame the rows from unjudged_first to unjudged_last use missing
    // input, so only their framing is checked.
    int unsigned rows_expected;
    bit exact;
    int unjudged_first;
    int unjudged_last;
    string name;

    function new(int unsigned stripe_value, int unsigned rows, string label);
      stripe = stripe_value;
      output_rows = rows;
      rows_expected = rows;
      exact = 1;
      unjudged_first = 1;
      unjudged_last = 0;
      name = label;
    endfunction

    // Output rows that use input row r cannot be judged
    function void spoil_input_row(int r);
      unjudged_first = (r > 10) ? r - 10 : 0;
      unjudged_last = r;
    endfunction

    function bit judged(int row);
      return row < unjudged_first || row > unjudged_last;
    endfunction

    // Smooth surfaces with noise, pure noise, flat areas and extremes
    function void fill(int unsigned style, int unsigned max_disparity);
      int unsigned noise = $urandom_range(0, 40);
      int unsigned slope_x = $urandom_range(0, 6);
      int unsigned slope_y = $urandom_range(0, 6);
      int unsigned offset = $urandom_range(0, 1023);
      int unsigned shift = $urandom_range(0, max_disparity);
      int unsigned level = $urandom_range(0, 1023);
      int rows = int'(output_rows) + 10;

      color.delete();
      mono.delete();
      disparity.delete();
      for (int r = 0; r < rows; r++) begin
        nlm_row_t color_row;
        nlm_row_t mono_row;
        for (int c = 0; c < int'(beats_of(color_pixels(stripe)) * 4); c++)
          color_row.push_back(10'(surface(style, r, c, noise, slope_x, slope_y, offset, level)));
        for (int c = 0; c < int'(beats_of(mono_pixels(stripe)) * 4); c++)
          mono_row.push_back(10'(surface(style, r, c - int'(shift), noise, slope_x, slope_y,
                                         offset, level)));
        color.push_back(color_row);
        mono.push_back(mono_row);
      end
      for (int r = 0; r < int'(output_rows); r++) begin
        disparity_row_t row;
        for (int g = 0; g < int'(groups_of(stripe)); g++)
          case ($urandom_range(0, 7))
            0: row.push_back($urandom_range(64, 255));
            1: row.push_back(max_disparity);
            default: row.push_back((shift + $urandom_range(0, 2) + 62) % 64);
          endcase
        disparity.push_back(row);
      end
    endfunction

    function automatic int unsigned surface(int unsigned style, int r, int c, int unsigned noise,
                                            int unsigned slope_x, int unsigned slope_y,
                                            int unsigned offset, int unsigned level);
      int value;
      case (style)
        0: value = $urandom_range(0, 1023);
        1: value = int'(level);
        2: value = ($urandom_range(0, 1) != 0) ? 1023 : 0;
        3: value = (((r / 3) + (c / 5)) % 2 != 0) ? 1023 : int'(level) / 8 + $urandom_range(0, 3);
        default: begin
          value = int'(offset) + r * int'(slope_y) + c * int'(slope_x) +
                  ((r * 7 + c * 13) % 17) * 9 + int'($urandom_range(0, noise)) - int'(noise / 2);
          value = value % 2048;
          if (value < 0)
            value = -value;
          if (value > 1023)
            value = 2047 - value;
        end
      endcase
      return int'(value);
    endfunction

    function int unsigned expected_pixel(nlm_config settings, int unsigned x, int unsigned y);
      return nlm_pixel(color, mono, x, y, disparity[y][x / 8], WINDOW_COLUMNS,
                       settings.table_entries, settings.shift_color, settings.shift_mono,
                       settings.self_weight);
    endfunction
  endclass

endpackage
