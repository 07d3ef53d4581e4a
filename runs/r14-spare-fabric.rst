r14: spare-cell fabric in the base
==================================

Release 1.2 puts a spare-cell fabric into the base, so that the step-of-two
rule can also go in through the metal masks alone, after the base layers are
released (run r15). The RTL, the outline, the pins and the limits are those
of release 1.1. The figures below are from the whole sign-off runs with
``--record`` at commit 513f030 (THREADS=8), all three SIGNOFF PASS.

The fabric
----------

``flow/spares.tcl`` runs after scan stitching. It places the guard bank over
the loop registers, four spare flops at the backoff unit's control
registers, and 15-cell clusters on a 140 um grid over the other logic rows
(specification, Floorplan, Spare cells). Every input is tied low through a
tie cell of the cluster, at most eight pins on one tie, and outputs are open.

::

    spares: guard bank over x 169.1 to 492.8 um, loop registers at 249.1 to 412.8 um
    spares: 4 leaf flops at (281.1 166.3), the middle of 10 control registers
    spares: 69 general clusters, grid points left out: guard 4 no_row 29
    spares: largest legalization move 15.3 um (spare_lane3_30_14_sdfrbpq_1)
    spares: 2083 cells, 22684 um2, 499 of them tie cells
    spares: guard bank 6033 um2 with its ties and leaf flops, 6060 um2 reserved

.. list-table:: Spare cells by zone
   :header-rows: 1

   * - Zone
     - Gates and flops
     - Tie cells
     - Area (um2)
   * - Guard bank (30 clusters)
     - 545: 102 inv, 138 nand2, 80 nor2, 44 a21oi, 24 a22oi, 43 o21ai,
       28 xnor2, 14 xor2, 4 mux2, 44 buf_2, 24 delay cells
     - 150
     - 5,750
   * - ECO leaf flops
     - 4 scan flops
     - 4
     - 283
   * - Unit regions (32 clusters)
     - 480
     - 160
     - 7,722
   * - Bank fences (11 clusters)
     - 165
     - 55
     - 2,654
   * - Free rows (26 clusters)
     - 390
     - 130
     - 6,274
   * - All
     - 1,584
     - 499
     - 22,684

The spares are 3.4% of the standard-cell area and draw 0.0003 mW on the
workload (leakage; the power split's spare line).

Base before and after
---------------------

.. list-table:: Base, whole sign-off
   :header-rows: 1

   * - Figure
     - 1.1 (r12)
     - r14
   * - Setup, func, slow / typical / fast (ns)
     - +0.905 / +2.599 / +2.945
     - +0.735 / +2.646 / +2.921
   * - Hold, slow / typical / fast (ns)
     - +0.266 / +0.152 / +0.071
     - +0.223 / +0.149 / +0.068
   * - Power on the workload (mW)
     - 36.50
     - 36.79
   * - Placed cells, cell area
     - 736,723 um2
     - 760,419 um2 (2,083 spares, 22,684 um2)
   * - Utilization, routed
     - 55.55%
     - 56.75%
   * - Clock tree buffers (leaves, upper)
     - 1,370 (1,087, 283)
     - 1,282 (1,007, 275)
   * - Clock slew, typical; port registers from the mean
     - 79.6 ps; 0.087 ns
     - 78.6 ps; 0.135 ns
   * - Static IR drop, worst rail
     - 0.171%
     - 0.208% (VSS)
   * - Guard region density, now and with 400 more cells
     - 47.2%, 54.6%
     - 47.0%, 53.6% (703 spare cells counted)

The ECO clock leaf is ``clknet_leaf_1__00466_`` (buf_4, three sinks). Six
spare flops lie within 100 um of its driver, and with the farthest of them
on the leaf (71.0 um away) the room check reads 62 ps of slew at the
typical corner (44 ps before) and an arrival shift of +0.016 ns.

What failed on the way
----------------------

- A 100 um grid gave 3,555 spare cells, and clusters in the lane band moved
  up to 263 um in legalization, because the legalizer keeps other cells out
  of a unit region. Clusters in a unit region now join its group, and the
  grid pitch became 140 um (four clusters within 100 um of any point).
- The floorplan check's keep-outs failed on 48 spares in the fences of the
  upper banks, which lie in the channels. The check now allows spares that
  are members of the bank's fence, as the fabric's rule says.
- With the new placement the ECO leaf had eight sinks and no room. The tree
  stage now hands the sink nearest to a sibling leaf of the same clock with
  room to that leaf.
- The guard bank spread over the whole 622 um region left the metal-only
  round 0.081 ns on the guard loop after one repair round. Over the loop
  registers widened by 80 um it routed with 0.398 ns and no repair. Widened
  by 40 um, the routing stage's hold repair left one track of overflow, so
  80 um stays.
- The bank was first sized from 1.1's mapping (369 gates). On the base with
  spares the mapping took 376, and the bank held less than a quarter more
  nand2 (133 for 110), nor2 (78 for 64) and a21oi (43 for 35). A bank sized
  from the larger count grew the guard region by two sites, and the changed
  placement missed the 0.3 ns bound on 18 lane registers at the tree stage.
  The floorplan now keeps a fixed 6,060 um2 for the bank, so the regions
  stay as they were, and the spare stage fails when the bank outgrows it. The
  metal-only stage checks the quarter against the patch it maps.
- After that change the global route left one track of overflow at the inner
  corner of the lowest reference bank, where 0.65 on Metal2 had failed
  before. Metal2 now takes 0.55.
- On the base with spares the placement ECO's electrical repair, buffering
  ten loop nets whose fanout the patch raised, moved one unchanged driver.
  The base cells are now locked through the repairs too, and the round adds
  287 cells with none moved or resized.
- One intermediate base (bank over the loop registers, the first bank) drew
  37.51 mW in the metal-only revision, against 36.87 mW for the placement ECO
  on the base before it. The spares drew 0.05 mW of it: the clock tree came
  out 0.58 mW higher (34 buf_16 in the upper levels against 16). The tree's
  power moves by that much between placements, and the final base's margin
  under 37.0 mW is 0.12 mW on the metal-only revision.

Not checked
-----------

- The density rules of the kit were not run.
- The spares' own function is not simulated. Their ties and open outputs are
  checked by the floorplan check (flops) and the sign-off's structure check.
