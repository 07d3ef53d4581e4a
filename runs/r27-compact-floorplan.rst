r27: floorplan trials of the compact derivative
===============================================

The compact derivative's outline (245 rows by 3,852 sites, 60.14% from its
own netlist) leaves the logic outside the SRAM columns about 19% less room
than the base's, because the columns keep their size and the lost height
falls on the strip below them. The base's floorplan, resized, would need
about 75% in its regions and stops on the SSB region's width (design review,
REL-16). We therefore laid the derivative out again from the base's data
flow and tried seventeen floorplans in its own make, each run from the
floorplan toward global route, on one synthesis of the patched RTL.
A trial was judged by:

- WNS after detailed placement (ideal clocks, slow corner),
- setup and hold at the tree stage, slow and fast,
- the tree stage's skew check (every register within 0.3 ns of its clock's
  mean),
- global route overflow and where it lay,
- the block's power estimate at the tree stage, with the base sign-off's
  pin activities at the typical corner.

The first settings are commit 8bbae84 (channels of 50 um with fences of five
rows, 55 um halos, the SSB unit 45 rows tall at the east, lanes as strips in
the middle span, regions at 0.60 to 0.64 and the guard at 0.55). The final
floorplan is commit 2f928c0 and the floorplan check that holds the placed
derivative to it is commit 0fde99e.

Trials
------

Only the final trial's logs remain in the build folder. The figures of the
earlier trials were written down as each trial ended. "n/a" marks a figure
that the trial did not reach or that was not noted.

