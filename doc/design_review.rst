Mandevilla-LQM design review
============================

The architecture plan was reviewed before design work by readers who had
only the requirements and the plan, each working concrete failing cases
through it. Eight later reviews followed:

- the specification (SR-1 to SR-5),
- the power recovery of release 1.1 (PR-1 to PR-3),
- the spare-cell fabric of release 1.2 (SPARE-1 to SPARE-5),
- the reliability analyses of release 1.3 (REL-1 to REL-5),
- the closure work on the clock tree and the guard bank (REL-6 to REL-10),
- the hand-off work of release 1.4 (REL-11 to REL-15),
- the compact derivative of release 1.5 (REL-16 to REL-19),
- the function changes of release 1.6 (FN-1 to FN-4).

Every finding below changed the plan, the specification or the flow, and
each is covered by a testbench run (``+test=NAME``), a make target or a flow
run recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Echo at lag 100 in pass 4 and 10 dB more forward power in pass 20. The noise lags of pass 20 have a larger raw \|c\| than the echo, so the wrong lag wins and the loop gain reads 12.5 dB low.
     - high
     - P is summed per pass at the delay-line head, and the peak is the largest \|c\|/P, compared by cross-multiplication.
     - ``dr1_power``
   * - DR-2
     - An idle donor cell makes every c and P zero. The divider forms 0/0 and the floor jumps for one or two sweeps.
     - high
     - A sweep is valid only when every pass had P >= ``PMIN``. An invalid sweep holds the estimate and the floor and counts a skip. P = 0 has a defined result.
     - ``dr2_idle``
   * - DR-3
     - The SRAMs are never reset and scan shift fills them with random data. A 744 to 767 window enabled right after reset multiplies stale words.
     - high
     - A fill counter, cleared by the core reset, holds off every sweep until 768 samples are written.
     - ``dr3_fill``, gate-level runs from random and all-ones starts
   * - DR-4
     - Clearing the enable mid-pass leaves the previous pass's results half drained, and they land in the next sweep. A run that stops after the last pass never drains it.
     - high
     - The dump drains within a fixed time after each pass, a stop discards only the pass in progress, and pass length and window are latched at sweep start.
     - ``dr4_stop``
   * - DR-5
     - The core acknowledges a read and a core reset follows. The acknowledge is already in the synchronizer, so ``cfg_ack`` rises with cleared data. The mirror case is a clk_cfg reset in the cycle the core takes the request.
     - medium
     - An acknowledged transfer completes with its data, a request not yet taken is done once after the reset, and the held request and read data have no reset.
     - ``reset_core``, ``reset_cfg``
   * - DR-6
     - A burst cut after 100 REs is completed by the next burst, or the unit waits forever for the missing REs.
     - medium
     - ``dfe_sss_first`` always starts a burst, a cut burst is counted and discarded, and a burst is dropped only while results are computed.
     - ``ssb``
   * - DR-7
     - The ECO's 18-bit adder and second compare put the guard loop at about -0.5 ns.
     - high
     - The floor is compared with each step candidate in parallel, the base loop keeps 2.2 ns of slack, and the ECO compare is written in carry-save form.
     - Placement run with the guard loop reported, and the ECO timing trial before netlist freeze
   * - DR-8
     - The outline was sized before scan and before LANES was chosen, so it runs at 59.6% instead of 52%.
     - high
     - LANES is set from the first synthesis count, and the outline counts every flop as a scan flop.
     - First synthesis record in ``runs/``, and the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - When the peak stays below ``CMIN`` the sweep would be invalid, so the floor is never released after the feedback path goes away.
     - high
     - Only the forward power decides validity. A valid sweep whose peak is below ``CMIN`` gives an estimate of 0, which releases the floor.
     - ``dr2_idle``
   * - SR-2
     - One idle pass (a gap in the downlink) makes the whole sweep invalid, so a lightly loaded cell rarely gets a new estimate.
     - medium
     - A pass with P < ``PMIN`` is repeated with the same lags, up to twice, with its results kept out and counted in ``CORR_REPEATS``.
     - ``dr2_idle``
   * - SR-3
     - After a clk_cfg reset, a profile read that was still waiting for a dump finishes and its acknowledge completes a new write.
     - high
     - The core abandons an access whose synchronized request falls before it finishes: the access completes without an acknowledge, and the clk_cfg side starts a request only once the old acknowledge is seen low.
     - ``reset_cfg``
   * - SR-4
     - A re-enable during a dump puts the stopped sweep's result into the new sweep's peak.
     - medium
     - A sweep starts only when no results are pending, and it clears the peak at its start.
     - ``dr4_stop``
   * - SR-5
     - With 64-sample passes, a serial multiplier per compare (4 x LANES compares a pass) does not finish before the next pass.
     - medium
     - The lags of one pass share P, so they are compared directly on \|c\|, and only the pass winner is cross-multiplied, once a pass.
     - ``sweep`` (64-sample passes back to back), ``workload``

