r09: the step-of-two ECO on the final base
==========================================

The ECO revision adds ``GUARD_CTRL.step2_en`` and the step-of-two rule of
the guard (eco/step2_en.patch) to the final base layout of r07, with the
clock tree, SRAMs, pins and grid frozen. It was built by ``make eco-gds``:
the patched copy of the RTL is synthesized with the base's own script, the
patch is taken against the finished base netlist, the layout stage applies
it to the finished base database, and the base's finishing stage and GDS
merge follow.

Patch
-----

``eco/patch.py`` pairs the 6,589 registers and macros of the two netlists
by name and compares each register's next state and each output over
3 x 16,384 random patterns. 23 registers changed (``atten_state[5:0]``,
``group_select[15:0]`` and ``rd_data[16]``, the read data of ``GUARD_CTRL``)
and ``step2_en`` is new. The new netlist builds those points from 1,011
gates. Every net of the new cone that computes a function the base already
has is taken from the base, so the patch is::

    cells added 268 ... cells removed 23 ...
    registers changed 23, registers added 1
    verification PASS: 0 of 14241 points differ over 3 x 16384 patterns

The patched base netlist was proved equal to the synthesized ECO netlist
with the registers paired (``make eco-patch-equivalence``)::

    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0

The patch is larger than the specification's estimate of about 120 gates.
Synthesis of the patched RTL folds the step-of-two compare into the logic of
each state and group bit, so the new netlist has no single ``up2`` net that
a small patch could select on. ``make eco-patch-bad`` swaps the nets of two
reconnections and the check fails, as it must::

    verification FAIL: 2 of 14241 points differ over 3 x 16384 patterns

Layout
------

``eco/eco_layout.tcl`` reads the finished base database and locks every
base cell around each placement step.

- The new flop takes the scan version of its synthesized cell and joins
  ``clknet_leaf_0__00466_``, a leaf of the ``GUARD_CTRL`` gated clock, which
  goes from 3 to 4 sinks. It goes into chain 0 at the link nearest to it,
  which brings that chain to 914 flops, like chain 3.
- 264 of the new cells land in the guard region, which goes from 47.1% to
  49.7%, 2 in the lane band next to it and 3 outside any region.
- The global route of the touched nets ends with no overflow, and detailed
  routing with no rule or antenna violation.
- The repair sized 2 base cells and added none, so the layout counts 277
  cells added, 23 removed, 2 resized and 0 moved, 279 of the 400 allowed.

.. list-table:: Layout stage, timing with extracted parasitics (ns)
   :header-rows: 1

   * - Step
     - Setup WNS slow
     - Hold WNS fast
     - Guard loop slack
   * - Base
     - 0.969
     - 0.085
     - 3.067
   * - Global route of the patch
     - 0.864
     - 0.096
     - 1.736
   * - Detailed route
     - 0.969
     - 0.085
     - 1.320
   * - After repair
     - 0.969
     - 0.085
     - 1.433

``make check-frozen`` compared the SRAM places and the 7,481 Metal5 supply
shapes of the base and ECO DEFs and found no change. ``make eco-sim-checks``
passed: scan shift through all eight chains of the ECO netlist (with the
off-by-one and crossed-chain runs failing as they must) and the four-state
runs of the patched RTL and the ECO netlist.

Sign-off
--------

The ECO revision was signed off by ``signoff/mandevilla_lqm_eco.toml``,
first inside the clean-checkout run r10 and then once more with
``--record`` on the same build (``build/signoff/eco-record``) to give
runs/signoff.csv its rows for the revision. The first run passed every
check but ``record``, which had no row yet to compare with::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mandevilla_lqm-eco: run once with --record, and commit it
    SIGNOFF FAIL mandevilla_lqm-eco (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, levels

The frozen table found no change to the clock tree beyond the one sink it
allows for ``step2_en``, and none to the pins, their order, the outline or
the TopMetal1 straps. The goal on the frozen figures read 277 cells added
and none moved (23 removed and 2 resized), against 400. The seven hand
mutants of the step-of-two logic under ``[[fault]]`` each failed the
bench.

Setup below is the worst of the setup, output and recovery checks. Every
setup and hold TNS is 0 in both revisions.

.. list-table:: Slack in the whole sign-off runs of r10 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, base
     - Setup, ECO
     - Hold, base
     - Hold, ECO
   * - func
     - slow
     - +1.037
     - +1.037
     - +0.302
     - +0.302
   * - func
     - typical
     - +2.599
     - +2.599
     - +0.180
     - +0.181
   * - func
     - fast
     - +2.902
     - +2.902
     - +0.106
     - +0.106
   * - shift
     - slow
     - +2.210
     - +2.200
     - +0.302
     - +0.302
   * - shift
     - typical
     - +4.182
     - +4.176
     - +0.180
     - +0.181
   * - shift
     - fast
     - +5.308
     - +5.305
     - +0.106
     - +0.106

The worst paths are the base's: lane 4 into the profile's ``abs_q`` for
setup, and scan shift links for hold. The guard loop, which has no timing
exception in either revision, kept 1.433 ns at the slow corner in the layout
stage's extracted timing.

.. list-table:: Base against ECO revision (whole sign-off runs of r10)
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Logic cells in synthesis
     - 32,024
     - 32,322
   * - Registers
     - 6,513
     - 6,514
   * - Cell area, utilization
     - 750,541 um2, 56.3%
     - 752,992 um2, 56.4%
   * - Wire length
     - 2,615,730 um
     - 2,631,473 um
   * - Static IR drop, VDD / VSS
     - 0.184% / 0.238%
     - 0.184% / 0.238%
   * - Power on the workload, typical corner
     - 39.44 mW
     - 39.49 mW (ECO workload)
   * - Cycles per pass, guard latency
     - 9,170, 6 cycles
     - 9,170, 6 cycles
   * - Mutants killed, all and control
     - 29 of 30, 19 of 20 (survivors 7 and 107)
     - the same
   * - Equivalence of the final netlist to its synthesis
     - complete: 39 outputs, 6,514 registers, 1,116 macro inputs
     - complete: 39 outputs, 6,515 registers, 1,116 macro inputs
   * - RTL comparison points resting on random cycles
     - 176 of 20,695 (337 in r11)
     - 338 of 20,698 (338 in r11)

The equivalence of the ECO's final netlist to the synthesized patched RTL
(``equiv``) proved every point. The RTL comparison (``rtl``) left 338
points to random cycles with no difference found: the lane and SSB products
as in the base, and the profile bank address from the lag times 683, which
the base's comparison proves in some runs and not in others (r07 lists the
causes).

The kit's full deck
-------------------

signoff/mandevilla_lqm_eco_drc_extra.toml runs the deck with
``decks.extra_rules = true`` on the ECO revision's GDS, as r07 does for the
base. With ``--only drc`` on the build of r10 (``build/signoff/eco-drc-extra``)::

    PASS  drc          3 of 3 items passed, 1973 s
    drc | deck | pass | ran 862 KLayout rules; markers in build/signoff/eco-drc-extra/drc

All nine marker databases are empty. Density was not checked, and the SRAMs
are black boxes to the deck.
