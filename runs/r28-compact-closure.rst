r28: closure of the compact derivative
======================================

The floorplan of record (T14, run r27) went on through crosstalk repair,
two-cut clock vias and finishing, and then through the sign-off, the views
and the project's own checks. The sign-off missed two items and two own
checks failed. One miss was mended in the route stage; the power goal, the
slew of two SRAM data pins, EM and the crosstalk bounds are still missed and
stand in signoff/pending. The derivative is not signed off in release 1.5.

First sign-off
--------------

T14's layout (flow of commit 2e75659) gave SIGNOFF FAIL with two misses::

    fail recovery/shift/slow_1p08V_125C: -0.082464 ns (at least 0), rst_core_n to
      u_backoff.g_table[5].entry[14]$_DFFE_PP0P_/RESET_B; 6 of 2122 endpoints miss
    fail power_mw: 37.068 (at most 37)

In shift mode ``scan_mode`` takes the core reset from its pin. The placer had
put the core reset synchronizer and its bypass multiplexer at (1007, 163) um,
in the gap between the guard and SSB regions, 760 um south of the pin, and
the repairs had strung buf_1 stages along that way (0.58 ns for one of them
driving 111 fF). In the base the synchronizer sits at (1108, 816) um, under
the pin. The north of the compact outline's middle span is taken by the
lanes and the bridge, so the free cells that the base keeps there go
elsewhere. The correlator's control, power and read-back registers (373
outside the lanes and the delay lines) lay at x 672 to 1074 um and y 737 to
892 um in the base (10th to 90th percentile) and at x 1013 to 1749 um and y
26 to 442 um in the derivative, in the narrow gaps around the SSB and
profile regions. The half-perimeter of their nets doubled (115,000 against
214,000 um), and the routed wire is 3.04 m against the base's 2.65 m.

Fixes tried
-----------

- Fencing the three reset synchronizers by their pins (T17 of run r27)
  moved the tree: the delay line's gated group ended 0.436 ns late and the
  skew check failed. Lanes at 0.64, to free the north of the middle span
  (T15), left the global route two tracks over, and the correlator's
  control still settled at the south-east. A region of its own (T16) does
  not fit anywhere.
- The route stage now sizes the buffers on the reset pin's bypass with
  ``scan_mode`` held at 1, one size at a time on the stage with the most
  load for its drive, until the path keeps 0.3 ns (commit f60d691). One
  buffer went up, the recovery read +0.529 ns at global route and passes at
  sign-off (+0.305 ns, the shift mode's worst setup-side slack).
- Giving the spare slack back for power in the route stage changed no cell:
  the repair found no area to save and took its changes back. The si rounds
  with a higher price on area against period found no sizing or buffering
  step on the crosstalk bound's worst paths that gained.

Result
------

Sign-off of the derivative on the layout of commit f60d691 (run folder
build/signoff/compact, recorded with ``--record`` at commit c70eff6)::

    PASS  slack        39 of 39 items passed
    FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst
          u_profile.g_bank[0].u_bank.u_mem/A_DIN[10] 0.6848 ns (at most 0.5952)
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        3 of 4 items passed
        fail power_mw: 37.078 (at most 37)

The two SRAM pins are driven by hold buffers that the crosstalk repair's
last round adds after its own slew repair. The own checks on the same
layout::

    em_wires: worst clock via clknet_0_clk_core (clock leaf, sg13g2_buf_16) Via1 1 cut, func,
      I_rms 1.615 mA against 1.011 mA, ratio 1.60
    VIOLATION VSS Metal1 cell pin at (1099.668, 178.110): 0.0842 mA against 0.0800 mA, ratio 1.053
    crosstalk: FAIL func_slow_1p08V_125C: 154 endpoints fail the setup bound, worst -1.772 ns
    crosstalk: FAIL shift_slow_1p08V_125C: 230 endpoints fail the setup bound, worst -1.817 ns
    crosstalk: FAIL func_slow_1p08V_125C: 5 endpoints fail the hold bound, worst -0.437 ns
    views-correlate mandevilla_lqm-compact: PASS
    views-sdc mandevilla_lqm-compact: PASS

The clock root (``clkbuf_0_clk_core``, buf_16 at (931, 178) um) drives three
buf_16, two clock gates and a buf_4, and its output leaves the pin through a
single Via1 cut, where the via stage finds no room for a second. The crosstalk
bound's worst paths run through the correlator's spread control registers
on size-1 drivers whose nets are more than half coupling. Each of the four
misses is listed in signoff/pending with its figure and cause.

Passing on the same layout: the floorplan check (24 items, both bad inputs
refused), the three proofs (synthesis against the patched RTL, placed and
final netlists against the synthesis), scan shift through every chain
against the delivered description (``SCAN SHIFT PASS: 8 chains, 6514 flops
in the described order, 14 patterns of 914 shifts``), the four-state runs of
the RTL and the final netlist, the clock check, the feed points and their
bad input, and the views (LEF, the three models, SPEF, SDC, scan
description, path check; the model's worst arc 7.7 ps optimistic against a
tolerance of 10 ps, the delivered SDC within the check's tolerance).

.. list-table:: Beside the base (base from run r26, derivative from this run)
   :header-rows: 1

   * - Figure
     - Base
     - Compact derivative
   * - Die, core (um2)
     - 2,041,612, 1,976,032
     - 1,773,384, 1,712,322
   * - Utilization at the outline, routed
     - 52.0%, 57.1%
     - 60.1%, 65.5%
   * - Wire length, vias
     - 2.65 m, 338,882
     - 3.04 m, 341,726
   * - Cells placed, synthesized (logic)
     - 43,829, 33,811
     - 43,347, 34,016
   * - Spares
     - 2,083 (guard bank, leaf flops, 69 clusters)
     - 1,268 (leaf flops, 63 clusters)
   * - Clock tree cells, clock power
     - 1,282, 8.42 mW
     - 1,210, 8.43 mW
   * - clk_core insertion, skew, slew at typical
     - 1.61 ns, 0.37 ns, 79 ps
     - 1.69 ns, 0.55 ns, 118 ps
   * - Setup func slow / typ / fast (ns)
     - +0.852 / +2.645 / +2.920
     - +0.539 / +2.355 / +2.769
   * - Setup shift slow / typ / fast (ns)
     - +2.088 / +4.104 / +5.238
     - +0.305 / +3.089 / +4.692
   * - Hold slow / typ / fast, both modes (ns)
     - +0.220 / +0.147 / +0.095
     - +0.234 / +0.151 / +0.089
   * - Crosstalk setup bound, hold bound (func)
     - +0.320 slow, +0.074 fast
     - -1.772 slow, -0.437 slow and -0.194 fast
   * - Power (goal 37.0 mW)
     - 36.84 mW
     - 37.08 mW
   * - IR drop VDD, VSS
     - 0.208%, 0.208%
     - 0.212%, 0.210%
   * - EM supply, worst clock via, worst clock wire
     - 0.85, 0.76, 0.39
     - 1.05, 1.60, 0.62
   * - Clock vias one cut / two cuts after the via stage
     - 8,221 / 21,583
     - 8,708 / 21,716

Not checked or open
-------------------

- The kit's full DRC deck (862 rules, with the extra rules) passed with no
  marker on this layout in 1,175 s (``signoff run
  signoff/mandevilla_lqm_compact_drc_extra.toml --only drc``), and on T14's
  in 1,041 s. It runs outside ``make signoff``, as for the revisions.
- The derivative's power, slew, EM and crosstalk misses are open, listed in
  signoff/pending. The cause common to most of them is the correlator's
  shared logic, which has no room where the base keeps it.