.. list-table:: Trials, slow corner unless noted (ns)
   :header-rows: 1
   :widths: 6 26 10 14 18 26

   * - Trial
     - Change
     - WNS after detailed placement (global)
     - Tree stage setup / hold, hold at fast
     - Skew check
     - Global route overflow (tracks on edges) and where
   * - T1
     - first settings (8bbae84)
     - +0.075 (-1.868)
     - +0.242 / +0.180, +0.078
     - pass
     - 2 on 2, at the column feet (reference H at x 439 to 446, profile V at x 1216 to 1224, y 475 to 482)
   * - T2
     - halos 60 um, one free row under each lowest fence, port fences at 0.60 (at 0.64 detailed placement failed)
     - +0.120 (-1.141)
     - +0.147 / +0.074, -0.051
     - fail, spread 0.861, lane 2 product group +0.58 after the balance (+0.467 before)
     - not run
   * - T3
     - lanes two by two in delay-line order
     - +0.469 (-0.311)
     - +0.329 / +0.217, +0.027
     - pass, spread 0.419
     - 6 on 6, all at the profile column's foot (x 1159 to 1231, y 439 to 482), mostly bank read data (31 nets) and lane dump nets (9)
   * - T4
     - profile inner corridor 70 um
     - +0.543
     - n/a
     - fail, lane 4 donor and product groups +0.35, no earlier tap within 150 um (278 and 356 um away)
     - not run
   * - T4b
     - balance radius 300 um
     - as T4
     - n/a
     - fail, +0.308 (product gate of 64 registers, its tap 356 um away)
     - not run
   * - T4c
     - balance radius 400 um
     - as T4
     - +0.439 / +0.252, +0.013
     - pass, groups -0.126 to +0.154
     - 3 on 3: reference fence top (H), profile corridor mouth (V), profile corridor at the lowest bank (V)
   * - T5
     - corridor mouths: rows cut from three rows below each corridor's foot
     - +0.916
     - n/a
     - pass, groups -0.128 to +0.220
     - 6 on 5, all at the column feet, reverted
   * - T6
     - Metal2 and Metal3 reserve of 0.15 over the row-free corridors and foot rows, in route and crosstalk repair
     - n/a
     - n/a
     - n/a
     - 65 on 30: the region adjustments cut each edge to 12 to 16 tracks from 18 to 20, reverted
   * - T7
     - three free rows under each lowest fence
     - +0.372
     - +0.245 / n/a, +0.015
     - pass
     - 9 on 9: 5 at the profile foot's corner, 2 H in the guard region (x 381 to 403, y 86 to 136) on threshold table nets
   * - T8
     - one free row again, and a corner square (the lowest fence 40 um shorter at its inner end, rows cut from three rows below it, the corridor 40 um wider)
     - n/a
     - n/a
     - fail, lane 3 donor group +0.33
     - 8 on 7 (global route alone)
   * - T9
     - halos 65 um, profile inner corridor 100 um, lanes 0.62, corner square removed
     - +0.379
     - +0.108 / n/a, +0.058
     - pass, groups -0.133 to +0.218
     - 7 on 7, all H at the columns' inner edges (x 453 to 460 and 1224 to 1231, y 446 to 482)
   * - T10
     - T9 with the derivative's routing reserve (Metal3 0.4, Metal4 and Metal5 0.1)
     - as T9
     - as T9
     - as T9
     - 0, then 2 V after hold repair in the profile inner corridor beside the lowest bank (x 1202 to 1224, y 475 to 482)
   * - T11
     - profile inner corridor 115 um
     - n/a
     - n/a
     - fail, the balance moved 39 gates and left groups from -0.175 to +0.489 (-0.234 to +0.179 before)
     - not run
   * - T11b
     - checked balance: each move timed before it stands, one gate to a tap
     - n/a
     - +0.038 / n/a
     - pass, groups -0.170 to +0.196 (31 moves, 6 undone)
     - 2 H at the reference column's inner edge (x 453 to 460, y 460 to 475)
   * - T12
     - reference band and lanes 0.58 (the lanes down to the guard's corridor), profile 0.60, SSB unit 0.66 east of the middle span, guard 0.58
     - +0.311
     - +0.178 / n/a, +0.100
     - pass, groups -0.191 to +0.197
     - 5 on 4, all H on the gcell column x 1224 to 1231, y 417 to 475, reference side clean
   * - T13
     - profile column 45 um in from the east edge
     - n/a
     - n/a
     - fail, delay-line and shadow gates +0.29, 212 registers over 0.3
     - 0
   * - T13b
     - tree buffers behind gates still off the mean sized (354 cells)
     - as T13
     - +0.111 / n/a, +0.026
     - pass, worst +0.272 (+0.270 at fast)
     - 0, then 1 H after hold repair in the guard region (x 446 to 453, y 129 to 136)
   * - T14
     - guard 0.52 (wider, same height)
     - +0.58 (-0.13)
     - +0.073 / +0.188, +0.099
     - pass, worst +0.284 (+0.203 at fast)
     - 0, and 0 after hold repair
   * - T15
     - after T14's sign-off (run r28): the reset synchronizers fenced by their pins, lanes at 0.64 to leave the north of the middle span free
     - +0.845
     - +0.239 / +0.126, +0.100
     - pass
     - 2 on 2 (the profile foot, and the top of lanes 3 and 4)
   * - T16
     - a region for the correlator's control, power and read-back registers (36,428 um2 of cells) in the gap between the guard and the SSB unit
     - n/a
     - n/a
     - n/a
     - not run: the gap gives 269 by 113 um, and the region needs about 61,000 um2 at 0.60
   * - T17
     - T14 with the reset synchronizers fenced by their pins only
     - +0.665
     - -0.026 / +0.172, +0.019
     - fail, the delay line's group +0.436 after the balance and sizing
     - not run

In T10, T13b and T14 the route stage also ran its hold repair and a second
global route. Global route timing (setup and hold at slow, hold at fast) was
+0.444 / -0.125 / -0.091 ns in T10, +0.499 / -0.201 / -0.044 ns in T13b and
+0.416 / -0.085 / -0.046 ns in T14, before the repair.

What decided the changes
------------------------

**Corridors.** The overflow of T1 to T9 lay at the feet of the columns,
apart from T6's reserve trial and T7's two tracks in the guard region. The
read data of the profile's upper banks runs from its fence west along the
channel, down the inner corridor and east under the lowest bank, and the
read-back of the correlator, SSB and profile registers crosses the foot
westward toward the bridge. We counted the global route's guides across
horizontal lines through the corridors of T8 (gcells of 7.2 um):

.. list-table:: Guide crossings against tracks, T8
   :header-rows: 1

   * - Corridor
     - Line
     - Metal2 used / tracks
     - Metal4 used / tracks
   * - Profile inner, 70 um
     - y = 500
     - 58 / about 58
     - 114 / about 116
   * - Profile outer, 35 um
     - y = 500
     - 32 / about 29
     - 63 / about 58
   * - Profile inner, 70 um
     - y = 478
     - 65
     - 131
   * - Reference inner, 60 um
     - y = 478
     - 47 / 50
     - 83 / 100

The profile corridors together carried 90 Metal2 and 177 Metal4 crossings
where they had about 87 and 174 tracks. In T9 about 300 nets crossed each
column's inner edge horizontally between y 380 and 500 um, and in T11b the
horizontal crossings of the reference column's inner edge (x 461.7 um) were
25 to 30 in every gcell row from y 396 to 475 um, inside the reference band
and the foot. Wider inner corridors (65 and 115 um), the derivative's
routing reserve and densities of 0.58 to 0.60 near the feet followed. Cutting
rows at the corridor mouths (T5), a reserve on the corridors alone (T6),
more free foot rows (T7) and the corner square (T8) each overflowed by more
than T4c's 3 tracks and were taken back.

**The strap at the profile column's edge.** With the column 35 um in from the
east edge, T12's overflow lay in one gcell column only, x 1224 to 1231 um,
from y 417 to 475 um. The column's inner edge was at 1227.56 um, and a
TopMetal1 strap at 1228.08 to 1232.08 um has via stacks down to the rails in
every row below it, which take the vertical tracks of that gcell where the
corridor's nets turn. With the column 45 um in (T13) its edge lies at
1217.56 um, the strap stands over the fences, and the global route had no
overflow.

**Gated groups.** The base's balance moves a gate that lies off the mean to
another ungated tap within 150 um. In T4 lane 4's donor and product gates
found no earlier tap there (the nearest lay 278 and 356 um away) and stayed
+0.35 ns late, so the derivative searches 400 um. In T11 that search moved 39
gates and left groups from -0.175 to +0.489 ns, worse than before it, so each
move is now timed before it stands and undone unless it helps (T11b). In T13
the delay line's gate (350 registers) and the shadow line's gate (304) hung
on the earliest taps, next to the clock pin, and still came 0.29 ns late,
with 212 registers over the 0.3 ns bound. A gate on the earliest tap can only
be brought in by its own branch, so the tree buffers behind every gate still
off the mean are now sized as the fence feeds are (T13b). The final trial's
tree stage shows both steps::

    clock_balance: clk_core at slow, mean 1.645 ns, gated groups from -0.232 to +0.462 ns
    clock_balance: clk_core 20 gates moved to other taps, 3 moves undone, 0 tree buffers removed
    cts: 291 tree cells behind gates off the mean sized: sg13g2_buf_16 66 sg13g2_buf_2 43 sg13g2_buf_4 100 sg13g2_buf_8 82
    clock_balance: clk_core at slow, mean 1.662 ns, gated groups from -0.182 to +0.238 ns
    clock_balance: clk_core at fast, mean 0.775 ns, gated groups from -0.075 to +0.164 ns
    check_skew: PASS, every register within 0.3 ns of its clock's mean

**Guard density.** The global route after hold repair overflowed by one track
inside the guard region at 0.58 (T13b), as T7 had by two tracks on the
threshold table's nets at 0.55. At 0.52 the region is wider at the same height and
T14 routed clean.

Final trial
-----------

T14 went on through detailed route. From its logs::

    floorplan: core 1848.96 x 926.10 um (245 rows), utilization 60.14%
    spares: 63 general clusters, grid points left out: no_row 29 port_fence 3
    spares: guard region 52.7% full with its spares
    cts: slow  setup WNS 0.073 ns  hold WNS 0.188 ns
    cts: fast  setup WNS 2.458 ns  hold WNS 0.099 ns
    cts: guard loop slack 2.776 ns at the slow corner
    route: global route overflow 0 tracks on 0 gcell edges
    route: global_route_repaired  slow  setup WNS 0.326 ns  hold WNS 0.226 ns
    route: global_route_repaired  fast  setup WNS 2.721 ns  hold WNS 0.093 ns
    route: detailed_route  slow  setup WNS 0.531 ns  hold WNS 0.045 ns
    route: detailed_route  fast  setup WNS 2.727 ns  hold WNS 0.047 ns
    route: detailed_route  guard loop slack 2.645 ns
    route: 0 rule violations, 0 antenna violations

The global route's repairs added 474 buffers for slew and fanout and 252 hold
buffers, and the second global route had no overflow. Standard cells cover
715,469 um2 placed with the spares (62.87% with the SRAMs), 751,085 um2 after
the tree stage (64.95%) and 757,360 um2 routed (65.31%). The floorplan check
passes its 24 items on the placed derivative and refuses both bad inputs (a
renamed spare flop, and the die one site column wider)::

    PASS die area: 1,773,384 um2 against the locked goal of at most 1,773,600 um2
    PASS guard region: 52.7% dense, 6 atten_state registers (0 outside), south-west corner True, fence True
    FAIL die area: 1,773,839 um2 against the locked goal of at most 1,773,600 um2

.. list-table:: First and final trial (slow corner unless noted)
   :header-rows: 1

   * - Figure
     - T1 (8bbae84)
     - T14 (2f928c0)
   * - WNS after global / detailed placement
     - -1.868 / +0.075 ns
     - -0.13 / +0.58 ns
   * - Tree stage setup, hold at fast
     - +0.242, +0.078 ns
     - +0.073, +0.099 ns
   * - Skew check
     - pass
     - pass, worst +0.284 ns
   * - Global route overflow
     - 2 tracks on 2 edges
     - 0, and 0 after hold repair
   * - Detailed route
     - not run
     - 0 violations, setup +0.531 ns, hold +0.045 ns
   * - Power estimate at the tree stage
     - 38.087 mW
     - 37.942 mW

Power estimate
--------------

The estimate reads the pin activities of the base's sign-off run at the
typical corner, with placement parasitics. On the base's own tree stage it
gives 37.574 mW, 2.0% above the base's sign-off figure of 36.837 mW (run
r26).