Power recovery review
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The room check passed when any leaf of the ``GUARD_CTRL`` gated clock near the site had a spare sink (``clknet_leaf_2__00466_`` in r07), while the ECO hangs ``step2_en`` on the leaf of the register that the patch takes as its clock model (``clknet_leaf_0__00466_`` in r09). With leaves clustered up to the fanout limit, the check passes and the ECO's leaf reaches 9 sinks, which stops the ECO.
     - high
     - The leaf is named once: that of the first control register by name (``u_backoff.attack[0]``), the rule of eco/patch.py. The tree stage keeps a spare sink on it, and ``make eco-room`` checks that leaf and fails when the patch names another register.
     - ``make eco-room`` and ``make eco-room-bad`` in ``make signoff``, run r12
   * - PR-2
     - A tree sized for its loads can leave the ECO's leaf as a buf_1 or buf_2 for its own 2 or 3 sinks. The ECO may not resize a tree cell, and one more clock pin with up to 100 um of wire (about 18 fF) can take such a leaf past 150 ps of slew at the typical corner and move its arrival by tens of picoseconds.
     - medium
     - The tree stage puts a probe sink 100 um from the leaf's driver and sizes the driver until the probe's slew is at most 0.16 ns at the slow corner. ``make eco-room`` reports the leaf's slew and arrival shift with the probe at the typical corner against 150 ps and the tree's 0.1 ns skew target.
     - Tree stage and ``make eco-room``, run r12
   * - PR-3
     - The power goal binds both configurations, and a pending row names one. One row for the block's name would stay on after the base met the goal, and a row under which nothing fails is itself a failure, or it would hide an ECO revision that misses.
     - low
     - One row a configuration (``mandevilla_lqm:goals:power_mw`` and ``mandevilla_lqm-eco:goals:power_mw``), each removed in the commit where its revision meets the goal.
     - Whole sign-off of both configurations, run r12

