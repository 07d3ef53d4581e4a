// Serial restoring divider with a saturating quotient and a fixed latency.
module lqm_divider #(
  parameter int WN = 36,   // numerator bits
  parameter int WD = 27,   // denominator bits
  parameter int WQ = 16    // quotient bits
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [WN-1:0] num,
  input  logic [WD-1:0] den,
  output logic [WQ-1:0] quot,
  output logic          done
);

  localparam int HW      = WN - WQ;               // numerator bits above the quotient
  localparam int RW      = (HW > WD) ? HW : WD;   // remainder register
  localparam int LATENCY = WQ + 2;                // check, WQ steps, result
  localparam int SW      = $clog2(LATENCY + 1);

  localparam logic [SW-1:0] CHECK_STEP  = SW'(1);
  localparam logic [SW-1:0] LAST_STEP   = SW'(LATENCY);

  logic [SW-1:0] step;
  logic [RW-1:0] remainder;
  logic [WQ-1:0] low_part;     // numerator low bits, replaced by quotient bits
  logic [WD-1:0] divisor;
  logic          overflow;

  logic [WD:0]   partial;
  logic [WD+1:0] difference;
  logic          fits;

  // STEP COUNTER
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      step <= '0;
    else if (start)
      step <= CHECK_STEP;
    else if (step == LAST_STEP)
      step <= '0;
    else if (step != '0)
      step <= step + SW'(1);

  // RESTORING STEP
  assign partial    = {remainder[WD-1:0], low_part[WQ-1]};
  assign difference = {1'b0, partial} - {2'b00, divisor};
  assign fits       = !difference[WD+1];

  // DATAPATH
  // The check step compares the numerator bits above the quotient with the divisor. When they
  // are not below it the quotient needs more than WQ bits, and a zero divisor always lands here.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      remainder <= '0;
      low_part  <= '0;
      divisor   <= '0;
      overflow  <= 1'b0;
    end else if (start) begin
      remainder <= RW'(num[WN-1:WQ]);
      low_part  <= num[WQ-1:0];
      divisor   <= den;
    end else if (step == CHECK_STEP) begin
      overflow  <= remainder >= RW'(divisor);
    end else if (step != '0 && step != LAST_STEP) begin
      remainder <= fits ? RW'(difference[WD-1:0]) : RW'(partial[WD-1:0]);
      low_part  <= {low_part[WQ-2:0], fits};
    end

  // RESULT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      quot <= '0;
      done <= 1'b0;
    end else begin
      done <= step == LAST_STEP;
      if (step == LAST_STEP)
        quot <= overflow ? '1 : low_part;
    end

endmodule
