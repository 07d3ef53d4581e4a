// Lag profile store, peak search across passes, loop-gain division and profile read-out.
module lqm_profile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bus_valid,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  input  logic        sweep_start,
  input  logic        dump_valid,
  input  logic [9:0]  dump_lag,
  input  logic [23:0] dump_i,
  input  logic [23:0] dump_q,
  input  logic        pass_good,
  input  logic [26:0] pass_power,
  input  logic        pass_final,
  input  logic        dump_busy,

  output logic        gain_load,
  output logic [15:0] gain_next
);

  // ADDRESSES
  localparam logic [7:0] ADDR_CMIN        = 8'h21;
  localparam logic [7:0] ADDR_PEAK_LAG    = 8'h22;
  localparam logic [7:0] ADDR_PEAK_MAG    = 8'h23;
  localparam logic [7:0] ADDR_PEAK_POWER  = 8'h24;
  localparam logic [7:0] ADDR_LOOP_GAIN   = 8'h25;
  localparam logic [7:0] ADDR_PROF_ADDR   = 8'h26;
  localparam logic [7:0] ADDR_PROF_DATA_I = 8'h27;
  localparam logic [7:0] ADDR_PROF_DATA_Q = 8'h28;

  localparam logic [9:0] LAST_LAG = 10'd767;

  // PASS SEQUENCE
  // The count gives the edges since E, the edge after which pass_good is high.
  localparam logic [6:0] CROSS_FIRST  = 7'd40;   // cross products at E+41 to E+64
  localparam logic [6:0] CROSS_LAST   = 7'd63;
  localparam logic [6:0] DIVIDE_START = 7'd76;   // divider edge S = E+77, result at E+96
  localparam logic [6:0] PEAK_UPDATE  = 7'd79;   // peak registers at E+80
  localparam logic [6:0] FINAL_COUNT  = 7'd95;   // loop gain at E+96

  logic        work_clk;
  logic        config_clk;
  logic        work_enable;
  logic        config_enable;

  logic [6:0]  sequence_count;
  logic        final_pass;
  logic [26:0] winner_power;

  logic        stage_a_valid;
  logic [9:0]  stage_a_lag;
  logic [23:0] abs_i;
  logic [23:0] abs_q;
  logic        stage_b_valid;
  logic [9:0]  stage_b_lag;
  logic [23:0] stage_b_mag;
  logic [23:0] sum_i_larger;
  logic [23:0] sum_q_larger;

  logic        winner_valid;
  logic [9:0]  winner_lag;
  logic [23:0] winner_mag;

  logic        cross_step;
  logic        cross_pick;
  logic [4:0]  cross_bit;
  logic        winner_bit;
  logic        peak_bit;
  logic [27:0] power_difference;   // Pp - Pw
  logic [27:0] cross_sum;          // signed, upper part of w*Pp - p*Pw
  logic        cross_low_set;      // any one shifted out of the low 24 bits
  logic [28:0] cross_term;
  logic        cross_carry;
  logic [28:0] cross_next;
  logic        winner_ahead;
  logic        replace_peak;

  logic        peak_valid;
  logic [9:0]  peak_lag;
  logic [23:0] peak_mag;
  logic [26:0] peak_power;

  logic        divide_start;
  logic [35:0] divide_num;
  logic [26:0] divide_den;
  logic [15:0] divide_quot;
  logic        divide_done;

  logic [23:0] cmin;
  logic [9:0]  prof_addr;
  logic [9:0]  prof_addr_next;
  logic [23:0] prof_data_q;

  logic        prof_read_request;
  logic        read_wait;
  logic        read_issue;
  logic        read_sram;
  logic        read_capture;
  logic [2:0]  read_bank;

  logic [9:0]  lag_select;
  logic [19:0] lag_product;
  logic [7:0]  lag_row;
  logic [1:0]  lag_bank;
  logic [2:0]  bank_select;
  logic [47:0] bank_rdata [3];
  logic [47:0] read_word;

  logic        register_hit;
  logic        answer_now;
  logic [31:0] register_value;

  // CLOCK GATES
  assign prof_read_request = bus_valid && !bus_we && bus_addr == ADDR_PROF_DATA_I;

  assign work_enable = pass_good
                    || dump_valid
                    || stage_a_valid
                    || stage_b_valid
                    || sequence_count != '0
                    || gain_update
                    || sweep_start
                    || prof_read_request
                    || read_wait
                    || read_sram
                    || read_capture;

  assign config_enable = bus_valid && bus_we
                      && (bus_addr == ADDR_CMIN || bus_addr == ADDR_PROF_ADDR);

  lqm_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  lqm_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // CONFIGURATION REGISTERS
  assign prof_addr_next = (bus_wdata[9:0] > LAST_LAG) ? LAST_LAG : bus_wdata[9:0];

  always_ff @(posedge config_clk or negedge rst_n)
    if (!rst_n) begin
      cmin      <= 24'd16;
      prof_addr <= '0;
    end else if (bus_valid && bus_we) begin
      if (bus_addr == ADDR_CMIN)
        cmin <= bus_wdata[23:0];
      if (bus_addr == ADDR_PROF_ADDR)
        prof_addr <= prof_addr_next;
    end

  // PROFILE BANKS
  // Lag k sits in bank k mod 3 at row k div 3. The row and bank come from k * 683 / 2048,
  // whose fraction bits 10:9 give the remainder, exact for every 10-bit lag.
  assign lag_select  = dump_valid ? dump_lag : prof_addr;
  assign lag_product = 20'(lag_select) * 20'd683;
  assign lag_row     = lag_product[18:11];
  assign lag_bank    = {lag_product[10], lag_product[9] && !lag_product[10]};

  assign read_issue = (prof_read_request || read_wait) && !dump_busy;

  always_comb
    for (int bank = 0; bank < 3; bank++)
      bank_select[bank] = (dump_valid || read_issue) && lag_bank == 2'(bank);

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    lqm_sram_256x48 u_bank (
      .clk   (work_clk),
      .cs    (bank_select[bank]),
      .we    (dump_valid),
      .addr  (lag_row),
      .wdata ({dump_i, dump_q}),
      .rdata (bank_rdata[bank])
    );
  end

  // SOFTWARE READ
  // A PROF_DATA_I read waits while a dump is busy and then reads at the first free edge F.
  always_ff @(posedge work_clk or negedge rst_n)
    if (!rst_n) begin
      read_wait    <= 1'b0;
      read_sram    <= 1'b0;
      read_capture <= 1'b0;
      read_bank    <= '0;
      prof_data_q  <= '0;
    end else begin
      read_wait    <= (prof_read_request || read_wait) && dump_busy;
      read_sram    <= read_issue;
      read_capture <= read_sram;
      if (read_issue)
        read_bank <= bank_select;
      if (read_capture)
        prof_data_q <= read_word[23:0];
    end

  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < 3; bank++)
      if (read_bank[bank])
        read_word = bank_rdata[bank];
  end

  // STAGE A MAGNITUDE INPUTS
  always_ff @(posedge work_clk or negedge rst_n)
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_a_lag   <= '0;
      abs_i         <= '0;
      abs_q         <= '0;
    end else begin
      stage_a_valid <= dump_valid;
      if (dump_valid) begin
        stage_a_lag <= dump_lag;
        abs_i       <= dump_i[23] ? -dump_i : dump_i;
        abs_q       <= dump_q[23] ? -dump_q : dump_q;
      end
    end

  // STAGE B MAGNITUDE
  assign sum_i_larger = abs_i + (abs_q >> 2) + (abs_q >> 3);
  assign sum_q_larger = abs_q + (abs_i >> 2) + (abs_i >> 3);

  always_ff @(posedge work_clk or negedge rst_n)
    if (!rst_n) begin
      stage_b_valid <= 1'b0;
      stage_b_lag   <= '0;
      stage_b_mag   <= '0;
    end else begin
      stage_b_valid <= stage_a_valid;
      if (stage_a_valid) begin
        stage_b_lag <= stage_a_lag;
        stage_b_mag <= (abs_i >= abs_q) ? sum_i_larger : sum_q_larger;
      end
    end

  // PASS WINNER
  // Lags arrive in descending order, so an equal magnitude replaces the winner to keep the
  // smaller lag.
  always_ff @(posedge work_clk or negedge rst_n)
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner_lag   <= '0;
      winner_mag   <= '0;
    end else if (pass_good) begin
      winner_valid <= 1'b0;
    end else if (stage_b_valid && (!winner_valid || stage_b_mag >= winner_mag)) begin
      winner_valid <= 1'b1;
      winner_lag   <= stage_b_lag;
      winner_mag   <= stage_b_mag;
    end

  // SEQUENCE COUNT
  always_ff @(posedge work_clk or negedge rst_n)
    if (!rst_n) begin
      sequence_count <= '0;
      final_pass     <= 1'b0;
      winner_power   <= '0;
    end else if (pass_good) begin
      sequence_count <= 7'd1;
      final_pass     <= pass_final;
      winner_power   <= pass_power;
    end else if ((sequence_count == PEAK_UPDATE && !final_pass) || sequence_count == FINAL_COUNT) begin
      sequence_count <= '0;
    end else if (sequence_count != '0) begin
      sequence_count <= sequence_count + 7'd1;
    end

  // CROSS PRODUCTS
  // w*Pp - p*Pw is accumulated LSB first with a right shift, one bit of w and of p a step.
  // The bits shifted out can only add to the difference, so its sign needs only whether any
  // of them was set.
  assign cross_pick = sequence_count >= CROSS_FIRST - 7'd1 && sequence_count < CROSS_LAST;
  assign cross_step = sequence_count >= CROSS_FIRST && sequence_count <= CROSS_LAST;
  assign cross_bit  = 5'(sequence_count - (CROSS_FIRST - 7'd1));

  always_ff @(posedge work_clk or negedge rst_n)
    if (!rst_n) begin
      winner_bit       <= 1'b0;
      peak_bit         <= 1'b0;
      power_difference <= '0;
    end else if (cross_pick) begin
      winner_bit <= winner_mag[cross_bit];
      peak_bit   <= peak_mag[cross_bit];
      if (sequence_count == CROSS_FIRST - 7'd1)
        power_difference <= {1'b0, peak_power} - {1'b0, winner_power};
    end

  // STEP TERM
  // The bits are picked one edge ahead and Pp - Pw is formed before the first step, so a step
  // is a single add. The -Pw term is the inverted power with a carry in.
  always_comb
    case ({winner_bit, peak_bit})
      2'b10:   cross_term = {2'b00, peak_power};
      2'b01:   cross_term = {2'b11, ~winner_power};
      2'b11:   cross_term = {power_difference[27], power_difference};
      default: cross_term = '0;
    endcase

  assign cross_carry = !winner_bit && peak_bit;
  assign cross_next  = {cross_sum[27], cross_sum} + cross_term + 29'(cross_carry);

  always_ff @(posedge work_clk or negedge rst_n)
    if (!rst_n) begin
      cross_sum     <= '0;
      cross_low_set <= 1'b0;
    end else if (pass_good) begin
      cross_sum     <= '0;
      cross_low_set <= 1'b0;
    end else if (cross_step) begin
      cross_sum     <= cross_next[28:1];
      cross_low_set <= cross_low_set || cross_next[0];
    end

  assign winner_ahead = !cross_sum[27] && (cross_sum != '0 || cross_low_set);
  assign replace_peak = winner_valid && (!peak_valid || winner_ahead);

  // RUNNING PEAK
  always_ff @(posedge work_clk or negedge rst_n)
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_lag   <= '0;
      peak_mag   <= '0;
      peak_power <= '0;
    end else if (sweep_start) begin
      peak_valid <= 1'b0;
      peak_lag   <= '0;
      peak_mag   <= '0;
      peak_power <= '0;
    end else if (sequence_count == PEAK_UPDATE && replace_peak) begin
      peak_valid <= 1'b1;
      peak_lag   <= winner_lag;
      peak_mag   <= winner_mag;
      peak_power <= winner_power;
    end

  // LOOP GAIN DIVISION
  // The division starts before the peak registers update, so it takes the peak that E+80
  // will hold.
  assign divide_start = sequence_count == DIVIDE_START && final_pass;
  assign divide_num   = {replace_peak ? winner_mag : peak_mag, 12'd0};
  assign divide_den   = replace_peak ? winner_power : peak_power;

  lqm_divider #(
    .WN (36),
    .WD (27),
    .WQ (16)
  ) u_divider (
    .clk   (work_clk),
    .rst_n (rst_n),
    .start (divide_start),
    .num   (divide_num),
    .den   (divide_den),
    .quot  (divide_quot),
    .done  (divide_done)
  );

  // The backoff unit keeps its own copy of the estimate, loaded at the same edge as
  // LOOP_GAIN, so the wire across the die carries no logic of the floor lookup.
  logic        gain_update;
  logic [15:0] loop_gain;

  assign gain_load = divide_done;
  assign gain_next = (peak_mag < cmin) ? 16'd0 : divide_quot;

  always_ff @(posedge work_clk or negedge rst_n)
    if (!rst_n) begin
      loop_gain   <= '0;
      gain_update <= 1'b0;
    end else begin
      gain_update <= gain_load;
      if (gain_load)
        loop_gain <= gain_next;
    end

  // SWEEP RESULT
  // The peak registers that software reads load with the estimate, so they always give the
  // last complete sweep while the running peak of the next one stays internal.
  logic        result_clk;
  logic [9:0]  result_lag;
  logic [23:0] result_mag;
  logic [26:0] result_power;

  lqm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (gain_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n)
    if (!rst_n) begin
      result_lag   <= '0;
      result_mag   <= '0;
      result_power <= '0;
    end else if (gain_load) begin
      result_lag   <= peak_lag;
      result_mag   <= peak_mag;
      result_power <= peak_power;
    end

  // REGISTER READ
  always_comb
    case (bus_addr)
      ADDR_CMIN:        register_value = {8'd0, cmin};
      ADDR_PEAK_LAG:    register_value = {22'd0, result_lag};
      ADDR_PEAK_MAG:    register_value = {8'd0, result_mag};
      ADDR_PEAK_POWER:  register_value = {5'd0, result_power};
      ADDR_LOOP_GAIN:   register_value = {16'd0, loop_gain};
      ADDR_PROF_ADDR:   register_value = {22'd0, prof_addr};
      ADDR_PROF_DATA_Q: register_value = {{8{prof_data_q[23]}}, prof_data_q};
      default:          register_value = '0;
    endcase

  assign register_hit = bus_valid && bus_addr >= ADDR_CMIN && bus_addr <= ADDR_PROF_DATA_Q;
  assign answer_now   = register_hit && !prof_read_request;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      rd_valid <= answer_now || read_capture;
      if (read_capture)
        rd_data <= {{8{read_word[47]}}, read_word[47:24]};
      else if (answer_now && !bus_we)
        rd_data <= register_value;
      else
        rd_data <= '0;
    end

  // CHECKS
  // Profile writes and software reads must never meet on the banks, and the last dump write
  // must reach the winner before the first cross product.
  sram_access_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
    !(dump_valid && read_issue));

  dump_before_cross: assert property (@(posedge clk) disable iff (!rst_n)
    !(dump_valid && sequence_count > CROSS_FIRST - 7'd3));

endmodule