Spare-cell fabric
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SPARE-1
     - The placement ECO's patch script pairs every base register with the ECO synthesis by name and stops on the spare flops ("base registers are missing from the new netlist"). Its dead-cell sweep sees every spare gate and tie cell driving nothing, and the layout stage's scan-enable search can take a tied spare flop's tie net as a scan enable.
     - high
     - The patch script reads the base without the instances named ``spare_*`` (``--ignore-prefix``), so neither the patch, its patched netlist nor ``make eco-patch-equivalence`` sees them. The layout stage skips spare flops in its scan-enable search, and fails if any spare cell changed.
     - Placement ECO round on the base with spares, run r14 (287 cells added, 0 moved, 2,083 spare cells unchanged)
   * - SPARE-2
     - The room check read the guard region at 47.1% and 54.5% with 400 more cells, against 55.0%. About thirty spares in the region add about 1.2 points, and the check fails.
     - high
     - The floorplan keeps 6,060 um2 for the guard bank, its ties and the leaf flops in the guard group's area before sizing the region at 46.5%, so the region grows east from 553 to 632 um, and the spare stage fails when the bank outgrows that reserve. ``make eco-room`` counts the spares in the density and sizes the ECO's cells by the other cells' average.
     - ``make eco-room``, run r14 (47.0% now, 53.6% with 400 more cells)
   * - SPARE-3
     - The floorplan cuts the rows in both SRAM corridors and blocks the channels between banks, so a spare placed there has no site and the legalizer moves it hundreds of microns.
     - medium
     - A cluster goes only to a grid point on a free row outside blockages and macro halos. In the columns, clusters go only into the bank fences, as members. Clusters in unit regions join the unit's group, which the legalizer otherwise keeps them out of (up to 263 um moves in a first trial). The stage fails when a spare moves more than 60 um.
     - Spare stage counts by region, largest move 15.3 um, and ``make check-floorplan`` (keep-outs), run r14
   * - SPARE-4
     - The patch mapped onto the spare types uses no buffers or delay cells, so a quarter more than the mapping gives none. The carry-save row raises the load on about 36 loop nets whose drivers the metal-only change may not resize, and hold fixes need delay cells.
     - medium
     - The guard bank holds 44 buffers (one for each such net and eight more) and 24 delay cells whatever the mapping uses, on top of a quarter more of each type than the mapping (checked by the metal-only stage).
     - Metal-only round, run r15 (spares used by type, guard loop slack)
   * - SPARE-5
     - The spares are placed before the tree exists, and the leaf is sized against a probe flop. A spare flop 60 um from the control registers on the far side lies about 112 um from a leaf driver placed 52 um the other way, and the metal-only stage would find no flop in reach only after a full build.
     - medium
     - Four spare flops go to the middle of the control registers. The tree stage and ``make eco-room`` fail unless two spare flops lie within 100 um of the ECO leaf's driver, and size or judge the leaf with the farthest of them on it in place of its tie.
     - Tree stage and ``make eco-room`` (distance, slew and arrival shift), run r14


The same review noted three smaller points, each handled in the flow. A
``dont_touch`` spare flop stops the tree builder, so the spare flops are held
by the fabric comparison after the tree and each repair instead. The hand
faults of the step-of-two logic are patches of the patched RTL, so one set
tests the RTL of both ECO revisions, and both configurations carry it. The
router also moves neighbouring nets and clock trunks in a metal-only change,
which the change allows, so the metal-only stage counts the nets whose wires
changed, touched and untouched apart (657 and 52, run r15).

Reliability review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - REL-1
     - The metal-only stage gives ``step2_en`` the free spare flop nearest to the ECO leaf's driver, and the metal-only configuration's frozen exception names that flop. A base fix that rebuilds the tree moves the driver, another flop is taken, and the frozen check fails on a sink it does not except.
     - high
     - The exception follows the flop that the stage takes, and the run record names the old and the new flop; no other key changes. The crosstalk repair of this release comes after routing and leaves the tree and the spares as they are, and the stage fails if any clock cell changes.
     - Metal-only round on the repaired base and its frozen check, run r20; ``make eco-metal-frozen`` and ``make eco-metal-frozen-bad``, and the move from ``spare_guard_leaf_0_3_sdfrbpq_1`` to ``spare_core_11_14_sdfrbpq_1`` on the base with the clock trunks, runs r22 and r23
   * - REL-2
     - The step-of-two logic exists only in the ECO revisions. A crosstalk or EM failure on it has no fix in the base, and a stronger driver or a delay cell is an added or resized cell, which the metal-only goal forbids and the placement ECO counts against its 400.
     - high
     - The placement ECO runs the base's crosstalk repair rounds in its own stage, its cells counted with the patch's. The metal-only revision may use metal alone (spacing rules, reroutes, other spares), and what that cannot fix is listed in signoff/pending with its figures and cause. The metal-only margin is stated as its setup WNS, not as the guard loop's slack.
     - ``make crosstalk`` and ``make em`` on both ECO revisions, runs r18 and r20
   * - REL-3
     - The views wrote every corner's model from one nominal extraction, and a flat reference on that same SPEF agrees with the models by construction, while the sign-off times slow with 1.12 and fast with 0.88 times the capacitance.
     - high
     - Each corner's model is written from that corner's extraction, done as the sign-off does it. The flat reference reads the parasitics that the sign-off extracted in its own run, and the comparison runs at the model tables' ends and at the constraints' drivers and loads.
     - ``make views-correlate`` on the three revisions, run r19
   * - REL-4
     - A buf_16 trunk of about 0.3 pF moves about 54 uA each way at 137.5 MHz, 3.8 times the Via1 limit read per cut area and 0.14 of it read per cut, and neither reading was applied. The workload leaves the scan nets almost quiet.
     - medium
     - Vias near each driver are judged with their cut counts from the routed DEF, per cut as the process specification gives the figure, and the per-area reading is reported. Every net takes the worse of functional mode and scan shift.
     - ``make em`` on the three revisions, run r17
   * - REL-5
     - Factors of 2 and 0 are no bound where the neighbour switches faster than the victim, and the extractor grounds couplings below its threshold, which a factor does not scale.
     - medium
     - Every coupling is kept (in this extraction the threshold grounded nothing), the timer's capacitance is checked net by net against the SPEF, slews are compared pair by pair with 3 and -1 where the neighbour may be sharper, and the analysis fails when a bound's WNS equals the nominal one on a path with coupling.
     - ``make crosstalk`` and ``make crosstalk-bad``, run r18

