r08: unit proofs for the two surviving mutants
==============================================

The mutant check of the sign-off run leaves two survivors in its default
draw. A first attempt proved neither against the whole block from a reset,
because the equivalence tool found no relation between the registers of the
whole block within its budget, not even for the unchanged RTL. We now prove
each mutant on the smallest set of units that holds the reason why it can't
be seen. Mutant 7 is proved. Mutant 107 is not.

The mutants
-----------

- **Mutant 7** (``u_bridge.held_load``) drops the synchronized acknowledge
  from the load enable of the held request. The held address, write flag and
  data then also load on IDLE edges where the request pin is high and a stale
  acknowledge is still seen. tests/mutants/m7_held_load.patch holds the change.
- **Mutant 107** (``u_profile.winner_power``) inverts ``pass_good`` in the
  enable of ``winner_power``, so the register loads ``pass_power`` at every
  profile clock edge except the pass's own.
  tests/mutants/m107_winner_power.patch holds the change.

How it was run
--------------

Each mutant has a harness in tests/mutants that instantiates the units as
rtl/mandevilla_lqm.sv does:

- ``bridge_harness`` holds ``lqm_cfg_bridge`` with the three reset
  synchronizers and the ``rst_both_n`` OR of the top. Both resets and every
  other bridge input are free, and every bridge output is a harness output.
- ``profile_harness`` holds ``lqm_ingress``, ``lqm_corr`` and ``lqm_profile``
  at LANES 5 with the core reset synchronizer. The ingress is there for its
  strobe spacing (accepted strobes at least four edges apart), which the pass
  timing rests on. The register bus, the DFE ports, the reference heads and
  ``ref_full`` are free. The outputs are the profile's read port and
  ``gain_load`` and ``gain_next``.

``tools/mutant_proof.sh`` applies the patch to a copy of rtl/, synthesizes
the harness of the unchanged RTL once, and proves that netlist against the
unchanged RTL and against the mutated RTL. Both proofs start from every reset
input held low for 4 ticks, after which the resets are free again, so each
reset alone in mid-traffic is covered. ``scan_en`` and ``scan_mode`` are held
at 0. With both proofs complete the mutated harness has the outputs of the
unchanged one for every input sequence after a reset. ``make mutant-proofs``
(tools/mutants.mk) runs every patch in tests/mutants with 4 threads and a
1,200 s budget a job, and fails when either job of any patch ends without a
proof. Work folders are under build/mutproof.

Clock ratio in the bridge harness
---------------------------------

Both bridge clocks are gated from one free clock, so every order of their
edges can occur, coincident edges included. A clk_cfg edge is let through only
after ``MIN_CORE_EDGES`` clk_core edges since the previous one. The harness
sets it to 2, because at 7.272 ns and 20 ns every clk_cfg period holds at least
two clk_core edges. Nothing else about the clocks is assumed, and clk_cfg may
stop for any time.

Without this assumption the mutant can be seen. With the two clocks as free
inputs the tool found a difference at ``bus_addr`` in frame 37, and we replayed
the trace in a simulation of both RTL versions, which showed the same
difference:

#. A clk_cfg reset ends a request A in WAIT while the core still sees it, and
   the core launches and acknowledges A.
#. clk_core then stalls for several clk_cfg cycles, so ``core_ack`` stays high.
   Request B enters WAIT, sees the stale acknowledge and is answered with A's
   data before the core has run it.
#. Request C arrives in IDLE while the acknowledge is still seen. The mutant
   loads C into the held registers, and the unchanged bridge keeps B.
#. The core then launches, because its request synchronizer still holds B's
   request. It puts C's address on the bus in the mutant and B's in the
   unchanged bridge.

That sequence needs clk_core to run slower than clk_cfg, so it can't occur at
the specified clocks. Note that step 2 is a fault of the unchanged bridge under
the same clocking.

Results
-------

.. list-table::
   :header-rows: 1

   * - Job
     - Unchanged RTL against netlist
     - Mutated RTL against netlist
   * - Mutant 7, ``MIN_CORE_EDGES`` 2 (``make mutant-proofs``)
     - proved, under 1 s
     - **proved**, 46 s (72 s in an earlier run)
   * - Mutant 7, ``MIN_CORE_EDGES`` 1 (by hand)
     - proved
     - difference at ``bus_addr`` in frame 47, not analysed
   * - Mutant 7, ``MIN_CORE_EDGES`` 0 (by hand)
     - proved
     - difference at ``bus_addr`` in frame 42
   * - Mutant 7, two free clock inputs (by hand, earlier harness)
     - proved
     - difference at ``bus_addr`` in frame 37, replayed in simulation
   * - Mutant 107 (``make mutant-proofs``)
     - proved, 20 s
     - **no answer** after 1,131 s, budget used up (1,129 s and 1,124 s in
       other runs)
   * - Mutant 107, 3,600 s budget (by hand, during r11)
     - proved
     - **no answer** after 2,574 s, the search's share of the budget used up
   * - Bad input, loads in WAIT (``make mutant-proofs-bad``)
     - proved
     - difference at ``bus_we`` in frame 39, in 5 s

tools/mutant_proofs.txt keeps the tool's result lines of these runs.

