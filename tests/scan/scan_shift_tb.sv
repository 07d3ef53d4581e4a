`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  SHOWN_ERRORS = 20;

  // PORTS
  logic        shift_clock;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [5:0]  dfe_atten;

  mandevilla_lqm dut (
    .clk_core      (shift_clock),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (shift_clock),
    .rst_cfg_n     (rst_cfg_n),
    .dfe_tap_i     (16'd0),
    .dfe_tap_q     (16'd0),
    .dfe_tap_valid (1'b0),
    .dfe_fwd_i     (16'd0),
    .dfe_fwd_q     (16'd0),
    .dfe_dec_valid (1'b0),
    .dfe_don_i     (16'd0),
    .dfe_don_q     (16'd0),
    .dfe_sss_i     (16'd0),
    .dfe_sss_q     (16'd0),
    .dfe_sss_valid (1'b0),
    .dfe_sss_first (1'b0),
    .dfe_atten     (dfe_atten),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (8'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // DESCRIBED CHAINS
  // The probe is written from the chain description and reads each listed flop's output in
  // the described order.
  scan_chain_states states ();

  // CLOCK
  // Both clock pins take the same shift clock, so every chain moves one flop a period.
  initial begin
    shift_clock = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2) shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2) shift_clock = 1'b0;
    end
  end

  // PATTERNS
  // Each flop has a code made of its chain and its position, and pattern k loads bit k of every
  // code, so any two flops of the design differ in some pattern. A pattern of ones follows, so
  // that every flop also holds a one, and the loads before and after are zeros.
  int longest;
  int position_bits;
  int code_bits;

  function automatic logic pattern_bit(int pattern, int chain, int position);
    if (pattern < 0 || pattern > code_bits)
      return 1'b0;
    if (pattern == code_bits)
      return 1'b1;
    return 1'((((chain << position_bits) | position) >> pattern) & 1);
  endfunction

  // The bit shifted in at a given shift of a load. Chains shorter than the longest take zeros
  // first, so every chain's last bit goes in at the same shift.
  function automatic logic input_bit(int pattern, int chain, int shift);
    int position;
    position = longest - 1 - shift;
    return position < states.length[chain] ? pattern_bit(pattern, chain, position) : 1'b0;
  endfunction

  // CHECKS
  int errors;
  int shown;
  int unknowns;

  task automatic report_error(string message, logic value);
    errors++;
    if ($isunknown(value))
      unknowns++;
    if (shown < SHOWN_ERRORS) begin
      $display("scan shift: %s", message);
      shown++;
    end
  endtask

  // One load shifts longest bits into every chain and compares each scan output with the
  // previous load's bits leaving the chain, then with this load's first bits. Outputs are
  // unknown until the first load has passed through. A load starts and ends at a falling edge.
  task automatic load(int pattern, int previous);
    for (int shift = 0; shift < longest; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   size;
        logic expected;
        size = states.length[chain];
        if (shift < size) begin
          expected = pattern_bit(previous, chain, size - 1 - shift);
          if (previous < -1)
            continue;
        end else begin
          expected = input_bit(pattern, chain, shift - size);
        end
        if (scan_out[chain] !== expected)
          report_error($sformatf("pattern %0d shift %0d: scan_out[%0d] is %b, %b expected", pattern, shift,
                                 chain, scan_out[chain], expected), scan_out[chain]);
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = input_bit(pattern, chain, shift);
      @(negedge shift_clock);
    end
  endtask

  // After a load, every described flop must hold the bit of its own place.
  task automatic compare_states(int pattern);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < states.length[chain]; position++) begin
        logic expected;
        expected = pattern_bit(pattern, chain, position);
        if (states.state[chain][position] !== expected)
          report_error($sformatf("pattern %0d: chain %0d position %0d (%s) holds %b, %b expected", pattern, chain,
                                 position, states.name[chain][position], states.state[chain][position], expected),
                       states.state[chain][position]);
      end
  endtask

  // SHIFT
  localparam int ZEROS = -1;
  localparam int UNKNOWN = -2;

  initial begin
    int flops;

    errors     = 0;
    shown      = 0;
    unknowns   = 0;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    #1;

    longest = 0;
    flops   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (states.length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: the description gives chain %0d no flop", chain);
        $fatal(1);
      end
      longest = states.length[chain] > longest ? states.length[chain] : longest;
      flops += states.length[chain];
    end
    position_bits = $clog2(longest);
    code_bits     = position_bits + $clog2(CHAINS);
    @(negedge shift_clock);

    load(ZEROS, UNKNOWN);
    compare_states(ZEROS);
    load(0, ZEROS);
    compare_states(0);
    for (int pattern = 1; pattern <= code_bits; pattern++) begin
      load(pattern, pattern - 1);
      compare_states(pattern);
    end
    load(ZEROS, code_bits);
    compare_states(ZEROS);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops described, from %s to %s", chain, states.length[chain],
               states.name[chain][0], states.name[chain][states.length[chain] - 1]);

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops in the described order, %0d patterns of %0d shifts",
               CHAINS, flops, code_bits + 1, longest);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d errors, %0d of them unknown", errors, unknowns);
    $fatal(1);
  end

endmodule
