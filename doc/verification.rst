Mandevilla-LQM verification notes
=================================

The block is verified against a cycle-exact reference model (``model/``),
which was written from the specification before the RTL. A self-checking
testbench (``tb/tb_top.sv``), written from the specification and not from the
RTL, replays vectors that the model generates and compares ``dfe_atten``,
``cfg_ack`` and ``cfg_rdata`` at every falling edge of their clocks. The
register reads in the vectors return every result register.

Testbench
---------

Each run is a scenario script in ``tests/gen`` that drives the model through
a four-phase register master of its own and writes two vector files into
``tests/cases`` (``make cases`` rebuilds them). The scripts also check the
model's answers against the specification's formulas, computed apart, and
the cases written for a fault also check the figure that the fault spoiled
against its physical value (a path's gain, a burst's noise). The bench has
twelve runs, each with a watchdog, which is as many as the sign-off's bench
check takes.

A scenario that covers more than one subject runs its parts one after the
other on the same traffic, each part from the state that the one before
leaves. The cases for FN-1 to FN-3 are such parts, kept in
``tests/gen/loop_gain.py``, ``peak_hold.py`` and ``ssb_noise.py`` and called
by the run whose subject they share (see Fault cases).

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - four passes of 2,048 samples at full tap rate, decimated strobes at 30.72 Msps, SSS bursts and register traffic; prints ``FIGURE pass_cycles`` and ``FIGURE guard_latency_cycles``
   * - ``sweep``
     - the whole window in 39 passes of 64 samples, twice, so the ceiling moves; profile reads that meet dumps; one-hot breakpoint tables
   * - ``guard``
     - the guard at full rate through every threshold crossing, hysteresis, both clamps and the attack and decay settings; latency probes
   * - ``ssb``
     - bursts over several cell IDs and smoothing shifts, a cut burst, a first RE in mid-burst, a burst one cycle after the last (DR-6); then 40 bursts at each of 21, 18 and 26 dB of SINR, where the noise must read 126/128 of the RE noise and the SINR lie within 0.3 dB of the bursts' wherever the register can hold it, and a clean burst at which the quotient clamps (FN-3)
   * - ``regs``
     - every register from reset, reserved bits, unmapped addresses, W1C and WC rules
   * - ``ingress``
     - strobe gaps of 1 to 4 cycles, shifts 0 to 15, saturation, a full-scale pass
   * - ``reset_core``
     - core reset alone in mid-traffic, swept across a register acknowledge, with an access in the first cycle after it (DR-5)
   * - ``reset_cfg``
     - clk_cfg reset alone, in the cycle the core takes a request and during a profile read that waits for a dump (DR-5, SR-3)
   * - ``dr1_power``
     - forward power steps of 10 and 20 dB between passes, and an exact tie across passes (DR-1); then three one-pass sweeps over a feedback path of gain 0.5, with the downlink resuming 16 samples before the end of the pass's reference samples, pausing 27 samples after their start, and a 64-sample pass with ``PMIN`` at a third of its steady power, where the estimate must read 0x0080 and the floor 16 (FN-1)
   * - ``dr2_idle``
     - echo, idle and echo sweeps, a repeated pass, a peak below ``CMIN`` and ``PMIN`` writes between a decision and the next shift (DR-2, SR-1, SR-2)
   * - ``dr3_fill``
     - the 744 to 767 window enabled in the first cycle after reset and after a mid-traffic core reset (DR-3)
   * - ``dr4_stop``
     - stops with a dump queued, right after a sweep's closing sample, at the control edge of the closing sample and between a pass's last sample and its decision, and a re-enable during a dump (DR-4, SR-4); then five two-pass sweeps with the enable held at 1 and ``PEAK_LAG`` read back to back, with the other results between, where each result must keep the last complete sweep's value and change only at E+96 of a complete sweep (FN-2)

Results
-------

The sign-off's bench, coverage and mutant checks on the release RTL give
these figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench
     - all twelve runs pass, guard latency 6 cycles
   * - Workload
     - ``FIGURE pass_cycles 9169``, within the 9,200 cycles of the specification (Throughput)
   * - Coverage
     - 100% of lines (1,046 of 1,046) and 98.20% of branches (490 of 499)
   * - Mutants of the default draw, all modules
     - 28 of 30 caught, one more proved equivalent
   * - Mutants of the default draw, control logic
     - 18 of 20 caught

In the workload's ``CORR_STATUS`` polls the sweep starts at core cycle 3,462
and the pass index changes at 12,637, 21,812, 30,987 and 40,140. The
testbench turns this span into the pass figure by the rule of the
specification (Throughput).