For mutant 107 the tool found no relation between the registers of the mutated
harness and the netlist. It reported the 27 data inputs of ``winner_power``,
whose load differs by design, as differing points, and left 68 further points
undecided, the profile SRAM addresses among them. It also noted that the reset
leaves registers unset (the correlator's delay line, squares and ``power_sum``
have no reset). A rerun by hand that lets those registers be chosen after the
reset, which is a weaker claim, also ended without an answer after 1,133 s.
The proof needs an invariant that ties the profile's ``sequence_count`` to the
correlator's ``result_step`` and bounds the next pass end by the pass length
and the strobe spacing, and the tool did not find one. Three times the budget
on a faster machine ended the same way, so more time alone is not expected
to settle it.

Mutant 107 on the profile alone
-------------------------------

Both runs of mutant 107 above put the ingress and the correlator in front of
the profile, so the tool had to find the pass timing inside the correlator's
own sequence. A third harness, ``profile_pass_harness``, leaves them out. It
holds ``lqm_profile`` with the core reset synchronizer and drives the three
pass inputs from a small model of the correlator's result sequence. The
register bus, ``sweep_start``, the dump port and ``dump_busy`` are free, and
the profile SRAMs are boxes compared at their pins, as before.

The model assumes only what the specification states about these inputs:

- A good pass decision loads ``pass_power`` and ``pass_final``, and nothing
  else changes them (*Mandevilla-LQM specification*, Forward power and pass
  validity).
- ``pass_good`` is high after E = a(m)+12, four edges after the decision at
  a(m)+8 (Result sequence).
- Two good decisions are at least 256 edges apart, because accepted strobes
  are at least four edges apart (Decimated strobes) and a pass holds at least
  64 samples (Delay line and shadow line). A counter in the harness holds a
  decision back until ``DECISION_SPACING`` edges (256) have passed since the
  one before.
- The first decision after a reset may come at any edge. The correlator
  never does that, so the claim covers more than the top does.

Under these rules ``pass_power`` holds from E-4 until the next decision at
E+252 or later, and the profile reads ``winner_power`` only from E+40 to
E+80. The mutant is then hidden by the profile unit alone, which is what the
job has to prove.

.. list-table::
   :header-rows: 1

   * - Job (1,800 s budget a job)
     - Unchanged RTL against netlist
     - Mutated RTL against netlist
   * - Mutant 107, ``DECISION_SPACING`` 256
       (``make mutant-proof-profile-alone``, by hand)
     - proved, under 3 s
     - **no answer** after 1,189 s, the search's share of the budget used up
       (1,213 s in an earlier run of the same job, and 1,191 s with a first
       version of the harness)
   * - Bad input, ``winner_power`` never loads
       (``make mutant-proof-profile-alone-bad``, by hand)
     - proved, 2 s
     - difference at ``rd_data[11]`` in frame 182, in 5 s (``rd_data[0]``
       and ``rd_data[10]``, also in frame 182, in earlier runs)
   * - Mutant 107, ``DECISION_SPACING`` 82 (by hand, on a copy of the harness)
     - proved, 3 s
     - difference at ``rd_data[0]`` in frame 184, in 6 s

The harness is not vacuous. The unchanged RTL is proved against its netlist,
and a ``winner_power`` that never loads is refuted, so passes with a non-zero
power reach the read port. The bad target itself was seen to fail when given
the mutant 7 patch, which this harness cannot show (exit 0). The run at 82
edges shows that the spacing is what hides the mutant. A decision 82 edges
after the one before changes ``pass_power`` at E+78, the mutant takes the new
value at E+79, and the peak update at E+80 stores it. From 83 edges on the
reads end before the change. That bound comes from reading the RTL, and no job
was run at 83.

Two other bad inputs that come to mind are not visible under these rules, by
the same reading, so they could not serve. A ``winner_power`` that loads at
every profile edge holds the unchanged value whenever it is read, and a
changed reset value is overwritten at the first ``pass_good`` before any
read. We did not run them.

The job again ended without a proof, and the tool again reported no relation
between the registers. The relation that it needs ties ``sequence_count`` to
the harness's decision counter, and the ``winner_power`` of each version to
``pass_power`` while the count runs. We also tried, by hand on a copy of the
job, to give the tool this relation as invariant hints. It read them but
showed none of them, and on a two-counter example with a clock gate it did
not show a true inductive invariant either. Its reference on hints is not
installed on the machine, so we stopped there, and none of that work is kept.
``make mutant-proofs`` therefore keeps the harness over the ingress,
correlator and profile for mutant 107, and the two targets above are run by
hand.

What is proved and what is not
------------------------------

- Mutant 7 is equal to the unchanged RTL at the bridge's ports, for every
  environment of the bridge, from a reset of both domains, with either reset
  free afterwards, in the functional mode, and with at least two clk_core edges
  in every clk_cfg period. This covers the bridge in the top. It says nothing
  about glitches on clocks and resets, which the job does not look for.
- Mutant 107 stays a survivor. Neither harness gave a proof within its
  budget. The argument that ``pass_power`` changes only at a later pass end,
  after the last read of ``winner_power`` at E+80, still rests on reading.
  The profile-alone runs add two checked facts: the mutant can be seen when
  decisions may come 82 edges apart, and that harness shows a
  ``winner_power`` that never loads.
- ``make mutant-proofs`` fails today, on mutant 107 alone, and so does
  ``make mutant-proof-profile-alone``.
- The bridge fault of step 2 above was not pursued, since it needs clocks
  outside the specification.
