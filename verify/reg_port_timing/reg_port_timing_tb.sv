// Register port handshake with delays on the request and acknowledge wires into their synchronizers
`timescale 1ps / 1ps

module reg_port_timing_tb;

  localparam int CLOCK_PERIOD = 833;
  localparam int CLOCK_HIGH = 417;
  localparam int CLOCK_LOW = CLOCK_PERIOD - CLOCK_HIGH;
  localparam int REG_CLOCK_HALF = 2500;
  localparam int REG_CLOCK_PERIOD = 2 * REG_CLOCK_HALF;
  localparam int RESET_PS = 50000;
  localparam int WAIT_LIMIT = 40;
  localparam int EDGE_BINS = WAIT_LIMIT + 1;
  localparam longint ACCESS_LIMIT_PS = 30 * REG_CLOCK_PERIOD;

  // Savanna-NLM ports and registers, Register port handshake. Both count the first edge that samples
  // reg_req at its new level as edge 1, so the fall's "2nd edge after" that one is edge 3.
  localparam int ACK_RISE_EDGE = 5;
  localparam int ACK_FALL_EDGE = 3;

  // Savanna-NLM ports and registers, Registers
  localparam logic [31:0] ID_VALUE = 32'h4E4C_4D01;
  localparam logic [8:0]  STRIPE_RESET = 9'd364;
  localparam logic [15:0] SHIFTS_RESET = 16'hFF00;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  nlm_reg_port u_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_done (access_done),
    .access_rdata(access_rdata)
  );

  nlm_registers u_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .commit_take       (1'b0),
    .cfg_load_busy     (1'b0),
    .status_set        (6'd0),
    .commit_pending    (),
    .active_stripe     (),
    .active_shift_color(),
    .active_shift_mono (),
    .active_self_weight(),
    .active_table      ()
  );

  // settings
  int request_wire_ps = 350;
  int ack_wire_ps = 350;
  int passes = 1;
  int reg_clock_start;

  initial begin
    void'($value$plusargs("request_wire_ps=%d", request_wire_ps));
    void'($value$plusargs("ack_wire_ps=%d", ack_wire_ps));
    void'($value$plusargs("passes=%d", passes));
    reg_clock_start = $urandom_range(REG_CLOCK_PERIOD - 1);
  end

  // synchronizer wires
  // Each wire is a transport delay, so every change arrives, however short the pulse. A change that
  // arrives at the very time of a clock edge is not caught by that edge.
  logic request_wire = 1'b0;
  logic ack_wire = 1'b0;

  always @(u_port.request)
    request_wire <= #(request_wire_ps) u_port.request;

  always @(u_port.ack)
    ack_wire <= #(ack_wire_ps) u_port.ack;

  // The force takes the place of the RTL's own connection, so both modules run unchanged.
  initial begin
    force u_port.u_request_sync.d = request_wire;
    force u_port.u_ack_sync.d = ack_wire;
  end

  // clocks
  // A rising edge of clk falls on clock_origin plus a whole number of periods, and the master moves
  // clock_origin before each access. The new phase takes over at the next low phase, which never
  // gets shorter than CLOCK_LOW.
  longint clock_origin = 0;

  function automatic longint next_clock_rise();
    longint earliest;
    longint offset;
    earliest = longint'($time) + CLOCK_LOW;
    offset = (clock_origin - earliest) % CLOCK_PERIOD;
    if (offset < 0)
      offset += CLOCK_PERIOD;
    return earliest + offset;
  endfunction

  always begin
    #(next_clock_rise() - longint'($time)) clk = 1'b1;
    #CLOCK_HIGH clk = 1'b0;
  end

  initial begin
    #1;
    #(reg_clock_start);
    forever #REG_CLOCK_HALF reg_clk = ~reg_clk;
  end

  // register model
  logic [8:0]  model_stripe = STRIPE_RESET;
  logic [15:0] model_shifts = SHIFTS_RESET;
  logic [31:0] model_table [8] = '{default: '0};
  logic        model_commit = 1'b0;
  logic [31:0] last_read = '0;

  function automatic logic [31:0] model_read(input logic [7:0] address);
    if (address == 8'h00)
      return ID_VALUE;
    if (address == 8'h01)
      return {31'd0, model_commit};
    if (address == 8'h03)
      return {21'd0, model_stripe, 2'd0};
    if (address == 8'h04)
      return {16'd0, model_shifts};
    if (address[7:3] == 5'b00001)
      return model_table[address[2:0]];
    return '0;
  endfunction

  task automatic model_write(input logic [7:0] address, input logic [31:0] data);
    if (address == 8'h01) begin
      if (data[0])
        model_commit = 1'b1;
    end else if (address == 8'h03) begin
      model_stripe = data[10:2];
      model_commit = 1'b0;
    end else if (address == 8'h04) begin
      model_shifts = data[15:0];
      model_commit = 1'b0;
    end else if (address[7:3] == 5'b00001) begin
      model_table[address[2:0]] = data;
      model_commit = 1'b0;
    end
  endtask

  // addresses: every register, the gap and two unused words
  localparam int ADDRESSES = 17;
  localparam logic [7:0] ADDRESS_LIST [ADDRESSES] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05,
      8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h80, 8'hFF};

  // checks
  int failures = 0;
  int accesses = 0;
  int rise_edges [EDGE_BINS] = '{default: 0};
  int fall_edges [EDGE_BINS] = '{default: 0};
  int late_by_phase [CLOCK_PERIOD] = '{default: 0};
  int executed = 0;
  bit in_access = 1'b0;
  logic        expected_write;
  logic [7:0]  expected_addr;
  logic [31:0] expected_wdata;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 20)
      $display("FAIL access %0d: %s", accesses, reason);
  endtask

  // The register block sees each access exactly once, with the master's fields.
  always @(posedge clk) begin
    if (rst_n && access_done === 1'b1)
      executed++;
    if (rst_n && access_valid === 1'b1) begin
      if (!in_access)
        fail("access_valid outside an access");
      else if (access_write !== expected_write || access_addr !== expected_addr
               || (expected_write && access_wdata !== expected_wdata))
        fail($sformatf("register block got write %b address %h data %h, master sent write %b address %h data %h",
                       access_write, access_addr, access_wdata, expected_write, expected_addr, expected_wdata));
    end
  end

  // one access: raise reg_req after a falling edge of reg_clk, count the rising edges to reg_ack
  // high, answer in the same cycle, and count the edges to reg_ack low again
  task automatic run_access(input int phase, input logic write, input logic [7:0] address,
                            input logic [31:0] data);
    int edges;
    int rise;
    int fall;
    logic [31:0] expected;

    @(negedge reg_clk);
    // edge 2 of this access, which raises request, comes 1.5 reg_clk periods from here
    clock_origin = longint'($time) + REG_CLOCK_HALF + REG_CLOCK_PERIOD + phase;
    expected_write = write;
    expected_addr = address;
    expected_wdata = data;
    in_access = 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;

    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < WAIT_LIMIT);
    rise = edges;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within %0d edges", WAIT_LIMIT));
      rise = EDGE_BINS - 1;
    end
    rise_edges[rise]++;
    if (rise != ACK_RISE_EDGE) begin
      late_by_phase[phase]++;
      fail($sformatf("reg_ack rose at edge %0d, promised at edge %0d (%s, phase %0d ps)", rise,
                     ACK_RISE_EDGE, write ? "write" : "read", phase));
    end

    if (write) begin
      model_write(address, data);
      if (reg_rdata !== last_read)
        fail($sformatf("reg_rdata %h after a write, last read %h", reg_rdata, last_read));
    end else begin
      expected = model_read(address);
      if (reg_rdata !== expected)
        fail($sformatf("read of %h gave %h, expected %h", address, reg_rdata, expected));
      last_read = expected;
    end

    reg_req <= 1'b0;
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < WAIT_LIMIT);
    fall = edges;
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack high for %0d edges after reg_req fell", WAIT_LIMIT));
      fall = EDGE_BINS - 1;
    end
    fall_edges[fall]++;
    if (fall != ACK_FALL_EDGE)
      fail($sformatf("reg_ack fell at edge %0d after reg_req fell, promised at edge %0d", fall,
                     ACK_FALL_EDGE));

    in_access = 1'b0;
    accesses++;
    if (executed != accesses)
      fail($sformatf("%0d accesses done by the register block after %0d acknowledged", executed,
                     accesses));
  endtask

  // The phase is the time from edge 2, which raises request, to the next rising edge of clk. Each
  // pass takes every phase in steps of 1 ps, once with a read and once with a write, in a random order.
  int order [$];
  logic write;
  logic [7:0] address;
  logic [31:0] data;

  initial begin
    #(RESET_PS);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);

    for (int pass = 0; pass < passes; pass++) begin
      order.delete();
      for (int slot = 0; slot < 2 * CLOCK_PERIOD; slot++)
        order.push_back(slot);
      order.shuffle();
      foreach (order[index]) begin
        write = order[index] % 2;
        address = ADDRESS_LIST[$urandom_range(ADDRESSES - 1)];
        data = $urandom();
        run_access(order[index] / 2, write, address, data);
        repeat ($urandom_range(2)) @(negedge reg_clk);
      end
    end

    $display("request wire %0d ps, acknowledge wire %0d ps, reg_clk starts at %0d ps", request_wire_ps,
             ack_wire_ps, reg_clock_start + 1);
    for (int edge_index = 0; edge_index < EDGE_BINS; edge_index++)
      if (rise_edges[edge_index] != 0)
        $display("reg_ack rose at edge %0d: %0d accesses", edge_index, rise_edges[edge_index]);
    for (int edge_index = 0; edge_index < EDGE_BINS; edge_index++)
      if (fall_edges[edge_index] != 0)
        $display("reg_ack fell at edge %0d after reg_req fell: %0d accesses", edge_index,
                 fall_edges[edge_index]);
    for (int phase = 0; phase < CLOCK_PERIOD; phase++)
      if (late_by_phase[phase] != 0)
        $display("phase %0d ps: %0d accesses off the promised edge", phase, late_by_phase[phase]);
    $display("accesses: %0d of %0d, failures: %0d", accesses, passes * 2 * CLOCK_PERIOD, failures);
    if (accesses == 0 || accesses != passes * 2 * CLOCK_PERIOD)
      $display("reg_port_timing: FAIL (%0d accesses of %0d)", accesses, passes * 2 * CLOCK_PERIOD);
    else if (failures != 0)
      $display("reg_port_timing: FAIL (%0d failures in %0d accesses)", failures, accesses);
    else
      $display("reg_port_timing: pass");
    $finish;
  end

  // time-out
  initial begin
    #(RESET_PS);
    #(longint'(passes) * 2 * CLOCK_PERIOD * ACCESS_LIMIT_PS);
    $display("accesses: %0d of %0d, failures: %0d", accesses, passes * 2 * CLOCK_PERIOD, failures);
    $display("reg_port_timing: FAIL (time-out after %0d accesses)", accesses);
    $finish;
  end

endmodule