Four mutants of the default draw survive, two over all modules and two in
control logic. We looked for a legal stimulus for each and found none.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no legal stimulus shows it
   * - 6 (all modules)
     - ``~ack_seen`` stuck at 1 in the logic of ``u_bridge.held_load`` (``rtl/lqm_cfg_bridge.sv``, line 106), so the load ignores the synchronized acknowledge
     - The core acknowledge falls within three clk_core cycles of the request falling, and the first IDLE edge with a new request comes two clk_cfg cycles later. The load would also capture the same held values.
   * - 28 (all modules)
     - ``u_profile.sequence_count[5]`` stuck at 1 in the clock gate enable ``u_profile.work_enable`` (``rtl/lqm_profile.sv``, line 127)
     - The gate then opens on more edges, and every register behind it holds its value when its own load condition is off.
   * - 101 (control)
     - lane 3's ``multiply_phase[0]`` condition inverted for ``last_mask`` (``rtl/lqm_corr_lane.sv``, line 128)
     - The mask then loads at the other edges of the lane's gated reference clock, the last of which (a(n)+9) still takes the marks of sample n, so the capture mask that it feeds at a(n)+11 is the same.
   * - 105 (control)
     - ``u_corr.pass_good`` inverted as the condition in the logic of ``u_profile.winner_power`` (``rtl/lqm_profile.sv``, line 272), so ``winner_power`` loads on every cycle but the pass's
     - ``pass_power`` changes only at a good decision, at a(m)+8 of a pass's last sample m, and its value is used from E+40 to E+80, with E = a(m')+12 of the closing sample m' = m+T-1. The next decision comes ``PASS_LEN`` samples after the previous one, at least 4 x (64 - T + 1) + 8 edges after a(m') (188 at five lanes, 140 at eight), so after E+80.

- Mutant 6 is proved equal to the unchanged RTL at the bridge's ports
  (``make mutant-proofs``). The proof runs from a reset of both domains with
  the top's reset derivation, both resets free afterwards, and at least two
  clk_core edges in every clk_cfg period, which the specified clocks
  (7.272 ns and 20 ns) give. With slower core clocking the mutant can be
  seen.
- Mutant 105 is not proved. Its proof over the ingress, correlator and
  profile units gives no answer within 3,600 s, so ``make mutant-proofs``,
  which allows it 1,200 s, fails on it. The proof over the profile unit
  alone, with its pass inputs driven to the specified timing (good
  decisions at least 256 edges apart), ends without an answer after 1,189 s
  of its 1,800 s budget (``make mutant-proof-profile-alone``). That harness
  does show a ``winner_power`` that never loads, and it shows the mutant
  itself when decisions may come 82 edges apart. These proofs have not been
  run on the present pass timing.
- The reasons for mutants 28 and 101 come from reading the RTL, not from a
  proof.

The bridge proof without the clock-ratio assumption finds a trace that the
unchanged RTL follows too: after a clk_cfg reset, with clk_core stopped for
several clk_cfg cycles, a new request can be acknowledged with the previous
transfer's stale acknowledge before the core runs it. The specified clocks
exclude it, and the bench does not test it.

The noise sets of ``ssb`` end with one clean burst so that a fault in the
SSB divider's overflow flag shows. Above 24.08 dB the quotient needs more
than 16 bits, as in the 26 dB set (RSRP 62,905,576, noise 176,273). Without
the flag the restoring steps still end at all ones there, because a
remainder that reaches the divisor stays above it, unless it outgrows its
31 bits and wraps below the divisor. For RSRP near 63,000,000 only a few
noise values do that, and the clean burst gives such a pair (RSRP
62,995,969, noise 115,010). A copy of the RTL with the flag held at 0 reads
``SSB_SINR`` 0xFFFD for 0xFFFF there (core cycle 35,541) and fails ``ssb``,
and passes its other reads.

The mutant draws with seeds 1 and 2 have not been run on the present RTL.

Fault cases
-----------

The faults FN-1 to FN-3 are covered by cases written from the
specification, with every expected value from the model. Each set of cases
runs after the traffic of the run that shares its subject:

- ``dr1_power`` ends with the loop gain cases (``loop_gain.py``). The samples
  after the closing sample of its fourth sweep belong to them. They set
  ``IN_CTRL`` to 0x808, breakpoints of gain 64i and floor 8i, and their own
  ``PASS_LEN``, ``PMIN`` and ``WINDOW``, and clear the sweep and repeat
  counts. Each case starts at least its path lag plus 2T samples after the
  last sample that the sweep before it reads, so that its pass and its path
  read samples of its own, and each case draws its forward samples from a
  seed of its own, so its gain does not depend on where the host puts it.
