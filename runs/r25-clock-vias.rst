r25: two-cut vias on the clock network
======================================

No via of the clock network had two cuts. The worst clock via was the
single Via1 cut under the buf_16 trunk driver of ``clknet_5_23__f__00448_``,
0.990 mA RMS against 1.011 mA, at 0.98 of its bound (runs r17 and r23), and
the leaves reached 0.87. The bound's own heating model gives 1.299 mA for
two Via1 cuts, so the same current reads 0.76.

Router
------

Neither the detailed router nor odb has a command that adds a cut to a
routed via. ``detailed_route`` takes only the library's own vias and has no
redundant-via step, and a non-default rule created with ``create_ndr -via``
gives a net its vias only while it is routed. Routing the trees again would
change their wires and timing, and the vias into the pins come from pin
access, not from the rule. The vias are therefore replaced by a stage of our
own (flow/clock_vias.mk):

- flow/clock_vias.py reads the stage's input DEF, the technology LEF and the
  cell and SRAM LEFs, and tries every two-cut via of the LEF for each
  single-cut via of a clock net (``USE CLOCK``, every clock gate's output
  among them), the one that adds the least metal outside the net's own
  shapes first. A candidate is checked against the wires and vias of every
  other net, the supply rails, straps and via arrays, the pins and the cell
  obstructions: metal spacing by the LEF's width and run-length table, the
  tree's non-default spacing on Metal2 to Metal5, cut spacing with no other
  cut within 0.311 um, and notches with the net's own metal. A via refused
  for a new via of its own net is tried again with every candidate of that
  neighbour, so that a driver's stack takes two cuts on every level.
- flow/clock_vias.tcl rewrites each changed clock wire op by op with the new
  vias, and keeps the old via's metal as a patch where the new via leaves it
  open. A first trial without the patches left 19 same-net spacing faults of
  0.04 um between a new via and a patch of the router.
- The report step compares the output with the input net by net and fails
  unless exactly the planned vias changed.

Cells and wires are unchanged. On Metal1 only the LEF's spacing is held,
because the cells' pins and rails stand inside the tree's 0.52 um. With that
rule on Metal1 too, three trunk and leaf drivers kept one Via1 cut and the
worst clock via read 0.90 on the EM check of a trial DEF. The sign-off's
own routing check holds nets with a non-default rule to the LEF's spacing
as well.

The stage sits after each revision's last routing and before its finishing,
whose rule check then covers the new vias: after the crosstalk repair in the
base (build/vias/7_vias), after the placement ECO's crosstalk rounds
(build/eco/vias/9_vias) and after the metal-only revision's crosstalk rounds
(build/eco_metal/vias/9_vias), where a via may only take Metal1 inside the
pins and the base's own Metal1.

Results
-------

The base and placement ECO figures are from commit fa1586a and the
metal-only revision's from commit f3fba41, whose via stage gave the base
the same layout again. Both were built from main's build at commit d97436b
with THREADS=4 (the ECO stages at 4 threads against 8 in r23). The "before" runs are main's, in its own build
folder.

.. list-table:: Clock vias of the base (build/vias/reports/clock_vias.rpt)
   :header-rows: 1

   * - Layer
     - One cut before
     - One cut after
     - Two cuts after
   * - Via1
     - 9,218
     - 7,760
     - 1,458
   * - Via2
     - 9,291
     - 133
     - 9,158
   * - Via3
     - 5,688
     - 291
     - 5,397
   * - Via4
     - 5,607
     - 37
     - 5,570
   * - All
     - 29,804
     - 8,221
     - 21,583

No signal via has more than one cut, before or after. The vias kept single,
by rule and neighbour (build/vias/reports/clock_vias_kept.tsv, one row a
via with its cause):

- Via1: 7,609 by Metal1 spacing or overlap with a cell's own Metal1 (6,513 of
  them in flops, the clock pin being a short stub inside the cell), 118 by
  the supply rails, 27 by notches with the net's own metal and 6 by other
  nets' wires.
- Via2 to Via4: 452 by other nets' wires (407 signal and 45 clock nets),
  2 by notches, 5 by other cuts within 0.311 um and 2 by the Metal5 straps.

After the placement ECO's own routing the revision had 8,440 single-cut
clock vias against the base's 8,221, among them every via of the ECO clock
leaf ``clknet_leaf_1__00466_`` (5, 5, 5 and 8 on Via1 to Via4). Its via
stage gave 216 of them two cuts, on that leaf 1, 4, 4 and 8:

.. list-table:: Clock vias of the placement ECO (build/eco/vias/reports/clock_vias.rpt)
   :header-rows: 1

   * - Layer
     - One cut before
     - Two cuts before
     - One cut after
     - Two cuts after
   * - Via1
     - 7,775
     - 1,444
     - 7,762
     - 1,457
   * - Via2
     - 192
     - 9,100
     - 133
     - 9,159
   * - Via3
     - 351
     - 5,338
     - 291
     - 5,398
   * - Via4
     - 122
     - 5,488
     - 38
     - 5,572
   * - All
     - 8,440
     - 21,370
     - 8,224
     - 21,586

