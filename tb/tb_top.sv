`timescale 1ps/1ps

module tb_top;

  localparam longint CORE_PERIOD = 7272;
  localparam longint CORE_HIGH   = 3636;
  localparam longint CFG_PERIOD  = 20000;
  localparam longint CFG_START   = 1;

  localparam int CORE_WORDS = 1 << 18;
  localparam int CFG_WORDS  = 1 << 17;

  localparam logic [31:0] CORE_MAGIC = 32'h4C51_4D43;   // "LQMC"
  localparam logic [31:0] CFG_MAGIC  = 32'h4C51_4D46;   // "LQMF"

  localparam int PROBE_LIMIT = 40;   // cycles a probe may wait for a change

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CORR_STATUS = 8'h1B;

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

  // scan_out is not compared, because in the stitched netlist it carries the
  // last flop of each chain.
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

  // RUN STATE
  string       test_name;
  real         period_ns;
  logic        loaded;
  logic        core_done;
  logic        cfg_done;
  logic        failed;
  int          errors;
  int          shown;
  int          show_limit;   // mismatches printed, +show=N

  logic [31:0] core_mem [CORE_WORDS];
  logic [31:0] cfg_mem  [CFG_WORDS];
  longint      core_cycles;
  longint      cfg_cycles;
  int          core_total;
  int          cfg_total;

  longint      core_cycle;   // last core falling edge, also read by the cfg replay

  // CLOCKS AND STARTING LEVELS
  // Every input is set at time 0 because gate-level runs start the bench's own
  // variables from random values.
  //
  // scan_mode is held at 1 for the first 2 ps, before any clock edge, while
  // the resets fall. It passes the resets around their synchronizers, so every
  // reset net inside the block falls once. A register behind a clock gate is
  // otherwise left at its start value when its reset net starts low, because
  // its asynchronous reset only acts on a falling edge in simulation.
  logic        started;

  initial begin
    started       = 1'b0;
    clk_core      = 1'b0;
    clk_cfg       = 1'b0;
    rst_core_n    = 1'b1;
    rst_cfg_n     = 1'b1;
    dfe_tap_i     = '0;
    dfe_tap_q     = '0;
    dfe_tap_valid = 1'b0;
    dfe_fwd_i     = '0;
    dfe_fwd_q     = '0;
    dfe_dec_valid = 1'b0;
    dfe_don_i     = '0;
    dfe_don_q     = '0;
    dfe_sss_i     = '0;
    dfe_sss_q     = '0;
    dfe_sss_valid = 1'b0;
    dfe_sss_first = 1'b0;
    cfg_req       = 1'b0;
    cfg_we        = 1'b0;
    cfg_addr      = '0;
    cfg_wdata     = '0;
    scan_mode     = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;
    #1;
    rst_core_n    = 1'b0;
    rst_cfg_n     = 1'b0;
    #1;
    scan_mode     = 1'b0;
    started       = 1'b1;
  end

  initial begin
    #CORE_HIGH;
    forever begin
      clk_core = 1'b1;
      #CORE_HIGH;
      clk_core = 1'b0;
      #CORE_HIGH;
    end
  end

  initial begin
    #(CFG_START + CFG_PERIOD / 2);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // REPORTING
  function automatic void fail_now(string message);
    failed = 1'b1;
    $display("%s", message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void mismatch(string message);
    errors++;
    if (shown < show_limit) begin
      $display("MISMATCH %s", message);
      shown++;
    end
  endfunction

  // VECTOR LOADING
  // Nothing is replayed after a failed check, so a bad set-up can never reach
  // the end of the run and print a pass.
  initial begin
    string problem;
    loaded      = 1'b0;
    core_done   = 1'b0;
    cfg_done    = 1'b0;
    errors      = 0;
    shown       = 0;
    core_cycle  = 0;
    core_cycles = 0;
    cfg_cycles  = 0;
    core_total  = 0;
    cfg_total   = 0;
    core_mem[0] = '0;
    cfg_mem[0]  = '0;
    problem     = "";
    failed      = 1'b0;

    if (!$value$plusargs("show=%d", show_limit))
      show_limit = 16;

    if (!$value$plusargs("test=%s", test_name))
      problem = "no +test=NAME given";
    else if ($value$plusargs("period_ns=%f", period_ns) && (period_ns < 7.2719 || period_ns > 7.2721))
      problem = $sformatf("+period_ns=%0.4f, but the vectors are made for 7.272 ns", period_ns);

    if (problem == "") begin
      $readmemh({"tests/cases/", test_name, ".core.hex"}, core_mem);
      $readmemh({"tests/cases/", test_name, ".cfg.hex"}, cfg_mem);
      core_cycles = longint'(core_mem[1]);
      core_total  = int'(core_mem[2]);
      cfg_cycles  = longint'(cfg_mem[1]);
      cfg_total   = int'(cfg_mem[2]);

      if (core_mem[0] !== CORE_MAGIC)
        problem = $sformatf("tests/cases/%s.core.hex is missing or not a core vector file", test_name);
      else if (cfg_mem[0] !== CFG_MAGIC)
        problem = $sformatf("tests/cases/%s.cfg.hex is missing or not a cfg vector file", test_name);
      else if (core_total < 4 || core_total > CORE_WORDS || cfg_total < 4 || cfg_total > CFG_WORDS)
        problem = "vector word counts out of range";
      else if (core_cycles < 2 || (cfg_cycles - 1) * CFG_PERIOD > core_cycles * CORE_PERIOD)
        problem = "cycle counts of the two vector files do not fit";
    end

    if (problem != "") begin
      fail_now(problem);
    end else begin
      $display("test %s: %0d core cycles, %0d cfg cycles", test_name, core_cycles, cfg_cycles);
      loaded = 1'b1;
    end
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #((core_cycles + 64) * CORE_PERIOD);
    fail_now("watchdog: the replay did not finish in simulated time");
  end

  // CORE REPLAY
  // A record holds one header word, then the tap, fwd, don and sss words that
  // change with it, and stands for (header[31:16] + 1) identical cycles.
  int          core_ptr;
  int          core_left;
  logic [31:0] core_head;
  logic [5:0]  atten_expected;
  logic [5:0]  atten_last;
  logic        atten_bad;
  logic [5:0]  atten_got_last;
  logic [5:0]  atten_expected_last;

  logic        probe_waiting;
  longint      probe_cycle;
  int          probe_count;
  int          probe_missed;
  int          latency_max;

  function automatic logic [31:0] next_core_word();
    if (core_ptr >= core_total)
      fail_now($sformatf("core vectors end early at word %0d", core_ptr));
    next_core_word = core_mem[core_ptr];
    core_ptr++;
  endfunction

  // The record is read first and driven after the outputs of the same cycle
  // are checked, so the drive values wait in these.
  logic        next_rst_core_n;
  logic [3:0]  next_valid;
  logic [31:0] next_tap;
  logic [31:0] next_fwd;
  logic [31:0] next_don;
  logic [31:0] next_sss;

  task automatic load_core_record();
    core_head       = next_core_word();
    core_left       = int'(core_head[31:16]) + 1;
    atten_expected  = core_head[15:10];
    next_rst_core_n = core_head[0];
    next_valid      = core_head[4:1];
    if (core_head[6])
      next_tap = next_core_word();
    if (core_head[7])
      next_fwd = next_core_word();
    if (core_head[8])
      next_don = next_core_word();
    if (core_head[9])
      next_sss = next_core_word();
  endtask

  task automatic drive_core();
    rst_core_n    = next_rst_core_n;
    dfe_tap_valid = next_valid[0];
    dfe_dec_valid = next_valid[1];
    dfe_sss_valid = next_valid[2];
    dfe_sss_first = next_valid[3];
    dfe_tap_i     = next_tap[31:16];
    dfe_tap_q     = next_tap[15:0];
    dfe_fwd_i     = next_fwd[31:16];
    dfe_fwd_q     = next_fwd[15:0];
    dfe_don_i     = next_don[31:16];
    dfe_don_q     = next_don[15:0];
    dfe_sss_i     = next_sss[31:16];
    dfe_sss_q     = next_sss[15:0];
  endtask

  initial begin
    core_ptr      = 3;
    core_left     = 0;
    core_head     = '0;
    next_tap      = '0;
    next_fwd      = '0;
    next_don      = '0;
    next_sss      = '0;
    atten_last    = '0;
    atten_bad     = 1'b0;
    atten_got_last      = '0;
    atten_expected_last = '0;
    probe_waiting = 1'b0;
    probe_cycle   = 0;
    probe_count   = 0;
    probe_missed  = 0;
    latency_max   = 0;
    wait (loaded && started);

    for (longint k = 0; k < core_cycles; k++) begin
      if (k * CORE_PERIOD > $time)
        #(k * CORE_PERIOD - $time);
      core_cycle = k;

      if (core_left == 0)
        load_core_record();
      else if (core_head[5])
        fail_now($sformatf("core vectors: probe record at cycle %0d repeats", k));
      core_left--;

      // Cycle 0 is skipped because the resets only fall at its edge.
      if (k > 0) begin
        // A held difference is printed once, where it starts or changes.
        if (dfe_atten !== atten_expected) begin
          if (!atten_bad || dfe_atten !== atten_got_last || atten_expected !== atten_expected_last)
            mismatch($sformatf("core cycle %0d: dfe_atten expected %0d, got %0d", k, atten_expected, dfe_atten));
          else
            errors++;
        end
        atten_bad           = dfe_atten !== atten_expected;
        atten_got_last      = dfe_atten;
        atten_expected_last = atten_expected;

        if (probe_waiting && dfe_atten !== atten_last) begin
          probe_waiting = 1'b0;
          if (int'(k - probe_cycle) > latency_max)
            latency_max = int'(k - probe_cycle);
        end else if (probe_waiting && k - probe_cycle > PROBE_LIMIT) begin
          mismatch($sformatf("core cycle %0d: the guard probe of cycle %0d never moved dfe_atten", k, probe_cycle));
          probe_waiting = 1'b0;
          probe_missed++;
        end
        atten_last = dfe_atten;
      end

      if (core_head[5]) begin
        if (probe_waiting)
          mismatch($sformatf("core cycle %0d: guard probe while the probe of cycle %0d is still open", k, probe_cycle));
        probe_waiting = 1'b1;
        probe_cycle   = k;
        probe_count++;
      end

      drive_core();
    end

    if (core_left != 0 || core_ptr != core_total)
      fail_now($sformatf("core vectors: %0d words read of %0d, %0d cycles left in the last record",
                         core_ptr, core_total, core_left));
    if (probe_waiting) begin
      mismatch($sformatf("the guard probe of cycle %0d ran past the end of the vectors", probe_cycle));
      probe_missed++;
    end
    core_done = 1'b1;
  end

  // CFG REPLAY
  int          cfg_ptr;
  int          cfg_left;
  logic [31:0] cfg_head;
  logic        ack_expected;
  logic [31:0] rdata_expected;
  logic [7:0]  request_addr;
  logic        rdata_bad;
  logic [31:0] rdata_got_last;
  logic [31:0] rdata_expected_last;

  int          lanes;
  logic        status_seen;
  logic        sweep_started;
  logic [7:0]  pass_index;
  longint      sweep_start_cycle;
  longint      pass_end_cycle [5];
  int          pass_changes;

  function automatic logic [31:0] next_cfg_word();
    if (cfg_ptr >= cfg_total)
      fail_now($sformatf("cfg vectors end early at word %0d", cfg_ptr));
    next_cfg_word = cfg_mem[cfg_ptr];
    cfg_ptr++;
  endfunction

  logic        next_rst_cfg_n;
  logic        next_req;
  logic        next_we;
  logic [7:0]  next_addr;
  logic [31:0] next_wdata;

  task automatic load_cfg_record();
    cfg_head       = next_cfg_word();
    cfg_left       = int'(cfg_head[31:16]) + 1;
    next_rst_cfg_n = cfg_head[0];
    next_req       = cfg_head[1];
    next_we        = cfg_head[2];
    ack_expected   = cfg_head[3];
    next_addr      = cfg_head[15:8];
    if (cfg_head[4])
      next_wdata = next_cfg_word();
    if (cfg_head[5])
      rdata_expected = next_cfg_word();
  endtask

  task automatic drive_cfg();
    rst_cfg_n = next_rst_cfg_n;
    cfg_req   = next_req;
    cfg_we    = next_we;
    cfg_addr  = next_addr;
    cfg_wdata = next_wdata;
    if (next_req)
      request_addr = next_addr;
  endtask

  // Pass timing from the CORR_STATUS polls of the workload. The sweep start is
  // seen as the active bit rising, and the start sample at the decimated rate
  // (6875/1536 core cycles a sample) is taken off, because it belongs to the
  // sweep and not to its first pass.
  task automatic take_marked_read(longint m);
    logic [31:0] value;
    value = cfg_rdata;
    if (request_addr == ADDR_ID) begin
      lanes = int'(value[7:0]);
    end else if (request_addr == ADDR_CORR_STATUS) begin
      if (!sweep_started) begin
        if (status_seen && value[0]) begin
          sweep_started     = 1'b1;
          sweep_start_cycle = core_cycle;
          pass_index        = value[15:8];
        end
        status_seen = !value[0];
      end else if (value[15:8] != pass_index && pass_changes < 4) begin
        pass_index = value[15:8];
        pass_changes++;
        pass_end_cycle[pass_changes] = core_cycle;
      end
    end else begin
      mismatch($sformatf("cfg cycle %0d: marked read of address 0x%02h, which the bench does not interpret",
                         m, request_addr));
    end
  endtask

  initial begin
    cfg_ptr        = 3;
    cfg_left       = 0;
    cfg_head       = '0;
    ack_expected   = 1'b0;
    rdata_expected = '0;
    request_addr   = '0;
    next_wdata     = '0;
    rdata_bad      = 1'b0;
    rdata_got_last      = '0;
    rdata_expected_last = '0;
    lanes          = 0;
    status_seen    = 1'b0;
    sweep_started  = 1'b0;
    pass_index     = '0;
    pass_changes   = 0;
    sweep_start_cycle = 0;
    for (int index = 0; index < 5; index++)
      pass_end_cycle[index] = 0;
    wait (loaded && started);

    for (longint m = 0; m < cfg_cycles; m++) begin
      if (CFG_START + m * CFG_PERIOD > $time)
        #(CFG_START + m * CFG_PERIOD - $time);

      if (cfg_left == 0)
        load_cfg_record();
      else if (cfg_head[6])
        fail_now($sformatf("cfg vectors: marked record at cycle %0d repeats", m));
      cfg_left--;

      if (m > 0) begin
        if (cfg_ack !== ack_expected)
          mismatch($sformatf("cfg cycle %0d (core cycle %0d): cfg_ack expected %0d, got %0d (address 0x%02h)",
                             m, core_cycle, ack_expected, cfg_ack, request_addr));
        if (cfg_rdata !== rdata_expected) begin
          if (!rdata_bad || cfg_rdata !== rdata_got_last || rdata_expected !== rdata_expected_last)
            mismatch($sformatf("cfg cycle %0d (core cycle %0d): cfg_rdata expected 0x%08h, got 0x%08h (address 0x%02h)",
                               m, core_cycle, rdata_expected, cfg_rdata, request_addr));
          else
            errors++;
        end
        rdata_bad           = cfg_rdata !== rdata_expected;
        rdata_got_last      = cfg_rdata;
        rdata_expected_last = rdata_expected;
        if (cfg_head[6])
          take_marked_read(m);
      end

      drive_cfg();
    end

    if (cfg_left != 0 || cfg_ptr != cfg_total)
      fail_now($sformatf("cfg vectors: %0d words read of %0d, %0d cycles left in the last record",
                         cfg_ptr, cfg_total, cfg_left));
    cfg_done = 1'b1;
  end

  // END OF RUN
  initial begin
    longint sweep_cycles;
    real    start_sample;
    int     pass_cycles;
    string  scenario;
    wait (loaded);
    wait (core_done && cfg_done);

    // These runs exist for their figures, so a missing one fails them. The
    // ECO revision's runs carry the prefix eco_.
    scenario = test_name;
    if (scenario.len() > 4 && scenario.substr(0, 3) == "eco_")
      scenario = scenario.substr(4, scenario.len() - 1);
    if (probe_count > 0 && probe_missed == 0)
      $display("FIGURE guard_latency_cycles %0d", latency_max);
    else if (scenario == "workload" || scenario == "guard")
      mismatch("no guard probe in the vectors");
    if (scenario == "workload" && !sweep_started)
      mismatch("pass timing: the CORR_STATUS polls never saw the sweep start");

    if (sweep_started || status_seen) begin
      if (lanes < 4 || lanes > 8) begin
        mismatch("pass timing: no usable ID read gave the lane count");
      end else if (pass_changes < 4) begin
        mismatch($sformatf("pass timing: %0d pass index changes seen after the sweep start, 4 needed", pass_changes));
      end else begin
        sweep_cycles = pass_end_cycle[4] - sweep_start_cycle;
        start_sample = 6875.0 / 1536.0;
        pass_cycles  = int'((real'(sweep_cycles) - start_sample) / 4.0 + 0.5);
        $display("pass index changes at core cycles %0d %0d %0d %0d, sweep start at %0d",
                 pass_end_cycle[1], pass_end_cycle[2], pass_end_cycle[3], pass_end_cycle[4], sweep_start_cycle);
        $display("FIGURE pass_cycles %0d", pass_cycles);
      end
    end

    $display("FIGURE cycles %0d", core_cycles);
    if (failed) begin
      $display("BENCH FAIL");
    end else if (errors > 0) begin
      $display("%0d mismatching cycles", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
