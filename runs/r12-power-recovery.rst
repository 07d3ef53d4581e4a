r12: power recovery in the clock tree
=====================================

The locked limits now hold ``power_mw`` at most 37.0 mW. Release 1.0 gave
39.44 mW (base) and 39.49 mW (ECO revision) in its power check, on the
workload at the typical corner. The RTL and the ECO patch stay as they were,
so this run changes the clock tree stage alone. Both revisions now meet the
goal: 36.50 mW and 36.55 mW in the whole sign-off runs with ``--record`` at
commit 5c4e92c (run full and eco, THREADS=8), both SIGNOFF PASS.

Where the power went
--------------------

``flow/power_split.py`` reads the power check's per-instance table. The tree
of 1.0 was built of buf_8 and buf_16 alone, because with smaller buffers the
tree builder had driven gated branches through buf_1 and buf_2 and their
registers came out up to 0.52 ns late. It drew 27% of the block's power.

.. list-table:: Base, sign-off power check, mW
   :header-rows: 1

   * - Kind
     - 1.0 (r11)
     - r12
   * - Registers (6,513)
     - 20.80
     - 20.71
   * - Tree leaves
     - 7.44 (924 buf_8, 110 buf_16)
     - 5.74 (207 buf_2, 616 buf_4, 168 buf_8, 96 buf_16)
   * - Tree, upper levels
     - 3.29 (313 buf_8, 52 buf_16)
     - 2.10 (45 buf_2, 143 buf_4, 83 buf_8, 12 buf_16)
   * - Clock gates (70)
     - 0.28
     - 0.27
   * - SRAMs
     - 2.48
     - 2.48
   * - Hold cells
     - 0.16 (920 cells)
     - 0.22 (893 cells)
   * - Other logic
     - 4.99
     - 4.97
   * - Total
     - 39.44
     - 36.50

The ECO revision splits the same way, with 0.05 mW more logic: 36.55 mW
against 39.49 mW. The tree has 1,370 cells (1,087 leaves, 283 above them)
against 1,399 (1,034 and 365). The leaves are more, not fewer: they drive
6.0 sinks on average against 6.3, with the same cluster settings, and the
cause was not looked into. Other sink cluster diameters (60, 120 and 200 um) gave
as many leaves or more on clk_core (1,080 to 1,515 against 1,075), and the
two wider ones put registers outside the 0.3 ns bound (Trials). The
leaves' own wire and sink pins switch as before (2.9 mW), so the saving is
in the buffers' internal power and in the input pins of the smaller
leaves.

What changed
------------

- The tree is built from buf_2 to buf_16, and the builder sizes each buffer
  for the pins and wire it drives. buf_1 stays out, since it can't drive a
  full leaf within the slew aim.
- The tree cells that feed the bank fences from below were all set to
  buf_16. With the smaller tree the fenced registers then came out 0.27 ns
  before the clock's mean. Each feed is now sized, one step a round, until
  its fenced registers lie within 0.1 ns of the mean: 8 buf_4, 16 buf_8 and
  3 buf_16 of 27.
- The gated branches are balanced by their taps (flow/clock_balance.tcl). A
  clock gate whose registers lie more than 0.1 ns from the mean is moved, as
  a sink, to a net of the ungated tree within 150 um whose arrival suits it.
  11 gates moved and 5 buffers that then drove nothing were removed. The
  gated groups' means went from -0.219 to +0.254 ns to -0.161 to +0.252 ns
  at the slow corner. The late end is the lanes' accumulator and dump
  groups, whose registers lie in two rows 450 um apart with the gate
  between them; no tree net near them arrives early enough.
- The ECO's leaf is named once (design review PR-1 and PR-2): that of
  ``u_backoff.attack[0]``, which eco/patch.py takes as the clock model. The
  tree stage checks it for a spare sink and sizes its driver with a probe
  sink 100 um away. It is ``clknet_leaf_1__00466_``, a buf_8 with 7 sinks,
  0.076 ns of slew at the slow corner with the probe, so no resize was
  needed. ``make eco-room`` gives 0.050 ns at the typical corner with the
  probe (0.042 without) and an arrival shift of +0.008 ns.

Trials
------