- ``dr4_stop`` ends with the held sweeps (``peak_hold.py``), which start
  after sweep 6 has been stopped before its decision. ``PEAK_LAG`` then holds
  sweep 4's lag (23 at five lanes), and every read before the first held
  sweep completes must return it.
- ``ssb`` ends with the noise sets (``ssb_noise.py``), 400 cycles after its
  last boundary burst. They clear the enable and ``SSB_COUNT`` before each
  set, so that the set's first burst loads the averages.

Besides the model's answers against a direct computation from the
specification, each set of cases checks the figure that its fault spoiled
against the physical value:

- The loop gain cases need the peak at the path's lag, an estimate within 3%
  of 0x0080 and a floor of 16. An exact gain of 0.5 reads 0x007F or 0x0080,
  because the profile and the division both truncate, and the seeds are
  chosen to read 0x0080 in all three cases at five and at eight lanes.
- The held sweeps need every ``PEAK_LAG`` read after the first sweep's E+96
  to return the path's lag 36 (97 of 121 reads at five lanes), the host's
  value before it, and ``PEAK_LAG``, ``PEAK_MAG``, ``PEAK_POWER`` and
  ``LOOP_GAIN`` to change only at E+96 of the five complete sweeps, with E
  found from the accept edges of their closing samples.
- The noise sets need the noise within 5% of 126/128 of the RE noise power
  plus the signal that the formula keeps (A^2/16,520, and about A from the
  floor of CI >> 7, together about 11,800 at A = 8,000), RSRP within 2% of
  (127/128)^2 A^2, the SINR within 0.3 dB at 21 and 18 dB, and 0xFFFF at
  26 dB.

All three sets pass on the RTL. The reads that the model expects are:

.. list-table::
   :header-rows: 1

   * - Cases
     - Expected reads
   * - loop gain (``dr1_power``)
     - ``LOOP_GAIN`` 0x0080 and floor 16 in every case; ``PEAK_POWER`` 52,326, 117,688 and 218,694
   * - held sweeps (``dr4_stop``)
     - ``PEAK_LAG`` 23 up to the first E+96 (core cycle 22,899), then 36 on every read
   * - noise sets (``ssb``)
     - ``SSB_NOISE`` 507,853, 992,802 and 176,273; ``SSB_SINR`` 20.93 dB, 18.03 dB and 0xFFFF; 115,010 and 0xFFFF for the clean burst

The bench runs at five lanes only. ``model/test_faults.py``, which
``make model-test`` runs, builds ``dr1_power`` and ``dr4_stop`` on the model
at eight lanes and checks the loop gain cases and the held sweeps, with the
path of the held sweeps at lag 32 and at lag 12. These checks run on the
model alone, not on the RTL.

ECO revision
------------

The ECO revision runs the same bench on the patched RTL (``make eco-rtl``)
with vectors of its own. ``make cases-eco`` runs every scenario with the
model's step-of-two rule and writes ``eco_<scenario>`` beside the base
vectors, and leaves the base vectors unchanged. In the ECO vectors the
workload, ``reset_core`` and ``reset_cfg`` set ``step2_en`` with their guard
settings, so the sustained four-pass run at full tap rate steps by two as
well. ``regs`` expects bit 16 of ``GUARD_CTRL`` to be stored. The other
scenarios give the same vectors as in the base.

``eco_guard`` runs the base guard scenario and then the step-of-two cases
below, from core cycle 15,300. They are written from the rule in the
specification (Envelope guard and backoff, ECO revision). The scenario
recomputes every state update of that stretch from the rule, apart from the
model, and fails when they differ or when a case is not reached. Most cases
use attack 1 and decay 0, so that a zero tap sample clears the envelope and
the next sample sets it to its own magnitude, odd or even. The state then
climbs from the floor to 63. The first cases meet the envelope that the base
part's last ramp leaves (93179) while the mixed table is written. The table
gives the cycle of the state update for ``LANES`` = 5, and ``dfe_atten``
shows it three cycles later.

