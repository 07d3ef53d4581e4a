r23: release 1.3
================

Two clean checkouts were built with ``make signoff THREADS=8`` from an empty
build folder.

The flow with the tree rule and the second bank (f39fa01)
---------------------------------------------------------

With the clock tree's upper levels by rule (run r21) and the second guard
bank of run r22, the run was stopped after the placement ECO's checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Placement ECO
   * - Sign-off
     - SIGNOFF PASS (28 checks; the lock not compared from that folder)
     - SIGNOFF PASS (30 checks)
   * - EM
     - pass; worst clock trunk 0.94 (``clknet_trunk_core_root_south``, RMS,
       one Via1 cut)
     - pass
   * - Crosstalk bounds
     - fail: shift slow, 34 endpoints, worst -0.501 ns, the reset bypass
       from ``rst_core_n``
     - fail: func slow, 24 endpoints, worst -1.402 ns on the guard loop
       (``u_backoff.g_table[0].entry[7]`` to ``group_select[7]``), and the
       same shift failures
   * - Model correlation
     - fail: 209 clk_cfg setup arcs at the slow corner, worst 15.2 ps
       optimistic (``cfg_addr[2]``, 10 ps tolerance)
     - fail, the same

A repair of the reset bypass in the crosstalk rounds (52f9aa5) passed the
base's crosstalk check in both modes on a build of its own (THREADS=6:
SIGNOFF PARTIAL on the timing and power checks, setup +0.765 ns, hold
+0.087 ns, 35.48 mW). The placement ECO's guard loop and the clk_cfg model
arcs had no fix within this release, so the tree rule and the bank were taken
back out of the flow (24f8d83).

The release flow (24f8d83)
--------------------------

The flow of release 1.2's base and placement ECO, with the metal-only
stage's crosstalk rounds of run r22 kept, was built from a clean checkout of
24f8d83 with an empty build folder: ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` exited 0 in 62 minutes. The base's and the
placement ECO's final DEFs are byte for byte those of run r20 (sha256
b76586804363... and 2571d7032165...); the metal-only revision's differs by
its repair rounds. ``step2_en`` stays on ``spare_guard_leaf_0_3_sdfrbpq_1``,
which the frozen exception names.

.. list-table:: Sign-off and analyses (run r23)
   :header-rows: 1

   * - Check
     - Base
     - Placement ECO
     - Metal-only ECO
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - EM
     - pass; supply 0.85, clock trunk 0.98 (RMS), data 0.73
     - pass; 0.85, 0.98, 0.70
     - pass; 0.85, 0.98, 0.75
   * - Crosstalk bounds
     - pass
     - pass
     - open, listed: func slow, 22 endpoints, worst -2.223 ns
   * - Model correlation
     - pass; worst 9.6 ps optimistic of 10.5 ps
     - pass, the same
     - pass, the same

The lock and record checks read "not applicable" from the clone's folder,
which has no copy of the locked limits beside it; ``--record`` rewrote
runs/signoff.csv, where only the metal-only rows moved (setup +0.529 to
+0.640 ns, 36.927 to 36.932 mW, wire 2.689 to 2.692 m). Every bad input of
the own checks and analyses was refused.

.. list-table:: Before and after, func (sign-off, ns and mW)
   :header-rows: 1

   * - Figure
     - Release 1.2 (r16)
     - Run r20
     - Release 1.3 (r23)
   * - Base setup slow / hold fast
     - +0.735 / +0.068
     - +0.852 / +0.095
     - +0.852 / +0.095
   * - Placement ECO setup slow / hold fast
     - +0.734 / +0.068
     - +0.820 / +0.096
     - +0.820 / +0.096
   * - Metal-only setup slow / hold fast
     - +0.537 / +0.068
     - +0.529 / +0.096
     - +0.640 / +0.096
   * - Guard loop, base / placement ECO / metal-only
     - 2.766 / 1.415 / 0.706 (stages)
     - 2.766 / 1.285 / 0.699 (stages)
     - the same at the stages; metal-only 0.640 at sign-off
       (``u_backoff.group_select[0]``)
   * - Power, base / placement ECO / metal-only
     - 36.79 / 36.85 / 36.88
     - 36.84 / 36.89 / 36.93
     - 36.84 / 36.89 / 36.93
   * - Crosstalk setup bound, func slow
     - not run
     - +0.320 / +0.285 / -3.218
     - +0.320 / +0.285 / -2.223
   * - Crosstalk hold bound, fast
     - not run
     - +0.074 / +0.072 / +0.046
     - +0.074 / +0.072 / +0.042

The metal-only stage's rounds, on the stage's own reading of the bound:

.. list-table::
   :header-rows: 1

   * - Round
     - Kept
     - Setup bound, func slow (ns)
     - Hold bound, fast (ns)
   * - 1
     - 35 buf_2; no stronger spare (the bank has none), no delay cell
     - -3.385 to -2.816
     - +0.023
   * - 2
     - 1 buf_2
     - -2.395
     - +0.025
   * - 3
     - 1 buf_2
     - -2.395
     - +0.021

The ECO counts: the placement ECO added 293 cells, removed 17, resized 4 and
moved 2 (sign-off's frozen figures); the metal-only ECO added, removed,
moved and resized none, joined 385 spares for the patch and 37 buf_2 in
its rounds, and changed the wires of 783 nets. ``make mask-diff`` found
Via1 to Metal5 changed (808 to 2,769 shapes a layer) and nothing below
Metal1.

Release runs
------------

From commit 9fe9cd4, whose flow is that of 24f8d83, on the same build
folder, ``signoff run --release`` gave:

- base: SIGNOFF PASS, 30 checks, lock and record passing; setup +0.852 ns,
  hold +0.095 ns, 36.84 mW;
- placement ECO: SIGNOFF PASS, 32 checks; 295 cells added or moved;
- metal-only ECO: SIGNOFF PASS, 32 checks; setup +0.640 ns, hold
  +0.096 ns, 36.93 mW.

The sign-off's extra rules are not part of a release run of this size. The
kit's full deck ran alone on the metal-only revision's final layout, with
``--only drc`` on its ``_drc_extra`` configuration: 0 markers in 1,151 s.
The metal-only crosstalk bound stays open and listed; it is the project's own
analysis and is not part of the sign-off's verdict.
