r32: release 1.6 from an empty build folder
===========================================

Commit 44fbc02 was checked out afresh and built by ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from an empty build folder. The make built the
three revisions from the RTL to GDS and views, ran their own checks, the
sign-off of each and its analyses, and stopped after 6,277 s at the bad
input of the crosstalk analysis::

    crosstalk: PASS mandevilla_lqm (build/signoff/full)
    crosstalk-bad: the unscaled bound was not refused (exit 0)

The analysis judged a bound's effect on the worst path of the list only,
and skipped it where that path has under 1 fF of coupling. On this base the
worst setup path is an SRAM output's short net
(``u_profile.g_bank[2].u_bank.u_mem/A_DOUT[25]`` to its read register), so
the unscaled bound passed. Commit cfaa817 compares the endpoint slack of the
first coupled path instead (from the pin tables, since the paths' own
slacks are rounded to 1 ps). Run again on the same folder, the analysis
refused the unscaled bound on setup and hold, and its reports of the three
revisions came out the same. The checkout was brought to cfaa817 and the
rest of the make signoff recipe ran in the same folder: the bad inputs,
the compact derivative from its synthesis with its own checks (790 s), its
sign-off with ``--record`` (558 s) and its analyses. The bad-input targets
start from the finished base by content, so the base's crosstalk rounds,
whose script list names the crosstalk analysis, ran once more there.

Final DEFs (sha256)::

    347fc8dfae4dabc8ffa8...  build/finish/8_finish.def
    8f9d60f3da94c71501e5...  build/eco/finish/8_finish.def
    de8a975ec4f6285e981f...  build/eco_metal/finish/8_finish.def
    4ba7166332d31433c9d6...  build/compact/finish/8_finish.def

Sign-off
--------

::

    SIGNOFF PASS mandevilla_lqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mandevilla_lqm-eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS mandevilla_lqm-eco-metal: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF OPEN mandevilla_lqm-compact (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Placement ECO
     - Metal-only ECO
     - Derivative
   * - Setup, func, slow / typ / fast (ns)
     - +1.025 / +2.529 / +2.890
     - +1.025 / +2.530 / +2.890
     - +0.295 / +2.531 / +2.891
     - +0.340 / +2.553 / +2.878
   * - Setup, shift, slow (ns)
     - +1.970
     - +1.970
     - +1.969
     - +2.591
   * - Hold, slow / typ / fast (ns)
     - +0.288 / +0.170 / +0.099
     - +0.288 / +0.170 / +0.100
     - +0.286 / +0.168 / +0.098
     - +0.211 / +0.140 / +0.086
   * - Power (mW, goal 37.0)
     - 35.90
     - 35.96
     - 36.01
     - 37.26 (open)
   * - IR drop, worst rail
     - 0.236%
     - 0.236%
     - 0.237%
     - 0.229%
   * - Crosstalk setup / hold bound, slow (ns)
     - +0.187 / +0.154
     - -0.071 (1 endpoint) / +0.155
     - -2.110 (24) / -0.028 (1)
     - -2.520 (382) / +0.115
   * - EM, worst clock via
     - 0.96, pass
     - 0.97, pass
     - 0.96, pass
     - 1.53 at its clock root, open
   * - Timing models, delivered SDC
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass

Release 1.5 and run r30, for the targets that the task named:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5
     - Run r30
     - Run r31 (r30's flow, clean)
     - Run r32
   * - Base, crosstalk setup / hold bound
     - +0.320 / +0.074
     - -0.732 / -0.212
     - -0.732 / -0.212
     - +0.187 / +0.154
   * - Placement ECO, crosstalk setup bound
     - +0.287
     - -0.117
     - -0.755
     - -0.071
   * - Placement ECO, timing models
     - 3.7 ps
     - 12.8 ps optimistic
     - pass
     - pass
   * - Placement ECO, delivered SDC
     - within 1 ps
     - 1.34 ps
     - pass
     - pass
   * - Metal-only ECO, crosstalk setup bound
     - -1.83
     - -2.17 (rounds)
     - -2.057
     - -2.110, hold -0.028

The placement ECO added 318 cells and removed 44 in its patch stage, and
its crosstalk rounds added 2 and resized 37, 323 by the sign-off's count
of 400; its guard loop has 1.263 ns after the stage. The proofs from the
patched RTL through both ECOs are complete and the bench keeps the 6-cycle
bound (sign-off goals of both). The metal-only revision changes only Via1 to
Metal5 (2,606 to 10,442 shapes a layer), and its frozen, simulation and
proof checks pass.

CI on commit 44fbc02 from a fresh clone with an empty HOME, ``THREADS=4
.ci/run``: exit 0 in 249 s.

Open
----

- The placement ECO's crosstalk setup bound (-0.071 ns on one endpoint).
- The metal-only ECO's crosstalk bounds (setup -2.110 ns, hold -0.028 ns),
  worse than release 1.5's 1.83 ns.
- The derivative's power (37.261 mW), EM and crosstalk.
- ``make signoff`` of cfaa817 has not run in one go from an empty folder.
- The kit's full DRC deck with its extra rules was not run.
