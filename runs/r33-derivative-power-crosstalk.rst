r33: the derivative's power and crosstalk, and release 1.6 from an empty build folder
====================================================================================

Release 1.6 left two of the compact derivative's figures worse than release
1.5 had listed them: power on the workload 37.261 mW (release 1.5: 37.078,
goal 37.0) and the functional crosstalk setup bound -2.520 ns (release 1.5:
-1.772). This run finds the causes, records the attempts on copies of run
r32's derivative, and ends with ``make signoff`` of the result from an empty
folder.

Cause of the derivative's power
-------------------------------

Release 1.5's derivative was built again to the tree stage from its commit
(33dbced) beside release 1.6's tree of run r32, and both were read with
the same script (tree cells behind each gate, levels, single-load cells)
and priced with ``flow/power_estimate.tcl`` on run r32's derivative
activities:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Release 1.5 (rebuilt)
     - Release 1.6 (run r32)
   * - Registers, clock gates
     - 6,514, 70
     - 6,366, 85
   * - Tree buffers (buf_16)
     - 1,210 (163)
     - 1,398 (183)
   * - Levels of the tree, gates' levels
     - 8, mostly 3 to 5
     - 10, mostly 6
   * - Buffers with a single load
     - 65
     - 86
   * - Clock nets' half-perimeter
     - 234,587 um
     - 243,773 um
   * - Buffers behind gates, on the ungated tree
     - 981, 229
     - 1,053, 345

The sign-off's clock power rose from 8.43 to 9.91 mW while the other power
fell by 1.3 mW with the new RTL. Release 1.6 splits each lane's dump gate
into four gates of 48 registers, removes the shadow gate and adds the
profile's result gate. The tree builder balances every branch behind a
gate against the rest of the tree (it keeps back about 145 ps of the
0.1 ns skew limit for legalizing and routing, and so builds the tree to one
arrival); the small branches behind the new gates hang deep, and the
ungated tree grew by 116 buffers and two levels to reach them at the same
time. The base, with the same gates in a wider outline, kept 8 levels.

Attempts on the power
---------------------

