// Start states of the two SSS m-sequences for a cell identity.
module lqm_sss_rom (
  input  logic [8:0] nid1,
  input  logic [1:0] nid2,
  output logic [6:0] x0_start,   // {x0(m0+6) .. x0(m0)}
  output logic [6:0] x1_start    // {x1(m1+6) .. x1(m1)}
);

  // Each table holds the sequence from x(0) = 1, x(1..6) = 0, built at elaboration from its
  // recurrence, so synthesis folds the window select into gates. The recurrence runs on past
  // 127 bits, where the sequence repeats, to fill 256 entries and keep every index in range.
  function automatic logic [255:0] m_sequence(input int tap);
    logic [255:0] sequence_bits;
    sequence_bits    = '0;
    sequence_bits[0] = 1'b1;
    for (int index = 7; index < 256; index++)
      sequence_bits[index] = sequence_bits[index - 7 + tap] ^ sequence_bits[index - 7];
    return sequence_bits;
  endfunction

  localparam logic [255:0] X0_SEQUENCE = m_sequence(4);
  localparam logic [255:0] X1_SEQUENCE = m_sequence(1);

  // CYCLIC SHIFTS
  // m0 = 15 floor(nid1 / 112) + 5 nid2 and m1 = nid1 mod 112. Field values past 335 are
  // legal to write and still give m0 <= 75 and m1 <= 111.
  logic [2:0] group;
  logic [6:0] m0;
  logic [6:0] m1;
  logic [8:0] group_base;

  always_comb begin
    if (nid1 >= 9'd448)
      group = 3'd4;
    else if (nid1 >= 9'd336)
      group = 3'd3;
    else if (nid1 >= 9'd224)
      group = 3'd2;
    else if (nid1 >= 9'd112)
      group = 3'd1;
    else
      group = 3'd0;
  end

  assign group_base = 9'd112 * {6'd0, group};
  assign m0         = 7'd15 * {4'd0, group} + 7'd5 * {5'd0, nid2};
  assign m1         = 7'(nid1 - group_base);

  // WINDOWS
  always_comb begin
    x0_start = '0;
    x1_start = '0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      x0_start[bit_index] = X0_SEQUENCE[{1'b0, m0} + 8'(bit_index)];
      x1_start[bit_index] = X1_SEQUENCE[{1'b0, m1} + 8'(bit_index)];
    end
  end

endmodule
