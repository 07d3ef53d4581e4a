// Reset synchronizer: asserts at once, releases on the second clock edge.
module lqm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};

  // SCAN BYPASS
  // In scan mode the pin drives the reset tree directly, so the tester controls every flop's clear.
  assign rst_out_n = scan_mode ? rst_in_n : stages[1];

endmodule
