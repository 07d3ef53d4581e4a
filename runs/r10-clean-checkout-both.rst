r10: clean-checkout rebuild of both revisions
=============================================

Commit 894ac37 was cloned into an empty folder and built with ``make
signoff THREADS=8``, with no build folder and nothing copied in. The run
rebuilt the base from the RTL to the GDS, the picture and the hand-off
views, ran the own checks, built the ECO revision on the finished base with
its own checks and views, and ended in the sign-off runs of both
configurations. The machine was a fresh one, so no earlier build was at
hand.

Result
------

::

    SIGNOFF PASS mandevilla_lqm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL mandevilla_lqm-eco (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, levels

The base's ``record`` check held all 18 main figures within their bands of
runs/signoff.csv, and every figure came out equal to the final base of r07
(setup 1.0367 ns, hold 0.10556 ns, cell area 750,541 um2, wire length
2,615,730 um, 32,024 logic cells), so the clone rebuilt the same layout. The
finished DEF's SHA-256 is f8fc03b9... The GDS files were not compared byte
for byte, as each carries its write date.

The ECO revision failed only ``record``, because runs/signoff.csv had no row
for ``mandevilla_lqm-eco`` yet::

    error run: runs/signoff.csv has no row for mandevilla_lqm-eco: run once with --record, and commit it

The ``--record`` run that followed on the same build is in r09. ``lock`` is
not applicable in a clone outside the project's own tree, because the locked
files are compared where they are kept.

The own checks passed on the way: the floorplan check 19 of 19, the clock
arrivals, scan shift through all eight chains of both netlists with the
off-by-one and crossed-chain runs failing as they must, the four-state runs
of both revisions, the placed netlist's equivalence, ``make eco-room``,
``make check-frozen`` and the views of both revisions, each read back.

One figure differs from r07 without a change to the netlist: the base's RTL
comparison left 176 points of 20,695 to random cycles (the lane and SSB
products), where r07 left 337. The netlist and layout are the same, and
the next clean-checkout run (r11) left 337 again, so the undecided set
changes from run to run. Its cause was not looked into. The ECO revision's
comparison left 338 of 20,698.

Wall time by stage
------------------

The machine ran the extra-rule DRC of r07 and a mutant proof at the same
time (load average about 15 on 15 cores), so the sign-off times are upper
bounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis
     - 5 s
   * - Floorplan, scan swap and grid
     - 1 s
   * - Placement and scan stitching
     - 8 s
   * - Clock tree and its repairs
     - 10 s
   * - Global and detailed routing, antenna and hold repair
     - 8 s
   * - Finishing, GDS and picture
     - 8 s
   * - Views, own checks, equivalence, ECO room
     - 28 s
   * - ECO synthesis, patch, layout, finishing and GDS
     - 29 s
   * - ECO own checks and views
     - 11 s
   * - Base sign-off run
     - 7 min 13 s
   * - ECO sign-off run
     - 11 min 12 s
   * - Whole ``make signoff``
     - 20 min 18 s (peak memory 5.7 GB)

Differences from r05 and r06
----------------------------

The layout is the final base of r07, not r05's, and the run now builds and
signs off the ECO revision too. r06 took 27 min 45 s for the base alone on a
busier and slower machine.
