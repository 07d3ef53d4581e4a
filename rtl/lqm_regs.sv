// Identification and global registers, and the read-data merge toward the bridge.
module lqm_regs #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bus_valid,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,

  input  logic        ingress_rd_valid,
  input  logic [31:0] ingress_rd_data,
  input  logic        refbuf_rd_valid,
  input  logic [31:0] refbuf_rd_data,
  input  logic        corr_rd_valid,
  input  logic [31:0] corr_rd_data,
  input  logic        profile_rd_valid,
  input  logic [31:0] profile_rd_data,
  input  logic        backoff_rd_valid,
  input  logic [31:0] backoff_rd_data,
  input  logic        ssb_rd_valid,
  input  logic [31:0] ssb_rd_data,

  input  logic        ref_full,
  input  logic        corr_active,
  input  logic        corr_busy,
  input  logic        ssb_busy,
  input  logic        overrun,

  output logic        rd_valid_all,
  output logic [31:0] rd_data_all
);

  localparam logic [7:0]  ADDR_ID            = 8'h00;
  localparam logic [7:0]  ADDR_SCRATCH       = 8'h01;
  localparam logic [7:0]  ADDR_GLOBAL_STATUS = 8'h02;
  localparam logic [31:0] ID_VALUE           = 32'h4C514D00 | 32'(LANES);

  logic        unit_address; // owned by another unit, which answers it
  logic        scratch_write;
  logic        scratch_clk;
  logic [31:0] scratch;
  logic [31:0] local_data;
  logic        rd_valid;
  logic [31:0] rd_data;

  // DECODE
  // Every address that no unit owns is answered here with 0, so each access gets exactly one
  // read-data pulse and the bridge never waits on a hole in the map.

  assign unit_address = bus_addr inside {[8'h08:8'h0A], 8'h10, [8'h18:8'h1C], [8'h20:8'h28],
                                         [8'h30:8'h32], [8'h38:8'h4F], [8'h50:8'h57]};

  assign scratch_write = bus_valid & bus_we & (bus_addr == ADDR_SCRATCH);

  // SCRATCH

  lqm_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n)
    if (!rst_n)
      scratch <= '0;
    else
      scratch <= bus_wdata;

  // READ RESPONSE

  always_comb
    case (bus_addr)
      ADDR_ID:            local_data = ID_VALUE;
      ADDR_SCRATCH:       local_data = scratch;
      ADDR_GLOBAL_STATUS: local_data = {27'd0, overrun, ssb_busy, corr_busy, corr_active, ref_full};
      default:            local_data = '0;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      rd_valid <= bus_valid & ~unit_address;
      rd_data  <= (bus_valid & ~bus_we) ? local_data : '0;
    end

  // MERGE
  // Only the addressed unit drives a nonzero word, so a plain OR is the read-data mux.

  assign rd_valid_all = rd_valid | ingress_rd_valid | refbuf_rd_valid | corr_rd_valid
                      | profile_rd_valid | backoff_rd_valid | ssb_rd_valid;

  assign rd_data_all = rd_data | ingress_rd_data | refbuf_rd_data | corr_rd_data
                     | profile_rd_data | backoff_rd_data | ssb_rd_data;

endmodule
