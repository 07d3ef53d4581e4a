# SPARE TYPES
# The gates that a metal-only change may use. The ECO synthesis for spares maps
# its logic onto these alone.
set spare_types {
  sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_o21ai_1
  sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_buf_2
}
set spare_delay sg13g2_dlygate4sd3_1
set spare_flop sg13g2_sdfrbpq_1
set spare_tie sg13g2_tielo
set spare_prefix spare_

# GENERAL CLUSTER
# One cluster on a square grid over every row that holds logic. A point in the
# middle of a square lies 99 um from its four corners, so a fix of a few dozen
# gates finds four clusters (60 gates) within 100 um wherever it lands.
set spare_pitch 140.0                    ;# um
set spare_cluster {
  sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1
  sg13g2_dlygate4sd3_1 1 sg13g2_sdfrbpq_1 1
}

# GUARD BANK
# The step-of-two patch mapped onto the spare types took 369 gates: 81 inv,
# 106 nand2, 62 nor2, 34 a21oi, 19 a22oi, 34 o21ai, 22 xnor2 and 11 xor2. Each
# type gets a quarter more, rounded up. On top of that come one buffer for each
# of the 36 loop nets whose load the patch raises, eight more buffers, 24 delay
# cells for hold, four multiplexers, and four scan flops beside the control
# registers of the backoff unit, two of which must lie within the ECO clock
# leaf's reach.
set spare_bank {
  sg13g2_inv_1 102 sg13g2_nand2_1 133 sg13g2_nor2_1 78 sg13g2_a21oi_1 43 sg13g2_a22oi_1 24
  sg13g2_o21ai_1 43 sg13g2_xnor2_1 28 sg13g2_xor2_1 14 sg13g2_mux2_1 4 sg13g2_buf_2 44
  sg13g2_dlygate4sd3_1 24
}
set spare_leaf_flops 4
set spare_bank_clusters {10 3}           ;# columns and rows over the loop registers
set spare_bank_margin 80.0               ;# um beside the loop registers
set spare_tie_fanout 8                   ;# Liberty fanout limit
