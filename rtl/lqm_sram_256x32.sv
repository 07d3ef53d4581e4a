// Single-port 256x32 SRAM with its read data registered at the macro pins.
module lqm_sram_256x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;

  // MACRO
  // Reads take A_REN from the inverted write flag, so a write is never a write-through.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (cs),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),   // fixed setting required by the macro
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

  // READ DATA REGISTER
  // A_DOUT goes straight into this register with no reset and no logic in front, because the
  // macro access time leaves no room for either.
  always_ff @(posedge clk)
    rdata <= macro_dout;

endmodule
