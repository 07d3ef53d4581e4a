`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  MARGIN       = 256;    // bits seen out of the longest chain
  localparam int  MAX_LENGTH   = 4096;

  // Pattern layout, in shifts from the start of the pattern phase
  localparam int  WALKING_ZERO = 16;     // a lone one first, then a lone zero among ones from here
  localparam int  ALTERNATING  = 48;
  localparam int  RANDOM       = 112;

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

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  logic setup_ok;

  initial begin
    setup_ok = 1'b1;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan shift: no +length%0d given", chain);
        setup_ok = 1'b0;
      end else if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan shift: +length%0d=%0d is out of range", chain, length[chain]);
        setup_ok = 1'b0;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // PATTERNS
  // Each chain gets its own stream, so a crossed connection between two chains of equal
  // length shows as wrong data even where the length is right.
  logic [MAX_LENGTH + MARGIN - 1:0] stream [CHAINS];

  task automatic fill_stream(int chain, int count);
    logic [15:0] lfsr;
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1F3D);
    for (int shift = 0; shift < count; shift++) begin
      if (shift == 0)
        stream[chain][shift] = 1'b1;
      else if (shift < WALKING_ZERO)
        stream[chain][shift] = 1'b0;
      else if (shift < ALTERNATING)
        stream[chain][shift] = shift != WALKING_ZERO + 8 + chain;
      else if (shift < RANDOM)
        stream[chain][shift] = 1'((shift + chain) % 2);
      else begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        stream[chain][shift] = lfsr[0];
      end
    end
  endtask

  // CLOCK
  // Both clock pins take the same shift clock, so every chain moves one flop a period.
  initial begin
    shift_clock = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2) shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2) shift_clock = 1'b0;
    end
  end

  // SHIFT
  int errors;
  int shown;
  int measured [CHAINS];
  int unknown_outputs;

  task automatic report_error(string message);
    errors++;
    if (shown < 20) begin
      $display("scan shift: %s", message);
      shown++;
    end
  endtask

  initial begin
    int flush_shifts;
    int pattern_shifts;
    logic expected;

    errors          = 0;
    shown           = 0;
    unknown_outputs = 0;
    rst_core_n      = 1'b1;
    rst_cfg_n       = 1'b1;
    scan_mode       = 1'b1;
    scan_en         = 1'b1;
    scan_in         = '0;
    #1;

    if (!setup_ok) begin
      $display("SCAN SHIFT FAIL: chain lengths missing");
      $fatal(1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      fill_stream(chain, longest + MARGIN);
    end

    // Flush with zeros. The flops start unknown, so each output is checked only once its own
    // chain has been filled.
    flush_shifts = longest + MARGIN;
    for (int shift = 0; shift < flush_shifts; shift++) begin
      @(negedge shift_clock);
      if (shift == 0)
        $display("scan_out before the flush: %b", scan_out);
      for (int chain = 0; chain < CHAINS; chain++)
        if (shift >= length[chain] && scan_out[chain] !== 1'b0) begin
          report_error($sformatf("flush shift %0d: chain %0d gives %b after %0d zeros", shift, chain,
                                 scan_out[chain], shift));
          if ($isunknown(scan_out[chain]))
            unknown_outputs++;
        end
      scan_in = '0;
    end

    // Shift the patterns. An output sampled before edge k holds the bit that went in before
    // edge k - length, and the first one out gives the measured length.
    pattern_shifts = longest + MARGIN;
    for (int shift = 0; shift < pattern_shifts; shift++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && scan_out[chain] === 1'b1)
          measured[chain] = shift;
        expected = shift >= length[chain] ? stream[chain][shift - length[chain]] : 1'b0;
        if (scan_out[chain] !== expected) begin
          report_error($sformatf("pattern shift %0d: chain %0d gives %b, %b expected", shift, chain,
                                 scan_out[chain], expected));
          if ($isunknown(scan_out[chain]))
            unknown_outputs++;
        end
        scan_in[chain] = stream[chain][shift];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: report %0d flops, measured %0d, %0d pattern bits compared", chain,
               length[chain], measured[chain], pattern_shifts - length[chain]);
      if (measured[chain] != length[chain])
        report_error($sformatf("chain %0d: measured length %0d, the report gives %0d", chain,
                               measured[chain], length[chain]));
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: 8 chains, %0d flush and %0d pattern shifts", flush_shifts, pattern_shifts);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d errors, %0d of them unknown outputs", errors, unknown_outputs);
    $fatal(1);
  end

endmodule
