// Carry-save levels of a partial-sum tree and the pipeline register behind them
//
// The tree starts from ROWS rows. The first WIDE_ROWS hold INPUT_BITS bits from bit r % SHIFT_CYCLE up,
// and any further row holds bit 0 alone. This instance takes the rows left after START_LEVEL levels and
// adds LEVELS more 3:2 levels. With FILL_CARRIES set, the free bit 0 of every carry row takes one bit of
// carry_in, so a sum of ones' complement terms gets its missing ones at no extra level. Every row's span
// of bits that can be nonzero is tracked through the levels, so the output register holds only those
// bits and no flip-flop is constant. Without REGISTERED the rows leave the last level unregistered.
module nlm_tile_compress #(
  parameter int ROWS         = 3,
  parameter int WIDE_ROWS    = ROWS,
  parameter int INPUT_BITS   = 8,
  parameter int SHIFT_CYCLE  = 1,
  parameter int WIDTH        = 10,
  parameter int START_LEVEL  = 0,
  parameter int LEVELS       = 1,
  parameter int IN_ROWS      = 3,
  parameter int OUT_ROWS     = 2,
  parameter bit FILL_CARRIES = 1'b0,
  parameter int CARRIES      = 1,
  parameter bit REGISTERED   = 1'b1
) (
  // An open tree reads no clock, and a tree without carry-ins no carry_in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          clk,
  input  logic                          enable,
  input  logic [CARRIES-1:0]             carry_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [IN_ROWS-1:0][WIDTH-1:0]  rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] sums
);

  function automatic int rows_after(int levels);
    int remaining;
    remaining = ROWS;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  // Carry rows made before a level, whose bit 0 took a carry-in when FILL_CARRIES is set
  function automatic int carries_before(int levels);
    int count;
    count = 0;
    for (int level = 0; level < levels; level++) begin
      count = count + rows_after(level) / 3;
    end
    return count;
  endfunction

  // Lowest (upper = 0) or one past the highest (upper = 1) bit of a row that can be nonzero
  function automatic int row_bound(int levels, int row, bit upper);
    int low[ROWS];
    int high[ROWS];
    int next_low[ROWS];
    int next_high[ROWS];
    int count;
    int groups;
    int low_min;
    int low_mid;
    int high_max;
    int high_mid;
    int a;
    int b;
    int c;
    int bound;
    count = ROWS;
    for (int r = 0; r < ROWS; r++) begin
      low[r]  = (r < WIDE_ROWS) ? r % SHIFT_CYCLE : 0;
      high[r] = (r < WIDE_ROWS) ? low[r] + INPUT_BITS : 1;
    end
    for (int level = 0; level < levels; level++) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        a        = low[3*group];
        b        = low[3*group+1];
        c        = low[3*group+2];
        low_min  = (a < b) ? ((a < c) ? a : c) : ((b < c) ? b : c);
        low_mid  = a + b + c - low_min - ((a > b) ? ((a > c) ? a : c) : ((b > c) ? b : c));
        a        = high[3*group];
        b        = high[3*group+1];
        c        = high[3*group+2];
        high_max = (a > b) ? ((a > c) ? a : c) : ((b > c) ? b : c);
        high_mid = a + b + c - high_max - ((a < b) ? ((a < c) ? a : c) : ((b < c) ? b : c));

        // The sum row covers every input bit, the carry row only bits where two inputs meet
        next_low[2*group]    = low_min;
        next_high[2*group]   = high_max;
        next_low[2*group+1]  = FILL_CARRIES ? 0 : low_mid + 1;
        next_high[2*group+1] = (high_mid + 1 < WIDTH) ? high_mid + 1 : WIDTH;
      end
      for (int r = 0; r < count % 3; r++) begin
        next_low[2*groups+r]  = low[3*groups+r];
        next_high[2*groups+r] = high[3*groups+r];
      end
      count = 2 * groups + count % 3;
      for (int r = 0; r < count; r++) begin
        low[r]  = next_low[r];
        high[r] = next_high[r];
      end
    end
    bound = 0;
    for (int r = 0; r < count; r++) begin
      if (r == row) begin
        bound = upper ? high[r] : low[r];
      end
    end
    return bound;
  endfunction

  localparam int FIRST_CARRY = carries_before(START_LEVEL);

  if (FILL_CARRIES && CARRIES != carries_before(START_LEVEL + LEVELS) - FIRST_CARRY) begin : g_carry_count_error
    $error("CARRIES must equal the carry rows that this instance makes");
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(START_LEVEL + level);
    localparam int GROUPS = COUNT / 3;
    localparam int LEFT   = COUNT % 3;
    localparam int OFFSET = carries_before(START_LEVEL + level) - FIRST_CARRY;

    logic [COUNT-1:0][WIDTH-1:0]         source;
    logic [2*GROUPS+LEFT-1:0][WIDTH-1:0] result;

    if (level == 0) begin : g_first
      assign source = rows;
    end else begin : g_next
      assign source = g_level[level-1].result;
    end

    // Full adders across each group of three rows
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      logic             low_bit;

      assign a        = source[3*group];
      assign b        = source[3*group+1];
      assign c        = source[3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      if (FILL_CARRIES) begin : g_carry
        assign low_bit = carry_in[OFFSET+group];
      end else begin : g_no_carry
        assign low_bit = 1'b0;
      end

      assign result[2*group]   = a ^ b ^ c;
      assign result[2*group+1] = {majority, low_bit};
    end

    for (genvar row = 0; row < LEFT; row++) begin : g_left
      assign result[2*GROUPS+row] = source[3*GROUPS+row];
    end
  end

  // Output register over the bits that can be nonzero
  if (!REGISTERED) begin : g_open
    assign sums = g_level[LEVELS-1].result;
  end else begin : g_registered
    for (genvar row = 0; row < OUT_ROWS; row++) begin : g_row
      localparam int LOW  = row_bound(START_LEVEL + LEVELS, row, 1'b0);
      localparam int HIGH = row_bound(START_LEVEL + LEVELS, row, 1'b1);

      logic [HIGH-LOW-1:0] kept;

      always_ff @(posedge clk) begin
        if (enable) begin
          kept <= g_level[LEVELS-1].result[row][HIGH-1:LOW];
        end
      end

      assign sums[row] = WIDTH'(kept) << LOW;
    end
  end

endmodule