.. list-table::
   :header-rows: 1

   * - Case
     - Thresholds and envelope
     - Core cycle
   * - envelope equal to thr + (thr >> 1), step of one
     - 20000 and 30000 (even), 20001 and 30001 (odd)
     - 15754, 15921
   * - envelope one above the sum, step of two
     - 20000 and 30001 (even), 20001 and 30002 (odd)
     - 15919, 16086
   * - envelope one below the sum, step of one
     - 20002 and 30002 (even), 20001 and 30000 (odd)
     - 16088, 15758
   * - threshold 1, whose half is 0, step of two
     - 1 and 5
     - 16601
   * - full-scale envelope against sums of 131071 (two), 131073 (one) and 150000 (one)
     - 87381, 87382, 100000 and 131072
     - 17305, 17307, 17311
   * - step of two from 61 and from 62, both ending at 63
     - 19999, envelopes 93179 and 30000
     - 15664, 15809
   * - step of two into a group with another threshold
     - 20002 to 19999, envelope 93179
     - 15554
   * - step of two into the hysteresis band (hyst 1 and 3), and stepping down after it (hyst 0)
     - 10000 and 30000 groups, envelope 20000
     - 17867, 18149, 17963
   * - ``step2_en`` written 0 to 1 and 1 to 0 while the state climbs
     - 20000, envelope 40000
     - 18806, 18955
   * - floor rising under a step of two: to 24 from 0, to 26 from 24 (lands on it), to 29 from 26 and to 62 from 29
     - 20000, envelope 40000
     - 19401, 19884, 20368, 20851
   * - step of two at floor 62, ending at 63
     - 20000, envelope 40000
     - 20852
   * - core reset alone during a climb: ``GUARD_CTRL`` reads 0x162 in the first access after it, and the state steps by one until the bit is written again
     - 20000, envelope 32768
     - 21906
   * - clk_cfg reset alone during a climb: the state keeps stepping by two, and ``step2_en`` reads 1 in the first access after it
     - 20000, envelope 40000
     - 22096

Results on the ECO revision:

- With the ECO design description (``design_eco.json``) all twelve ECO runs
  pass on the patched RTL. The ECO workload gives the same ``CORR_STATUS``
  polls and guard latency as the base.
- The base RTL fails ``eco_guard``, ``eco_workload``, ``eco_reset_core`` and
  ``eco_regs``.
- The sign-off's coverage and mutant checks run with the ECO design
  description on the patched RTL in the sign-off of both ECO revisions (run
  r33, the same figures in each): lines 1,053 of 1,053 and branches 495 of
  504 (98.2%) covered; mutants 28 of 30 caught in the draw of all (one more
  proved equivalent) and 18 of 20 in the control draw. The survivors are the
  base's (numbers 6, 29, 101 and 105 of the ECO draw).

Seven hand faults of the ECO logic are kept in ``tests/faults`` as patches
on the patched copy. Each fails the ECO bench at the first mismatch below:

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing runs
     - First mismatch in ``eco_guard``
   * - ``eco_clamp_62`` (saturates only from 63)
     - ``eco_guard``
     - core cycle 8142, ``dfe_atten`` 30 for 63
   * - ``eco_compare_ge`` (>= for >)
     - ``eco_guard``
     - core cycle 15757, 2 for 1
   * - ``eco_group_of_up`` (threshold group of a step of one)
     - ``eco_guard``, ``eco_workload``, ``eco_reset_core``
     - core cycle 15558, 46 for 43
   * - ``eco_no_floor`` (step of two not raised to the floor)
     - ``eco_guard``
     - core cycle 19404, 2 for 24
   * - ``eco_no_plus_one`` (carry word without the +1)
     - ``eco_guard``
     - core cycle 15922, 1 for 2
   * - ``eco_quarter`` (thr >> 2 for thr >> 1)
     - ``eco_guard``, ``eco_workload``, ``eco_reset_core``
     - core cycle 7785, 24 for 23
   * - ``eco_reset_one`` (``step2_en`` resets to 1)
     - ``eco_guard``, ``eco_regs``, ``eco_reset_core``
     - ``GUARD_CTRL`` read at core cycle 21471, 0x10162 for 0x162

Equivalence
-----------

Each revision's final netlist is tied to its RTL by proofs without an
undecided point, and by the sign-off command's own comparison, which is
not complete. Both ECO revisions start from the same patched RTL and the
same ECO synthesis:

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - Placement ECO
     - Metal-only ECO
   * - RTL to synthesis
     - ``make equivalence``: the synthesized netlist against the RTL, with the
       synthesis stages as hints. Complete.
     - ``make eco-equivalence``: the ECO synthesis against the patched RTL,
       with its stages as hints. Complete: 39 outputs, 1,116 macro input
       pins and 1,365 compare points, no difference.
     - the same proof, for the same ECO synthesis
   * - Synthesis to patch
     - ``make equivalence-place``: the placed netlist (spares included)
       against the synthesized one, registers paired by name. Complete.
     - ``make eco-patch-equivalence``: the patched base netlist (spares left
       out) against the ECO synthesis, register by register. Complete.
     - ``make eco-metal-patch-equivalence``: the base netlist patched with
       the gates mapped onto spare types, against the ECO synthesis, register
       by register. Complete.
   * - Final netlist
     - sign-off ``equiv``: the final netlist against its synthesis. Complete.
     - sign-off ``equiv``: the final netlist against the ECO synthesis.
       Complete.
     - sign-off ``equiv``: the final netlist against the ECO synthesis.
       Complete.

