`timescale 1ps/1ps

module four_state_tb;

  localparam longint CORE_HALF = 3636;
  localparam longint CFG_HALF  = 10000;
  localparam longint CFG_START = 2500;   // clk_cfg offset, so that no edge meets a clk_core edge early on

  localparam int SAMPLE_STEP   = 1536;   // 30.72 Msps on 137.5 MHz is 1536 strobes in 6875 cycles
  localparam int SAMPLE_PERIOD = 6875;
  localparam int FEEDBACK_LAG  = 5;      // donor echo of the forwarded output, in samples
  localparam int PASS_LENGTH   = 64;
  localparam int SAMPLE_SPARE  = 8;      // strobes past the sweep's last sample, too few to start another
  localparam int CORE_LIMIT    = 30000;  // watchdog, clk_core cycles after the reset release

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_GLOBAL       = 8'h02;
  localparam logic [7:0] ADDR_REF_STATUS   = 8'h10;
  localparam logic [7:0] ADDR_CORR_CTRL    = 8'h18;
  localparam logic [7:0] ADDR_PASS_LEN     = 8'h19;
  localparam logic [7:0] ADDR_WINDOW       = 8'h1A;
  localparam logic [7:0] ADDR_CORR_STATUS  = 8'h1B;
  localparam logic [7:0] ADDR_PEAK_LAG     = 8'h22;
  localparam logic [7:0] ADDR_PEAK_MAG     = 8'h23;
  localparam logic [7:0] ADDR_LOOP_GAIN    = 8'h25;
  localparam logic [7:0] ADDR_PROF_ADDR    = 8'h26;
  localparam logic [7:0] ADDR_PROF_DATA_I  = 8'h27;
  localparam logic [7:0] ADDR_PROF_DATA_Q  = 8'h28;
  localparam logic [7:0] ADDR_PEAK_POWER   = 8'h24;
  localparam logic [7:0] ADDR_GUARD_STATUS = 8'h31;
  localparam logic [7:0] ADDR_GUARD_ENV    = 8'h32;
  localparam logic [7:0] ADDR_BP_0         = 8'h38;
  localparam logic [7:0] ADDR_GUARD_TABLE  = 8'h40;

  // PORTS
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_cfg;
  logic        rst_cfg_n;

  logic [15:0] dfe_tap_i;
  logic [15:0] dfe_tap_q;
  logic        dfe_tap_valid;
  logic [15:0] dfe_fwd_i;
  logic [15:0] dfe_fwd_q;
  logic        dfe_dec_valid;
  logic [15:0] dfe_don_i;
  logic [15:0] dfe_don_q;
  logic [15:0] dfe_sss_i;
  logic [15:0] dfe_sss_q;
  logic        dfe_sss_valid;
  logic        dfe_sss_first;
  logic [5:0]  dfe_atten;

  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  mandevilla_lqm dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .dfe_tap_i     (dfe_tap_i),
    .dfe_tap_q     (dfe_tap_q),
    .dfe_tap_valid (dfe_tap_valid),
    .dfe_fwd_i     (dfe_fwd_i),
    .dfe_fwd_q     (dfe_fwd_q),
    .dfe_dec_valid (dfe_dec_valid),
    .dfe_don_i     (dfe_don_i),
    .dfe_don_q     (dfe_don_q),
    .dfe_sss_i     (dfe_sss_i),
    .dfe_sss_q     (dfe_sss_q),
    .dfe_sss_valid (dfe_sss_valid),
    .dfe_sss_first (dfe_sss_first),
    .dfe_atten     (dfe_atten),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN OPTIONS
  // +bad=tap_x drives one unknown tap sample into the guard, and must make the run fail.
  // +window_first=N moves the sweep window.
  string bad;
  int    window_option;

  initial begin
    if (!$value$plusargs("bad=%s", bad))
      bad = "";
    if (!$value$plusargs("window_first=%d", window_option))
      window_option = 0;
  end

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever begin
      #CORE_HALF clk_core = 1'b1;
      #CORE_HALF clk_core = 1'b0;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    #CFG_START;
    forever begin
      #CFG_HALF clk_cfg = 1'b1;
      #CFG_HALF clk_cfg = 1'b0;
    end
  end

  // RESET
  // The resets are driven high first so that their fall is a clean edge for every
  // asynchronous clear, including the registers behind clock gates.
  logic   released;
  logic   checking;
  longint core_cycle;

  initial begin
    released      = 1'b0;
    checking      = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    rst_core_n    = 1'b1;
    rst_cfg_n     = 1'b1;
    #1000;
    rst_core_n    = 1'b0;
    rst_cfg_n     = 1'b0;
    #1000;
    checking      = 1'b1;
    repeat (8) @(posedge clk_cfg);
    #1500;
    rst_core_n    = 1'b1;
    rst_cfg_n     = 1'b1;
    released      = 1'b1;
  end

  // UNKNOWN OUTPUT CHECKS
  // Outputs are sampled at the falling edge of their own clock, half a period after they change.
  int     errors;
  int     shown;
  longint core_checked;
  longint cfg_checked;
  longint rdata_checked;

  task automatic unknown_seen(string message);
    errors++;
    if (shown < 20) begin
      $display("four-state: %s", message);
      shown++;
    end
  endtask

  initial begin
    errors        = 0;
    shown         = 0;
    core_checked  = 0;
    cfg_checked   = 0;
    rdata_checked = 0;
    core_cycle    = 0;
  end

  always @(negedge clk_core) begin
    core_cycle++;
    if (checking) begin
      core_checked++;
      if ($isunknown(dfe_atten))
        unknown_seen($sformatf("core cycle %0d: dfe_atten is %b", core_cycle, dfe_atten));
      if ($isunknown(scan_out))
        unknown_seen($sformatf("core cycle %0d: scan_out is %b", core_cycle, scan_out));
    end
  end

  always @(negedge clk_cfg)
    if (checking) begin
      cfg_checked++;
      if ($isunknown(cfg_ack))
        unknown_seen($sformatf("cfg at %0t: cfg_ack is %b", $time, cfg_ack));
      else if (cfg_ack) begin
        rdata_checked++;
        if ($isunknown(cfg_rdata))
          unknown_seen($sformatf("cfg at %0t: cfg_rdata is %h with cfg_ack high", $time, cfg_rdata));
      end
    end

  // GUARD TRAFFIC
  // Full-rate taps in alternating quiet and loud stretches, so that the attenuation state
  // steps down through the table and back up.
  int          atten_low;
  int          atten_high;
  int          atten_changes;
  logic [5:0]  atten_last;
  longint      tap_count;

  function automatic logic [15:0] random_sample(int amplitude);
    return 16'($signed($urandom_range(2 * amplitude)) - amplitude);
  endfunction

  initial begin
    atten_low     = 63;
    atten_high    = 0;
    atten_changes = 0;
    atten_last    = 6'd63;
    tap_count     = 0;
    dfe_tap_i     = '0;
    dfe_tap_q     = '0;
    dfe_tap_valid = 1'b0;
    wait (released);
    forever begin
      @(negedge clk_core);
      dfe_tap_valid = 1'b1;
      tap_count++;
      if ((core_cycle / 700) % 2 == 0) begin
        dfe_tap_i = random_sample(400);
        dfe_tap_q = random_sample(400);
      end else begin
        dfe_tap_i = random_sample(12000);
        dfe_tap_q = random_sample(12000);
      end
      if (bad == "tap_x" && tap_count == 2000)
        dfe_tap_i = 'x;
    end
  end

  always @(negedge clk_core)
    if (released && !$isunknown(dfe_atten)) begin
      if (dfe_atten < atten_low)
        atten_low = dfe_atten;
      if (dfe_atten > atten_high)
        atten_high = dfe_atten;
      if (dfe_atten != atten_last)
        atten_changes++;
      atten_last = dfe_atten;
    end

  // DECIMATED SAMPLES
  // The donor stream echoes the forwarded output FEEDBACK_LAG samples later at half amplitude.
  // The strobes stop shortly after the last sample of the first sweep, so that no second sweep
  // clears the peak before it is read.
  int          phase;
  int          sample_count;
  int          sample_limit;
  logic [15:0] history_i [FEEDBACK_LAG + 1];
  logic [15:0] history_q [FEEDBACK_LAG + 1];

  initial begin
    phase         = 0;
    sample_count  = 0;
    sample_limit  = 1 << 30;
    dfe_fwd_i     = '0;
    dfe_fwd_q     = '0;
    dfe_don_i     = '0;
    dfe_don_q     = '0;
    dfe_dec_valid = 1'b0;
    dfe_sss_i     = '0;
    dfe_sss_q     = '0;
    dfe_sss_valid = 1'b0;
    dfe_sss_first = 1'b0;
    for (int index = 0; index <= FEEDBACK_LAG; index++) begin
      history_i[index] = '0;
      history_q[index] = '0;
    end
    wait (released);
    forever begin
      @(negedge clk_core);
      phase += SAMPLE_STEP;
      if (phase >= SAMPLE_PERIOD && sample_count < sample_limit) begin
        phase -= SAMPLE_PERIOD;
        for (int index = FEEDBACK_LAG; index > 0; index--) begin
          history_i[index] = history_i[index - 1];
          history_q[index] = history_q[index - 1];
        end
        history_i[0]  = random_sample(6000);
        history_q[0]  = random_sample(6000);
        dfe_fwd_i     = history_i[0];
        dfe_fwd_q     = history_q[0];
        dfe_don_i     = 16'($signed(history_i[FEEDBACK_LAG]) >>> 1) + random_sample(200);
        dfe_don_q     = 16'($signed(history_q[FEEDBACK_LAG]) >>> 1) + random_sample(200);
        dfe_dec_valid = 1'b1;
        sample_count++;
      end else begin
        dfe_dec_valid = 1'b0;
      end
    end
  end

  // REGISTER PORT
  // Four-phase handshake, driven at the falling edge of clk_cfg.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    waited    = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 64);
    if (cfg_ack !== 1'b1)
      finish_run($sformatf("no cfg_ack for the access to 0x%02h", address));
    read_data = cfg_rdata;
    cfg_req   = 1'b0;
    waited    = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 64);
    if (cfg_ack !== 1'b0)
      finish_run($sformatf("cfg_ack stays high after the access to 0x%02h", address));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  // END OF RUN
  logic [31:0] status;
  logic [31:0] loop_gain;
  logic [31:0] peak_lag;
  logic [31:0] peak_mag;
  logic [31:0] peak_power;
  logic [31:0] guard_status;
  logic [31:0] guard_env;
  int          lanes;
  int          window_first;
  int          window_last;

  task automatic finish_run(string problem);
    $display("checked %0d clk_core and %0d clk_cfg cycles, cfg_rdata in %0d of them",
             core_checked, cfg_checked, rdata_checked);
    $display("%0d decimated samples, dfe_atten between %0d and %0d with %0d changes",
             sample_count, atten_low, atten_high, atten_changes);
    if (problem != "")
      $display("four-state: %s", problem);
    if (problem == "" && errors == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d unknown outputs%s", errors, problem == "" ? "" : ", run incomplete");
    $fatal(1);
  endtask

  initial begin
    wait (released);
    #((CORE_LIMIT + 1) * 2 * CORE_HALF);
    finish_run($sformatf("watchdog after %0d clk_core cycles", CORE_LIMIT));
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int          taps;

    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    wait (released);
    repeat (4) @(posedge clk_cfg);

    read_register(ADDR_ID, value);
    lanes = int'(value[7:0]);
    if (value[31:8] !== 24'h4C514D || lanes < 4 || lanes > 8)
      finish_run($sformatf("ID reads %h", value));
    taps = 4 * lanes;
    sample_limit = 768 + taps + 2 * PASS_LENGTH + SAMPLE_SPARE;

    // Guard table and floor
    for (int index = 0; index < 16; index++)
      write_register(ADDR_GUARD_TABLE + 8'(index), 32'(1500 * (index + 1)));
    write_register(ADDR_BP_0, {10'd0, 6'd6, 16'h0000});

    // Sweep of two passes, enabled long before the reference buffer is full
    window_first = window_option;
    window_last  = window_first + 2 * taps - 1;
    if (window_first < 0 || window_last > 767)
      finish_run($sformatf("+window_first=%0d puts the window outside lags 0 to 767", window_option));
    write_register(ADDR_PASS_LEN, PASS_LENGTH);
    write_register(ADDR_WINDOW, {6'd0, 10'(window_last), 6'd0, 10'(window_first)});
    write_register(ADDR_CORR_CTRL, 32'd1);

    read_register(ADDR_REF_STATUS, value);
    $display("REF_STATUS 0x%08h at core cycle %0d", value, core_cycle);

    // The guard registers are polled with the sweep status, because in RTL simulation the
    // guard's branches keep an unknown envelope away from dfe_atten.
    do begin
      read_register(ADDR_CORR_STATUS, status);
      read_register(ADDR_GUARD_ENV, guard_env);
      read_register(ADDR_GUARD_STATUS, guard_status);
    end while (status[31:24] === 8'd0);
    $display("first sweep complete at core cycle %0d, CORR_STATUS 0x%08h", core_cycle, status);

    read_register(ADDR_LOOP_GAIN, loop_gain);
    read_register(ADDR_PEAK_LAG, peak_lag);
    read_register(ADDR_PEAK_MAG, peak_mag);
    read_register(ADDR_PEAK_POWER, peak_power);
    read_register(ADDR_GUARD_STATUS, guard_status);
    read_register(ADDR_GLOBAL, value);
    $display("LOOP_GAIN 0x%04h, PEAK_LAG %0d, PEAK_MAG %0d, PEAK_POWER %0d, GUARD_STATUS 0x%04h",
             loop_gain[15:0], peak_lag[9:0], peak_mag[23:0], peak_power[26:0], guard_status[15:0]);

    // Every lag of the window has been written by the sweep, so each must read back known.
    for (int lag = window_first; lag <= window_last; lag++) begin
      write_register(ADDR_PROF_ADDR, 32'(lag));
      read_register(ADDR_PROF_DATA_I, value);
      if (lag == peak_lag)
        $display("profile at lag %0d: I 0x%08h", lag, value);
      read_register(ADDR_PROF_DATA_Q, value);
    end

    repeat (200) @(posedge clk_core);
    finish_run("");
  end

endmodule
