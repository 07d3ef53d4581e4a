r05: whole sign-off runs on the finished layout
===============================================

After the fixes of r04 the finished layout of commit a73acb6 was taken
through the whole sign-off run three times, with no change to the layout in
between.

- ``build/signoff/full2``, with ``--record``: every check passed except
  ``record``, which wrote ``runs/signoff.csv`` for the first time and so
  compared nothing.
- ``build/signoff/full3``: every figure lay within its band of the recorded
  file (18 of 19 items), and the one failing item was the pending row for
  ``record``, which no longer had anything failing under it. The row was
  removed.
- ``build/signoff/full4``: the confirming run after that change, on the same
  layout, ended in ``SIGNOFF PASS mandevilla_lqm: 30 passed; not applicable:
  frozen, rebuilt, levels, faults``. ``record`` passed 18 of 18 items.

Lines of the second run::

    PASS  lock, design, size, bench, placement, structure, grid, antenna, coverage,
          crossings, macros, equiv, parasitics, electrical, slack, corners, mutants,
          gatesim, constrained, clocks, exceptions, sdc, power, routing, ir, rtl, lvs,
          drc, goals
    FAIL  record       18 of 19 items passed
          fail pending/*: nothing fails under the pending row mandevilla_lqm:record: remove the row
    SIGNOFF FAIL mandevilla_lqm (not signed off): 29 passed; failed: record;
          not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (full2 and full3, identical)
     - func
     - shift
   * - Setup slack, slow / typical / fast (ns)
     - +0.440 / +2.652 / +2.944
     - +1.534 / +3.779 / +5.057
   * - Hold slack, slow / typical / fast (ns)
     - +0.278 / +0.159 / +0.095
     - +0.278 / +0.159 / +0.095
   * - Setup and hold TNS (ns)
     - 0
     - 0

Other figures: router violations 0, DRC markers 0 (the kit's extra rules
and density were not run, as ``decks.extra_rules`` is false above 10,000
cells), LVS clean with the SRAMs as black boxes, static IR drop 0.23%
(2.79 mV) on VDD, power 40.18 mW on the workload at the typical corner
(clock 11.68 mW), port registers within 0.114 ns of their clock's mean,
cell area 750,897 um2 over a 1,976,032 um2 core (56.3%), 2.60 m of signal
wire. Mutants: 29 of 30 and 19 of 20 in control logic, with the two
survivors of the verification notes. The rtl check proves 20,324 of 20,695
compare points and holds the other 371 over 20,000 random cycles (the first
it names are address pins of a profile bank). IR drop on VSS is 0.19%.

The project's own scripts passed on the same build (``make check-clock
check-floorplan sim-checks``): the floorplan check 19 of 19 items, the scan
shift simulation through all eight chains, the four-state runs on the RTL and
the placed netlist, and the clock-arrival check::

    clock     corner kind      pins insertion_ns  min_ns  max_ns worst_vs_mean
    clk_core  slow   port       138        1.580   1.516   1.638        -0.095
    clk_core  slow   sram         6        1.566   1.514   1.611        -0.097
    clk_core  fast   port       138        0.689   0.663   0.707        -0.035
    clk_cfg   slow   port        75        0.542   0.540   0.544        -0.004
    check_clock: PASS, port registers within 0.3 ns of the mean, no SRAM later than that

Not run or not covered: the kit's extra DRC rules and density, the stricter
antenna deck, and a chip-level grid over the abstract.