All trials start from the same stitched placement. The estimate is ``make
power-estimate`` at the tree stage (placement parasitics, activities of the
r11 power check), which reads about 2% above the sign-off figure. Spread and
worst are the tree stage's own skew table at the slow corner, against the
0.3 ns bound of ``check_skew.py``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Estimate (mW)
     - Spread / worst (ns)
     - Result
   * - 1.0 tree, buf_8 and buf_16
     - 40.29
     - 0.429 / +0.274
     - sign-off 39.44
   * - buf_2 to buf_16
     - 37.43
     - 0.524 / +0.291
     - sign-off 36.69, setup +0.973, hold +0.083; kept
   * - buf_4 to buf_16
     - 37.47
     - 0.594 / -0.298
     - fenced registers 0.3 ns early; dropped
   * - as kept, with -no_timing
     - 37.58
     - 0.461 / -0.253
     - hold -0.021 at the fast corner after repair; dropped
   * - gated branches built first, then the rest
     - 41.49 to 42.17
     - 0.27 to 0.34 / +0.17 to +0.22
     - balanced, but the gated leaves came out buf_16; dropped
   * - leaves resized by their arrival
     - 37.84 to 37.90
     - 0.62 / +0.37
     - worse, bigger leaves slow their siblings; dropped
   * - sink cluster diameter 60, 120, 200 um
     - 38.69, 37.26, 37.32
     - +0.265, +0.355, +0.396
     - more leaves, or over the bound; builder's own kept
   * - late gated branches sped up above their leaves
     - 37.61
     - 0.495 / +0.270
     - sign-off 36.87: 0.18 mW for 20 ps; dropped
   * - new buffers as taps for late gates
     - n/a
     - gated groups up to +0.53 after the first round
     - the tap nets slowed their other sinks; dropped
   * - fence feeds sized by arrival, gates moved to taps
     - 37.23
     - 0.540 / +0.284
     - sign-off 36.50; kept (r12)

Data path
---------

The repairs leave 291 ``sdfrbpq_2`` flops and some upsized logic. We tried
three ways to give back what timing does not need, with the guard loop's
fan-in (1,018 cells, 249 of them sized above 1) held at its size:

- The repair's own power recovery made no move: every step that it tried
  was taken back.
- Every cell sized above 1 whose outputs kept 1.2 ns of setup slack at the
  slow corner went back to size 1: 593 cells. Setup at the tree stage fell
  from +0.751 to +0.517 ns, hold ended at -0.21 ns, and the global route
  overflowed by one track.
- Only the ``sdfrbpq_2`` flops with 1.5 ns of slack, and only while the
  worst slack stayed: 103 flops. The global route overflowed by two tracks.

At the tree stage the 593 cells were worth 0.014 mW, so none of this was
kept, and no margin was spent on it.

Margins
-------

.. list-table:: Whole sign-off, base / ECO revision
   :header-rows: 1

   * - Figure
     - 1.0 (r10)
     - r12
   * - Setup, func slow
     - +1.037 / +1.037
     - +0.905 / +0.905
   * - Setup, func typical and fast
     - +2.599, +2.902
     - +2.599, +2.945 (both revisions)
   * - Setup, shift slow / typical / fast
     - +2.210 / +4.182 / +5.308
     - +2.386 / +4.276 / +5.357 (ECO +2.389 / +4.277 / +5.358)
   * - Hold, slow / typical / fast
     - +0.302 / +0.180 / +0.106
     - +0.266 / +0.152 / +0.071 (ECO +0.266 / +0.152 / +0.072)
   * - Clock slew, typical
     - 52.5 ps
     - 79.6 ps (limit 150)
   * - Port registers from the mean, slow
     - 0.135
     - 0.087
   * - All registers from the mean, slow, finished database (``make check-clock``)
     - +0.236 (a lane product register)
     - -0.280 (a profile bank's read data)
   * - Static IR drop, VDD / VSS
     - 0.184% / 0.238%
     - 0.165% / 0.171%
   * - Power
     - 39.44 / 39.49 mW
     - 36.50 / 36.55 mW

TNS is 0 for setup and hold at every mode and corner in both revisions. The
worst setup path is now lane 3's ``first_hold`` to ``accumulator_q[3][27]``;
it was not looked into further, since it keeps 0.9 ns. The worst hold path
is ``scan_in[0]`` into the shift input of a reference bank's read-data
register at the fast corner. The hold repair leaves +0.098 ns on the global
routes, the layout stage reads +0.066 ns on extracted wires, and the
sign-off +0.071 ns.

ECO round
---------

The ECO stage ran unchanged on the new base: 276 cells added, 0 moved (23
removed, 2 resized), goal ``eco_cells_added_or_moved`` = 276. ``step2_en``
joined ``clknet_leaf_1__00466_`` (7 to 8 sinks) and chain 0 (913 to 914).
The guard loop's slack at the slow corner went from 2.927 ns to 1.174 ns on
extracted wires (3.067 to 1.433 ns in 1.0). The frozen check gives 0
changes to the tree, pins, pin order, outline and TopMetal1, and the
Metal5 supply shapes and SRAM places are unchanged (``make check-frozen``).
The ECO's synthesis is now proved against the patched RTL as well (``make
eco-equivalence``, complete), and the wrong-input run is refuted.

Full DRC deck
-------------

The kit's full deck (``decks.extra_rules = true``, 862 rules) ran once on
each final layout with ``--only drc``: 0 markers in all nine marker
databases, in 1,711 s for the base (signoff/mandevilla_lqm_drc_extra.toml)
and 1,596 s for the ECO revision (signoff/mandevilla_lqm_eco_drc_extra.toml).
Density rules were not run.

Not checked
-----------

- The lanes' accumulator and dump groups stay up to 0.25 ns late at the slow
  corner. Every register is within the 0.3 ns bound, with 16 ps to spare at
  the tree stage.
- The power figures rest on the SRAMs' own Liberty power at the typical
  corner, and on one workload.
