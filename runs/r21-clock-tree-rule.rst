r21: the clock tree's upper levels by rule
==========================================

Release 1.2's tree leaves every level to the builder, which sizes each branch
from the wire that the placement gives it, so the upper levels held 12, 27
and 34 buf_16 in three bases (run r20). This run built the trunk of both
clocks from the floorplan and let the builder grow only the levels below it.
The flow of commits fdb1157 to 52f9aa5 holds it; commit 24f8d83 took it back
out of the flow for release 1.3 (run r23), and it is not in the released
layouts.

The rule
--------

- clk_core: four buf_16 roots side by side below the clock pin, one for each
  hub; hubs (buf_16) at lane 1's west edge and lane 4's east edge at the
  band's middle height, and at the SSB region's west edge and its middle at
  the middle of the south strip; taps (buf_16) at the middles of the west
  band, lanes 1 and 2, lanes 3 and 4, the profile region, the guard region
  and each half of the SSB region, and a buf_8 tap for the bridge region.
  The zones that the taps serve tile the core.
- Columns: a buf_16 feed at the outer end of each bank fence. The reference
  fences hang on a column tap at the column's outer foot. The profile
  fences are clocked behind the profile work gate, which hangs on the east
  hub at the column's outer foot with a buf_16 beside it for the three feeds
  and a tap for the gate's other registers. The column trunks climb the
  outer corridors, because the inner ones carry the banks' data.
- clk_cfg: a buf_8 root by its pin, two buf_8 hubs and four buf_4 taps over
  the span of the ``cfg_*`` pins.
- Below the taps: the builder's trees on the gated clocks first and then on
  the taps and feeds; every builder buffer sized down to the smallest within
  0.18 ns of slew at the slow corner; buf_4 padding below early taps and
  feeds, early gates and leaves, and larger late buffers, towards the
  clock's mean; one level of buffers under a trunk net over eight loads.
- The trunk's own nets take a rule of double width and double spacing with
  two-cut vias listed, 9,637 um of wire on the 15 nets, 99% on Metal4 and
  Metal5. The router kept single-cut vias on them all the same (265 vias,
  none of two cuts).

Each step was judged at the tree stage on the placement with the 9,000 um2
guard reserve of run r22, with the power estimate of ``make power-estimate``
(placement parasitics, the typical corner, release 1.2's workload
activities), which read 37.57 mW for release 1.2's own tree stage against its
sign-off figure of 36.84 mW.

How the rule came about
-----------------------

- Release 1.2's tree on the new placement: 12 registers over the 0.3 ns
  clock bound at the slow corner (worst +0.340 ns).
- Trunk plus builder in one call: each net is balanced on its own, and the
  gated groups spread from -0.64 to +0.40 ns. Gated clocks first and taps
  second left the taps' means from 0.97 to 1.68 ns; padding evened them.
- Feeds at the fences' middles left one track of global route overflow in
  the profile column's inner corridor; at the outer ends none.
- Power: with the builder's own sizes the clock tree read 13.83 mW against
  8.83 mW for release 1.2's tree, because nearly every leaf and branch below
  the taps was a buf_16 (992 of 1,336 builder buffers); neither a buffer list
  without buf_16 nor a leaf buffer of its own changed that. Sized down, the
  tree read 7.32 mW.
- One root for the whole clk_core tree drove 358 fF of trunk wire through a
  single Via1 cut at 1.56 times the RMS limit of the EM check, so each hub
  got its own root. With four roots the EM check passed, the worst trunk at
  0.94 (run r23).
- Also needed: trunk nets named apart from their drivers (the views' SPEFs
  had dropped them), the ECO clock leaf's driver at the middle of its sinks
  (100.9 um from the control registers otherwise), cells adopted into bank
  fences kept 15 um from the fence ends, and a Metal2 global route reserve of
  0.4 instead of 0.55 (one or two tracks over beside the inner corner of a
  lowest bank after the hold repair, on three bases).

The rule on two placements
--------------------------

The tree stage of commit 10c1904, with the present guard bank (82 nor2_1),
was run on release 1.2's placement (its 6,060 um2 reserve) and on the
placement with the 9,000 um2 reserve, and ``make clock-rule`` read each
result.

.. list-table:: Tree stage on two placements
   :header-rows: 1

   * - Figure
     - Release 1.2's placement
     - Placement with the new reserve
   * - Trunk cells
     - 28: 20 buf_16, 4 buf_8, 4 buf_4
     - the same masters and places, but the guard tap at x 339.84 um
       against 320.64 um, the middle of the wider guard region
   * - Padding buffers
     - 54 buf_4, 1 buf_2
     - 59 buf_4, 2 buf_2
   * - Builder's buffers
     - 1,463: 53 buf_8, 282 buf_4, 1,128 buf_2
     - 1,333: 1 buf_16, 63 buf_8, 318 buf_4, 951 buf_2
   * - Clock power, estimate
     - 7.894 mW
     - 7.542 mW
   * - Block, estimate
     - 36.50 mW
     - 36.49 mW
   * - Registers' spread, clk_core slow / fast
     - 0.374 / 0.179 ns, all within 0.3 ns of the mean
     - 0.406 / 0.205 ns, all within 0.3 ns of the mean

The upper levels are the same on both, but the clock power is 0.35 mW apart,
not within the 0.05 mW asked. The difference lies in the builder's trees
under the zone taps: the trees behind the clock gates hold 858 and 860
buffers on the two placements, while the trees under the taps hold 57 and 33
(guard), 65 and 43 (lanes 1-2), 70 and 47 (lanes 3-4) and 80 and 62 (the
profile gate's tap). Why the builder takes more levels on release 1.2's
placement was not traced.

What kept it out of release 1.3
-------------------------------

The whole flow at f39fa01 was built from an empty folder (run r23). The base
and the placement ECO passed their sign-off and EM checks, but the clk_cfg
setup arcs of the timing models came out 15.2 ps optimistic against the
10 ps tolerance at the slow corner (209 arcs, clk_cfg's insertion delay being
0.89 ns against 0.53 ns in release 1.2), and the crosstalk bounds failed (run
r23). The tree's longer insertion delay (a mean of 1.85 ns at the slow
corner against 1.62 ns at the tree stage) also took the route stage's hold
repair from 134 to 319 buffers.
