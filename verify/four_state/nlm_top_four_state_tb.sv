// Unknown outputs of the top's netlist, with the tiles' netlists inside, after reset
`timescale 1ps / 1ps

module nlm_top_four_state_tb #(
  parameter int IDLE_CYCLES = 300,
  parameter int AFTER_CYCLES = 300
);

  localparam int CLOCK_HIGH = 470;
  localparam int CLOCK_LOW = 471;
  localparam int REG_CLOCK_HALF = 2500;
  localparam int WAIT_LIMIT = 200;
  localparam int WATCHDOG_NS = 10000;

  // Savanna-NLM specification, Reset lengths
  localparam int POWER_UP_RESET_PS = 20000;
  localparam int CLOCK_RESET_CYCLES = 3;
  localparam int REG_RESET_CYCLES = 4;

  localparam logic [7:0]  ID_ADDRESS = 8'h00;
  localparam logic [7:0]  STRIPE_ADDRESS = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h4E4C_4D01;
  localparam logic [31:0] STRIPE_VALUE = 32'd64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [39:0] color_tdata = '0;
  logic        color_tvalid = 1'b0;
  logic        color_tuser = 1'b0;
  logic        color_tlast = 1'b0;
  logic        color_tready;
  logic [39:0] mono_tdata = '0;
  logic        mono_tvalid = 1'b0;
  logic        mono_tuser = 1'b0;
  logic        mono_tlast = 1'b0;
  logic        mono_tready;
  logic [7:0]  disp_tdata = '0;
  logic        disp_tvalid = 1'b0;
  logic        disp_tuser = 1'b0;
  logic        disp_tlast = 1'b0;
  logic        disp_tready;
  logic [39:0] luma_tdata;
  logic        luma_tvalid;
  logic        luma_tuser;
  logic        luma_tlast;
  logic        luma_tready = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  nlm_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .color_tdata  (color_tdata),
    .color_tvalid (color_tvalid),
    .color_tuser  (color_tuser),
    .color_tlast  (color_tlast),
    .color_tready (color_tready),
    .mono_tdata   (mono_tdata),
    .mono_tvalid  (mono_tvalid),
    .mono_tuser   (mono_tuser),
    .mono_tlast   (mono_tlast),
    .mono_tready  (mono_tready),
    .disp_tdata   (disp_tdata),
    .disp_tvalid  (disp_tvalid),
    .disp_tuser   (disp_tuser),
    .disp_tlast   (disp_tlast),
    .disp_tready  (disp_tready),
    .luma_tdata   (luma_tdata),
    .luma_tvalid  (luma_tvalid),
    .luma_tuser   (luma_tuser),
    .luma_tlast   (luma_tlast),
    .luma_tready  (luma_tready),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  four_state_registers probe ();

  always begin
    #CLOCK_HIGH clk = 1'b1;
    #CLOCK_LOW clk = 1'b0;
  end

  always #REG_CLOCK_HALF reg_clk = ~reg_clk;

  // checks
  // Data outputs are luma_tdata, checked while luma_tvalid is high, and reg_rdata, checked while
  // reg_ack is high after a read. scan_out carries the chains' last flops and is left unchecked.
  bit    checking = 1'b0;
  bit    reading = 1'b0;
  string phase = "reset";
  int    cycle = 0;
  int    reg_cycle = 0;
  int    unknown_cycles = 0;
  int    unknown_reg_cycles = 0;
  int    failures = 0;

  localparam int CLOCK_OUTPUTS = 7;
  localparam string CLOCK_OUTPUT_NAMES [CLOCK_OUTPUTS] = '{"color_tready", "mono_tready", "disp_tready",
      "luma_tvalid", "luma_tuser", "luma_tlast", "luma_tdata while luma_tvalid"};
  int unknown_by_output [CLOCK_OUTPUTS] = '{default: 0};
  logic [CLOCK_OUTPUTS-1:0] unknown_now;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      unknown_now = {luma_tvalid === 1'b1 && $isunknown(luma_tdata), $isunknown(luma_tlast),
                     $isunknown(luma_tuser), $isunknown(luma_tvalid), $isunknown(disp_tready),
                     $isunknown(mono_tready), $isunknown(color_tready)};
      for (int index = 0; index < CLOCK_OUTPUTS; index++)
        if (unknown_now[index])
          unknown_by_output[index]++;
      if (unknown_now != '0) begin
        unknown_cycles <= unknown_cycles + 1;
        if (unknown_cycles < 10)
          $display("X_OUTPUT %s clk cycle %0d tready color %b mono %b disp %b luma valid %b user %b last %b data %h",
                   phase, cycle, color_tready, mono_tready, disp_tready, luma_tvalid, luma_tuser,
                   luma_tlast, luma_tdata);
      end
    end
  end

  always @(negedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    if (checking) begin
      if ($isunknown(reg_ack) || (reg_ack === 1'b1 && reading && $isunknown(reg_rdata))) begin
        unknown_reg_cycles <= unknown_reg_cycles + 1;
        if (unknown_reg_cycles < 10)
          $display("X_OUTPUT %s reg_clk cycle %0d reg_ack %b reg_rdata %h", phase, reg_cycle,
                   reg_ack, reg_rdata);
      end
    end
  end

  task automatic fail(input string reason);
    failures++;
    $display("FAIL %s: %s", phase, reason);
  endtask

  // register port master
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    reading   = !write;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < WAIT_LIMIT);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %h", address));
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < WAIT_LIMIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("acknowledge stays high for address %h", address));
    reading = 1'b0;
  endtask

  task automatic reg_read_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("address %h read %h, expected %h", address, value, expected));
  endtask

  // stream masters: each beat waits for tready
  task automatic send_pixels(input bit mono, input int beats);
    int waited;
    for (int beat = 0; beat < beats; beat++) begin
      if (mono) begin
        mono_tdata  <= {10'(4 * beat + 303), 10'(4 * beat + 302), 10'(4 * beat + 301), 10'(4 * beat + 300)};
        mono_tuser  <= (beat == 0);
        mono_tlast  <= (beat == beats - 1);
        mono_tvalid <= 1'b1;
      end else begin
        color_tdata  <= {10'(4 * beat + 203), 10'(4 * beat + 202), 10'(4 * beat + 201), 10'(4 * beat + 200)};
        color_tuser  <= (beat == 0);
        color_tlast  <= (beat == beats - 1);
        color_tvalid <= 1'b1;
      end
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while ((mono ? mono_tready : color_tready) !== 1'b1 && waited < WAIT_LIMIT);
      if (waited == WAIT_LIMIT)
        fail(mono ? "mono_tready stays low" : "color_tready stays low");
    end
    if (mono)
      mono_tvalid <= 1'b0;
    else
      color_tvalid <= 1'b0;
  endtask

  // The byte with tuser is left on the port, since the block takes a frame's first disparity
  // only together with color's beat that completes the frame's row 10.
  task automatic send_disparity();
    int waited;
    disp_tdata  <= 8'd5;
    disp_tuser  <= 1'b0;
    disp_tlast  <= 1'b1;
    disp_tvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (disp_tready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited == WAIT_LIMIT)
      fail("disp_tready stays low");
    disp_tdata  <= 8'd6;
    disp_tuser  <= 1'b1;
    disp_tlast  <= 1'b0;
  endtask

  initial begin
    logic [31:0] ignored;

    // power-up: both pins low together for the minimum, with both clocks running
    #POWER_UP_RESET_PS;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);
    probe.report("after_reset");

    phase = "traffic";
    reg_access(1'b1, STRIPE_ADDRESS, STRIPE_VALUE, ignored);
    reg_read_expect(STRIPE_ADDRESS, STRIPE_VALUE);
    // After a reset color takes its frame start only once the disparity stream shows one too.
    fork
      send_pixels(1'b0, 4);
      send_pixels(1'b1, 4);
      send_disparity();
    join
    phase = "after_traffic";
    repeat (AFTER_CYCLES) @(posedge clk);

    // rst_n alone, low across exactly its minimum number of edges
    phase = "clk_reset";
    @(posedge clk);
    #100 rst_n = 1'b0;
    repeat (CLOCK_RESET_CYCLES) @(posedge clk);
    #100 rst_n = 1'b1;
    phase = "after_clk_reset";
    repeat (AFTER_CYCLES) @(posedge clk);
    reg_read_expect(STRIPE_ADDRESS, 32'd1456);

    // reg_rst_n alone
    phase = "reg_reset";
    @(posedge reg_clk);
    #100 reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #100 reg_rst_n = 1'b1;
    phase = "after_reg_reset";
    reg_read_expect(ID_ADDRESS, ID_VALUE);
    repeat (AFTER_CYCLES) @(posedge clk);
    probe.report("end");

    for (int index = 0; index < CLOCK_OUTPUTS; index++)
      $display("FOUR_STATE top unknown %s in %0d clk cycles", CLOCK_OUTPUT_NAMES[index], unknown_by_output[index]);
    $display("FOUR_STATE top unknown reg_ack or reg_rdata in %0d reg_clk cycles", unknown_reg_cycles);
    $display("FOUR_STATE top clk_cycles %0d reg_clk_cycles %0d unknown_clk_cycles %0d unknown_reg_clk_cycles %0d failures %0d",
             cycle, reg_cycle, unknown_cycles, unknown_reg_cycles, failures);
    if (unknown_cycles != 0 || unknown_reg_cycles != 0)
      $error("unknown top outputs in %0d clk and %0d reg_clk cycles", unknown_cycles, unknown_reg_cycles);
    else if (failures != 0)
      $error("%0d traffic failures", failures);
    else
      $display("FOUR_STATE PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS * 1000);
    $fatal(1, "watchdog");
  end

endmodule