Closure review
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - REL-6
     - The metal-only revision had 0.07 mW below the 37.0 mW goal, and the tree's power had moved by 0.58 mW between placements, yet a pending row on the locked power goal makes the sign-off OPEN, so a power miss had no way to a release.
     - high
     - A bank counts only if every revision built on it is at most 37.0 mW, and the power goal is never listed. The tree rule was judged by the block's power estimate at the tree stage (36.49 mW against 37.57 mW for release 1.2's tree), and its levels below the taps are sized down within 0.18 ns of slew. Release 1.3 keeps release 1.2's tree and bank, and its revisions draw 36.84, 36.89 and 36.93 mW (base, placement ECO, metal-only ECO).
     - The power estimates of run r21, and the sign-off's power check of the three revisions, run r23
   * - REL-7
     - A rule that reads only the floorplan gives the same upper levels on any placement by construction, and it left out level 3 and the fence feeds, the levels that had moved.
     - high
     - The rule sets every level down to the taps and the fence feeds, and the proof compares the clock power of two placements. The masters are the same on both, but the clock power is 0.35 mW apart against 0.05 mW, a difference in the builder's trees under the zone taps; that target is not met, and the rule is not in release 1.3 (run r23).
     - ``make clock-rule`` (commits fdb1157 to f39fa01) on release 1.2's placement and on the placement with the 9,000 um2 reserve, run r21
   * - REL-8
     - The ECO synthesis picks drive strengths before the nets are routed, the metal-only stage took only a spare of the patch cell's own master, and its repair buffered with buf_2 only while the sign-off's timing failed, which at +0.529 ns it never did. A stronger bank would go unused.
     - high
     - A patch cell may take the stronger spare that ``spare_stronger`` pairs with its type, and nothing else. The stage repairs against the crosstalk bounds in three rounds of its own, with stronger spares and bank buffers on failing setup paths, and counts the patch nets on stronger drivers.
     - ``make eco-metal-si-check`` and the crosstalk report of the metal-only revision, runs r22 and r23
   * - REL-9
     - Stronger patch gates shorten fast paths and sharpen edges next to base nets, and the stage added delay cells only against the sign-off's hold.
     - medium
     - The same rounds add bank delay cells wherever the hold bound fails, at the fast corner first and in functional mode before shift, while the setup bound stays met.
     - ``make eco-metal-si-hold-bad``, runs r22 and r23
   * - REL-10
     - The bank filled 6,033 of its 6,060 um2 reserve, and the guard region's size re-places the core, so banks tried on reserves of their own could not be compared.
     - medium
     - For the trial the reserve was 9,000 um2, set once for the largest bank tried, and every bank was built on that one floorplan and placement. No bank met the bound, so release 1.3 keeps release 1.2's bank and its 6,060 um2 reserve.
     - The table of banks beside the control, run r22

