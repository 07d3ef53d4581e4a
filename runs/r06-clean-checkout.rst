r06: clean-checkout rebuild of the signed-off base
==================================================

Commit 3d0d437 (the layout scripts of r05 with the locked die-area goal
added) was cloned into an empty folder and built with ``make signoff
THREADS=8``, with no build folder and nothing copied in. The run rebuilt the
block from the RTL to the GDS, the picture, the hand-off views and the
project's own checks, and ended in the whole sign-off run.

Result
------

The finished DEF came out byte for byte equal to the one of r05 (SHA-256
65ba87c1...), so the flow repeats exactly at a pinned thread count. The GDS
files were not compared byte for byte, as each carries its write date. The
sign-off run ended in::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mandevilla_lqm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's own tree, because
the locked files are compared where they are kept. The ``record`` check held
every main figure within its band of runs/signoff.csv from r05, and the own
checks (floorplan check 19 of 19, clock arrivals, scan shift through eight
chains, four-state runs, placed-netlist equivalence) passed on the way.

Wall time by stage
------------------

The machine was shared with other runs (load average about 30 on 15 cores),
so the times are upper bounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis
     - 16 s
   * - Floorplan, scan swap and grid
     - 3 s
   * - Placement and scan stitching
     - 30 s
   * - Clock tree and its repairs
     - 37 s
   * - Global and detailed routing, antenna and hold repair
     - 30 s
   * - Finishing, GDS and picture
     - 24 s
   * - Placed netlist, views, own checks, equivalence
     - 1 min 38 s
   * - Sign-off run
     - 23 min 40 s
   * - Whole ``make signoff``
     - 27 min 45 s (peak memory 4.8 GB)

Differences from r05
--------------------

None in the layout or the figures. The sign-off run took longer than the
17 minutes of r05 because of the load on the machine.

This run checked the base layout of r05. The base layout was changed after
it to make room for the ECO (r07), so the final base is rebuilt from a clean
checkout again with the ECO revision.
