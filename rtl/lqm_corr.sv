// Correlator: sweep and pass control, delay and shadow lines, lanes and the result dump.
module lqm_corr #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bus_valid,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  input  logic        smp_valid,
  input  logic [7:0]  smp_don_i,
  input  logic [7:0]  smp_don_q,
  input  logic        ref_full,
  input  logic [7:0]  main_head_i,
  input  logic [7:0]  main_head_q,
  input  logic [7:0]  shadow_head_i,
  input  logic [7:0]  shadow_head_q,
  input  logic [3:0]  fwd_shift,
  input  logic [3:0]  don_shift,

  output logic [9:0]  main_lag,
  output logic [9:0]  shadow_lag,
  output logic [3:0]  fwd_shift_sweep,
  output logic [3:0]  don_shift_sweep,
  output logic        sweep_start,
  output logic        first_read,

  output logic        dump_valid,
  output logic [9:0]  dump_lag,
  output logic [23:0] dump_i,
  output logic [23:0] dump_q,
  output logic        pass_good,
  output logic [26:0] pass_power,
  output logic        pass_final,
  output logic        dump_busy,
  output logic        corr_active,
  output logic        corr_busy
);

  localparam int TAPS = 4 * LANES;

  localparam logic [7:0] ADDR_CORR_CTRL    = 8'h18;
  localparam logic [7:0] ADDR_PASS_LEN     = 8'h19;
  localparam logic [7:0] ADDR_WINDOW       = 8'h1A;
  localparam logic [7:0] ADDR_CORR_STATUS  = 8'h1B;
  localparam logic [7:0] ADDR_CORR_REPEATS = 8'h1C;
  localparam logic [7:0] ADDR_PMIN         = 8'h20;

  localparam logic [9:0] MAX_LAG  = 10'd767;
  localparam logic [9:0] TAPS_LAG = 10'(TAPS);

  localparam logic [2:0] STEP_DECIDE   = 3'd7;           // seen at a(m)+8
  localparam logic [4:0] CLOSE_COUNT   = 5'(TAPS - 2);   // samples after the last one, seen at m+T-1
  localparam logic [6:0] STEP_SHIFT    = 7'd9;           // dump shifts start two repeater stages later
  localparam logic [6:0] STEP_E        = 7'd11;          // seen at E = a(m')+12
  localparam logic [6:0] STEP_DUMP_END = 7'(11 + TAPS);  // seen at E+T
  localparam logic [6:0] STEP_PEAK     = 7'd91;          // seen at E+80
  localparam logic [6:0] STEP_FLOOR    = 7'd108;         // seen at E+97

  // REGISTER BANK
  logic        enable;
  logic [11:0] pass_length;
  logic [9:0]  window_first;
  logic [9:0]  window_last;
  logic [26:0] power_min;

  logic write_ctrl;
  logic write_pass_length;
  logic write_window;
  logic write_status;
  logic write_repeats;
  logic write_power_min;
  logic register_clk;

  assign write_ctrl        = bus_valid && bus_we && bus_addr == ADDR_CORR_CTRL;
  assign write_pass_length = bus_valid && bus_we && bus_addr == ADDR_PASS_LEN;
  assign write_window      = bus_valid && bus_we && bus_addr == ADDR_WINDOW;
  assign write_status      = bus_valid && bus_we && bus_addr == ADDR_CORR_STATUS;
  assign write_repeats     = bus_valid && bus_we && bus_addr == ADDR_CORR_REPEATS;
  assign write_power_min   = bus_valid && bus_we && bus_addr == ADDR_PMIN;

  lqm_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (write_ctrl || write_pass_length || write_window || write_power_min),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n)
    if (!rst_n) begin
      enable       <= 1'b0;
      pass_length  <= 12'd2048;
      window_first <= 10'd0;
      window_last  <= MAX_LAG;
      power_min    <= 27'd1;
    end else begin
      if (write_ctrl)
        enable <= bus_wdata[0];
      if (write_pass_length) begin
        if (bus_wdata[15:0] < 16'd64)
          pass_length <= 12'd64;
        else if (bus_wdata[15:0] > 16'd2048)
          pass_length <= 12'd2048;
        else
          pass_length <= bus_wdata[11:0];
      end
      if (write_window) begin
        window_first <= bus_wdata[9:0];
        window_last  <= bus_wdata[25:16];
      end
      if (write_power_min)
        power_min <= bus_wdata[26:0];
    end

  // SWEEP SETTINGS
  logic       active;
  logic       pending;
  logic       start;
  logic [9:0] first_clamped;
  logic [9:0] last_limited;
  logic [9:0] last_clamped;

  assign start = smp_valid && enable && ref_full && !active && !pending;

  assign first_clamped = (window_first > MAX_LAG) ? MAX_LAG : window_first;
  assign last_limited  = (window_last > MAX_LAG) ? MAX_LAG : window_last;
  assign last_clamped  = (last_limited < first_clamped) ? first_clamped : last_limited;

  logic        sweep_clk;
  logic [10:0] sweep_last_position;  // PASS_LEN - 1
  logic [9:0]  sweep_last_lag;

  lqm_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n)
    if (!rst_n) begin
      sweep_last_position <= 11'd2047;
      sweep_last_lag      <= MAX_LAG;
      fwd_shift_sweep     <= 4'd8;
      don_shift_sweep     <= 4'd8;
    end else begin
      sweep_last_position <= 11'(pass_length - 12'd1);
      sweep_last_lag      <= last_clamped;
      fwd_shift_sweep     <= fwd_shift;
      don_shift_sweep     <= don_shift;
    end

  // SWEEP AND PASS CONTROL
  logic        take;
  logic        line_sample;
  logic [10:0] pass_position;
  logic [9:0]  pass_lag;        // first lag of the current pass
  logic [1:0]  attempt;
  logic        repeat_pass;
  logic        first_sample;
  logic        last_sample;
  logic        decision_wait;
  logic [2:0]  decision_step;   // edges since a(m)+1 while the decision waits
  logic        decide;
  logic        good;
  logic        running;
  logic        final_pass;
  logic        close_wait;
  logic        close_good;
  logic [4:0]  close_count;     // samples taken since the pass's last sample
  logic        close;
  logic [6:0]  result_step;     // edges since a(m')+1 while results are pending
  logic [26:0] power_sum;

  // The sample after a pass's last one is taken before that pass is decided. It starts the
  // next pass or the repeat either way, and after the sweep's last pass it only closes it.
  assign take         = smp_valid && enable && active;
  assign line_sample  = take;
  assign first_sample = pass_position == 11'd0;
  assign last_sample  = pass_position == sweep_last_position;
  assign decide       = decision_wait && decision_step == STEP_DECIDE;
  assign good         = power_sum >= power_min;
  assign running      = active && enable;
  assign final_pass   = {1'b0, pass_lag} + {1'b0, TAPS_LAG} > {1'b0, sweep_last_lag};
  assign close        = take && close_wait && close_good && close_count == CLOSE_COUNT;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (!enable)
      active <= 1'b0;
    else if (close && pass_final)
      active <= 1'b0;
    else if (decide && !good && attempt == 2'd2)
      active <= 1'b0;

  // The start sample only starts the sweep, because its donor was scaled before the sweep's
  // settings were latched. The next sample is position 0 of the first pass.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pass_position <= '0;
      main_lag      <= '0;
      shadow_lag    <= '0;
    end else if (start) begin
      pass_position <= 11'd0;
      main_lag      <= first_clamped;
      shadow_lag    <= first_clamped;
    end else if (take) begin
      pass_position <= last_sample ? 11'd0 : pass_position + 11'd1;
      // A pass's first sample keeps the lags of the pass before, whose decision is still open.
      if (!first_sample) begin
        main_lag   <= pass_lag;
        shadow_lag <= pass_lag + TAPS_LAG;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pass_lag    <= '0;
      attempt     <= '0;
      repeat_pass <= 1'b0;
    end else if (start) begin
      pass_lag    <= first_clamped;
      attempt     <= '0;
      repeat_pass <= 1'b0;
    end else if (decide) begin
      if (good) begin
        pass_lag    <= pass_lag + TAPS_LAG;
        attempt     <= '0;
        repeat_pass <= 1'b0;
      end else if (running && attempt != 2'd2) begin
        attempt     <= attempt + 2'd1;
        repeat_pass <= 1'b1;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sweep_start <= 1'b0;
    else
      sweep_start <= start;

  // DECISION AND CLOSING
  // A pass is decided at a(m)+8 and closes T-1 samples after its last one, when its last lag
  // has its last product. A stop takes no further sample, so an open pass never closes.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decision_wait <= 1'b0;
      decision_step <= '0;
    end else if (take && last_sample) begin
      decision_wait <= 1'b1;
      decision_step <= 3'd1;
    end else if (decision_wait) begin
      decision_step <= decision_step + 3'd1;
      if (decide)
        decision_wait <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      close_wait  <= 1'b0;
      close_good  <= 1'b0;
      close_count <= '0;
    end else if (start) begin
      close_wait  <= 1'b0;
      close_good  <= 1'b0;
    end else if (take && last_sample) begin
      close_wait  <= 1'b1;
      close_good  <= 1'b0;
      close_count <= '0;
    end else begin
      if (decide)
        close_good <= good;
      if (take && close_wait) begin
        close_count <= close_count + 5'd1;
        if (close_count == CLOSE_COUNT)
          close_wait <= 1'b0;
      end
    end

  // SAMPLE PIPELINE
  // stage_*[k] is high in the cycle after edge a(n)+k.
  logic [6:1] stage_line;
  logic [5:1] stage_first;
  logic [5:1] stage_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_line  <= '0;
      stage_first <= '0;
      stage_last  <= '0;
    end else begin
      stage_line  <= {stage_line[5:1], line_sample};
      stage_first <= {stage_first[4:1], take && first_sample};
      stage_last  <= {stage_last[4:1], take && last_sample};
    end

  assign first_read = stage_first[1];

  // DONOR AND LANE CONTROL REPEATERS
  logic       donor_clk;
  logic [7:0] donor_i;
  logic [7:0] donor_q;
  logic       lane_start;
  logic       lane_shift;

  lqm_clock_gate u_donor_gate (
    .clk         (clk),
    .enable      (stage_line[3]),
    .test_enable (scan_en),
    .gated_clk   (donor_clk)
  );

  // The donor is copied at a(n)+4, the last edge before the next accept can replace it.
  always_ff @(posedge donor_clk) begin
    donor_i <= smp_don_i;
    donor_q <= smp_don_q;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane_start <= 1'b0;
      lane_shift <= 1'b0;
    end else begin
      lane_start <= stage_line[3];
      lane_shift <= pending && result_step > STEP_SHIFT && result_step < 7'(STEP_SHIFT + TAPS);
    end

  // DELAY LINE
  // The marks travel with their samples, so each tap starts and ends its lag's sum on the
  // samples of its own pass while the lower taps already run the next one.
  logic              line_clk;
  logic              transfer;
  logic signed [7:0] head_i;
  logic signed [7:0] head_q;
  logic [7:0]        line_i [TAPS];
  logic [7:0]        line_q [TAPS];
  logic [7:0]        line_next_i [TAPS];
  logic [7:0]        line_next_q [TAPS];
  logic [TAPS-1:0]   mark_first;
  logic [TAPS-1:0]   mark_last;
  logic [14:0]       square_i;
  logic [14:0]       square_q;

  // A new pass takes the shadow head, a repeated pass the main head.
  assign transfer = stage_first[5] && !repeat_pass;
  assign head_i   = transfer ? shadow_head_i : main_head_i;
  assign head_q   = transfer ? shadow_head_q : main_head_q;

  always_comb begin
    line_next_i[0] = head_i;
    line_next_q[0] = head_q;
    for (int tap = 1; tap < TAPS; tap++) begin
      line_next_i[tap] = line_i[tap - 1];
      line_next_q[tap] = line_q[tap - 1];
    end
  end

  lqm_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (stage_line[5]),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_i   <= line_next_i;
    line_q   <= line_next_q;
    square_i <= 15'(head_i * head_i);
    square_q <= 15'(head_q * head_q);
  end

  always_ff @(posedge line_clk or negedge rst_n)
    if (!rst_n) begin
      mark_first <= '0;
      mark_last  <= '0;
    end else begin
      mark_first <= {mark_first[TAPS-2:0], stage_first[5]};
      mark_last  <= {mark_last[TAPS-2:0], stage_last[5]};
    end

  // FORWARD POWER
  // The sum is cleared at the line shift of a pass's first sample, one edge before that sample
  // adds, so the adder has no load select in front. The previous pass was decided at its
  // a(m)+8, which is never later than this shift.
  logic power_clk;

  lqm_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (stage_line[6] || stage_first[5]),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk)
    if (stage_first[5])
      power_sum <= '0;
    else
      power_sum <= power_sum + 27'(square_i) + 27'(square_q);

  // LANES
  // The dump chain runs from lane 0 toward the last lane, which feeds the profile.
  logic [23:0] chain_i [LANES+1];
  logic [23:0] chain_q [LANES+1];

  assign chain_i[0] = '0;
  assign chain_q[0] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] lane_tap_i;
    logic [31:0] lane_tap_q;

    assign lane_tap_i = {line_i[4*lane + 3], line_i[4*lane + 2], line_i[4*lane + 1], line_i[4*lane]};
    assign lane_tap_q = {line_q[4*lane + 3], line_q[4*lane + 2], line_q[4*lane + 1], line_q[4*lane]};

    lqm_corr_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .donor_i      (donor_i),
      .donor_q      (donor_q),
      .sample_start (lane_start),
      .dump_shift   (lane_shift),
      .next_tap_i   (line_next_i[4*lane]),
      .next_tap_q   (line_next_q[4*lane]),
      .tap_i        (lane_tap_i),
      .tap_q        (lane_tap_q),
      .tap_first    (mark_first[4*lane +: 4]),
      .tap_last     (mark_last[4*lane +: 4]),
      .dump_in_i    (chain_i[lane]),
      .dump_in_q    (chain_q[lane]),
      .dump_out_i   (chain_i[lane + 1]),
      .dump_out_q   (chain_q[lane + 1])
    );
  end

  assign dump_i = chain_i[LANES];
  assign dump_q = chain_q[LANES];

  // RESULT SEQUENCE
  logic       sweep_complete;
  logic       sweep_invalid;
  logic       dump_slot;
  logic [9:0] dump_base_lag;
  logic [9:0] next_dump_lag;

  assign sweep_invalid  = decide && !good && running && attempt == 2'd2;
  assign sweep_complete = pending && result_step == STEP_FLOOR && pass_final;
  assign dump_slot      = pending && result_step >= STEP_E && result_step < STEP_DUMP_END;
  assign next_dump_lag  = (result_step == STEP_E) ? dump_base_lag + TAPS_LAG - 10'd1 : dump_lag - 10'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending     <= 1'b0;
      dump_busy   <= 1'b0;
      result_step <= '0;
    end else if (close) begin
      pending     <= 1'b1;
      dump_busy   <= 1'b1;
      result_step <= 7'd1;
    end else if (pending) begin
      result_step <= result_step + 7'd1;
      if (result_step == STEP_DUMP_END)
        dump_busy <= 1'b0;
      if ((result_step == STEP_PEAK && !pass_final) || (result_step == STEP_FLOOR)) begin
        pending     <= 1'b0;
        result_step <= '0;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dump_base_lag <= '0;
      pass_power    <= '0;
      pass_final    <= 1'b0;
    end else if (decide && good) begin
      dump_base_lag <= pass_lag;
      pass_power    <= power_sum;
      pass_final    <= final_pass;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pass_good  <= 1'b0;
      dump_valid <= 1'b0;
      dump_lag   <= '0;
    end else begin
      pass_good  <= pending && result_step == STEP_E;
      dump_valid <= dump_slot && next_dump_lag <= sweep_last_lag;
      if (dump_slot)
        dump_lag <= next_dump_lag;
    end

  // STATUS AND COUNTS
  logic [7:0]  pass_index;
  logic [7:0]  skip_count;
  logic [7:0]  sweep_count;
  logic [15:0] repeat_count;
  logic        last_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pass_index   <= '0;
      skip_count   <= '0;
      sweep_count  <= '0;
      repeat_count <= '0;
      last_valid   <= 1'b0;
    end else begin
      if (start)
        pass_index <= '0;
      else if (decide && good)
        pass_index <= pass_index + 8'd1;

      if (write_status) begin
        skip_count  <= '0;
        sweep_count <= '0;
      end else begin
        if (sweep_invalid)
          skip_count <= skip_count + 8'd1;
        if (sweep_complete)
          sweep_count <= sweep_count + 8'd1;
      end

      if (write_repeats)
        repeat_count <= '0;
      else if (decide && !good && running && attempt != 2'd2)
        repeat_count <= repeat_count + 16'd1;

      if (sweep_invalid)
        last_valid <= 1'b0;
      else if (sweep_complete)
        last_valid <= 1'b1;
    end

  assign corr_active = active;
  assign corr_busy   = active || pending;

  // REGISTER READ
  logic        owned;
  logic [31:0] read_value;

  assign owned = bus_addr == ADDR_CORR_CTRL || bus_addr == ADDR_PASS_LEN || bus_addr == ADDR_WINDOW
              || bus_addr == ADDR_CORR_STATUS || bus_addr == ADDR_CORR_REPEATS || bus_addr == ADDR_PMIN;

  always_comb
    case (bus_addr)
      ADDR_CORR_CTRL:    read_value = {31'd0, enable};
      ADDR_PASS_LEN:     read_value = {20'd0, pass_length};
      ADDR_WINDOW:       read_value = {6'd0, window_last, 6'd0, window_first};
      ADDR_CORR_STATUS:  read_value = {sweep_count, skip_count, pass_index, 5'd0, last_valid, corr_busy, active};
      ADDR_CORR_REPEATS: read_value = {16'd0, repeat_count};
      ADDR_PMIN:         read_value = {5'd0, power_min};
      default:           read_value = '0;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      rd_valid <= bus_valid && owned;
      rd_data  <= (bus_valid && owned && !bus_we) ? read_value : '0;
    end

  // CHECKS
  // Passes are at least 64 samples long, so a pass closes only after the previous one has left
  // the result sequence and after its own decision, and a first sample reaches its line shift
  // only after the decision that chooses between a new pass and a repeat.
  single_pending: assert property (@(posedge clk) disable iff (!rst_n)
    !(close && pending));

  decided_before_close: assert property (@(posedge clk) disable iff (!rst_n)
    !(take && close_wait && close_count == CLOSE_COUNT && decision_wait));

  decided_before_shift: assert property (@(posedge clk) disable iff (!rst_n)
    !(stage_first[5] && decision_wait));

endmodule
