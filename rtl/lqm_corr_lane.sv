// Correlator lane: four taps sharing one complex multiplier, their accumulators and dump registers.
module lqm_corr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  donor_i,       // from the central repeater
  input  logic [7:0]  donor_q,
  input  logic        sample_start,  // high in the cycle after a(n)+4
  input  logic        dump_shift,    // high in the cycles after E-1 to E+T-3

  input  logic [7:0]  next_tap_i,    // input of tap 0, loaded at the line shift
  input  logic [7:0]  next_tap_q,
  input  logic [31:0] tap_i,         // tap t in bits 8t+7:8t
  input  logic [31:0] tap_q,
  input  logic [3:0]  tap_first,     // marks of the taps' samples, from a(n)+6
  input  logic [3:0]  tap_last,

  input  logic [23:0] dump_in_i,
  input  logic [23:0] dump_in_q,
  output logic [23:0] dump_out_i,
  output logic [23:0] dump_out_q
);

  // CONTROL REPEATERS
  logic       start_local;
  logic       shift_local;
  logic [3:0] multiply_phase;  // bit t: tap t multiplies at the next edge
  logic [3:0] add_phase;       // bit t: tap t accumulates at the next edge
  logic       capture_phase;   // high in the cycle after a(n)+11
  logic [3:0] first_mask;
  logic [3:0] last_mask;
  logic [3:0] capture_mask;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_local    <= 1'b0;
      shift_local    <= 1'b0;
      multiply_phase <= '0;
      add_phase      <= '0;
      capture_phase  <= 1'b0;
    end else begin
      start_local    <= sample_start;
      shift_local    <= dump_shift;
      multiply_phase <= {multiply_phase[2:0], start_local};
      add_phase      <= multiply_phase;
      capture_phase  <= add_phase[3];
    end


  // CLOCK GATES
  logic       donor_clk;
  logic       product_clk;
  logic [3:0] capture;
  logic [3:0] dump_clk;

  assign capture = capture_mask & {4{capture_phase}};

  lqm_clock_gate u_donor_gate (
    .clk         (clk),
    .enable      (start_local),
    .test_enable (scan_en),
    .gated_clk   (donor_clk)
  );

  lqm_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (|multiply_phase),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar tap = 0; tap < 4; tap++) begin : g_dump_gate
    lqm_clock_gate u_dump_gate (
      .clk         (clk),
      .enable      (capture[tap] || shift_local),
      .test_enable (scan_en),
      .gated_clk   (dump_clk[tap])
    );
  end

  // DONOR
  logic signed [7:0] donor_hold_i;
  logic signed [7:0] donor_hold_q;

  always_ff @(posedge donor_clk) begin
    donor_hold_i <= donor_i;
    donor_hold_q <= donor_q;
  end

  // REFERENCE SELECT
  // Each tap is copied into a local register the cycle before its multiply, so the multiplier
  // starts from two local registers. Tap 0 is taken from the line's input at the shift edge.
  logic              reference_clk;
  logic signed [7:0] reference_i;
  logic signed [7:0] reference_q;
  logic [7:0]        select_i;
  logic [7:0]        select_q;

  lqm_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (start_local || (|multiply_phase[2:0])),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_comb begin
    select_i = next_tap_i & {8{start_local}};
    select_q = next_tap_q & {8{start_local}};
    for (int tap = 1; tap < 4; tap++) begin
      select_i = select_i | (tap_i[8*tap +: 8] & {8{multiply_phase[tap - 1]}});
      select_q = select_q | (tap_q[8*tap +: 8] & {8{multiply_phase[tap - 1]}});
    end
  end

  always_ff @(posedge reference_clk) begin
    reference_i <= select_i;
    reference_q <= select_q;
  end

  // MARKS
  // The marks are taken at a(n)+7 and used by the adds up to a(n)+11. The last marks move on to
  // the capture mask at a(n)+11, because the next sample's marks can arrive at that edge.
  always_ff @(posedge reference_clk or negedge rst_n)
    if (!rst_n) begin
      first_mask <= '0;
      last_mask  <= '0;
    end else if (multiply_phase[0]) begin
      first_mask <= tap_first;
      last_mask  <= tap_last;
    end

  // MULTIPLY
  // The four real products are summed in the accumulate stage, because one 8 x 8 multiply
  // fills most of a cycle.
  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;

  always_ff @(posedge product_clk) begin
    product_ii <= donor_hold_i * reference_i;
    product_qq <= donor_hold_q * reference_q;
    product_qi <= donor_hold_q * reference_i;
    product_iq <= donor_hold_i * reference_q;
  end

  // ACCUMULATE
  // The four accumulators rotate by one place at each accumulate edge, so the adder always
  // reads position 0 and writes position 3. After a sample's four edges every tap is back in
  // its own place, which is the order the dump capture expects.
  // d * conj(r) = (dI rI + dQ rQ) + j (dQ rI - dI rQ)
  logic               accumulator_clk;
  logic signed [27:0] accumulator_i [4];
  logic signed [27:0] accumulator_q [4];
  logic signed [27:0] addend_i;
  logic signed [27:0] addend_q;

  lqm_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (|add_phase),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n)
    if (!rst_n)
      capture_mask <= '0;
    else if (add_phase[3])
      capture_mask <= last_mask;

  logic first_add;

  assign first_add = |(add_phase & first_mask);
  assign addend_i  = first_add ? 28'sd0 : accumulator_i[0];
  assign addend_q  = first_add ? 28'sd0 : accumulator_q[0];

  always_ff @(posedge accumulator_clk) begin
    for (int tap = 0; tap < 3; tap++) begin
      accumulator_i[tap] <= accumulator_i[tap + 1];
      accumulator_q[tap] <= accumulator_q[tap + 1];
    end
    accumulator_i[3] <= addend_i + 28'(product_ii) + 28'(product_qq);
    accumulator_q[3] <= addend_q + 28'(product_qi) - 28'(product_iq);
  end

  // DUMP
  // Each tap is captured after the add of its lag's last sample, and tap 3 is the lane's output
  // end, so the chain leaves in descending lag order.
  logic [3:0][23:0] dump_i;
  logic [3:0][23:0] dump_q;

  for (genvar tap = 0; tap < 4; tap++) begin : g_dump
    always_ff @(posedge dump_clk[tap])
      if (capture[tap]) begin
        dump_i[tap] <= accumulator_i[tap][27:4];
        dump_q[tap] <= accumulator_q[tap][27:4];
      end else if (tap == 0) begin
        dump_i[tap] <= dump_in_i;
        dump_q[tap] <= dump_in_q;
      end else begin
        dump_i[tap] <= dump_i[tap - 1];
        dump_q[tap] <= dump_q[tap - 1];
      end
  end

  assign dump_out_i = dump_i[3];
  assign dump_out_q = dump_q[3];

  // CHECKS
  // Samples are at least four edges apart, so one tap at most is in each stage.
  one_multiply: assert property (@(posedge clk) disable iff (!rst_n)
    (multiply_phase & (multiply_phase - 4'd1)) == 4'd0);

  capture_apart_from_shift: assert property (@(posedge clk) disable iff (!rst_n)
    !((|capture) && shift_local));

endmodule