Sign-off and EM
---------------

Each revision's sign-off ran alone into build/signoff/full, build/signoff/eco
and build/signoff/eco_metal, and ``make em-NAME`` read it. The "before"
figures are main's runs of the same configurations, which match release 1.3
(run r23).

.. list-table:: Worst clock via and wire, RMS ratio to the bound
   :header-rows: 1

   * - Revision
     - Trunk via before
     - Trunk via after
     - Leaf via before
     - Leaf via after
     - Clock wire before and after
   * - Base
     - 0.98 (Via1, 1 cut)
     - 0.76 (Via1, 2 cuts)
     - 0.87
     - 0.68
     - 0.39 (Metal5)
   * - Placement ECO
     - 0.98
     - 0.76
     - 0.87
     - 0.68
     - 0.39
   * - Metal-only ECO
     - 0.98
     - 0.76
     - 0.87
     - 0.68
     - 0.39

The worst trunk is ``clknet_5_23__f__00448_`` and the worst leaf
``clknet_leaf_0_clk_core`` in every revision. The wire figures are the worst
wire near a clock driver in the same run folders, judged as the EM check
judges them and read apart from the vias, which its report does not yet
print.

.. list-table:: Sign-off figures, before / after
   :header-rows: 1

   * - Revision
     - Setup, func slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - Verdict after
   * - Base
     - +0.852 / +0.852
     - +0.095 / +0.095
     - 36.84 / 36.84
     - SIGNOFF PASS, 30 checks
   * - Placement ECO
     - +0.820 / +0.830
     - +0.096 / +0.096
     - 36.89 / 36.89
     - every check but the record passes (below)
   * - Metal-only ECO
     - +0.640 / +0.714
     - +0.096 / +0.092
     - 36.93 / 36.94
     - SIGNOFF PASS, 32 checks

The base's figures are unchanged to the last digit that the sign-off
records, and its clock power is 8.42 mW before and after. The metal-only
revision's setup moved from +0.640 to +0.714 ns and its hold from +0.096 to
+0.092 ns, with the same 37 bank buffers from its crosstalk rounds, which
ran at 4 threads. Its power of 36.94 mW leaves 0.06 mW to the 37.0 mW
limit.

The placement ECO's sign-off fails only its record check: the sign-off
counts 302 cells added or moved against the 295 recorded in r23 (within
5.9), while the goal of 400 passes. Its layout and crosstalk stages ran at 4
threads against 8 in r23, and its crosstalk rounds added 6 cells and resized
34 against 6 and 26 then. Whether the thread count or the two-cut base
moved the figure was not checked; a recorded sign-off (``--record``) of the
release build would set the new figure.

Metal-only revision
-------------------

The metal-only stage took the same spare flop for ``step2_en`` as before,
``spare_guard_leaf_0_3_sdfrbpq_1``, so the frozen exception is unchanged
(``make eco-metal-frozen``, and ``make eco-metal-frozen-bad`` refused the
stale name). Its via stage found 8,462 single-cut clock vias, gave
224 of them two cuts, and kept 8,238.

A first build left one Metal1 sliver of 0.005 x 0.21 um beside the clock
pin of ``clkbuf_leaf_25__00483_`` (``make mask-diff``: Metal1 differs by one
polygon). The base's via there is a Via1_DC1L whose Metal1 reaches past the
pin. The metal-only stages routed the net ``clknet_2_3__f__00483_``
again with a single cut there, and no two-cut via fits beside its new stack
above it. The stage now puts the base via's Metal1
back as a patch of the net wherever it takes another via than the base's at
a base two-cut Via1, and the second build's Metal1 is the base's
(``make mask-diff``: Metal2 to Metal5 and Via1 to Via4 differ, nothing from
Metal1 down).

.. list-table:: Clock vias of the metal-only ECO (build/eco_metal/vias/reports/clock_vias.rpt)
   :header-rows: 1

   * - Layer
     - One cut before
     - Two cuts before
     - One cut after
     - Two cuts after
   * - Via1
     - 7,775
     - 1,444
     - 7,763
     - 1,456
   * - Via2
     - 194
     - 9,098
     - 135
     - 9,157
   * - Via3
     - 353
     - 5,337
     - 296
     - 5,394
   * - Via4
     - 140
     - 5,490
     - 44
     - 5,586
   * - All
     - 8,462
     - 21,369
     - 8,238
     - 21,593

Checks
------

- The router's rule check in each finishing stage found 0 violations and 0
  antenna violations, and each revision's sign-off DRC passed.
- ``make check-frozen`` and ``make check-frozen-metal`` passed (SRAMs and
  Metal5 supply shapes unchanged), the metal-only finishing stage found no
  cell added, removed, moved or changed against the base, and
  ``make mask-diff-bad`` caught its moved cell.
- ``make clock-vias-bad`` kept the via of ``_00433_`` at (799.200,
  165.060) single when a foreign wire ringed it, with the line
  ``_00433_ Via2 799200 165060 Via2_YX Metal2 spacing 0.145 < 0.210 um to
  net clock_vias_bad_ring``, and with the base's own Metal1 as the limit it
  kept 108 Via1 vias single for leaving Metal1.
