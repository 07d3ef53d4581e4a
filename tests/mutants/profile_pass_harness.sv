// Profile unit alone, with its pass inputs driven as the correlator's result sequence drives them.
module profile_pass_harness #(
  parameter int DECISION_SPACING = 256 // fewest edges from one good pass decision to the next
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        bus_valid,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,

  input  logic        sweep_start,
  input  logic        dump_valid,
  input  logic [9:0]  dump_lag,
  input  logic [23:0] dump_i,
  input  logic [23:0] dump_q,
  input  logic        dump_busy,

  input  logic        decide_good,
  input  logic [26:0] decided_power,
  input  logic        decided_final,

  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        gain_load,
  output logic [15:0] gain_next
);

  logic        rst_core_sync_n;

  logic        decision;
  logic [8:0]  decision_wait;  // edges until the next good decision may come
  logic        pass_good;
  logic [26:0] pass_power;
  logic        pass_final;

  // RESET SYNCHRONIZER

  lqm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  // PASS DECISIONS
  // Accepted strobes are at least 4 edges apart (specification, Decimated strobes) and a pass
  // holds at least 64 samples (Delay line and shadow line), so the last samples of two passes are
  // at least 256 edges apart, and so are their decisions at a(m)+8 (Forward power and pass
  // validity). The wait reads 0 from a reset on, so the first decision may come at once.

  assign decision = decide_good && decision_wait == '0;

  always_ff @(posedge clk or negedge rst_core_sync_n)
    if (!rst_core_sync_n)
      decision_wait <= '0;
    else if (decision)
      decision_wait <= 9'(DECISION_SPACING - 1);
    else if (decision_wait != '0)
      decision_wait <= decision_wait - 9'd1;

  // PASS RESULT
  // Only a good decision loads the pass power and the final flag (Forward power and pass
  // validity), and pass_good is high after E = a(m)+12, four edges after it (Result sequence).
  // The profile's other inputs are free.

  always_ff @(posedge clk or negedge rst_core_sync_n)
    if (!rst_core_sync_n) begin
      pass_power <= '0;
      pass_final <= 1'b0;
    end else if (decision) begin
      pass_power <= decided_power;
      pass_final <= decided_final;
    end

  always_ff @(posedge clk or negedge rst_core_sync_n)
    if (!rst_core_sync_n)
      pass_good <= 1'b0;
    else
      pass_good <= decision_wait == 9'(DECISION_SPACING - 4);

  // PROFILE

  lqm_profile u_profile (
    .clk         (clk),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .bus_valid   (bus_valid),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .sweep_start (sweep_start),
    .dump_valid  (dump_valid),
    .dump_lag    (dump_lag),
    .dump_i      (dump_i),
    .dump_q      (dump_q),
    .pass_good   (pass_good),
    .pass_power  (pass_power),
    .pass_final  (pass_final),
    .dump_busy   (dump_busy),
    .gain_load   (gain_load),
    .gain_next   (gain_next)
  );

endmodule
