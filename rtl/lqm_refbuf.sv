// Reference buffer of the last 768 forwarded samples, with the main and shadow head reads.
module lqm_refbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bus_valid,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  input  logic        smp_valid,
  input  logic [15:0] smp_fwd_i,
  input  logic [15:0] smp_fwd_q,
  input  logic [3:0]  fwd_shift_sweep,
  input  logic [9:0]  main_lag,
  input  logic [9:0]  shadow_lag,
  input  logic        first_read,     // high in the cycle after a(n)+1 of a pass's first sample

  output logic        ref_full,
  output logic [9:0]  fill,
  output logic [7:0]  main_head_i,
  output logic [7:0]  main_head_q,
  output logic [7:0]  shadow_head_i,
  output logic [7:0]  shadow_head_q
);

  localparam logic [7:0] ADDR_REF_STATUS = 8'h10;
  localparam logic [9:0] DEPTH           = 10'd768;

  // Splits a lag into (lag div 3, lag mod 3) by restoring division, two bits of remainder a step.
  function automatic logic [9:0] split_lag(input logic [9:0] lag);
    logic [1:0] remainder;
    logic [2:0] partial;
    logic [7:0] quotient;
    remainder = 2'd0;
    quotient  = 8'd0;
    for (int bit_index = 9; bit_index >= 0; bit_index--) begin
      partial = {remainder, lag[bit_index]};
      if (partial >= 3'd3) begin
        remainder = 2'(partial - 3'd3);
        if (bit_index < 8)
          quotient[bit_index] = 1'b1;
      end else begin
        remainder = partial[1:0];
      end
    end
    return {quotient, remainder};
  endfunction

  // Steps a (bank, address) position back by a split lag, wrapping the address at 256.
  function automatic logic [9:0] step_back(input logic [1:0] bank, input logic [7:0] address,
                                           input logic [9:0] lag_split);
    logic [1:0] lag_bank;
    logic [7:0] lag_words;
    logic [1:0] new_bank;
    logic       borrow;
    lag_bank  = lag_split[1:0];
    lag_words = lag_split[9:2];
    borrow    = bank < lag_bank;
    new_bank  = borrow ? 2'(bank + 2'd3 - lag_bank) : 2'(bank - lag_bank);
    return {new_bank, 8'(address - lag_words - {7'd0, borrow})};
  endfunction

  // Rounds as (x + 2^(s-1)) >> s, done as ((x >> (s-1)) + 1) >> 1 so that the shifter comes
  // before the adder and the adder is an increment.
  function automatic logic [7:0] scale8(input logic [15:0] sample, input logic [3:0] amount);
    logic signed [16:0] extended;
    logic signed [16:0] shifted;
    logic signed [16:0] rounded;
    extended = {sample[15], sample};
    if (amount == 4'd0) begin
      rounded = extended;
    end else begin
      shifted = extended >>> (amount - 4'd1);
      rounded = (shifted + 17'sd1) >>> 1;
    end
    if (rounded > 17'sd127)
      return 8'h7F;
    else if (rounded < -17'sd128)
      return 8'h80;
    else
      return rounded[7:0];
  endfunction

  // SAMPLE TIMING
  // read_step[k] and shadow_step[k] are high in the cycle after edge a(n)+k. Only a pass's
  // first sample reads the shadow head.
  logic [4:1] read_step;
  logic [4:2] shadow_step;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_step   <= '0;
      shadow_step <= '0;
    end else begin
      read_step   <= {read_step[3:1], smp_valid};
      shadow_step <= {shadow_step[3:2], first_read};
    end

  // WRITE POSITION AND FILL
  logic [1:0] write_bank;    // position of the next sample
  logic [7:0] write_address;
  logic [1:0] head_bank;     // position of the sample last written
  logic [7:0] head_address;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_bank    <= 2'd0;
      write_address <= 8'd0;
      head_bank     <= 2'd0;
      head_address  <= 8'd0;
      fill          <= 10'd0;
      ref_full      <= 1'b0;
    end else if (smp_valid) begin
      head_bank     <= write_bank;
      head_address  <= write_address;
      write_bank    <= (write_bank == 2'd2) ? 2'd0 : write_bank + 2'd1;
      if (write_bank == 2'd2)
        write_address <= write_address + 8'd1;
      if (!ref_full) begin
        fill     <= fill + 10'd1;
        ref_full <= (fill == DEPTH - 10'd1);
      end
    end

  // HEAD POSITIONS
  // The main read has one cycle from the lag update to the macro pins, which is too little for
  // the division by three. Both candidate positions are therefore prepared a sample ahead, since
  // the main lag either stays or takes the shadow lag of the sample before (the next pass).
  // Only a sweep start moves the lags elsewhere. The main read of the sweep's start sample can
  // then fetch a wrong word, which is harmless because that sample only starts the sweep.
  logic [9:0] main_lag_split;
  logic [9:0] shadow_lag_split;
  logic [9:0] main_lag_before;
  logic [9:0] same_lag_position;
  logic [9:0] next_pass_position;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      main_lag_split     <= '0;
      shadow_lag_split   <= '0;
      main_lag_before    <= '0;
      same_lag_position  <= '0;
      next_pass_position <= '0;
    end else begin
      main_lag_split     <= split_lag(main_lag);
      shadow_lag_split   <= split_lag(shadow_lag);
      main_lag_before    <= main_lag;
      same_lag_position  <= step_back(write_bank, write_address, main_lag_split);
      next_pass_position <= step_back(write_bank, write_address, shadow_lag_split);
    end

  logic [9:0] main_position;
  logic [9:0] shadow_position;

  assign main_position   = (main_lag == main_lag_before) ? same_lag_position : next_pass_position;
  assign shadow_position = step_back(head_bank, head_address, shadow_lag_split);

  // BANKS
  logic [2:0]  bank_select;
  logic [7:0]  bank_address;
  logic [31:0] bank_rdata [3];

  always_comb begin
    if (smp_valid)
      bank_address = write_address;
    else if (read_step[1])
      bank_address = main_position[7:0];
    else
      bank_address = shadow_position[7:0];
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    assign bank_select[bank] = (smp_valid && write_bank == 2'(bank))
                            || (read_step[1] && main_position[9:8] == 2'(bank))
                            || (shadow_step[2] && shadow_position[9:8] == 2'(bank));

    lqm_sram_256x32 u_bank (
      .clk   (clk),
      .cs    (bank_select[bank]),
      .we    (smp_valid),
      .addr  (bank_address),
      .wdata ({smp_fwd_i, smp_fwd_q}),
      .rdata (bank_rdata[bank])
    );
  end

  // READ DATA SELECT
  logic [1:0]  main_read_bank;
  logic [1:0]  shadow_read_bank;
  logic [31:0] main_word;
  logic [31:0] shadow_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      main_read_bank   <= 2'd0;
      shadow_read_bank <= 2'd0;
    end else begin
      if (read_step[1])
        main_read_bank <= main_position[9:8];
      if (shadow_step[2])
        shadow_read_bank <= shadow_position[9:8];
    end

  assign main_word   = bank_rdata[main_read_bank];
  assign shadow_word = bank_rdata[shadow_read_bank];

  // HEAD REGISTERS
  // The clamped shift is registered here. The sweep setting changes at a(n)+1 and is first
  // used at a(n)+4, so the extra stage costs nothing and keeps the clamp out of the scaling.
  logic [3:0] shift_amount;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      shift_amount <= 4'd8;
    else
      shift_amount <= (fwd_shift_sweep > 4'd8) ? 4'd8 : fwd_shift_sweep;

  logic main_head_clk;
  logic shadow_head_clk;

  lqm_clock_gate u_main_head_gate (
    .clk         (clk),
    .enable      (read_step[3]),
    .test_enable (scan_en),
    .gated_clk   (main_head_clk)
  );

  lqm_clock_gate u_shadow_head_gate (
    .clk         (clk),
    .enable      (shadow_step[4]),
    .test_enable (scan_en),
    .gated_clk   (shadow_head_clk)
  );

  always_ff @(posedge main_head_clk) begin
    main_head_i <= scale8(main_word[31:16], shift_amount);
    main_head_q <= scale8(main_word[15:0], shift_amount);
  end

  always_ff @(posedge shadow_head_clk) begin
    shadow_head_i <= scale8(shadow_word[31:16], shift_amount);
    shadow_head_q <= scale8(shadow_word[15:0], shift_amount);
  end

  // REF_STATUS
  logic status_access;

  assign status_access = bus_valid && bus_addr == ADDR_REF_STATUS;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      rd_valid <= status_access;
      rd_data  <= (status_access && !bus_we) ? {15'd0, ref_full, 6'd0, fill} : '0;
    end

  // CHECKS
  // Every read schedule above assumes accepted strobes at least four edges apart.
  strobe_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    smp_valid |-> !(|read_step[3:1]));

endmodule
