// Register port bridge between the clk_cfg handshake and the core register bus.
module lqm_cfg_bridge (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_both_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        bus_valid,
  output logic        bus_we,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        rd_valid_all,
  input  logic [31:0] rd_data_all
);

  // CLK_CFG SIDE

  logic        req_pin;
  logic        we_pin;
  logic [7:0]  addr_pin;
  logic [31:0] wdata_pin;

  logic [1:0]  cfg_state;    // {cfg_ack, request toward the core}
  logic        core_request;
  logic        ack_seen;     // core acknowledge after its synchronizer
  logic        cfg_idle;
  logic        cfg_wait;
  logic        cfg_done;

  logic        held_load;
  logic        held_clk;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;

  logic        rdata_load;
  logic        rdata_clk;

  // CLK_CORE SIDE

  logic        request_seen; // request after its synchronizer
  logic        core_ack;
  logic        in_flight;
  logic        abandoned;
  logic        launch;
  logic        finish;
  logic        acknowledge;
  logic        bus_clk;
  logic        core_rdata_clk;
  logic [31:0] core_rdata;

  // PIN REGISTERS

  always_ff @(posedge clk_cfg or negedge rst_cfg_n)
    if (!rst_cfg_n)
      req_pin <= 1'b0;
    else
      req_pin <= cfg_req;

  always_ff @(posedge clk_cfg) begin
    we_pin    <= cfg_we;
    addr_pin  <= cfg_addr;
    wdata_pin <= cfg_wdata;
  end

  // CLK_CFG STATE MACHINE
  // The state bits are the request toward the core and cfg_ack themselves (IDLE 00, WAIT 01,
  // DONE 10), so the request enters its synchronizer straight from a flop.

  assign core_request = cfg_state[0];
  assign cfg_ack      = cfg_state[1];
  assign cfg_idle     = cfg_state == 2'b00;
  assign cfg_wait     = cfg_state == 2'b01;
  assign cfg_done     = cfg_state == 2'b10;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n)
    if (!rst_cfg_n)
      cfg_state <= 2'b00;
    else if (cfg_idle && req_pin && !ack_seen)
      cfg_state <= 2'b01;
    else if (cfg_wait && ack_seen)
      cfg_state <= 2'b10;
    else if (cfg_done && !req_pin)
      cfg_state <= 2'b00;

  lqm_sync u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // HELD REQUEST
  // No reset, so that a reset of either domain cannot change what the core is reading. The
  // values stay stable from before the request rises until after the acknowledge returns.

  assign held_load = cfg_idle & req_pin & ~ack_seen;

  lqm_clock_gate u_held_gate (
    .clk         (clk_cfg),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we    <= we_pin;
    held_addr  <= addr_pin;
    held_wdata <= wdata_pin;
  end

  // CFG READ DATA

  assign rdata_load = cfg_wait & ack_seen;

  lqm_clock_gate u_rdata_gate (
    .clk         (clk_cfg),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_cfg_n)
    if (!rst_cfg_n)
      cfg_rdata <= '0;
    else
      cfg_rdata <= core_rdata;

  // REQUEST SYNCHRONIZER
  // The handshake flops are cleared only when both domains are in reset, so a core reset
  // alone neither loses an acknowledge nor lets a pending request complete twice.

  lqm_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_both_n),
    .d     (core_request),
    .q     (request_seen)
  );

  // LAUNCH AND COMPLETION
  // An access whose request is seen low while it is in flight still finishes but raises no
  // acknowledge, so a later request can never be answered by it. A core reset drops the access
  // in flight, and it is launched again because its request is still high.

  assign launch      = request_seen & ~core_ack & ~in_flight;
  assign finish      = in_flight & rd_valid_all;
  assign acknowledge = finish & ~abandoned & request_seen;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      bus_valid <= 1'b0;
      in_flight <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      bus_valid <= launch;
      in_flight <= launch | (in_flight & ~rd_valid_all);
      abandoned <= in_flight & ~rd_valid_all & (abandoned | ~request_seen);
    end

  always_ff @(posedge clk_core or negedge rst_both_n)
    if (!rst_both_n)
      core_ack <= 1'b0;
    else
      core_ack <= request_seen & (core_ack | acknowledge);

  // CORE BUS REGISTERS
  // Loaded only at the launch edge, from the held request of the clk_cfg side.

  lqm_clock_gate u_bus_gate (
    .clk         (clk_core),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_we    <= held_we;
    bus_addr  <= held_addr;
    bus_wdata <= held_wdata;
  end

  // CORE READ DATA
  // No reset, so that an access acknowledged just before a core reset still returns its data.

  lqm_clock_gate u_core_rdata_gate (
    .clk         (clk_core),
    .enable      (acknowledge),
    .test_enable (scan_en),
    .gated_clk   (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk)
    core_rdata <= rd_data_all;

endmodule
