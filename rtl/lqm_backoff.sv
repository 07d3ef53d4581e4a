// Envelope guard, attenuation state loop and the loop-gain floor.
module lqm_backoff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bus_valid,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  input  logic [15:0] tap_i,
  input  logic [15:0] tap_q,
  input  logic        tap_valid,

  input  logic        gain_load,
  input  logic [15:0] gain_next,

  output logic [5:0]  dfe_atten,
  output logic [5:0]  floor
);

  localparam logic [7:0] ADDR_GUARD_CTRL   = 8'h30;
  localparam logic [7:0] ADDR_GUARD_STATUS = 8'h31;
  localparam logic [7:0] ADDR_GUARD_ENV    = 8'h32;

  localparam logic [5:0] ATTEN_MAX = 6'd63;

  // REGISTER DECODE
  logic ctrl_hit;
  logic status_hit;
  logic env_hit;
  logic bp_hit;
  logic table_hit;
  logic owned;
  logic write;

  assign ctrl_hit   = bus_addr == ADDR_GUARD_CTRL;
  assign status_hit = bus_addr == ADDR_GUARD_STATUS;
  assign env_hit    = bus_addr == ADDR_GUARD_ENV;
  assign bp_hit     = bus_addr[7:3] == 5'b00111;   // 0x38 to 0x3F
  assign table_hit  = bus_addr[7:4] == 4'h4;       // 0x40 to 0x4F
  assign owned      = ctrl_hit | status_hit | env_hit | bp_hit | table_hit;
  assign write      = bus_valid & bus_we;

  // GUARD CONTROL
  logic [3:0] attack;
  logic [3:0] decay;
  logic [1:0] hyst;
  logic       ctrl_write;
  logic       ctrl_clk;

  assign ctrl_write = write & ctrl_hit;

  lqm_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_write),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  // Bit 16 (step2_en) is reserved in this revision and is not stored.
  always_ff @(posedge ctrl_clk or negedge rst_n)
    if (!rst_n) begin
      attack <= 4'd2;
      decay  <= 4'd6;
      hyst   <= 2'd1;
    end else if (ctrl_write) begin
      attack <= bus_wdata[3:0];
      decay  <= bus_wdata[7:4];
      hyst   <= bus_wdata[9:8];
    end

  // BREAKPOINT TABLE
  logic [15:0] bp_gain [8];
  logic [5:0]  bp_val  [8];

  for (genvar index = 0; index < 8; index++) begin : g_bp
    logic        bp_write;
    logic        bp_clk;
    logic [15:0] gain;
    logic [5:0]  value;

    assign bp_write = write & bp_hit & (bus_addr[2:0] == index);

    lqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (bp_write),
      .test_enable (scan_en),
      .gated_clk   (bp_clk)
    );

    always_ff @(posedge bp_clk or negedge rst_n)
      if (!rst_n) begin
        gain  <= 16'hFFFF;
        value <= 6'd0;
      end else if (bp_write) begin
        gain  <= bus_wdata[15:0];
        value <= bus_wdata[21:16];
      end

    assign bp_gain[index] = gain;
    assign bp_val[index]  = value;
  end

  // THRESHOLD TABLE
  logic [17:0] threshold [16];

  for (genvar index = 0; index < 16; index++) begin : g_table
    logic        table_write;
    logic        table_clk;
    logic [17:0] entry;

    assign table_write = write & table_hit & (bus_addr[3:0] == index);

    lqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (table_write),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n)
      if (!rst_n)
        entry <= '0;
      else if (table_write)
        entry <= bus_wdata[17:0];

    assign threshold[index] = entry;
  end

  // FLOOR FROM LOOP GAIN
  // Every value is compared with every other one straight from the table, beside the gain
  // compares, which leaves one AND-OR level for the largest picked value instead of a chain
  // of maximum stages.
  logic [7:0] bp_pick;
  logic [7:0] bp_wins;
  logic [5:0] floor_next;

  // LOCAL ESTIMATE
  logic [15:0] loop_gain;
  logic        gain_update;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loop_gain   <= '0;
      gain_update <= 1'b0;
    end else begin
      gain_update <= gain_load;
      if (gain_load)
        loop_gain <= gain_next;
    end

  always_comb begin
    for (int index = 0; index < 8; index++)
      bp_pick[index] = bp_gain[index] <= loop_gain;
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      bp_wins[index] = bp_pick[index];
      for (int other = 0; other < 8; other++)
        if (other != index && bp_val[other] > bp_val[index])
          bp_wins[index] = bp_wins[index] & ~bp_pick[other];
    end
  end

  // Equal values can win together, and their OR is that same value.
  always_comb begin
    floor_next = 6'd0;
    for (int index = 0; index < 8; index++)
      floor_next = floor_next | (bp_val[index] & {6{bp_wins[index]}});
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      floor <= 6'd0;
    else if (gain_update)
      floor <= floor_next;

  // MAGNITUDE
  logic [16:0] mag;
  logic        mag_valid;
  logic [15:0] abs_i;
  logic [15:0] abs_q;

  assign abs_i = tap_i[15] ? 16'(-tap_i) : tap_i;
  assign abs_q = tap_q[15] ? 16'(-tap_q) : tap_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mag       <= '0;
      mag_valid <= 1'b0;
    end else begin
      mag_valid <= tap_valid;
      if (tap_valid)
        mag <= {1'b0, abs_i} + {1'b0, abs_q};
    end

  // ENVELOPE
  logic [17:0] env;
  logic [17:0] env_target;
  logic [17:0] env_rise;
  logic [17:0] env_fall;

  assign env_target = {mag, 1'b0};
  assign env_rise   = (env_target - env) >> attack;
  assign env_fall   = (env - env_target) >> decay;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      env <= '0;
    else if (mag_valid) begin
      if (env_target > env)
        env <= env + env_rise;
      else
        env <= env - env_fall;
    end

  // ATTENUATION STATE LOOP
  // The step candidates and their clamps depend only on the state and the floor and settle
  // while the table mux and the compares run. Up and down select last.
  logic [5:0]  atten_state;
  logic [15:0] group_select;                       // one-hot of atten_state[5:2]
  logic [17:0] thr;
  logic [20:0] env_shifted;
  logic        up;
  logic        down;
  logic [5:0]  step_up;
  logic [5:0]  step_down;
  logic [5:0]  cand_up;
  logic [5:0]  cand_down;
  logic [5:0]  cand_hold;
  logic [15:0] group_up;
  logic [15:0] group_down;
  logic [15:0] group_hold;

  always_comb begin
    thr = '0;
    for (int index = 0; index < 16; index++)
      thr = thr | (threshold[index] & {18{group_select[index]}});
  end

  assign env_shifted = {3'b000, env} << hyst;
  assign up          = env > thr;
  assign down        = env_shifted < {3'b000, thr};

  assign step_up   = (atten_state == ATTEN_MAX) ? ATTEN_MAX : atten_state + 6'd1;
  assign step_down = (atten_state == 6'd0) ? 6'd0 : atten_state - 6'd1;
  assign cand_up   = (step_up < floor) ? floor : step_up;
  assign cand_down = (step_down < floor) ? floor : step_down;
  assign cand_hold = (atten_state < floor) ? floor : atten_state;

  assign group_up   = 16'd1 << cand_up[5:2];
  assign group_down = 16'd1 << cand_down[5:2];
  assign group_hold = 16'd1 << cand_hold[5:2];

  // The table select is kept as its own one-hot register, loaded from the candidates' decodes,
  // to take the decode of the state out of the loop.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      atten_state  <= ATTEN_MAX;
      group_select <= 16'h8000;
    end else if (up) begin
      atten_state  <= cand_up;
      group_select <= group_up;
    end else if (down) begin
      atten_state  <= cand_down;
      group_select <= group_down;
    end else begin
      atten_state  <= cand_hold;
      group_select <= group_hold;
    end

  // OUTPUT PIPELINE
  // The command pins sit about 1.9 mm from the tap pins, and this stage covers that distance.
  logic [5:0] atten_pipe;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      atten_pipe <= ATTEN_MAX;
      dfe_atten  <= ATTEN_MAX;
    end else begin
      atten_pipe <= atten_state;
      dfe_atten  <= atten_pipe;
    end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (ctrl_hit)
      read_value = {22'd0, hyst, decay, attack};
    else if (status_hit)
      read_value = {18'd0, floor, 2'd0, atten_state};
    else if (env_hit)
      read_value = {14'd0, env};
    else if (bp_hit)
      read_value = {10'd0, bp_val[bus_addr[2:0]], bp_gain[bus_addr[2:0]]};
    else if (table_hit)
      read_value = {14'd0, threshold[bus_addr[3:0]]};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      rd_valid <= bus_valid & owned;
      rd_data  <= (bus_valid & owned & ~bus_we) ? read_value : 32'd0;
    end

endmodule
