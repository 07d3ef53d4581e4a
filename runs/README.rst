Runs
====

One row per run that reached a stage worth recording. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty.
Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - aee075d
     - synthesis, LANES 6 and 5
     - -0.98 / -0.93 (pre-layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - 621,197 / 569,832 std cells
     - r01-first-synthesis.rst
   * - r02
     - c2262e8
     - detailed placement, stitched, LANES 5
     - +0.76 (-0.57 after global placement)
     - 0 (-3.87 after global placement)
     - n/a (ideal clocks)
     - placer 0.099
     - n/a
     - 571,745 std cells
     - r02-placement-five-lanes.rst
   * - r03
     - c2262e8
     - ECO timing trial, detailed placement
     - +0.67 (guard loop 3.24)
     - 0
     - n/a (ideal clocks)
     - n/a
     - n/a
     - +142 cells
     - r03-eco-timing-trial.rst
   * - r04
     - after b7a19b0
     - finished GDS, whole sign-off run, failed checks rerun
     - +0.440 (sign-off, func, slow)
     - 0
     - +0.095 (sign-off, fast)
     - 0 (1,119 before the corridors)
     - 0 (2 NW.b1 in the whole run, fixed)
     - 750,897 (41,368 cells)
     - r04-first-full-pass.rst
   * - r05
     - a73acb6
     - whole sign-off runs, recorded
     - +0.440 (func, slow)
     - 0
     - +0.095 (fast)
     - 0
     - 0
     - 750,897
     - r05-whole-signoff.rst
   * - r06
     - 3d0d437
     - clean-checkout ``make signoff`` of the r05 layout
     - +0.440 (func, slow)
     - 0
     - +0.095 (fast)
     - 0
     - 0
     - 750,897
     - r06-clean-checkout.rst
   * - r07
     - 4e83f1b
     - final base: ECO room, provable synthesis, whole sign-off recorded
     - +1.037 (func, slow)
     - 0
     - +0.106 (fast)
     - 0 (clean from 0.1 to 0.2 on Metal4 and Metal5)
     - 0
     - 750,541
     - r07-base-closure.rst
   * - r08
     - e384275
     - unit proofs of the surviving mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r08-mutant-proofs.rst
   * - r09
     - 894ac37
     - ECO revision on the final base, whole sign-off recorded
     - +1.037 (func, slow); guard loop 1.433
     - 0
     - +0.106 (fast)
     - 0
     - 0
     - 752,992 (277 cells added, 0 moved)
     - r09-eco-round.rst
   * - r10
     - 894ac37
     - clean-checkout ``make signoff`` of both revisions
     - +1.037 / +1.037 (base / ECO, func, slow)
     - 0
     - +0.106 / +0.106 (fast)
     - 0
     - 0
     - 750,541 / 752,992
     - r10-clean-checkout-both.rst
   * - r11
     - d952fb9
     - clean-checkout ``make signoff`` of both revisions, release runs of 1.0
     - +1.037 / +1.037 (base / ECO, func, slow)
     - 0
     - +0.106 / +0.106 (fast)
     - 0
     - 0
     - 750,541 / 752,992
     - r11-release.rst
   * - r12
     - 5c4e92c
     - clock tree sized for its loads, whole sign-off of both revisions recorded
     - +0.905 / +0.905 (base / ECO, func, slow)
     - 0
     - +0.071 / +0.072 (fast)
     - 0
     - 0
     - 736,723 / 739,163; power 36.50 / 36.55 mW
     - r12-power-recovery.rst
   * - r13
     - 4b6344c
     - clean-checkout ``make signoff`` of both revisions, release runs of 1.1
     - +0.905 / +0.905 (base / ECO, func, slow)
     - 0
     - +0.071 / +0.072 (fast)
     - 0
     - 0
     - 736,723 / 739,163; power 36.50 / 36.55 mW
     - r13-release-1.1.rst
   * - r14
     - 513f030
     - spare fabric in the base, placement ECO on it, whole sign-off recorded
     - +0.735 / +0.734 (base / ECO, func, slow)
     - 0
     - +0.068 / +0.068 (fast)
     - 0
     - 0
     - 760,419 / 763,019 (2,083 spares); power 36.79 / 36.85 mW
     - r14-spare-fabric.rst
   * - r15
     - 513f030
     - metal-only ECO on the spares, whole sign-off recorded, mask list
     - +0.537 (func, slow); guard loop 0.706
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 760,419 (0 cells changed); power 36.88 mW
     - r15-metal-only-eco.rst
   * - r16
     - e0954e2
     - clean-checkout ``make signoff`` of three revisions, release runs of 1.2
     - +0.735 / +0.734 / +0.537 (base / ECO / metal-only, func, slow)
     - 0
     - +0.068 / +0.068 / +0.068 (fast)
     - 0
     - 0
     - 760,419 / 763,019 / 760,419; power 36.79 / 36.85 / 36.88 mW
     - r16-release-1.2.rst
   * - r17
     - 3ccb2d8
     - electromigration of grid and wires on the layouts of 1.2
     - worst ratio 0.98 (clock trunk RMS), grid 0.86
     - -
     - -
     - -
     - -
     - layouts of r14 and r15
     - r17-electromigration.rst
   * - r18
     - bca2c70 to ae856bd
     - crosstalk bounds; repair of the routed base; fixes tried on both
     - bound -2.824 before, +0.320 after (base, func, slow)
     - -47.1 before, 0 after
     - bound -0.157 before, +0.074 after (base)
     - 0
     - 0
     - 767,941 after (597 cells added)
     - r18-crosstalk.rst
   * - r19
     - 951364c
     - per-corner timing models, correlated with the signed-off timing
     - worst arc 9.6 ps optimistic of 10.5 ps; reset setup arcs listed
     - -
     - -
     - -
     - -
     - layouts of r14 and r15
     - r19-model-correlation.rst
   * - r20
     - ae856bd (layouts), 00f406e (clean checkout)
     - whole sign-off recorded on the repaired base, three revisions; clean-checkout ``make signoff``
     - +0.852 / +0.820 / +0.529 (base / ECO / metal-only, func, slow)
     - 0
     - +0.095 / +0.096 / +0.096 (fast)
     - 0
     - 0
     - 767,941 / 770,697 / 767,941; power 36.84 / 36.89 / 36.93 mW
     - r20-crosstalk-repair-signoff.rst
   * - r21
     - fdb1157 to f39fa01
     - clock tree's upper levels by rule; tree stage on two placements
     - +0.467 at the tree stage on release 1.2's placement
     - 0
     - +0.100 (fast, tree stage)
     - 0 (global route, new reserve)
     - 0
     - clock power estimate 7.89 / 7.54 mW, 0.35 mW apart
     - r21-clock-tree-rule.rst
   * - r22
     - d790b07 to 10c1904
     - guard banks for the metal-only revision: control and three banks on one placement
     - metal-only crosstalk setup bound -1.165 / -0.746 (banks 1 and 2, func, slow); control and bank 3 not built
     - -
     - hold bound +0.117 / +0.148
     - 11 tracks (bank 3, over the limit of 10)
     - 0
     - banks 8,972 / 8,842 um2 of a 9,000 um2 reserve
     - r22-guard-bank.rst
   * - r23
     - f39fa01 (trial), 24f8d83 (release flow, clean checkout), 9fe9cd4 (release runs)
     - clean-checkout ``make signoff`` of three revisions with ``--record``; release runs of 1.3
     - +0.852 / +0.820 / +0.640 (base / ECO / metal-only, func, slow); metal-only crosstalk setup bound -2.223
     - 0
     - +0.095 / +0.096 / +0.096 (fast)
     - 0
     - 0
     - 767,941 / 770,697 / 767,941; power 36.84 / 36.89 / 36.93 mW
     - r23-release-1.3.rst
   * - r24
     - 88f4317 (SDC), 0dd1402 (models), 21b0a5e (scan), on a ``make signoff`` build of d97436b
     - views of three revisions: delivered SDC per mode and corner, reset arcs and leakage in the models, scan chain DEF
     - SDC within 0.287 ps of the sign-off's; reset setup arcs 1.92 ns optimistic before, 0.04 to 0.38 ns pessimistic after (slow)
     - -
     - -
     - -
     - -
     - leakage 48.31 / 10.48 / 23.25 uW (base, slow / typ / fast); 8 chains, 6,513 / 6,514 / 6,514 flops
     - r24-views.rst
   * - r25
     - d7b15ce, 9183cf6 (checks), fa1586a, f3fba41 (via stage), on a ``make signoff`` build of d97436b
     - Metal1 in the mask rule; EM report with clock vias and wires apart; two-cut clock vias after each revision's last routing
     - +0.852 / +0.830 / +0.714 (base / ECO / metal-only, func, slow)
     - 0
     - +0.095 / +0.096 / +0.092 (fast)
     - 0
     - 0
     - worst clock via 0.76 of its RMS bound (0.98 before), worst clock wire 0.39; power 36.84 / 36.89 / 36.94 mW
     - r25-clock-vias.rst
   * - r26
     - 8343d18 (stopped), 29ab305 (clean checkout), 6d10213 (bad-input match)
     - clean-checkout ``make signoff`` of three revisions with ``--record``; release runs of 1.4
     - +0.852 / +0.830 / +0.714 (base / ECO / metal-only, func, slow); metal-only crosstalk setup bound -1.829
     - 0
     - +0.095 / +0.096 / +0.092 (fast)
     - 0
     - 0
     - 767,941 / 770,724 / 767,941; power 36.84 / 36.89 / 36.94 mW; worst clock via 0.76
     - r26-release-1.4.rst
   * - r27
     - 8bbae84 (first trial), 2f928c0 (final floorplan), 0fde99e (check)
     - compact derivative: floorplan trials T1 to T17 toward global route, T14 through detailed route
     - +0.58 after detailed placement, +0.073 at the tree stage, +0.531 routed (T14, func, slow)
     - 0
     - +0.099 at the tree stage, +0.047 routed (T14, fast)
     - 0 before and after hold repair (T14); 1 to 9 tracks in the earlier trials that routed, 65 with T6's corridor reserve
     - 0 (router's check)
     - 757,360 std cells routed, 65.31% (1,268 spares); power estimate 37.94 mW at the tree stage
     - r27-compact-floorplan.rst
   * - r28
     - 2e75659 (first sign-off), f60d691 (reset bypass), c70eff6 (recorded run)
     - compact derivative: GDS, views, own checks and sign-off (SIGNOFF FAIL, four misses listed in signoff/pending)
     - +0.539 (func), +0.305 (shift, recovery from the reset pin); crosstalk setup bound -1.772
     - 0
     - +0.089 (fast); crosstalk hold bound -0.437 (slow)
     - 0
     - 0 (sign-off DRC)
     - 760,364 std cells, 65.49% routed; power 37.078 mW against 37.0
     - r28-compact-closure.rst
   * - r29
     - 9d2fb6e (clean checkout, flow of record)
     - release 1.5: make signoff of four configurations from an empty build folder, 111 minutes; release runs of the three revisions
     - +0.852 / +0.830 / +0.714 (revisions, func, slow); +0.305 (derivative)
     - 0
     - +0.095 / +0.096 / +0.092 (fast); +0.089 (derivative)
     - 0
     - 0
     - three revisions' DEFs byte for byte those of release 1.4; derivative 37.078 mW, open and listed
     - r29-release-1.5.rst
   * - r30
     - 77dcb9c
     - release 1.6: the function changes laid out again (base, both ECOs, derivative to GDS and views); sign-off runs of the three revisions
     - +1.003 / +1.005 / +0.409 (revisions, func, slow)
     - 0
     - +0.102 / +0.104 / +0.102 (fast)
     - up to 5 tracks left to the detailed router (base), 40 (ECOs)
     - 0
     - base 749,157 um2 cells placed; power 35.83 / 35.89 / 35.91 mW
     - r30-release-1.6.rst
   * - r31
     - de97a8a (clean checkout) and trials on copies
     - release 1.6's flow built again from an empty folder: all three final DEFs byte for byte those of r30; crosstalk repair trials (spacing, hold first, a fourth round)
     - +1.003 / +1.005 / +0.409 (revisions, func, slow)
     - 0
     - +0.102 / +0.104 / +0.102 (fast)
     - up to 5 (base), 40 (ECOs)
     - 0
     - crosstalk base -0.732, placement ECO -0.755, metal-only -2.057 ns; ECO models and SDC pass
     - r31-clean-rebuild-and-spacing.rst
   * - r32
     - 44fbc02 from an empty folder, then cfaa817 in the same folder
     - release 1.6: make signoff of four configurations; the three revisions signed off by the command, stopped at the crosstalk analysis's bad input, rest of the recipe after its fix
     - +1.025 / +1.025 / +0.295 (revisions, func, slow); +0.340 (derivative)
     - 0
     - +0.099 / +0.100 / +0.098 (fast); +0.086 (derivative)
     - up to 36 (base rounds), 212 (metal-only rounds), each routed with 0 violations
     - 0
     - crosstalk base +0.187, placement ECO -0.071, metal-only -2.110 ns; power 35.90 / 35.96 / 36.01 / 37.26 mW
     - r32-release-1.6-clean.rst
   * - r33
     - trials on copies of r32's derivative; 71c4a83 from an empty folder
     - the derivative's power and crosstalk: tree skew limit and leaf steps, spacing in its rounds, reset bypass on the bounds; make signoff of four configurations in one go, 6,420 s
     - +1.025 / +1.025 / +0.295 (revisions, func, slow); +0.536 (derivative)
     - 0
     - +0.099 / +0.100 / +0.098 (fast); +0.087 (derivative)
     - up to 75 (derivative rounds), each routed with 0 violations
     - 0
     - revisions' DEFs byte for byte r32's; derivative SIGNOFF PASS, 35.714 mW, crosstalk -0.892 ns, EM 1.19 (open)
     - r33-derivative-power-crosstalk.rst