Hand-off review
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - REL-11
     - The RMS bound of a via adds the heating of the wires it joins to the cut's own, so the worst trunk (``clknet_5_23__f__00448_``, 0.990 mA RMS against 1.011 mA on one Via1 cut) reads about 0.76 with two cuts and 0.63 with four, and a target of 0.60 could not be met by a clean stage.
     - high
     - The target for the worst clock via is 0.80. A wider wire at the driver or a larger array is allowed where two cuts leave a via above it, and a missed target is listed like a rule violation.
     - ``make em`` on the three revisions, vias and wires apart, runs r25 and r26
   * - REL-12
     - The views' models and SPEF use the kit's Liberty and their own extraction, and the sign-off an earlier Liberty copy about 0.8% apart at slow, so a session on the delivered files misses 1 ps on ``dfe_atten`` (2.356 ns) with a correct SDC. The helper also picks its reference register per corner, so one SDC cannot serve every corner.
     - high
     - One delivered SDC for each mode and corner, with the register that the helper picks at that corner, learnt on the layout extracted and timed as the sign-off does it. The check holds everything but the SDC equal (the sign-off run's netlist, Liberty and parasitics) and compares every port's setup and hold slack and every clock's period and uncertainty within 1 ps.
     - ``make views-sdc`` and ``make views-sdc-bad`` on the three revisions, and ``make views-paths-bad``
   * - REL-13
     - The placement ECO's stage clears and routes again every net whose pins changed, the ECO clock leaf among them, so a via stage on the base alone leaves that leaf single-cut. In the metal-only revision a two-cut via's Metal1 can reach past the flop's clock pin.
     - medium
     - The via stage runs in each revision after its last routing and before its finishing. In the metal-only revision it takes only vias whose Metal1 lies inside the pins and the base's own Metal1.
     - The via counts of the ECO clock leaf, ``make clock-vias-bad`` and ``make mask-diff``, runs r25 and r26
   * - REL-14
     - The correlation compares the models with the signed-off timing, so reset arcs copied from that timing would agree by construction, and the margin quoted for the chip (1.75 ns) was not the arcs' optimism (1.43 ns in run r19 at the constraints' drivers, 1.92 ns at the slowest clock transition).
     - medium
     - The views correct the writer's reset setup arcs by a rule of their own (the model's own maximum insertion of the capturing clock), which reads nothing of the sign-off run, and the correlation holds them to its ordinary tolerance. The slow model corrected with the fast model's insertion must fail it.
     - ``make views-correlate``, ``make views-correlate-bad`` and ``make views-model-bad``, run r24
   * - REL-15
     - Requirement 11 puts the ECO's new flop on a chain, and the metal-only stage joins the spare that becomes ``step2_en`` to chain 0. Notes that listed every spare flop as off the chains would contradict the chain description, and a shift check built on them would fail on a correct design.
     - medium
     - The description is traced from each revision's final netlist, so it shows ``spare_guard_leaf_0_3_sdfrbpq_1`` as the 565th flop of chain 0 in the metal-only revision, and the integration notes count 72 tied spare flops there against 73 in the base and the placement ECO.
     - ``make eco-metal-sim-checks`` (the shift simulation against the metal-only revision's description), run r24

Compact derivative review
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - REL-16
     - The SRAM columns with their corridors, channels and fences keep about 507 um of height and 1,193 um of width, so the 68 um of core height that the derivative loses falls on the south strip (about 165 um in the base, with the guard and SSB regions). The core shrinks by 13% but the logic area outside the columns by about 19%, so the base's regions would need about 75% density, and the base's floorplan script stops on the SSB region's width.
     - high
     - The bank arrangement and the unit regions are designed again for the outline from the same data flow (specification, Compact derivative), in trials to global route judged by region density, congestion, the tree's balance and the tree-stage power estimate.
     - The floorplan trial record, run r27 (T14 routes with no overflow and no rule violation); ``make compact-check-floorplan``, 24 items passing on the placed derivative and both bad inputs refused
   * - REL-17
     - The locked die goal (1,773,600 um2) lies 35 um2 above an unrounded 2:1 die, less than one site column, so a 2:1 grid rounded up (245 rows by 3,859 sites) gives 1,776,572 um2, and the patch's cells push an outline sized from the derivative's own netlist further over.
     - high
     - The floorplan script fixes the outline by rows and sites, 245 by 3,852 (die 1869.12 x 948.78 um, 1,773,384 um2), and the starting utilization is read from it (60.14%).
     - The die item of the derivative's floorplan check, which refuses a copy of the placed DEF one site column wider (1,773,839 um2, ``make check-floorplan-die-bad``); the sign-off's ``die_area_um2`` goal, which the derivative meets at 1,773,384 um2 (run r28)
   * - REL-18
     - The ``[power]`` feed points were the base's, in the common configuration that every configuration includes. 43 VDD and 10 VSS points lie off the derivative's TopMetal1 straps, so its IR check would fail, and rewriting them would move the released revisions' IR figures.
     - high
     - One ``[power]`` file for each outline: signoff/mandevilla_lqm.power.toml for the three revisions with the base's points unchanged, and signoff/mandevilla_lqm_compact.power.toml with 155 points of each supply on the derivative's own straps.
     - The derivative's ``ir`` check, 0.212% on VDD and 0.210% on VSS from its own 155 points of each supply (run r28); the three revisions' IR figures unchanged from release 1.4 (VDD 0.185%, VSS 0.208%), and again in run r29: VDD 0.185%, 0.185% and 0.185%, VSS 0.208% on each revision
   * - REL-19
     - With the derivative's misses listed in signoff/pending, release runs of ``signoff run --release`` on all four configurations can't pass, since a release run opens no pending item.
     - medium
     - In that case the release runs cover the three revisions only, the derivative's views are still made, and the README says that the derivative is not signed off.
     - The release runs of release 1.5 cover the base, the placement ECO and the metal-only ECO (run r29), and the README and the integration notes state that the derivative is not signed off, with its four open items listed in signoff/pending

The same review asked that the derivative's placed netlist be proved against
the patched RTL in CI (``make ci-compact``), and that each floorplan trial be
judged by its power estimate at the tree stage (run r27).

Function review of release 1.6
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FN-1
     - Lag k0+j of a pass correlated rs[n-k0-j] while P summed rs[n-k0], a window up to T-1 samples later, so every lag but k0 was divided by the power of other samples. A feedback path of gain 0.5 at lag 346, with the downlink resuming 35 samples before the end of lag 327's reference window, read LOOP_GAIN 0x003C (0.23) and released the floor; a pause near a pass's start read 1.79 for the same gain.
     - high
     - Lag k0+j now takes the samples N+j to m+j, so every lag of a pass correlates the same reference samples and P is each lag's own power (specification, Sweep and pass). The lanes' taps start and end their sums on marks that travel down the delay line with the samples, the pass closes T-1 samples after its last one, and the shadow line and the preload are gone.
     - ``+test=dr1_power`` (its loop-gain cases: the resume, the pause and a 64-sample pass with a third of the steady power as PMIN); run r30
   * - FN-2
     - PEAK_LAG, PEAK_MAG and PEAK_POWER were cleared at every sweep start and showed the running peak, so with the enable held at 1 the completed sweep's lag stood for about 20 cycles: 3 of 87 back-to-back reads returned the path's lag.
     - high
     - The three registers load with LOOP_GAIN at E+96 of a complete sweep and hold until the next one completes; the running peak is internal (specification, Peak and loop gain).
     - ``+test=dr4_stop`` (its held sweeps: five sweeps read back to back with the enable held)
   * - FN-3
     - The noise was (En >> 7) - rsrp, where rsrp holds (127/128)^2 of the signal power and En >> 7 holds 127/128, so about A^2/129 of the signal stayed in the noise: a 21 dB burst read SSB_NOISE twice the true noise and 17.9 dB, and no burst could read much above 21 dB.
     - high
     - The noise also takes out rsrp >> 7, which leaves about A^2/16,500 of the signal in the noise, and the SINR reads within 0.3 dB of the bursts' up to the register's 24 dB (specification, SSB measurement).
     - ``+test=ssb`` (its noise sets: bursts at 21, 18 and 26 dB and a clean burst)
   * - FN-4
     - Removing the shadow line changes what the plan's reference buffer and correlator hold: the second head read now serves only a pass's first sample, and the sweep's last pass needs T-1 samples after its last one.
     - medium
     - The shadow head is read for a pass's first sample only (specification, Reference buffer), and the sweep takes T-1 more samples to close its last pass, in place of the T samples of preload (specification, Throughput).
     - The bench's sweep, stop and dump runs on the new timing; the layout run r30
