// Bit-exact reference model of the Savanna-NLM filter
//
// Images are queues of rows of 10-bit pixels, indexed image[row][column]:
//   typedef bit [9:0] nlm_row_t [$];
//   typedef nlm_row_t nlm_image_t [$];
// The image functions take them as const ref, so pass a variable of type
// nlm_model_pkg::nlm_image_t. A pixel outside the image reads as 0.
package nlm_model_pkg;

  localparam int unsigned NLM_MAX_WINDOW_COLUMNS = 9;
  localparam int unsigned NLM_ROWS = 14;
  localparam int unsigned NLM_STRIP_BITS = 50 * (NLM_MAX_WINDOW_COLUMNS + 11);
  localparam int unsigned NLM_SLICE_BITS = 50 * (NLM_MAX_WINDOW_COLUMNS + 4);

  typedef bit [9:0] nlm_row_t [$];
  typedef nlm_row_t nlm_image_t [$];

  // patch[row][column], row 0 on top
  typedef bit [4:0][4:0][9:0] nlm_patch_t;

  // Strips and tile slices use the bus layout: the pixel at column c, row r
  // sits at bits 10*(5c+r) and up. Bits above the width for W stay 0.
  typedef bit [NLM_STRIP_BITS-1:0] nlm_strip_t;
  typedef bit [NLM_SLICE_BITS-1:0] nlm_slice_t;
  typedef nlm_strip_t nlm_group_t [NLM_ROWS];
  typedef nlm_slice_t nlm_slices_t [NLM_ROWS];

  // The no_inline_task marks keep each heavy function a single call. Inlined
  // into a bench's unrolled loops, the model made builds run out of memory.

  // Strip order
  function automatic int nlm_row_dy(int unsigned row);
    if (row == 0)
      return 0;
    if (row <= 3)
      return int'(row) - 4;
    if (row <= 6)
      return int'(row) - 3;
    return int'(row) - 10;
  endfunction

  function automatic bit nlm_row_mono(int unsigned row);
    return row >= 7;
  endfunction

  // Formats
  function automatic int unsigned nlm_distance(nlm_patch_t reference, nlm_patch_t candidate);
    /* verilator no_inline_task */
    int unsigned sum = 0;
    for (int unsigned r = 0; r < 5; r++)
      for (int unsigned c = 0; c < 5; c++)
        if (reference[r][c] > candidate[r][c])
          sum += reference[r][c] - candidate[r][c];
        else
          sum += candidate[r][c] - reference[r][c];
    return sum;
  endfunction

  function automatic int unsigned nlm_weight(int unsigned distance, int unsigned shift,
                                             byte unsigned table_entries[32]);
    int unsigned index = distance >> shift;
    if (index > 31)
      index = 31;
    return table_entries[index];
  endfunction

  function automatic int unsigned nlm_normalize(int unsigned weighted, int unsigned weights,
                                                int unsigned reference);
    longint unsigned quotient;
    if (weights == 0)
      return reference;
    quotient = (2 * longint'(weighted) + weights) / (2 * longint'(weights));
    if (quotient > 1023)
      quotient = 1023;
    return int'(quotient);
  endfunction

  // Image level
  function automatic int unsigned nlm_image_pixel(const ref nlm_image_t image, input int row,
                                                  input int column);
    if (row < 0 || row >= image.size())
      return 0;
    if (column < 0 || column >= image[row].size())
      return 0;
    return image[row][column];
  endfunction

  function automatic nlm_patch_t nlm_image_patch(const ref nlm_image_t image, input int row,
                                                 input int column);
    /* verilator no_inline_task */
    nlm_patch_t patch;
    for (int r = 0; r < 5; r++)
      for (int c = 0; c < 5; c++)
        patch[r][c] = 10'(nlm_image_pixel(image, row + r - 2, column + c - 2));
    return patch;
  endfunction

  // One output pixel from the images. The disparity saturates at 63, as the
  // block does with the byte it receives.
  function automatic int unsigned nlm_pixel(const ref nlm_image_t color, const ref nlm_image_t mono,
                                            input int unsigned x, input int unsigned y,
                                            input int unsigned d, input int unsigned W,
                                            input byte unsigned table_entries[32],
                                            input int unsigned shift_color,
                                            input int unsigned shift_mono,
                                            input int unsigned self_weight);
    /* verilator no_inline_task */
    int unsigned disparity = (d > 63) ? 63 : d;
    int centre_row = int'(y) + 5;
    int color_column = int'(x + (W + 3) / 2);
    nlm_patch_t reference = nlm_image_patch(color, centre_row, color_column);
    int unsigned weights = 0;
    int unsigned weighted = 0;

    for (int unsigned row = 0; row < NLM_ROWS; row++)
      for (int unsigned j = 0; j < W; j++) begin
        int candidate_row = centre_row + nlm_row_dy(row);
        int candidate_column = color_column + int'(j) - int'(W - 1) / 2;
        nlm_patch_t candidate;
        int unsigned weight;
        if (nlm_row_mono(row))
          candidate = nlm_image_patch(mono, candidate_row, candidate_column + int'(disparity));
        else
          candidate = nlm_image_patch(color, candidate_row, candidate_column);
        if (row == 0 && j == (W - 1) / 2)
          weight = self_weight;
        else
          weight = nlm_weight(nlm_distance(reference, candidate),
                              nlm_row_mono(row) ? shift_mono : shift_color, table_entries);
        weights += weight;
        weighted += weight * candidate[2][2];
      end

    return nlm_normalize(weighted, weights, reference[2][2]);
  endfunction

  // The 14 strips of the group whose first output pixel is x0, in broadcast order
  function automatic void nlm_group_strips(const ref nlm_image_t color, const ref nlm_image_t mono,
                                           input int unsigned x0, input int unsigned y,
                                           input int unsigned d, input int unsigned W,
                                           output nlm_group_t strips);
    /* verilator no_inline_task */
    int unsigned disparity = (d > 63) ? 63 : d;
    for (int unsigned row = 0; row < NLM_ROWS; row++) begin
      int top = int'(y) + 5 + nlm_row_dy(row) - 2;
      int first = int'(x0) + (nlm_row_mono(row) ? int'(disparity) : 0);
      strips[row] = '0;
      for (int c = 0; c < int'(W) + 11; c++)
        for (int r = 0; r < 5; r++)
          if (nlm_row_mono(row))
            strips[row][10 * (5 * c + r) +: 10] = 10'(nlm_image_pixel(mono, top + r, first + c));
          else
            strips[row][10 * (5 * c + r) +: 10] = 10'(nlm_image_pixel(color, top + r, first + c));
    end
  endfunction

  // Tile k of a group takes strip columns k to k+W+3
  function automatic nlm_slice_t nlm_tile_slice(nlm_strip_t strip, int unsigned tile,
                                                int unsigned W);
    /* verilator no_inline_task */
    nlm_slice_t mask = ~(nlm_slice_t'('1) << (50 * (W + 4)));
    return nlm_slice_t'(strip >> (50 * tile)) & mask;
  endfunction

  function automatic nlm_patch_t nlm_slice_patch(nlm_slice_t slice, int unsigned column);
    /* verilator no_inline_task */
    nlm_patch_t patch;
    for (int unsigned r = 0; r < 5; r++)
      for (int unsigned c = 0; c < 5; c++)
        patch[r][c] = slice[10 * (5 * (column + c) + r) +: 10];
    return patch;
  endfunction

  // Tile level: one result from the 14 slices of a pixel, in broadcast order
  function automatic int unsigned nlm_strip_pixel(nlm_slices_t strips, int unsigned W,
                                                  byte unsigned table_entries[32],
                                                  int unsigned shift_color,
                                                  int unsigned shift_mono,
                                                  int unsigned self_weight);
    /* verilator no_inline_task */
    nlm_patch_t reference = nlm_slice_patch(strips[0], (W - 1) / 2);
    int unsigned weights = 0;
    int unsigned weighted = 0;

    for (int unsigned row = 0; row < NLM_ROWS; row++)
      for (int unsigned j = 0; j < W; j++) begin
        nlm_patch_t candidate = nlm_slice_patch(strips[row], j);
        int unsigned weight;
        if (row == 0 && j == (W - 1) / 2)
          weight = self_weight;
        else
          weight = nlm_weight(nlm_distance(reference, candidate),
                              nlm_row_mono(row) ? shift_mono : shift_color, table_entries);
        weights += weight;
        weighted += weight * candidate[2][2];
      end

    return nlm_normalize(weighted, weights, reference[2][2]);
  endfunction

endpackage