Each trial ran the derivative's tree stage from run r32's placement and was
priced at the tree stage as above (release 1.6's tree: clock tree 10.24 mW,
total 37.76 mW there, against 37.26 mW at sign-off):

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock check (0.3 ns of the mean)
     - Clock tree at the tree stage
   * - skew limit 0.185 ns, the limit that the builder names as leaving room
     - 12 registers over (4 bridge-read registers 0.38 ns early behind a buf_2, 8 lane registers 0.32 ns late)
     - 8.77 mW
   * - skew limit 0.3 ns
     - 16 over (lane 4's donor hold registers 0.43 ns late)
     - 8.85 mW
   * - skew limit 0.15 ns
     - 38 over
     - not priced
   * - no buf_16 in the tree's list, limit 0.1 ns
     - 160 over
     - 10.35 mW
   * - 0.185 ns and the builder's own tree repair after the gate moves
     - 12 over
     - not priced
   * - 0.185 ns and the leaf drivers of registers over 0.2 ns off sized to the mean
     - 4 over (the four early registers: their leaf is a buf_2 in a bank fence)
     - not priced
   * - the same and the leaves still off moved to other taps, fenced leaves included, each move timed
     - passes, spread 0.418 ns (release 1.6: 0.429)
     - 8.84 mW, total 36.27 mW

The skew limit of 0.185 ns applies to the derivative only, with the leaf
sizing and the checked leaf moves after the gate moves (commit 05342c3).

Attempts on the crosstalk bound
-------------------------------

Judged by the rounds' own check of the repaired layout before the via stage
(``si/check``), which read -2.643 ns on run r32's derivative where the
analysis of its final layout read -2.520 ns:

.. list-table::
   :header-rows: 1

   * - Trial (run r32's tree)
     - Global-route overflow by round (limit 150)
     - Setup / hold bound
   * - 100 spaced nets a round, as in the base
     - 139, 233: stopped in round 2
     - none
   * - the same, limit 400
     - 139, 233, 381, 377
     - -2.444 / -0.147 ns, and the nominal setup -0.152 ns
   * - 50 a round in all four rounds (round 4 with a limit of 300)
     - 46, 129, 110, 205
     - -1.436 / -0.082 ns

On the new tree, 50 a round in the first three rounds and none in the
fourth (overflow 47, 77, 108, 51; 0 rule violations) gave in the analysis of
the final layout -1.047 ns in functional mode on 311 endpoints, hold met,
but the shift mode's recovery from the reset pin missed the bound by
0.419 ns on 9 endpoints: the route stage's repairs leave buf_1 stages on the
reset bypass driving up to 190 fF, and the spacing routes their neighbours
again. The rounds now size that bypass on the bounds as the route stage
does, until it keeps 0.3 ns (commits 12bf51b and f16ee4f). In this run's
build the rounds sized 10, 4, 0 and 1 buffers of the bypass and left 42, 75,
60 and 64 tracks of overflow, each routed with 0 rule violations.

Whole run
---------

Commit 71c4a83 was checked out afresh and built by ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from an empty build folder, in one go: exit 0 after
6,420 s. The three revisions' final DEFs are byte for byte those of run
r32::

    347fc8dfae4dabc8ffa8...  build/finish/8_finish.def
    8f9d60f3da94c71501e5...  build/eco/finish/8_finish.def
    de8a975ec4f6285e981f...  build/eco_metal/finish/8_finish.def
    820b5f9269cec90fd1c5...  build/compact/finish/8_finish.def

::

    SIGNOFF PASS mandevilla_lqm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mandevilla_lqm-eco: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS mandevilla_lqm-eco-metal: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS mandevilla_lqm-compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The revisions' figures are run r32's: setup func slow +1.025 / +1.025 /
+0.295 ns, hold +0.099 / +0.100 / +0.098 ns, power 35.90 / 35.96 / 36.01 mW,
crosstalk setup bound +0.187 / -0.071 / -2.110 ns, EM pass.

.. list-table:: The derivative
   :header-rows: 1

   * - Figure
     - Release 1.5 (r28)
     - Release 1.6 (r32)
     - This run
   * - Power on the workload (goal 37.0 mW)
     - 37.078 mW
     - 37.261 mW
     - 35.714 mW, met
   * - Clock power, skew, latency (slow)
     - 8.43 mW, 0.55 ns
     - 9.91 mW, 0.64 ns, 1.884 ns
     - 8.52 mW, 0.54 ns, 1.742 ns
   * - Tree buffers inserted
     - 1,210
     - 1,403
     - 1,274
   * - Setup func slow, hold
     - +0.539, +0.089 ns
     - +0.340, +0.086 ns
     - +0.536, +0.087 ns
   * - Crosstalk setup bound, functional, slow
     - -1.772 ns
     - -2.520 ns, 382 endpoints
     - -0.892 ns, 281 endpoints (open)
   * - Crosstalk setup bound, shift, slow
     - -1.817 ns
     - met
     - met, +0.384 ns
   * - Crosstalk hold bound
     - -0.437 slow, -0.194 fast
     - +0.115 ns
     - +0.083 slow, +0.044 fast
   * - EM, worst clock via
     - 1.60
     - 1.53 (root's Via1)
     - 1.19 (root net's Via3, one cut; open)

The derivative's own checks pass but EM and the crosstalk setup bound, both
listed in signoff/pending. The coverage and mutant checks of both ECO
revisions ran on the patched RTL: lines 1,053 of 1,053, branches 495 of
504, mutants 28 of 30 and 18 of 20 (survivors 6, 29, 101, 105).

Open
----

- The derivative's crosstalk setup bound (-0.892 ns) and the EM of its
  clock root net (1.19).
- The placement ECO's crosstalk setup bound (-0.071 ns) and the metal-only
  ECO's bounds (-2.110 / -0.028 ns), as in run r32.
- The kit's full DRC deck with its extra rules was not run.
