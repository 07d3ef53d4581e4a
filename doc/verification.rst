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
model's answers against the specification's formulas, computed apart. The
bench has twelve runs, each with a watchdog, and all of them take about 2 s
in the simulator.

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
     - bursts over several cell IDs and smoothing shifts, a cut burst, a first RE in mid-burst, a burst one cycle after the last (DR-6)
   * - ``regs``
     - every register from reset, reserved bits, unmapped addresses, W1C and WC rules
   * - ``ingress``
     - strobe gaps of 1 to 4 cycles, shifts 0 to 15, saturation, a full-scale pass
   * - ``reset_core``
     - core reset alone in mid-traffic, swept across a register acknowledge, with an access in the first cycle after it (DR-5)
   * - ``reset_cfg``
     - clk_cfg reset alone, in the cycle the core takes a request and during a profile read that waits for a dump (DR-5, SR-3)
   * - ``dr1_power``
     - forward power steps of 10 and 20 dB between passes, and an exact tie across passes (DR-1)
   * - ``dr2_idle``
     - echo, idle and echo sweeps, a repeated pass, a peak below ``CMIN`` and ``PMIN`` writes between a decision and the next shift (DR-2, SR-1, SR-2)
   * - ``dr3_fill``
     - the 744 to 767 window enabled in the first cycle after reset and after a mid-traffic core reset (DR-3)
   * - ``dr4_stop``
     - stops with a dump queued and right after a sweep's last sample, and a re-enable during a dump (DR-4, SR-4)

Results
-------

The figures below are from the mutant and coverage run on commit 971b1cd.

- All twelve runs pass on the RTL. The workload measures 9,170 cycles a pass
  and a guard latency of 6 cycles.
- Coverage: 100% of lines (1,012) and 97.96% of branches (481 of 491).
- Mutants with the default draw: 29 of 30 over all modules (one proved
  equivalent) and 19 of 20 in control logic.

Two mutants of the default draw survive, and five more of the draws with
seeds 1 and 2. We looked for a legal stimulus for each and found none. The
reasons below come from reading the RTL, not from a proof.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Why no legal stimulus shows it
   * - default
     - bridge ``held_load`` ignores the synchronized acknowledge
     - The core acknowledge falls within three clk_core cycles of the request falling, and the first IDLE edge with a new request comes two clk_cfg cycles later. The load would also capture the same held values.
   * - default
     - ``winner_power`` loads on every cycle but the pass's
     - ``pass_power`` changes only at a good decision, and the next one comes at least 256 edges later, after the value has been used (E+40 to E+80).
   * - seed 1
     - SSB divider overflow flag stuck at 0
     - The quotient differs only when RSRP is at least 2^23 while the noise is at most RSRP/256, which the SSS correlation bound excludes.
   * - seed 2
     - a profile SRAM read enable forced high during writes
     - Read data is used only in the cycle after a read, never on a write edge.
   * - seed 2
     - lost reset of two correlator control registers
     - Both are recomputed from reset-held inputs at every edge, and a reset lasts at least two edges.
   * - seed 2
     - the profile clock gate always open
     - Every register behind it holds its value whenever its enable is off.

Structural simulations
----------------------

- The scan shift simulation (``tests/scan``) shifts patterns through all
  eight chains of the stitched netlist and checks each chain's length
  against the stitching report. It was seen to fail on a length off by one
  and on a netlist with two chains crossed.
- The four-state simulation (``tests/four_state``) runs one short sweep from
  reset on the RTL and on the placed netlist and fails on any unknown control
  output. It was seen to fail on an unknown tap input and on a bind-in fault
  that lets a pass start before the buffer is full.

Not covered
-----------

- The RTL hides an unknown envelope from ``dfe_atten``, so the four-state run
  watches ``GUARD_ENV`` and ``GUARD_STATUS`` as well. The netlist run covers
  the case at the pins.
- ``scan_out`` is not compared by the bench, because the stitched netlist
  drives it from the chains. Every chain ends on a flop with a reset, so the
  four-state run checks it on the netlist as well.
- ``nid1`` values above 335 are not exercised.
- The ECO revision's bench runs on the patched RTL outside CI, and its guard
  scenario still lacks the step-of-two boundary cases (run r03).
