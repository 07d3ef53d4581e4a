r03: ECO timing trial
=====================

The ECO revision lets the attenuation state step by two when the envelope
exceeds its threshold by half again, enabled by ``GUARD_CTRL.step2_en``
(*Mandevilla-LQM specification*, section "ECO revision"). Design review item
DR-7 asks for one pass of the patched RTL through synthesis and placement
before netlist freeze, so that the guard loop is seen at the slow corner with
the new compare inside it. This is that run.

The change is eco/step2_en.patch, applied by ``make eco-rtl`` to a copy of
the RTL in build/eco/rtl.

- ``step2_en`` is a plain flop in the ``GUARD_CTRL`` bank behind the bank's
  own clock gate (``u_backoff.u_ctrl_gate``). It resets to 0 and reads back
  at bit 16.
- One 3:2 row takes env, ~thr and ~(thr >> 1) to two words, and the +1 of
  the subtraction fills the free low bit of the carry word. Because the top
  bits of the three words are constant, ``up2`` is the carry out of the low
  19 bits, which is written as a compare of the two words like the base
  compare for ``up``.
- The step-of-two candidate, its floor clamp and its group decode are formed
  beside the other candidates, and ``up2`` selects ahead of ``up``, which adds
  one mux level in front of ``atten_state`` and ``group_select``.

How it was run
--------------

``make eco-trial`` (eco/eco.mk) runs the patched copy through synthesis,
floorplan, scan swap, grid, placement and stitching with the base's own rules,
scripts and settings in build/eco/trial, then writes
build/eco/trial/guard_loop.rpt with the base beside it. We ran it on the RTL,
constraints and flow scripts of commit c2262e8 with ``LANES=5 THREADS=4``,
and pointed the base's folders (``SYNTH_DIR``, ``FLOOR_DIR``, ``PLACE_DIR``,
``STAMPS``) to build/eco/base, so both revisions were built by the same
scripts in one session. The base figures below equal those of *r02:
placement at five lanes*.

All timing is at the slow corner (1.08 V, 125 C) with 5% OCV, the
specification's uncertainty and ideal clocks. Placement figures use placement
parasitics. The guard loop reserve is taken back before every report, so each
slack is against the functional constraints.

Results
-------

.. list-table:: Guard loop setup slack, worst path into ``atten_state`` and ``group_select`` (ns)
   :header-rows: 1

   * - Stage
     - Base
     - ECO
     - Change
   * - Synthesis (pre-layout estimate)
     - 2.258
     - 2.165
     - -0.093
   * - Global placement
     - 3.089
     - 2.854
     - -0.235
   * - Detailed placement
     - 3.082
     - 3.236
     - +0.154

.. list-table:: Whole design
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - WNS / TNS after global placement (ns)
     - -0.567 / -3.873
     - -0.890 / -5.261
   * - WNS / TNS after detailed placement (ns)
     - +0.763 / 0
     - +0.666 / 0
   * - Logic cells in synthesis
     - 31,990
     - 32,208 (+218)
   * - Buffers in synthesis
     - 1,746
     - 1,670 (-76)
   * - All cells in synthesis
     - 33,744
     - 33,886 (+142)
   * - Flops
     - 6,513
     - 6,514 (+1)
   * - Std-cell area in synthesis (um2)
     - 571,745
     - 573,464 (+1,718)
   * - Cells in the guard region at floorplan
     - 2,483
     - 2,713 (+230)
   * - Guard region (um), density
     - 571.7 x 147.4, 50.0%
     - 602.9 x 147.4, 50.0%
   * - Core (um)
     - 1987.68 x 994.14
     - 1991.04 x 994.14
   * - Repeaters that left their group
     - 0
     - 30

The worst loop path after detailed placement in each revision::

    base  u_backoff.env[8]/CLK -> u_backoff.group_select[6]/D        arrival 3.61  required 6.70  slack 3.08
    eco   u_backoff.group_select[14]/CLK -> u_backoff.group_select[8]/D  arrival 3.44  required 6.68  slack 3.24

    eco path, through the table mux, the 3:2 row and the compare:
         6    0.04    0.06    0.07    1.49 v rebuffer8435/Y (sg13g2_inv_4)
         1    0.01    0.10    0.18    1.67 v _29808_/Y (sg13g2_xnor2_1)
         2    0.01    0.11    0.19    1.86 v _29809_/X (sg13g2_xor2_1)
         2    0.01    0.16    0.19    2.05 ^ _29813_/Y (sg13g2_a22oi_1)
         ...
         1    0.01    0.11    0.16    3.44 v _53806_/Y (sg13g2_a21oi_1)

In synthesis the worst loop path starts at ``u_backoff.atten_state[0]`` in
both revisions and passes 15 gates in the base and 16 in the ECO.

