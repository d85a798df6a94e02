// Register port: four-phase request/acknowledge from reg_clk into clk.
//
// The reg_clk side takes a request from the pins, holds its address, data and
// direction in registers and raises request, which a two-flop synchronizer
// carries into clk. The clk side copies the held address, data and direction
// into its own registers in the first cycle of the synchronized request,
// issues one access to the register block from that copy in the next cycle,
// and when it is done raises ack, which returns through a second synchronizer
// together with the held read data. Request falls once ack is seen, ack
// follows it down, and reg_ack falls when both the master's reg_req and the
// returned ack are low, so the next access always starts from an idle
// handshake.
module nlm_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        reg_reset_synced_n;
  logic        reg_reset_n;
  logic        request_in;
  logic        request;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_clk;
  logic        ack_synced;
  logic        idle;
  logic        start;
  logic        request_synced;
  logic        request_seen;
  logic        request_live;
  logic        capture;
  logic        copy_write;
  logic [7:0]  copy_addr;
  logic [31:0] copy_wdata;
  logic        in_flight;
  logic        ack;
  logic [31:0] read_data;
  logic        read_data_clk;
  logic        reg_rdata_load;
  logic        reg_rdata_clk;

  // reg_clk reset
  nlm_sync2 u_reg_reset_sync (
    .clk(reg_clk),
    .d(reg_rst_n),
    .q(reg_reset_synced_n)
  );

  assign reg_reset_n = scan_mode ? reg_rst_n : reg_reset_synced_n;

  // reg_clk side
  nlm_sync2 u_ack_sync (
    .clk(reg_clk),
    .d(ack),
    .q(ack_synced)
  );

  assign idle = !request & !reg_ack;
  assign start = idle & request_in;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_in <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_in <= reg_req;
      if (start) begin
        request <= 1'b1;
      end else if (request & ack_synced) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
      end else if (reg_ack & !request_in & !ack_synced) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // returned read data
  // reg_rdata resets synchronously, so its gate also opens while the reset
  // is asserted.
  assign reg_rdata_load = !reg_reset_n | (request & ack_synced & !hold_write);

  nlm_clock_gate u_reg_rdata_gate (
    .clk(reg_clk),
    .enable(reg_rdata_load),
    .scan_en(scan_en),
    .gclk(reg_rdata_clk)
  );

  always_ff @(posedge reg_rdata_clk) begin
    if (!reg_reset_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

  // Address, data and direction stay put from request high until the
  // returned ack falls, which covers every cycle in which clk reads them.
  nlm_clock_gate u_hold_gate (
    .clk(reg_clk),
    .enable(start),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // clk side
  nlm_sync2 u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  // request_seen has no reset, as ack has none: a clk reset while a request
  // is high neither copies the request again nor withdraws it, so an access
  // done before the reset is not run twice.
  always_ff @(posedge clk) begin
    request_seen <= request_synced;
  end

  // The access reads the clk copy of the held request, so the register
  // block's write enables come from clk registers alone and only the copy
  // reads the crossing. The copy loads once, in the first cycle of request.
  assign capture = request_synced & !request_seen;
  assign request_live = request_synced & request_seen;

  always_ff @(posedge clk) begin
    if (capture) begin
      copy_write <= hold_write;
      copy_addr <= hold_addr;
      copy_wdata <= hold_wdata;
    end
  end

  assign access_valid = request_live & !ack & !in_flight & rst_n;

  // A request withdrawn by a reg_clk reset turns a write that still waits into
  // a read, so it ends at once and never lands with the next access's data.
  assign access_write = copy_write & request_live;
  assign access_addr = copy_addr;
  assign access_wdata = copy_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else if (access_valid) begin
      in_flight <= 1'b1;
    end else if (access_done) begin
      in_flight <= 1'b0;
    end
  end

  // ack and read data have no reset. An access done before a clk reset still
  // completes with its data, and ack only falls after the request does, so a
  // clk reset never makes an access run twice.
  always_ff @(posedge clk) begin
    if (!request_live) begin
      ack <= 1'b0;
    end else if (access_done) begin
      ack <= 1'b1;
    end
  end

  nlm_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(access_done),
    .scan_en(scan_en),
    .gclk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= access_rdata;
  end

endmodule
