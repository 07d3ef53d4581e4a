r26: release 1.4
================

Commit 29ab305 was built from a clean checkout with an empty build folder by
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in 88 minutes. Every stage,
check and sign-off run passed, and the run stopped with exit 2 in its last
step, the bad inputs of the analyses: the EM check's bad input with limits
scaled to the worst clock net's ratio divided by 1.05 was refused as it
should be, but its target matched the refused ratio as exactly 1.0500::

    em_wires: worst clock net clknet_5_23__f__00448_ ratio 1.0501
    em-wires-bad: clknet_5_23__f__00448_ was not refused at EM_LIMIT_SCALE 0.725714 (exit 1)

The table gives ratios to four places, and with two cuts the worst clock
net's ratio (0.7620 in the table) no longer divides out exactly. The match
now takes 1.049 to 1.051 (6d10213). On the same build, ``make em-bad
crosstalk-bad views-correlate-bad views-sdc-bad views-paths-bad
views-model-bad views-spef-bad`` then passed, each bad input refused with
its own line. A whole clean checkout with the fix has not been run.

A first clean checkout of 8343d18 stopped the plan: ``views-correlate``
failed on the base, although every model had passed it on the layouts of
release 1.3 (run r24)::

    fault: fast: 771 hold arcs optimistic beyond the tolerance, worst scan_in[0] rise hold (clk_core, constraints): model 0.4410 ns, flat 0.4720 ns, 0.0310 ns optimistic, tolerance 0.0100 ns
    fault: fast: 8 insertion max arcs optimistic beyond the tolerance, worst clk_core fall insertion max (clk_core, clock-sharp/data-sharp/load-small): model 0.6755 ns, flat 0.6984 ns, 0.0229 ns optimistic, tolerance 0.0140 ns

The views' SPEF came from the router's own extraction, which takes the two
cuts of a clock via in parallel. The sign-off's extraction gives the same
via the resistance of one cut. On the trunk ``clknet_5_23__f__00448_`` the
views' typical SPEF held 610 ohm and the sign-off's 780 ohm, where both held
780 ohm before the via stage. The views now write a DEF with the netlist's
net names, and the open tool extracts it as the sign-off extracts its layout
(29ab305). On a copy of that build the base's SPEF then matched the
sign-off's on that net, and ``views-correlate`` passed with its worst arc
3.7 ps optimistic of 10.5 ps. That run was stopped and the release flow was
built again from an empty folder.

The release flow
----------------

The run of 29ab305 gave SIGNOFF PASS for the three configurations, with the
lock checked and the record not judged (``--record`` wrote
runs/signoff.csv, where the placement ECO's cells added or moved went from
295 to 302 and the metal-only revision's setup from +0.640 to +0.714 ns). Every own check and bad input of the flow, the views'
checks and the three analyses passed, apart from the metal-only crosstalk
setup bound, which stays open and listed. The metal-only stage's crosstalk
rounds joined 33 and 3 buf_2 (none in the third), against 35, 1 and 1 in
r23. ``step2_en`` stays on
``spare_guard_leaf_0_3_sdfrbpq_1``, the flop that the frozen exception names.

.. list-table:: Sign-off and analyses (run r26)
   :header-rows: 1

   * - Check
     - Base
     - Placement ECO
     - Metal-only ECO
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - EM, worst ratio
     - supply 0.85; clock via 0.76 (Via1, 2 cuts), clock wire 0.39; data 0.73
     - 0.85; 0.76, 0.39; 0.68
     - 0.85; 0.76, 0.39; 0.76
   * - Crosstalk bounds
     - pass
     - pass
     - open, listed: func slow, 22 endpoints, worst -1.829 ns (-2.223 in r23)
   * - Model correlation
     - pass; worst 3.7 ps optimistic of 10.5 ps
     - pass; the same
     - pass; the same
   * - Delivered SDC against the sign-off SDC, worst (ps)
     - func 0.000 / 0.024 / 0.010, shift 0.000 / 0.027 / 0.012 (slow / typ / fast)
     - 0.000 / 0.020 / 0.023, 0.000 / 0.023 / 0.027
     - 0.054 / 0.020 / 0.000, 0.054 / 0.023 / 0.000
   * - Scan shift against the description
     - 8 chains, 6,513 flops
     - 6,514 flops
     - 6,514 flops

.. list-table:: Release 1.3 (r23) and release 1.4 (r26), ns and mW
   :header-rows: 1

   * - Figure
     - Base
     - Placement ECO
     - Metal-only ECO
   * - Setup, func slow
     - +0.852 / +0.852
     - +0.820 / +0.830
     - +0.640 / +0.714
   * - Hold, fast
     - +0.095 / +0.095
     - +0.096 / +0.096
     - +0.096 / +0.092
   * - Power on the workload, typical
     - 36.84 / 36.84
     - 36.89 / 36.89
     - 36.93 / 36.94
   * - Crosstalk setup bound, func slow
     - +0.320 / +0.320
     - +0.285 / +0.287
     - -2.223 / -1.829 (open)
   * - Crosstalk hold bound, fast
     - +0.074 / +0.074
     - +0.072 / +0.072
     - +0.042 / +0.035
   * - Worst clock via / clock wire (RMS)
     - 0.98, 0.39 / 0.76, 0.39
     - 0.98, 0.39 / 0.76, 0.39
     - 0.98, 0.39 / 0.76, 0.39

The clock via stage gave the same counts as in run r25: 21,583 of the
base's 29,804 single-cut clock vias took two cuts (8,221 kept), the
placement ECO's stage 216 of 8,440 after its own routing, and the metal-only
stage 224 of 8,462, with one base Metal1 shape put back. ``make mask-diff``
found only Via1 to Metal5 changed on the metal-only revision, and refused
both bad inputs. The placement ECO counts 293 cells added, 17 removed, 12
resized and 9 moved (302 against the goal of 400; 295 in r23).

Model arcs, worst of each kind, base revision (model / flat, ns; the ECO
revisions agree within 0.4 ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``rst_core_n`` setup (clk_core)
     - ``rst_cfg_n`` setup (clk_cfg)
     - clk_core insertion min / max
     - clk_cfg insertion min / max
     - Leakage (uW)
   * - slow
     - 0.7123 / 0.3646
     - 0.4838 / 0.4258
     - 1.3761 / 1.3708, 1.6405 / 1.6262
     - 0.5306 / 0.5269, 0.4761 / 0.4671
     - 48.31
   * - typ
     - 0.4132 / 0.2202
     - 0.3013 / 0.2561
     - 0.8767 / 0.8749, 1.0486 / 1.0370
     - 0.3359 / 0.3322, 0.3136 / 0.3066
     - 10.48
   * - fast
     - 0.2487 / 0.1458
     - 0.2032 / 0.1675
     - 0.5806 / 0.5817, 0.7137 / 0.7030
     - 0.2229 / 0.2206, 0.2203 / 0.2141
     - 23.25

Release runs
------------

From commit 711a0ac, whose flow is that of 29ab305 with the bad-input match
of 6d10213, on the build of this run, ``signoff run --release`` gave, each
into a folder of its own:

- base: SIGNOFF PASS, 30 checks, lock and record passing; setup +0.852 ns,
  hold +0.095 ns, 36.84 mW;
- placement ECO: SIGNOFF PASS, 32 checks; 302 cells added or moved;
- metal-only ECO: SIGNOFF PASS, 32 checks; setup +0.714 ns, hold
  +0.092 ns, 36.94 mW.

The metal-only crosstalk bound stays open and listed; it is the project's
own analysis and is not part of the sign-off's verdict.

