// Stream slave port: registered tready, input register and a small FIFO.
//
// The input register takes the port every cycle that tready is high. Because
// tready is a register, a beat can still arrive in the cycle after it falls, so
// tready is only kept high while the FIFO has two free entries. Two options
// hold tready low beyond that, and both look at the beat that transfers in the
// same cycle, so that nothing follows it. With ROW_LIMIT set, a beat that would
// open a row is not taken while ROW_LIMIT rows are open already, counting the
// rows that the ring holds (rows_held) and the rows queued here. With
// HOLD_FIRST set, no beat is taken while a beat with the first bit is queued.
// While peek is high, tready rises only for a beat that is already on the port
// and that the allow input of its kind (first, last, other) lets through, and it
// falls again after that beat, so at most every second cycle transfers.
module nlm_stream_slave #(
  parameter int WIDTH = 42,
  parameter int DEPTH = 4,
  parameter int FIRST_BIT = 40,
  parameter int LAST_BIT = 41,
  parameter int ROW_LIMIT = 0,
  parameter bit HOLD_FIRST = 1'b0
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
  input  logic             head_pop,
  input  logic [3:0]       rows_held,
  input  logic             row_started,
  output logic             first_queued,
  input  logic             peek,
  input  logic             allow_first,
  input  logic             allow_last,
  input  logic             allow_other,
  output logic             room,
  output logic             empty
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
  logic                    transfer;
  logic                    room_next;
  logic                    row_hold_next;
  logic                    first_hold_next;
  logic                    allowed;

  assign transfer = port_valid & ready_q;
  assign room_next = count_next <= (POINTER_BITS + 1)'(DEPTH - 2);

  // port registers
  // tready falls on the early reset, one cycle before the rest of the domain, so the last beat that
  // transfers lands in the input register while it is still out of reset.
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= room_next & !row_hold_next & !first_hold_next & (!peek | (port_valid & !transfer & allowed));
    end
  end

  // peeked beats
  assign allowed = port_data[FIRST_BIT] ? allow_first : port_data[LAST_BIT] ? allow_last : allow_other;
  assign room = room_next;

  always_ff @(posedge clk) begin
    if (!rst_main_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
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
  assign empty = (count_q == '0) & !input_valid_q;
  assign head_data = entry_q[read_pointer_q];

  // open rows
  // A row opens with the beat after tlast, or with a first beat inside a row, which the writer splits
  // off as a row of its own. The port's bits reach only the last gates before ready_q: the counts
  // are compared beforehand for both outcomes. The rows held by the ring are taken as they stand
  // before this cycle's release, so the limit may act one cycle late, never early.
  if (ROW_LIMIT > 0) begin : g_row_limit
    logic       between_q;
    logic [2:0] queued_rows_q;
    logic [2:0] queued_kept;
    logic [2:0] queued_opened;
    logic       opens;
    logic [4:0] open_rows;
    logic       full_now;
    logic       full_if_opened;

    assign opens = transfer & (between_q | port_data[FIRST_BIT]);
    assign open_rows = 5'(rows_held) + 5'(queued_rows_q);
    assign full_now = open_rows >= 5'(ROW_LIMIT);
    assign full_if_opened = open_rows >= 5'(ROW_LIMIT - 1);
    // Both counts are formed before the port's bits choose one.
    assign queued_kept = queued_rows_q - 3'(row_started);
    assign queued_opened = queued_kept + 3'd1;
    assign row_hold_next = transfer ? port_data[LAST_BIT] & (opens ? full_if_opened : full_now)
                                    : between_q & full_now;

    always_ff @(posedge clk) begin
      if (!rst_main_n) begin
        between_q <= 1'b1;
        queued_rows_q <= '0;
      end else begin
        if (transfer) begin
          between_q <= port_data[LAST_BIT];
        end
        queued_rows_q <= opens ? queued_opened : queued_kept;
      end
    end
  end else begin : g_no_row_limit
    assign row_hold_next = 1'b0;
  end

  // queued first beats
  // The count covers the FIFO, and the input register's beat is looked at directly, so the port's bits
  // reach only the gates before ready_q. The hold ends one cycle after the first beat leaves.
  if (HOLD_FIRST) begin : g_hold_first
    logic [POINTER_BITS:0] first_count_q;
    logic                  first_in_register;

    assign first_in_register = input_valid_q & input_data_q[FIRST_BIT];
    assign first_queued = (first_count_q != '0) | first_in_register;
    assign first_hold_next = (transfer & port_data[FIRST_BIT]) | first_queued;

    always_ff @(posedge clk) begin
      if (!rst_main_n) begin
        first_count_q <= '0;
      end else begin
        first_count_q <= first_count_q + (POINTER_BITS + 1)'(first_in_register)
                         - (POINTER_BITS + 1)'(pop & head_data[FIRST_BIT]);
      end
    end
  end else begin : g_no_hold_first
    assign first_hold_next = 1'b0;
    assign first_queued = 1'b0;
  end

endmodule
