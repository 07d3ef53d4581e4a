// DFE port registers, decimated strobe check and donor scaling.
module lqm_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bus_valid,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        rd_valid,
  output logic [31:0] rd_data,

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

  input  logic [3:0]  don_shift_sweep,

  output logic [15:0] tap_i,
  output logic [15:0] tap_q,
  output logic        tap_valid,
  output logic        smp_valid,
  output logic [15:0] smp_fwd_i,
  output logic [15:0] smp_fwd_q,
  output logic [7:0]  smp_don_i,
  output logic [7:0]  smp_don_q,
  output logic [15:0] sss_i,
  output logic [15:0] sss_q,
  output logic        sss_valid,
  output logic        sss_first,
  output logic [3:0]  fwd_shift,
  output logic [3:0]  don_shift,
  output logic        overrun
);

  localparam logic [7:0] ADDR_IN_CTRL    = 8'h08;
  localparam logic [7:0] ADDR_IN_STATUS  = 8'h09;
  localparam logic [7:0] ADDR_IN_STROBES = 8'h0A;

  // Round half up, shift and saturate to 8 bits. Shifts above 8 act as 8.
  function automatic logic [7:0] scale8(input logic [15:0] value, input logic [3:0] shift_field);
    logic [3:0]  shift;
    logic [15:0] shifted;
    logic        round;
    logic [16:0] rounded;

    shift   = (shift_field > 4'd8) ? 4'd8 : shift_field;
    shifted = $signed(value) >>> shift;
    round   = (shift == 4'd0) ? 1'b0 : value[shift - 4'd1];
    rounded = {shifted[15], shifted} + {16'd0, round};
    if ($signed(rounded) > 17'sd127)
      return 8'h7F;
    else if ($signed(rounded) < -17'sd128)
      return 8'h80;
    else
      return rounded[7:0];
  endfunction

  // PORT REGISTERS
  logic [15:0] fwd_i_port;
  logic [15:0] fwd_q_port;
  logic [15:0] don_i_port;
  logic [15:0] don_q_port;
  logic        dec_valid_port;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tap_valid      <= 1'b0;
      dec_valid_port <= 1'b0;
      sss_valid      <= 1'b0;
      sss_first      <= 1'b0;
    end else begin
      tap_valid      <= dfe_tap_valid;
      dec_valid_port <= dfe_dec_valid;
      sss_valid      <= dfe_sss_valid;
      sss_first      <= dfe_sss_first;
    end

  always_ff @(posedge clk) begin
    tap_i      <= dfe_tap_i;
    tap_q      <= dfe_tap_q;
    fwd_i_port <= dfe_fwd_i;
    fwd_q_port <= dfe_fwd_q;
    don_i_port <= dfe_don_i;
    don_q_port <= dfe_don_q;
    sss_i      <= dfe_sss_i;
    sss_q      <= dfe_sss_q;
  end

  // STROBE SPACING
  // The count saturates at 3, which means the last accepted strobe was seen four or more
  // edges ago. Its reset value lets the first strobe after reset through.
  logic [1:0] strobe_age;
  logic       accept;
  logic       reject;

  assign accept = dec_valid_port & (strobe_age == 2'd3);
  assign reject = dec_valid_port & (strobe_age != 2'd3);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      strobe_age <= 2'd3;
    else if (accept)
      strobe_age <= 2'd0;
    else if (strobe_age != 2'd3)
      strobe_age <= strobe_age + 2'd1;

  // ACCEPTED SAMPLE
  logic sample_clk;

  lqm_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk)
    if (accept) begin
      smp_fwd_i <= fwd_i_port;
      smp_fwd_q <= fwd_q_port;
      smp_don_i <= scale8(don_i_port, don_shift_sweep);
      smp_don_q <= scale8(don_q_port, don_shift_sweep);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      smp_valid <= 1'b0;
    else
      smp_valid <= accept;

  // REGISTER DECODE
  logic ctrl_hit;
  logic status_hit;
  logic strobes_hit;
  logic owned;
  logic ctrl_write;
  logic status_write;

  assign ctrl_hit     = bus_addr == ADDR_IN_CTRL;
  assign status_hit   = bus_addr == ADDR_IN_STATUS;
  assign strobes_hit  = bus_addr == ADDR_IN_STROBES;
  assign owned        = ctrl_hit | status_hit | strobes_hit;
  assign ctrl_write   = bus_valid & bus_we & ctrl_hit;
  assign status_write = bus_valid & bus_we & status_hit;

  // IN_CTRL
  logic ctrl_clk;

  lqm_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_write),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n)
    if (!rst_n) begin
      fwd_shift <= 4'd8;
      don_shift <= 4'd8;
    end else if (ctrl_write) begin
      fwd_shift <= bus_wdata[3:0];
      don_shift <= bus_wdata[11:8];
    end

  // IN_STATUS AND IN_STROBES
  // A new overrun at the edge of a clearing write wins.
  logic [31:0] strobe_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      overrun <= 1'b0;
    else if (reject)
      overrun <= 1'b1;
    else if (status_write & bus_wdata[0])
      overrun <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      strobe_count <= '0;
    else if (accept)
      strobe_count <= strobe_count + 32'd1;

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (ctrl_hit)
      read_value = {20'd0, don_shift, 4'd0, fwd_shift};
    else if (status_hit)
      read_value = {31'd0, overrun};
    else if (strobes_hit)
      read_value = strobe_count;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      rd_valid <= bus_valid & owned;
      rd_data  <= (bus_valid & owned & ~bus_we) ? read_value : 32'd0;
    end

endmodule
