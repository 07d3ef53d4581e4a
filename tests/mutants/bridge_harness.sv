// Register port bridge with the reset derivation of the top and clocks held to their ratio.
module bridge_harness #(
  parameter int MIN_CORE_EDGES = 2 // clk_core edges between two clk_cfg edges
) (
  input  logic        clk,
  input  logic        core_clock_enable,
  input  logic        cfg_clock_enable,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        bus_valid,
  output logic        bus_we,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        rd_valid_all,
  input  logic [31:0] rd_data_all
);

  logic clk_core;
  logic clk_cfg;
  logic cfg_edge_allowed;
  logic [1:0] core_edges;  // clk_core edges since the last clk_cfg edge, saturating

  logic rst_core_sync_n;
  logic rst_cfg_sync_n;
  logic rst_cfg_core_sync_n;
  logic rst_both_n;

  // CLOCKS
  // Both clocks are gated from one free clock, so every order of their edges can occur, including
  // coincident edges. A clk_cfg edge is let through only after MIN_CORE_EDGES clk_core edges,
  // because at 7.272 ns and 20 ns every clk_cfg period holds at least two clk_core edges. With
  // MIN_CORE_EDGES at 0 the two clocks are free.

  assign cfg_edge_allowed = cfg_clock_enable & (core_edges >= MIN_CORE_EDGES);

  lqm_clock_gate u_core_clock_gate (
    .clk         (clk),
    .enable      (core_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_core)
  );

  lqm_clock_gate u_cfg_clock_gate (
    .clk         (clk),
    .enable      (cfg_edge_allowed),
    .test_enable (1'b0),
    .gated_clk   (clk_cfg)
  );

  // A clk_core edge that coincides with a clk_cfg edge counts toward the next clk_cfg period.
  // The counter has no reset, so the first clk_cfg edge may come at any time.
  always_ff @(posedge clk)
    if (cfg_edge_allowed)
      core_edges <= {1'b0, core_clock_enable};
    else if (core_clock_enable && core_edges != 2'd3)
      core_edges <= core_edges + 2'd1;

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

  assign rst_both_n = rst_core_sync_n | rst_cfg_core_sync_n;

  // BRIDGE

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

endmodule
