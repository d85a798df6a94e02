// Active weight table, shifts and self weight, loaded over the cfg_ bus
module nlm_tile_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic [255:0] table_entries,
  output logic [3:0]   shift_color,
  output logic [3:0]   shift_mono,
  output logic [7:0]   self_weight
);

  logic        write_valid;
  logic [3:0]  write_addr;
  logic [31:0] write_data;

  // Port registers
  always_ff @(posedge clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  // Table words 0 to 7
  for (genvar k = 0; k < 8; k++) begin : g_word
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_entries[32*k +: 32] <= 32'd0;
      end else if (write_valid && write_addr == 4'(k)) begin
        table_entries[32*k +: 32] <= write_data;
      end
    end
  end

  // Shifts and self weight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_color <= 4'd0;
      shift_mono  <= 4'd0;
      self_weight <= 8'd255;
    end else if (write_valid && write_addr == 4'd8) begin
      shift_color <= write_data[3:0];
      shift_mono  <= write_data[7:4];
      self_weight <= write_data[15:8];
    end
  end

endmodule
