// Port selection for the 12 line buffers of one camera: the writer's buffer
// takes the writer's word, the feeder's read mask takes its read address.
module nlm_buffer_select (
  input  logic        write_enable,
  input  logic [3:0]  write_buffer,
  input  logic [7:0]  write_address,
  input  logic [11:0] read_mask,
  input  logic [7:0]  read_address,
  output logic [11:0] chip_enable,
  output logic [11:0] buffer_write,
  output logic [95:0] buffer_address
);

  logic [11:0] writer_owns;

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      writer_owns[b] = write_enable & (write_buffer == 4'(b));
      buffer_write[b] = writer_owns[b];
      chip_enable[b] = writer_owns[b] | read_mask[b];
      buffer_address[8*b +: 8] = writer_owns[b] ? write_address : read_address;
    end
  end

endmodule