.. list-table:: Power estimate at the tree stage (mW)
   :header-rows: 1

   * - Group
     - Base
     - Derivative, T14
   * - Sequential
     - 20.8
     - 20.9
   * - Combinational
     - 5.20
     - 5.53
   * - Clock
     - 9.11
     - 9.07
   * - Macro
     - 2.47
     - 2.47
   * - Total
     - 37.574
     - 37.942 (38.087 in T1)
   * - Spare cells, in the total
     - 0.0003
     - 0.191

In the base 46 pins found no activity in the file. In the derivative
95,481 pins found one and 56,206 did not, and those take the timer's default
activity. Among them are the spare and tie cells, whose nets the base's file
doesn't know, so the spares read 0.191 mW where the base's read 0.0003 mW.
The estimate compares trials with each other. It is not the derivative's
power, which is 37.078 mW on its own workload activity (run r28), against the
goal of 37.0 mW.

Failed and not checked
----------------------

- The guide counts count guide boxes that cross the line, not nets, so a net
  with two boxes across it counts twice, and the crossings above are upper
  bounds.
- The global route's result moved by several tracks between close settings.
  On T7's tree, with Metal2 and Metal3 adjustments of 0.55 and 0.5, 0.5 and
  0.5, 0.55 and 0.45, and 0.5 and 0.45, it gave 4, 1, 15 and 21 tracks, and
  100 or 200 extra iterations gave 4. On T9's tree, with Metal4 and Metal5
  at 0.1 and Metal2 and Metal3 at 0.55 and 0.5, 0.55 and 0.45, 0.5 and 0.45,
  and 0.55 and 0.4, it gave 5, 2, 2 and 0. A setting of Metal2 0.5 after
  T10's hold repair gave 1 on its first pass and no gain. We therefore judged
  a trial by where its overflow lay more than by its count.
- T2a, with port fences at 0.64, failed detailed placement. T6's reserve on
  the corridors alone cut their capacity and overflowed by 65 tracks.
- The trials ran to global route only, and T14 to detailed route. The
  crosstalk repair, finishing, sign-off, the IR check with the derivative's
  feed points, its power on a workload and the proof of its routed netlist
  belong to run r28.
- The tree stage still sizes the ECO clock leaf with a spare flop on it (six
  within 100 um of its driver in T14), although the derivative's RTL holds
  the step-of-two change. This was not changed.
- The routing reserve of Metal4 and Metal5 (0.1) is the low end of what
  routed clean on the base, and was not tried lower.