- The kit's full DRC deck, with the extra rules, ran once on the base's
  GDS (``signoff run signoff/mandevilla_lqm_drc_extra.toml --only drc``,
  build/signoff/drc_extra): 862 rules, no marker, in 1,312 s.

Not done: ``make crosstalk`` and ``make eco-metal-si-check`` on the new
layouts, ``make eco-metal-bad``, ``make eco-metal-diff-bad`` and
``make eco-metal-si-hold-bad``, the views and their correlation, and the
whole ``make signoff``. No wider wire or larger array
was needed, since two cuts leave every clock via at or below 0.76.

The mask rule and the EM report
-------------------------------
The checks ran on the layouts of release 1.3, rebuilt by ``make signoff``
from commit d97436b (build folders ``build/finish``, ``build/eco_metal/finish``
and ``build/signoff/full``, ``eco`` and ``eco_metal``). The mask check is
that of commit d7b15ce and the EM check that of commit 9183cf6.

Mask rule
~~~~~~~~~

``make mask-diff`` let any metal or via layer differ, Metal1 and the
TopMetal layers included, while the integration notes say that only Via1 to
Metal5 change. Metal1 is now a base layer, and so are TopVia1, TopMetal1,
TopVia2 and TopMetal2. The metal-only revision passes the stricter rule with
the same eight layers as in run r23::

    mask-diff: 8 layers differ (Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0,
      Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0), none outside Via1 to Metal5

The revision holds 2,323,088 Metal1 shapes against the base's 2,322,757.
The 331 more are the enclosures of its added Via1 cuts, and the XOR of the
flat Metal1 is empty, so every one lies inside Metal1 that the base already
has.

``make mask-diff-bad`` now also runs ``mask-diff-metal1-bad``. It draws the
Metal1 shape of the kit's two-cut Via1 (``Via1_DC1B``) over the lowest-left
single Via1 of the top cell whose Metal1 it leaves, and passes only when
Metal1 is the one layer that fails::

    mask-diff: added the Metal1 shape of Via1_DC1B on the VIA_Via1_XY at (10.560, 20.580), 0.0325 um2 of it
      outside the Metal1 there, into build/mask_diff/bad/metal1_pad.gds
    mask-diff: FAIL base layer Metal1.drawing 8/0 differs by 1 shape
    mask-diff-metal1-bad: the Metal1 change was caught

The moved cell of the older case now fails on Metal1 as well::

    mask-diff: FAIL base layer Activ.drawing 1/0 differs by 4 shapes
    mask-diff: FAIL base layer Metal1.drawing 8/0 differs by 17 shapes
    mask-diff: FAIL base layer Metal1.pin 8/2 differs by 7 shapes
    mask-diff-bad: the moved cell was caught

Each XOR took about 60 s in 4 threads.

Clock vias and wires
~~~~~~~~~~~~~~~~~~~~

The EM report named only each net's worst element, so the clock vias hid the
clock wires. It now lists the ten worst clock vias and the ten worst clock
wires near their drivers, each with its layer, cuts or width, mode, the
binding reading's current and its bound, and ends with one line for each.
The verdicts, bounds and the nets table did not change, and ``make em-bad``
passed as before. All three revisions gave the same lines::

    em_wires: worst clock via clknet_5_23__f__00448_ (clock trunk, sg13g2_buf_16) Via1 1 cut, func,
      I_rms 0.990 mA against 1.011 mA, ratio 0.98
    em_wires: worst clock wire clknet_5_23__f__00448_ (clock trunk, sg13g2_buf_16) Metal5 0.20 um, func,
      I_rms 0.990 mA against 2.539 mA, ratio 0.39

.. list-table:: Worst clock elements near a driver, all three revisions
   :header-rows: 1

   * - Kind
     - Via
     - Wire
   * - clock trunk
     - 0.98, Via1 1 cut (``clknet_5_23__f__00448_``)
     - 0.39, Metal5 0.20 um (the same net)
   * - clock leaf
     - 0.87, Via1 1 cut (``clknet_leaf_0_clk_core``)
     - 0.34, Metal4 0.20 um (the same net)

To see that the cut count follows the layout, a copy of the base's
``final.def`` with the driver's ``Via1_YY`` on ``clknet_5_23__f__00448_``
replaced by ``Via1_DC1B`` was judged by hand with the base's timing tables.
That net's worst via became its single Via4 cut at 0.94 (0.990 mA against
1.050 mA), and the worst clock via of the block became
``clknet_3_3_0__00448_`` (Via1, 1 cut) at 0.95. The two-cut Via1 itself
reads 0.76 (0.990 mA against 1.299 mA). A second cut on Via1 alone
therefore takes that net from 0.98 to 0.94 only, because its single Via4
cut near the driver comes next.

Not checked
~~~~~~~~~~~

- Two single-cut vias side by side at a driver are read as two elements,
  each carrying the whole current, not as one via of two cuts.
- Before the via stage, the hand trial above was the only two-cut case
  judged.
