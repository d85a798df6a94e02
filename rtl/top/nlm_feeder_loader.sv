// Window cache of one camera: 11 rows of the group's W + 11 columns.
//
// A load reads the same word address from the 11 buffers of the window, one
// word per cycle. The words are rotated from buffer order into row order, then
// each pair of consecutive words is cut at the start column's offset into one
// 6-pixel chunk of the cache. Loads never stop for hold, so a word that the
// buffers return is always taken in the cycle after the read. Where no cache
// column takes a pixel of the last word, its read is left out, but its cycle
// still runs through the pipeline, so done, busy and the release keep their
// timing.
module nlm_feeder_loader #(
  parameter int WINDOW_COLUMNS = 9,
  parameter bit ODD_OFFSETS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  start_base,
  input  logic [7:0]  start_word,
  input  logic [2:0]  start_offset,
  input  logic        start_release,
  input  logic [767:0] read_data,
  output logic [11:0] read_mask,
  output logic [7:0]  read_address,
  output logic        reading,
  output logic        release_base,
  output logic        busy,
  output logic        done,
  output logic [11*(WINDOW_COLUMNS+11)*10-1:0] cache
);

  localparam int COLUMNS = WINDOW_COLUMNS + 11;
  localparam int WORDS = (WINDOW_COLUMNS + 21) / 6;
  localparam int CHUNKS = WORDS - 1;

  // start offsets at which the last chunk reaches into the last word
  localparam int LAST_PIXELS = COLUMNS - 6 * (CHUNKS - 1);
  localparam logic [5:0] TAKEN_OFFSETS = ODD_OFFSETS ? 6'b111111 : 6'b010101;
  localparam logic [5:0] LAST_WORD_OFFSETS = (6'b111111 << (7 - LAST_PIXELS)) & TAKEN_OFFSETS;

  logic        reading_q;
  logic [2:0]  word_index_q;
  logic [3:0]  base_q;
  logic [5:0]  offset_select_q;
  logic        release_q;
  logic        data_valid_q;
  logic [2:0]  data_index_q;
  logic        rotated_valid_q;
  logic [2:0]  rotated_index_q;
  logic [59:0] rotated_q [11];
  logic [59:0] previous_q [11];
  logic [9:0]  cache_q [11][COLUMNS];
  logic [59:0] shift_stage [5][12];
  logic [9:0]  chunk [11][6];
  logic [119:0] word_pair [11];
  logic        last_word;
  logic        last_word_used;
  logic        final_read;
  logic        data_read;

  // read issue
  assign last_word = word_index_q == 3'(WORDS - 1);
  assign last_word_used = |(offset_select_q & LAST_WORD_OFFSETS);
  assign final_read = last_word | (!last_word_used & (word_index_q == 3'(WORDS - 2)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
    end else if (start) begin
      reading_q <= 1'b1;
    end else if (reading_q & last_word) begin
      reading_q <= 1'b0;
    end
  end

  // The mask falls after the final read, so no buffer is enabled for a read in
  // a skipped slot and its clock gate stays closed unless its writer uses it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mask <= '0;
    end else if (start) begin
      read_mask <= ~(12'd1 << (start_base == 4'd0 ? 4'd11 : start_base - 4'd1));
    end else if (reading_q & final_read) begin
      read_mask <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word_index_q <= '0;
      base_q <= start_base;
      offset_select_q <= 6'd1 << start_offset;
      release_q <= start_release;
    end else if (reading_q) begin
      word_index_q <= word_index_q + 3'd1;
    end
  end

  // address held after the final read
  always_ff @(posedge clk) begin
    if (start) begin
      read_address <= start_word;
    end else if (reading_q & !final_read) begin
      read_address <= read_address + 8'd1;
    end
  end

  assign reading = reading_q;
  assign release_base = reading_q & last_word & release_q;

  // data pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      rotated_valid_q <= 1'b0;
    end else begin
      data_valid_q <= reading_q;
      rotated_valid_q <= data_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    data_index_q <= word_index_q;
    rotated_index_q <= data_index_q;
  end

  // rotation from buffer order to row order, by 1, 2, 4 and 8 buffers
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      shift_stage[0][b] = read_data[64*b +: 60];
    end
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 12; b++) begin
        shift_stage[s+1][b] = base_q[s] ? shift_stage[s][(b + (1 << s)) % 12] : shift_stage[s][b];
      end
    end
  end

  // The buffers return unknown data after a skipped read, so the rotation
  // register keeps the word before it. The last chunk then takes only the
  // lower half of its word pair.
  assign data_read = last_word_used | (data_index_q != 3'(WORDS - 1));

  always_ff @(posedge clk) begin
    if (data_valid_q & data_read) begin
      for (int i = 0; i < 11; i++) begin
        rotated_q[i] <= shift_stage[4][i];
      end
    end
  end

  // the last word is never a lower half
  always_ff @(posedge clk) begin
    if (rotated_valid_q & (rotated_index_q != 3'(WORDS - 1))) begin
      for (int i = 0; i < 11; i++) begin
        previous_q[i] <= rotated_q[i];
      end
    end
  end

  // alignment to the start column
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      word_pair[i] = {rotated_q[i], previous_q[i]};
      for (int p = 0; p < 6; p++) begin
        chunk[i][p] = '0;
        for (int o = 0; o < 6; o++) begin
          if (offset_select_q[o] & (ODD_OFFSETS | (o % 2 == 0))) begin
            chunk[i][p] = chunk[i][p] | word_pair[i][10*(o+p) +: 10];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < CHUNKS; m++) begin
      if (rotated_valid_q & (rotated_index_q == 3'(m + 1))) begin
        for (int i = 0; i < 11; i++) begin
          for (int p = 0; p < 6; p++) begin
            if (6 * m + p < COLUMNS) begin
              cache_q[i][6*m+p] <= chunk[i][p];
            end
          end
        end
      end
    end
  end

  assign done = rotated_valid_q & (rotated_index_q == 3'(WORDS - 1));
  assign busy = reading_q | data_valid_q | rotated_valid_q;

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        cache[10*(i*COLUMNS+c) +: 10] = cache_q[i][c];
      end
    end
  end

endmodule
