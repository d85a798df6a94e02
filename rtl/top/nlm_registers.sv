// Register block: pending and active configuration, COMMIT and STATUS.
//
// Software writes the pending set and then sets COMMIT. At the feeder's next
// frame start with COMMIT set, commit_take copies the pending set to the
// active set and clears COMMIT. A write to a pending register clears COMMIT
// again, so a frame never starts with half of an update. Writes wait while the
// feeder takes and loads the configuration; reads never wait.
module nlm_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  input  logic         commit_take,
  input  logic         cfg_load_busy,
  input  logic [5:0]   status_set,
  output logic         commit_pending,
  output logic [10:0]  active_stripe,
  output logic [3:0]   active_shift_color,
  output logic [3:0]   active_shift_mono,
  output logic [7:0]   active_self_weight,
  output logic [255:0] active_table
);

  localparam logic [31:0] ID_VALUE = 32'h4E4C_4D01;
  localparam logic [8:0] STRIPE_RESET = 9'd364;
  localparam logic [8:0] STRIPE_LEAST = 9'd2;
  localparam logic [8:0] STRIPE_MOST = 9'd365;

  logic         waiting;
  logic         request;
  logic         blocked;
  logic         execute;
  logic         write;
  logic         select_id;
  logic         select_control;
  logic         select_status;
  logic         select_stripe;
  logic         select_shifts;
  logic         select_table;
  logic         pending_write;
  logic         commit_set;
  logic [5:0]   status;
  logic [5:0]   status_clear;
  logic [8:0]   pending_stripe;
  logic [3:0]   pending_shift_color;
  logic [3:0]   pending_shift_mono;
  logic [7:0]   pending_self_weight;
  logic [255:0] pending_table;
  logic [8:0]   clamped_stripe;
  logic [8:0]   active_stripe_words;

  // access sequencing
  assign request = access_valid | waiting;
  assign blocked = access_write & (cfg_load_busy | commit_take);
  assign execute = request & !blocked;
  assign write = execute & access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      access_done <= 1'b0;
    end else begin
      waiting <= request & blocked;
      access_done <= execute;
    end
  end

  // address decode
  assign select_id = access_addr == 8'h00;
  assign select_control = access_addr == 8'h01;
  assign select_status = access_addr == 8'h02;
  assign select_stripe = access_addr == 8'h03;
  assign select_shifts = access_addr == 8'h04;
  assign select_table = access_addr[7:3] == 5'b00001;

  assign pending_write = write & (select_stripe | select_shifts | select_table);
  assign commit_set = write & select_control & access_wdata[0];

  // COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_take | pending_write) begin
      commit_pending <= 1'b0;
    end else if (commit_set) begin
      commit_pending <= 1'b1;
    end
  end

  // STATUS, where a new event wins over a clear of the same bit
  assign status_clear = write & select_status ? access_wdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // pending set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_stripe <= STRIPE_RESET;
      pending_shift_color <= '0;
      pending_shift_mono <= '0;
      pending_self_weight <= 8'd255;
    end else if (write & select_stripe) begin
      pending_stripe <= access_wdata[10:2];
    end else if (write & select_shifts) begin
      pending_shift_color <= access_wdata[3:0];
      pending_shift_mono <= access_wdata[7:4];
      pending_self_weight <= access_wdata[15:8];
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_table
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_table[32*word +: 32] <= '0;
      end else if (write & select_table & (access_addr[2:0] == 3'(word))) begin
        pending_table[32*word +: 32] <= access_wdata;
      end
    end
  end

  // active set
  always_comb begin
    if (pending_stripe < STRIPE_LEAST) begin
      clamped_stripe = STRIPE_LEAST;
    end else if (pending_stripe > STRIPE_MOST) begin
      clamped_stripe = STRIPE_MOST;
    end else begin
      clamped_stripe = pending_stripe;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_stripe_words <= STRIPE_RESET;
      active_shift_color <= '0;
      active_shift_mono <= '0;
      active_self_weight <= 8'd255;
      active_table <= '0;
    end else if (commit_take & commit_pending) begin
      active_stripe_words <= clamped_stripe;
      active_shift_color <= pending_shift_color;
      active_shift_mono <= pending_shift_mono;
      active_self_weight <= pending_self_weight;
      active_table <= pending_table;
    end
  end

  assign active_stripe = {active_stripe_words, 2'b00};

  // read data, taken by the register port in the cycle of access_done
  always_comb begin
    access_rdata = '0;
    if (select_id) begin
      access_rdata = ID_VALUE;
    end else if (select_control) begin
      access_rdata[0] = commit_pending;
    end else if (select_status) begin
      access_rdata[5:0] = status;
    end else if (select_stripe) begin
      access_rdata[10:2] = pending_stripe;
    end else if (select_shifts) begin
      access_rdata[15:0] = {pending_self_weight, pending_shift_mono, pending_shift_color};
    end else if (select_table) begin
      access_rdata = pending_table[32*access_addr[2:0] +: 32];
    end
  end

endmodule
