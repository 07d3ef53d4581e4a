// SSS burst correlation, energy and the averaged RSRP, noise and SINR.
module lqm_ssb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bus_valid,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  input  logic [15:0] sss_i,
  input  logic [15:0] sss_q,
  input  logic        sss_valid,
  input  logic        sss_first,

  output logic        ssb_busy
);

  localparam logic [7:0] ADDR_SSB_CTRL   = 8'h50;
  localparam logic [7:0] ADDR_SSB_RSRP   = 8'h51;
  localparam logic [7:0] ADDR_SSB_NOISE  = 8'h52;
  localparam logic [7:0] ADDR_SSB_SINR   = 8'h53;
  localparam logic [7:0] ADDR_SSB_COUNT  = 8'h54;
  localparam logic [7:0] ADDR_SSB_CORR_I = 8'h55;
  localparam logic [7:0] ADDR_SSB_CORR_Q = 8'h56;
  localparam logic [7:0] ADDR_SSB_ENERGY = 8'h57;

  localparam int BURST_LENGTH = 127;

  // Steps after the completing edge t+1, by the value of busy_count seen at the edge.
  localparam logic [5:0] STEP_SQUARE_CORR = 6'd2;    // edge t+3
  localparam logic [5:0] STEP_RSRP        = 6'd5;    // edge t+6
  localparam logic [5:0] STEP_NOISE       = 6'd6;    // edge t+7
  localparam logic [5:0] STEP_IIR_DIFF    = 6'd7;    // edge t+8
  localparam logic [5:0] STEP_IIR_SUM     = 6'd8;    // edge t+9, first division starts at t+10
  localparam logic [5:0] STEP_LOAD_DIVIDE = 6'd27;   // edge t+28, second division starts at t+29
  localparam logic [5:0] STEP_HOLD_SINR   = 6'd28;   // edge t+29
  localparam logic [5:0] STEP_COMMIT      = 6'd47;   // edge t+48

  // REGISTER DECODE
  logic       owned;
  logic       ctrl_write;
  logic       count_write;

  assign owned       = bus_addr[7:3] == 5'b01010;   // 0x50 to 0x57
  assign ctrl_write  = bus_valid & bus_we & (bus_addr == ADDR_SSB_CTRL);
  assign count_write = bus_valid & bus_we & (bus_addr == ADDR_SSB_COUNT);

  // SSB_CTRL
  logic [8:0] nid1;
  logic [1:0] nid2;
  logic [2:0] alpha;
  logic       enable;
  logic       ctrl_clk;

  lqm_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_write),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n)
    if (!rst_n) begin
      nid1   <= 9'd0;
      nid2   <= 2'd0;
      alpha  <= 3'd2;
      enable <= 1'b0;
    end else if (ctrl_write) begin
      nid1   <= bus_wdata[8:0];
      nid2   <= bus_wdata[10:9];
      alpha  <= bus_wdata[14:12];
      enable <= bus_wdata[16];
    end

  // BURST CONTROL
  // A clear enable drops only the burst being collected. A complete burst still updates its
  // results at t+48, and whether they load or average is decided by load_next at that edge.
  logic       collecting;
  logic [6:0] re_count;
  logic [5:0] busy_count;
  logic       load_next;
  logic [2:0] alpha_burst;
  logic       start_burst;
  logic       drop_burst;
  logic       cut_burst;
  logic       extend_burst;
  logic       complete;
  logic       take;
  logic       commit;

  assign start_burst  = enable & sss_valid & sss_first & ~ssb_busy;
  assign drop_burst   = enable & sss_valid & sss_first & ssb_busy;
  assign cut_burst    = start_burst & collecting;
  assign extend_burst = enable & sss_valid & ~sss_first & collecting;
  assign complete     = extend_burst & (re_count == 7'(BURST_LENGTH - 1));
  assign take         = start_burst | extend_burst;
  assign commit       = ssb_busy & (busy_count == STEP_COMMIT);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      collecting <= 1'b0;
      re_count   <= '0;
      ssb_busy   <= 1'b0;
      busy_count <= '0;
      load_next  <= 1'b1;
    end else begin
      if (!enable || complete)
        collecting <= 1'b0;
      else if (start_burst)
        collecting <= 1'b1;

      if (start_burst)
        re_count <= 7'd1;
      else if (extend_burst)
        re_count <= re_count + 7'd1;

      if (complete)
        ssb_busy <= 1'b1;
      else if (commit)
        ssb_busy <= 1'b0;

      if (complete)
        busy_count <= 6'd1;
      else if (ssb_busy)
        busy_count <= busy_count + 6'd1;

      if (!enable)
        load_next <= 1'b1;
      else if (commit)
        load_next <= 1'b0;
    end

  // The IIR shift is taken when the burst completes, because the averages and the SINR
  // division are formed well before the results appear at t+48.
  always_ff @(posedge clk)
    if (complete)
      alpha_burst <= alpha;

  // COUNTERS
  // A clearing write wins over an event at the same edge.
  logic [7:0] good_count;
  logic [7:0] cut_count;
  logic [7:0] dropped_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      good_count    <= '0;
      cut_count     <= '0;
      dropped_count <= '0;
    end else if (count_write) begin
      good_count    <= '0;
      cut_count     <= '0;
      dropped_count <= '0;
    end else begin
      if (commit)
        good_count <= good_count + 8'd1;
      if (cut_burst)
        cut_count <= cut_count + 8'd1;
      if (drop_burst)
        dropped_count <= dropped_count + 8'd1;
    end

  // WORKING CLOCK
  // The working registers below run only while REs are in the pipeline and during the
  // result steps after a burst.
  logic work_enable;
  logic work_clk;
  logic take_1;
  logic take_2;
  logic take_3;
  logic post_active;

  assign post_active = ssb_busy & (busy_count <= STEP_HOLD_SINR);
  assign work_enable = take | take_1 | take_2 | take_3 | post_active;

  lqm_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // SSS SEQUENCE
  logic [6:0] x0_start;
  logic [6:0] x1_start;
  logic [6:0] x0_state;
  logic [6:0] x1_state;
  logic       negate;

  lqm_sss_rom u_rom (
    .nid1     (nid1),
    .nid2     (nid2),
    .x0_start (x0_start),
    .x1_start (x1_start)
  );

  // d(n) is -1 when exactly one of x0 and x1 is 1.
  assign negate = start_burst ? x0_start[0] ^ x1_start[0] : x0_state[0] ^ x1_state[0];

  always_ff @(posedge work_clk)
    if (start_burst) begin
      x0_state <= {x0_start[4] ^ x0_start[0], x0_start[6:1]};
      x1_state <= {x1_start[1] ^ x1_start[0], x1_start[6:1]};
    end else if (extend_burst) begin
      x0_state <= {x0_state[4] ^ x0_state[0], x0_state[6:1]};
      x1_state <= {x1_state[1] ^ x1_state[0], x1_state[6:1]};
    end

  // RE STAGE
  logic        first_1;
  logic        first_2;
  logic        first_3;
  logic [16:0] term_i;
  logic [16:0] term_q;
  logic [16:0] wide_i;
  logic [16:0] wide_q;

  assign wide_i = {sss_i[15], sss_i};
  assign wide_q = {sss_q[15], sss_q};

  always_ff @(posedge work_clk or negedge rst_n)
    if (!rst_n) begin
      take_1 <= 1'b0;
      take_2 <= 1'b0;
      take_3 <= 1'b0;
    end else begin
      take_1 <= take;
      take_2 <= take_1;
      take_3 <= take_2;
    end

  always_ff @(posedge work_clk) begin
    first_1 <= start_burst;
    first_2 <= first_1;
    first_3 <= first_2;
    if (take) begin
      term_i <= negate ? -wide_i : wide_i;
      term_q <= negate ? -wide_q : wide_q;
    end
  end

  // CORRELATION
  logic [22:0] corr_i;
  logic [22:0] corr_q;

  always_ff @(posedge work_clk)
    if (take_1) begin
      if (first_1) begin
        corr_i <= {{6{term_i[16]}}, term_i};
        corr_q <= {{6{term_q[16]}}, term_q};
      end else begin
        corr_i <= corr_i + {{6{term_i[16]}}, term_i};
        corr_q <= corr_q + {{6{term_q[16]}}, term_q};
      end
    end

  // SQUARERS
  // Each squarer splits its magnitude into bytes and forms x^2 = hh << 16 + hl << 9 + ll, with
  // the three 8x8 products in one stage and their sum in the next. After a burst the same
  // squarers take the correlation sums.
  logic [15:0] square_in_i;
  logic [15:0] square_in_q;
  logic [15:0] corr_top_i;
  logic [15:0] corr_top_q;
  logic [15:0] high_high_i;
  logic [15:0] high_low_i;
  logic [15:0] low_low_i;
  logic [15:0] high_high_q;
  logic [15:0] high_low_q;
  logic [15:0] low_low_q;
  logic [31:0] square_i;
  logic [31:0] square_q;

  assign corr_top_i = corr_i[22:7];
  assign corr_top_q = corr_q[22:7];

  always_ff @(posedge work_clk)
    if (take) begin
      square_in_i <= sss_i[15] ? 16'(-sss_i) : sss_i;
      square_in_q <= sss_q[15] ? 16'(-sss_q) : sss_q;
    end else if (ssb_busy && busy_count == STEP_SQUARE_CORR) begin
      square_in_i <= corr_top_i[15] ? 16'(-corr_top_i) : corr_top_i;
      square_in_q <= corr_top_q[15] ? 16'(-corr_top_q) : corr_top_q;
    end

  always_ff @(posedge work_clk) begin
    high_high_i <= square_in_i[15:8] * square_in_i[15:8];
    high_low_i  <= square_in_i[15:8] * square_in_i[7:0];
    low_low_i   <= square_in_i[7:0] * square_in_i[7:0];
    high_high_q <= square_in_q[15:8] * square_in_q[15:8];
    high_low_q  <= square_in_q[15:8] * square_in_q[7:0];
    low_low_q   <= square_in_q[7:0] * square_in_q[7:0];
    square_i    <= {high_high_i, 16'd0} + {7'd0, high_low_i, 9'd0} + {16'd0, low_low_i};
    square_q    <= {high_high_q, 16'd0} + {7'd0, high_low_q, 9'd0} + {16'd0, low_low_q};
  end

  // ENERGY
  logic [37:0] energy;
  logic [37:0] energy_add;

  assign energy_add = {6'd0, square_i} + {6'd0, square_q};

  always_ff @(posedge work_clk)
    if (take_3) begin
      if (first_3)
        energy <= energy_add;
      else
        energy <= energy + energy_add;
    end

  // BURST RESULTS AND AVERAGES
  logic [30:0] rsrp_avg;
  logic [30:0] noise_avg;
  logic [30:0] rsrp_burst;
  logic [30:0] noise_burst;
  logic [32:0] noise_diff;
  logic [31:0] rsrp_step;
  logic [31:0] noise_step;
  logic [30:0] rsrp_next;
  logic [30:0] noise_next;

  // rsrp holds (127/128)^2 of the signal power and En >> 7 holds 127/128 of it, so the noise
  // takes out rsrp / 128 more to leave no signal term.
  assign noise_diff = {2'b0, energy[37:7]} - {2'b0, rsrp_burst} - {9'd0, rsrp_burst[30:7]};

  always_ff @(posedge work_clk) begin
    if (ssb_busy && busy_count == STEP_RSRP)
      rsrp_burst <= 31'(square_i + square_q);
    if (ssb_busy && busy_count == STEP_NOISE)
      noise_burst <= noise_diff[32] ? 31'd0 : noise_diff[30:0];
    if (ssb_busy && busy_count == STEP_IIR_DIFF) begin
      rsrp_step  <= $signed({1'b0, rsrp_burst} - {1'b0, rsrp_avg}) >>> alpha_burst;
      noise_step <= $signed({1'b0, noise_burst} - {1'b0, noise_avg}) >>> alpha_burst;
    end
    if (ssb_busy && busy_count == STEP_IIR_SUM) begin
      rsrp_next  <= 31'({1'b0, rsrp_avg} + rsrp_step);
      noise_next <= 31'({1'b0, noise_avg} + noise_step);
    end
  end

  // SINR DIVISION
  // Two divisions run back to back, the first on the new averages and the second on the
  // burst values alone. The SINR is then ready for either value of load_next at t+48.
  logic        divide_start;
  logic        divide_load;
  logic [30:0] divide_rsrp;
  logic [30:0] divide_noise;
  logic [15:0] quotient;
  logic [15:0] sinr_average;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      divide_start <= 1'b0;
      divide_load  <= 1'b0;
    end else begin
      divide_start <= ssb_busy & (busy_count == STEP_IIR_SUM || busy_count == STEP_LOAD_DIVIDE);
      divide_load  <= ssb_busy & (busy_count == STEP_LOAD_DIVIDE);
    end

  assign divide_rsrp  = divide_load ? rsrp_burst : rsrp_next;
  assign divide_noise = divide_load ? noise_burst : noise_next;

  lqm_divider #(
    .WN (39),
    .WD (31),
    .WQ (16)
  ) u_divider (
    .clk   (clk),
    .rst_n (rst_n),
    .start (divide_start),
    .num   ({divide_rsrp, 8'd0}),
    .den   (divide_noise),
    .quot  (quotient),
    .done  ()
  );

  always_ff @(posedge work_clk)
    if (ssb_busy && busy_count == STEP_HOLD_SINR)
      sinr_average <= quotient;

  // RESULT REGISTERS
  logic [15:0] sinr;
  logic [22:0] corr_i_result;
  logic [22:0] corr_q_result;
  logic [31:0] energy_result;
  logic        result_clk;

  lqm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n)
    if (!rst_n) begin
      rsrp_avg      <= '0;
      noise_avg     <= '0;
      sinr          <= '0;
      corr_i_result <= '0;
      corr_q_result <= '0;
      energy_result <= '0;
    end else if (commit) begin
      rsrp_avg      <= load_next ? rsrp_burst : rsrp_next;
      noise_avg     <= load_next ? noise_burst : noise_next;
      sinr          <= load_next ? quotient : sinr_average;
      corr_i_result <= corr_i;
      corr_q_result <= corr_q;
      energy_result <= energy[37:6];
    end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (bus_addr)
      ADDR_SSB_CTRL:   read_value = {15'd0, enable, 1'b0, alpha, 1'b0, nid2, nid1};
      ADDR_SSB_RSRP:   read_value = {1'b0, rsrp_avg};
      ADDR_SSB_NOISE:  read_value = {1'b0, noise_avg};
      ADDR_SSB_SINR:   read_value = {16'd0, sinr};
      ADDR_SSB_COUNT:  read_value = {8'd0, dropped_count, cut_count, good_count};
      ADDR_SSB_CORR_I: read_value = {{9{corr_i_result[22]}}, corr_i_result};
      ADDR_SSB_CORR_Q: read_value = {{9{corr_q_result[22]}}, corr_q_result};
      ADDR_SSB_ENERGY: read_value = energy_result;
      default:         read_value = '0;
    endcase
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
