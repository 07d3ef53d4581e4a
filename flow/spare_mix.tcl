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
# The step-of-two patch mapped onto the spare types took 369 gates on the base
# of release 1.1, 376 on the base with spares (81 inv, 110 nand2, 64 nor2,
# 35 a21oi, 19 a22oi, 34 o21ai, 22 xnor2 and 11 xor2) and 357 on the base of
# release 1.6 (80 inv, 79 nand2, 60 nor2, 38 a21oi, 20 a22oi, 47 o21ai,
# 18 xnor2 and 15 xor2), because the mapping reuses base logic that the layout
# stages change. Each type gets a quarter more than the largest count, rounded
# up, so that a second try of the mapping still finds cells. On top of that come one buffer for each of the 36 loop
# nets whose load the patch raises, eight more buffers, 24 delay cells for
# hold, four multiplexers, and four scan flops beside the control registers
# of the backoff unit, two of which must lie within the ECO clock leaf's
# reach. The metal-only stage checks the quarter against the patch it maps.
set spare_bank {
  sg13g2_inv_1 102 sg13g2_nand2_1 138 sg13g2_nor2_1 80 sg13g2_a21oi_1 48 sg13g2_a22oi_1 25
  sg13g2_o21ai_1 59 sg13g2_xnor2_1 28 sg13g2_xor2_1 19 sg13g2_mux2_1 4 sg13g2_buf_2 44
  sg13g2_dlygate4sd3_1 24
}

# STRONGER SPARES
# Types in the bank that the metal-only stage may give a patch cell in place of
# its own type, for the same function with more drive.
set spare_stronger {
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_2
  sg13g2_a21oi_1 sg13g2_a21oi_2 sg13g2_buf_2 sg13g2_buf_4
}
set spare_bank_share 1.25                ;# bank over mapping, each type, at least
set spare_bank_reserve 6450.0            ;# um2 kept in the guard region for the bank and its ties
set spare_leaf_flops 4
set spare_bank_clusters {10 3}           ;# columns and rows over the loop registers
set spare_bank_margin 80.0               ;# um beside the loop registers
set spare_tie_fanout 8                   ;# Liberty fanout limit

# COMPACT DERIVATIVE
# The derivative's RTL already holds the step-of-two change, so the bank that
# was sized for that change has no purpose there. Its guard region takes the
# general clusters on their grid like every other unit region, and keeps the
# leaf flops beside the backoff unit's control registers. The reserve covers
# those flops, their tie and the clusters whose grid points fall in the region.
source [file join [file dirname [info script]] outline.tcl]
if {$outline eq "compact"} {
  set spare_bank {}
  set spare_bank_reserve 2000.0
}