The ECO loop keeps more than 2.2 ns after placement, and the whole design
keeps positive slack after detailed placement. The trial does not show the
0.8 ns that the specification expects the compare to add. Synthesis and the
placement repair rebuild the whole loop cone towards the reserve, so the new
logic is absorbed into a restructured loop (-0.09 ns in synthesis). The
functional ECO on the frozen database cannot restructure the base loop. If
the compare adds about 0.8 ns there, the loop keeps about 2.3 ns, which is an
estimate and not a measurement.

The new flop was stitched into chain 0 between ``u_backoff.decay[0]`` and
``u_backoff.g_bp[0].gain[3]``. The clk_core chains hold 913 or 914 flops in
both revisions.

Function
--------

The equivalence check proved the trial's synthesized netlist equal to the
patched RTL (``scan_en`` held at 0). A SAT proof over every value of env and
thr, run outside the repository, showed the 3:2 row and compare equal to
``env > thr + (thr >> 1)``. The same proof failed on a copy with ``>=`` in
the compare (env 174090, thr 116060).

The testbench (Verilator build) ran on a copy of the tree that holds the
patched RTL and vectors written by the generators with ``--eco``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Vectors
     - Result
   * - Patched
     - All twelve scenarios, ``--eco``
     - BENCH PASS in all twelve, ``guard_latency_cycles`` 6, ``pass_cycles`` 9170
   * - Patched
     - Extra scenario ``step2``, ``--eco``
     - BENCH PASS
   * - Patched
     - ``guard`` and ``regs`` of the base
     - BENCH FAIL in both, as expected (``GUARD_CTRL`` bit 16 and the steps of two)
   * - Base
     - ``guard``, ``regs`` and ``step2`` with ``--eco``
     - BENCH FAIL in all three, as expected

Only ``guard`` and ``regs`` differ between the base and ECO vectors. The
``guard`` scenario writes ``step2_en`` from core cycle 7450 and gives 14
cycles in which the step-of-two condition holds. In 7 of them the state steps
by two, in one it is clamped at 63, and in 6 it is already at 63.

That is thin. We made seven mutants of the ECO logic and ran them against
``guard``, ``regs`` and an extra scenario, ``step2``. The extra scenario is
written with the project's vector library but kept outside the repository.
It sets attack, decay and hysteresis to 0, so that each tap sample sets the
envelope, and walks the state through the compare boundary with even and odd
sums, a step of two into a group with a higher threshold, and a step of two at
the edge at which the floor rises.

.. list-table::
   :header-rows: 1

   * - Mutant
     - ``guard``
     - ``regs``
     - ``step2``
   * - ``>=`` in place of ``>`` in the compare
     - pass (survives)
     - pass
     - fail
   * - Carry word without the +1
     - pass (survives)
     - pass
     - fail
   * - Step of two not clamped at 62
     - fail
     - pass
     - fail
   * - ``thr >> 2`` in place of ``thr >> 1``
     - fail
     - pass
     - fail
   * - ``step2_en`` resets to 1
     - pass
     - fail
     - pass
   * - Floor ignored on the step of two
     - pass (survives)
     - pass
     - fail
   * - Group select taken from the step of one
     - pass (survives)
     - pass
     - fail

Four mutants survive the committed scenarios. Every one is killed by
``step2``.

Checks seen to fail
-------------------

- ``eco-rtl`` with a copy of the patch whose context names ``hysteresis``
  stopped with an error and removed its partial copy.
- ``eco-trial`` on a copy of the trial whose placement summary reads
  -0.120 ns stopped with an error, and so did a copy without the detailed
  placement report.

Open and unchecked
------------------

- The ECO cases of ``step2`` must go into the ``guard`` scenario. Until then
  four mutants of the ECO logic survive the committed bench.
- The floorplan's list of guard registers does not name ``step2_en``. In the
  trial the ``GUARD_CTRL`` clock gate left the guard group, because its leaf
  now holds a flop outside the list, and the new flop was placed at
  (154.1, 189.0) um, 3.8 um above the region's top edge. In the base the gate
  sits inside the region at (189.1, 177.7) um. The list cannot simply gain the
  name, because the floorplan stops when a pattern matches nothing in the
  base.
- The floorplan sizes the core from the netlist, so the trial's core is
  3.36 um wider than the base and the port register regions along the south
  edge moved by up to 3.3 um. The functional ECO keeps the frozen outline.
- Synthesis added 218 logic cells and the guard region gained 230, against
  the specification's figure of about 120 gates. The difference is
  restructuring of the loop cone. The functional ECO must add only the row,
  the compare, the new candidate, the extra mux level and the flop to the
  frozen netlist. Copying freshly synthesized fan-in cones of the 22 loop
  registers would move most of the guard region, far past the 400-cell limit.
- Not run on the trial: equivalence of the placed netlist, clock tree,
  routing, hold, extracted parasitics, the fast corner, the shift mode, the
  scan shift and four-state simulations, and sign-off.
