// Mandevilla-LQM donor-link quality and self-oscillation monitor.
module mandevilla_lqm #(
  parameter int LANES = 5
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  // SOUTH EDGE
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
  output logic [5:0]  dfe_atten,

  // NORTH EDGE
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS

  logic rst_core_sync_n;
  logic rst_cfg_sync_n;
  logic rst_cfg_core_sync_n; // clk_cfg reset brought into clk_core
  logic rst_both_n;          // low only while both domains are in reset

  // REGISTER BUS

  logic        bus_valid;
  logic        bus_we;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        rd_valid_all;
  logic [31:0] rd_data_all;

  logic        ingress_rd_valid;
  logic [31:0] ingress_rd_data;
  logic        refbuf_rd_valid;
  logic [31:0] refbuf_rd_data;
  logic        corr_rd_valid;
  logic [31:0] corr_rd_data;
  logic        profile_rd_valid;
  logic [31:0] profile_rd_data;
  logic        backoff_rd_valid;
  logic [31:0] backoff_rd_data;
  logic        ssb_rd_valid;
  logic [31:0] ssb_rd_data;

  // INGRESS OUTPUTS

  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic        tap_valid;
  logic        smp_valid;
  logic [15:0] smp_fwd_i;
  logic [15:0] smp_fwd_q;
  logic [7:0]  smp_don_i;
  logic [7:0]  smp_don_q;
  logic [15:0] sss_i;
  logic [15:0] sss_q;
  logic        sss_valid;
  logic        sss_first;
  logic [3:0]  fwd_shift;
  logic [3:0]  don_shift;
  logic        overrun;

  // REFERENCE BUFFER OUTPUTS

  logic        ref_full;
  logic [7:0]  main_head_i;
  logic [7:0]  main_head_q;
  logic [7:0]  shadow_head_i;
  logic [7:0]  shadow_head_q;

  // CORRELATOR OUTPUTS

  logic [9:0]  main_lag;
  logic [9:0]  shadow_lag;
  logic        first_read;
  logic [3:0]  fwd_shift_sweep;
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
  logic        corr_active;
  logic        corr_busy;

  // PROFILE AND SSB OUTPUTS

  logic        gain_load;
  logic [15:0] gain_next;
  logic        ssb_busy;

  // RESET SYNCHRONIZERS

  lqm_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  lqm_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  lqm_reset_sync u_cfg_reset_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_core_sync_n)
  );

  // Both synchronizer outputs rise only at clk_core edges and fall only asynchronously, so this
  // OR cannot pulse low at an edge. A pulse when one reset enters as the other leaves can only
  // clear handshake flops that the low request toward the core clears anyway.
  assign rst_both_n = rst_core_sync_n | rst_cfg_core_sync_n;

  // REGISTER PORT

  lqm_cfg_bridge u_bridge (
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_sync_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_sync_n),
    .rst_both_n   (rst_both_n),
    .scan_en      (scan_en),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .bus_valid    (bus_valid),
    .bus_we       (bus_we),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .rd_valid_all (rd_valid_all),
    .rd_data_all  (rd_data_all)
  );

  lqm_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .bus_valid        (bus_valid),
    .bus_we           (bus_we),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .ingress_rd_valid (ingress_rd_valid),
    .ingress_rd_data  (ingress_rd_data),
    .refbuf_rd_valid  (refbuf_rd_valid),
    .refbuf_rd_data   (refbuf_rd_data),
    .corr_rd_valid    (corr_rd_valid),
    .corr_rd_data     (corr_rd_data),
    .profile_rd_valid (profile_rd_valid),
    .profile_rd_data  (profile_rd_data),
    .backoff_rd_valid (backoff_rd_valid),
    .backoff_rd_data  (backoff_rd_data),
    .ssb_rd_valid     (ssb_rd_valid),
    .ssb_rd_data      (ssb_rd_data),
    .ref_full         (ref_full),
    .corr_active      (corr_active),
    .corr_busy        (corr_busy),
    .ssb_busy         (ssb_busy),
    .overrun          (overrun),
    .rd_valid_all     (rd_valid_all),
    .rd_data_all      (rd_data_all)
  );

  // INGRESS

  lqm_ingress u_ingress (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .bus_valid       (bus_valid),
    .bus_we          (bus_we),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .rd_valid        (ingress_rd_valid),
    .rd_data         (ingress_rd_data),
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
    .tap_i           (tap_i),
    .tap_q           (tap_q),
    .tap_valid       (tap_valid),
    .smp_valid       (smp_valid),
    .smp_fwd_i       (smp_fwd_i),
    .smp_fwd_q       (smp_fwd_q),
    .smp_don_i       (smp_don_i),
    .smp_don_q       (smp_don_q),
    .sss_i           (sss_i),
    .sss_q           (sss_q),
    .sss_valid       (sss_valid),
    .sss_first       (sss_first),
    .fwd_shift       (fwd_shift),
    .don_shift       (don_shift),
    .overrun         (overrun)
  );

  // REFERENCE BUFFER

  lqm_refbuf u_refbuf (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .bus_valid       (bus_valid),
    .bus_we          (bus_we),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .rd_valid        (refbuf_rd_valid),
    .rd_data         (refbuf_rd_data),
    .smp_valid       (smp_valid),
    .smp_fwd_i       (smp_fwd_i),
    .smp_fwd_q       (smp_fwd_q),
    .fwd_shift_sweep (fwd_shift_sweep),
    .main_lag        (main_lag),
    .shadow_lag      (shadow_lag),
    .first_read      (first_read),
    .ref_full        (ref_full),
    .fill            (),
    .main_head_i     (main_head_i),
    .main_head_q     (main_head_q),
    .shadow_head_i   (shadow_head_i),
    .shadow_head_q   (shadow_head_q)
  );

  // CORRELATOR

  lqm_corr #(
    .LANES (LANES)
  ) u_corr (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .bus_valid       (bus_valid),
    .bus_we          (bus_we),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .rd_valid        (corr_rd_valid),
    .rd_data         (corr_rd_data),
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
    .main_lag        (main_lag),
    .shadow_lag      (shadow_lag),
    .first_read      (first_read),
    .fwd_shift_sweep (fwd_shift_sweep),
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
    .corr_active     (corr_active),
    .corr_busy       (corr_busy)
  );

  // PROFILE

  lqm_profile u_profile (
    .clk         (clk_core),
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

  // BACKOFF

  lqm_backoff u_backoff (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .bus_valid   (bus_valid),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rd_valid    (backoff_rd_valid),
    .rd_data     (backoff_rd_data),
    .tap_i       (tap_i),
    .tap_q       (tap_q),
    .tap_valid   (tap_valid),
    .gain_load   (gain_load),
    .gain_next   (gain_next),
    .dfe_atten   (dfe_atten),
    .floor       ()
  );

  // SSB MEASUREMENT

  lqm_ssb u_ssb (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .scan_en   (scan_en),
    .bus_valid (bus_valid),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .rd_valid  (ssb_rd_valid),
    .rd_data   (ssb_rd_data),
    .sss_i     (sss_i),
    .sss_q     (sss_q),
    .sss_valid (sss_valid),
    .sss_first (sss_first),
    .ssb_busy  (ssb_busy)
  );

  // SCAN
  // Chains are stitched in the layout, which rewires scan_out.

  assign scan_out = '0;

endmodule
