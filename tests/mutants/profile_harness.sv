// Profile unit fed by the correlator and the strobe check of the ingress, as in the top.
module profile_harness #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        bus_valid,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,

  input  logic [15:0] dfe_tap_i,
  input  logic [15:0] dfe_tap_q,
  input  logic        dfe_tap_valid,
  input  logic [15:0] dfe_fwd_i,
  input  logic [15:0] dfe_fwd_q,
  input  logic        dfe_dec_valid,
  input  logic [15:0] dfe_don_i,
  input  logic [15:0] dfe_don_q,
  input  logic [15:0] dfe_sss_i,
  input  logic [15:0] dfe_sss_q,
  input  logic        dfe_sss_valid,
  input  logic        dfe_sss_first,

  input  logic        ref_full,
  input  logic [7:0]  main_head_i,
  input  logic [7:0]  main_head_q,
  input  logic [7:0]  shadow_head_i,
  input  logic [7:0]  shadow_head_q,

  output logic        profile_rd_valid,
  output logic [31:0] profile_rd_data,
  output logic        gain_load,
  output logic [15:0] gain_next
);

  logic        rst_core_sync_n;

  logic        smp_valid;
  logic [7:0]  smp_don_i;
  logic [7:0]  smp_don_q;
  logic [3:0]  fwd_shift;
  logic [3:0]  don_shift;
  logic [3:0]  don_shift_sweep;

  logic        sweep_start;
  logic        dump_valid;
  logic [9:0]  dump_lag;
  logic [23:0] dump_i;
  logic [23:0] dump_q;
  logic        pass_good;
  logic [26:0] pass_power;
  logic        pass_final;
  logic        dump_busy;

  // RESET SYNCHRONIZER

  lqm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  // INGRESS
  // Only the accepted strobe and the donor samples are used. Strobes reach the correlator at
  // least four edges apart, which the pass timing depends on.

  lqm_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .bus_valid       (bus_valid),
    .bus_we          (bus_we),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .rd_valid        (),
    .rd_data         (),
    .dfe_tap_i       (dfe_tap_i),
    .dfe_tap_q       (dfe_tap_q),
    .dfe_tap_valid   (dfe_tap_valid),
    .dfe_fwd_i       (dfe_fwd_i),
    .dfe_fwd_q       (dfe_fwd_q),
    .dfe_dec_valid   (dfe_dec_valid),
    .dfe_don_i       (dfe_don_i),
    .dfe_don_q       (dfe_don_q),
    .dfe_sss_i       (dfe_sss_i),
    .dfe_sss_q       (dfe_sss_q),
    .dfe_sss_valid   (dfe_sss_valid),
    .dfe_sss_first   (dfe_sss_first),
    .don_shift_sweep (don_shift_sweep),
    .tap_i           (),
    .tap_q           (),
    .tap_valid       (),
    .smp_valid       (smp_valid),
    .smp_fwd_i       (),
    .smp_fwd_q       (),
    .smp_don_i       (smp_don_i),
    .smp_don_q       (smp_don_q),
    .sss_i           (),
    .sss_q           (),
    .sss_valid       (),
    .sss_first       (),
    .fwd_shift       (fwd_shift),
    .don_shift       (don_shift),
    .overrun         ()
  );

  // CORRELATOR
  // The reference heads and the fill flag are free, which covers every reference buffer.

  lqm_corr #(
    .LANES (LANES)
  ) u_corr (
    .clk             (clk),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .bus_valid       (bus_valid),
    .bus_we          (bus_we),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .rd_valid        (),
    .rd_data         (),
    .smp_valid       (smp_valid),
    .smp_don_i       (smp_don_i),
    .smp_don_q       (smp_don_q),
    .ref_full        (ref_full),
    .main_head_i     (main_head_i),
    .main_head_q     (main_head_q),
    .shadow_head_i   (shadow_head_i),
    .shadow_head_q   (shadow_head_q),
    .fwd_shift       (fwd_shift),
    .don_shift       (don_shift),
    .main_lag        (),
    .shadow_lag      (),
    .fwd_shift_sweep (),
    .don_shift_sweep (don_shift_sweep),
    .sweep_start     (sweep_start),
    .dump_valid      (dump_valid),
    .dump_lag        (dump_lag),
    .dump_i          (dump_i),
    .dump_q          (dump_q),
    .pass_good       (pass_good),
    .pass_power      (pass_power),
    .pass_final      (pass_final),
    .dump_busy       (dump_busy),
    .corr_active     (),
    .corr_busy       ()
  );

  // PROFILE

  lqm_profile u_profile (
    .clk         (clk),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .bus_valid   (bus_valid),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rd_valid    (profile_rd_valid),
    .rd_data     (profile_rd_data),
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
