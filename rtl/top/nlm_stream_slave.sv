// Stream slave port: registered tready, input register and a small FIFO.
//
// The input register takes the port every cycle that tready is high. Because
// tready is a register, a beat can still arrive in the cycle after it falls, so
// tready is only kept high while the FIFO has two free entries.
module nlm_stream_slave #(
  parameter int WIDTH = 42,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_early_n,
  input  logic             rst_main_n,
  input  logic [WIDTH-1:0] port_data,
  input  logic             port_valid,
  output logic             port_ready,
  output logic             beat_valid,
  output logic [WIDTH-1:0] beat_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    ready_q;
  logic                    input_valid_q;
  logic [WIDTH-1:0]        input_data_q;
  logic [WIDTH-1:0]        entry_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;
  logic [POINTER_BITS:0]   count_next;
  logic                    pop;

  // port registers
  // tready falls on the early reset, one cycle before the rest of the domain, so the last beat that
  // transfers lands in the input register while it is still out of reset.
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= count_next <= (POINTER_BITS + 1)'(DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_main_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= port_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid & ready_q) begin
      input_data_q <= port_data;
    end
  end

  assign port_ready = ready_q;
  assign beat_valid = input_valid_q;
  assign beat_data = input_data_q;

  // FIFO
  assign pop = head_pop & head_valid;
  assign count_next = count_q + (POINTER_BITS + 1)'(input_valid_q) - (POINTER_BITS + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_main_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (input_valid_q) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid_q) begin
      entry_q[write_pointer_q] <= input_data_q;
    end
  end

  assign head_valid = count_q != '0;
  assign head_data = entry_q[read_pointer_q];

endmodule