In the metal-only revision the new register keeps the name of the spare
flop that it was (integration notes, Scan test). The patched netlist that
``make eco-metal-patch-equivalence`` reads names it ``u_backoff.step2_en``,
as the ECO synthesis does. The sign-off comparison of the final netlist,
which handles renamed registers, proves every register's next state against
the ECO synthesis with the spare name in place. The spare cells that the
revision does not join are tied and drive nothing, and none of them is a
compare point.

``make eco-equivalence-bad`` runs the ECO proof on the patched RTL with the
step of two wrapping at 62 (``eco_clamp_62``), which must be refuted: it is,
in about 3.5 minutes. The compare fault (``eco_compare_ge``) is not used as
the bad input, because the proof finds no relation between the registers
without a reset and gives no answer. These proofs run in ``make signoff``.

The sign-off command's ``rtl`` check compares the final netlist with the RTL
directly. It proves every output, clock, reset and macro input, and leaves a
few hundred register next-state points (lane and SSB products, and in some
runs a profile bank address) to 64 random runs of 20,000 cycles, in which no
difference is found. The number of such points can differ between runs on
byte-identical layouts, and its cause has not been looked into. The table
above, not this check, closes each revision's chain from the RTL to the
final netlist.

Structural simulations
----------------------

- The scan shift simulation (``tests/scan``) reads a chain description
  in DEF and loads every chain with patterns in which each flop's code, its
  chain and its position, sets one bit, so that any two flops of the design
  differ in some pattern. After each load every described flop must hold
  the bit of its place, and each ``scan_out`` must give the previous load's
  bits in order. The description must also follow the stitching report. It
  was seen to fail on a description with positions 400 and 401 of chain 0
  swapped, in the report comparison and in the simulation, and on a netlist
  with two chains crossed.
- The four-state simulation (``tests/four_state``) runs one short sweep from
  reset on the RTL and on the placed netlist and fails on any unknown control
  output. It was seen to fail on an unknown tap input and on a bind-in fault
  that lets a sweep start before the buffer is full and holds every decision
  good. The fault must hold the decision too, because with an early start
  alone the unknown forward power fails the decision and the next pass loads
  its sums afresh.
- Both run on each revision's final netlist, the one of its views, against
  the chain description delivered with it and its own chain report: the
  base (``make views-sim-checks``), the placement ECO after its crosstalk
  rounds (``make eco-sim-checks``) and the metal-only ECO
  (``make eco-metal-sim-checks``), with the patched RTL for the ECO
  revisions' RTL runs. CI runs them on the placed base netlist
  (``make sim-checks``), with a description traced from that netlist. The
  bad inputs run on each of them.
- The floorplan check follows every chain from ``scan_in`` to ``scan_out``
  and fails on a flop that is on no chain. The 72 spare flops of the base
  are known by their name (``spare_*``) and must have every input on a tie
  cell; they are counted apart. ``make check-floorplan-bad`` renames one
  spare flop in a copy of the placed DEF, and the check fails on it as a
  flop on no chain.
- The compact derivative's floorplan check (``make compact-check-floorplan``)
  takes its targets from the derivative's settings in the floorplan script:
  utilization within one point of its 60% setting, 50 um channels, bank
  fences of five rows, no cell in the rows that the script keeps free under
  each lowest bank, the guard density, the SSB region over the SSS pins, and
  an outline of 245 rows by 3,852 sites whose die area stays within the
  locked goal of 1,773,600 um2. Besides the renamed spare flop, it must
  refuse a copy of the placed DEF whose die is one site column wider
  (1,773,839 um2).

Not covered
-----------

- The RTL hides an unknown envelope from ``dfe_atten``, so the four-state run
  watches ``GUARD_ENV`` and ``GUARD_STATUS`` as well. The netlist run covers
  the case at the pins.
- ``scan_out`` is not compared by the bench, because the stitched netlist
  drives it from the chains. Every chain ends on a flop with a reset, so the
  four-state run checks it on the netlist as well.
- ``nid1`` values above 335 are not exercised.
- The ECO revision's bench runs on the patched RTL outside CI (see ECO
  revision).
