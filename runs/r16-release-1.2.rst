r16: clean-checkout sign-off of three revisions and release 1.2
================================================================

Commit e0954e2 holds the spare fabric of r14, the metal-only revision of r15
and their records. It was cloned into an empty folder and built with
``make signoff THREADS=8``, with no build folder and nothing copied in. The
same commit was then taken as release 1.2, and ``signoff run --release``
ran on the three configurations in the project's own tree, one after the
other.

Clean-checkout run
------------------

::

    SIGNOFF PASS mandevilla_lqm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mandevilla_lqm-eco: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS mandevilla_lqm-eco-metal: 31 passed; not applicable: lock, rebuilt, levels

``lock`` is not applicable in a clone outside the project's tree. The
finished DEFs of the three revisions came out byte for byte equal to those
of r14 and r15 (SHA-256 f63405c6... for the base, 4dceb8f4... for the
placement ECO, 529d0a94... for the metal-only ECO), and ``record`` held
every figure within its band. The whole ``make signoff`` took 26 min 20 s.
The own checks passed on the way:

- tree stage skew table, finished-database clock check, floorplan check
  with the spare flops counted apart, and ``make check-floorplan-bad`` (a
  renamed spare flop caught);
- scan shift and four-state runs of the three revisions' netlists, each
  with its bad inputs caught;
- ``make equivalence``, ``make equivalence-place``, ``make eco-equivalence``,
  ``make eco-patch-equivalence`` and ``make eco-metal-patch-equivalence``
  (EQUIVALENT), and ``make eco-equivalence-bad`` (NOT-EQUIVALENT, as it
  must be);
- ``make eco-room`` (RESULT PASS) and ``make eco-room-bad``;
- the placement ECO (287 cells added, 0 moved) with ``make check-frozen``,
  and the metal-only ECO (385 spares joined, 0 cells changed) with
  ``make check-frozen-metal``, ``make eco-metal-bad`` (the stage stopped for
  want of spares) and ``make eco-metal-diff-bad`` (a moved spare caught);
- ``make mask-diff`` (8 layers, Via1 to Metal5, none below Metal1) and
  ``make mask-diff-bad`` (a moved cell caught);
- the hand-off views of the three revisions, each read back.

The RTL comparison left 174 points of 20,695 (base), 173 of 20,698
(placement ECO) and 171 of 20,653 (metal-only ECO) to random cycles. Power
was 36.79, 36.85 and 36.88 mW.

CI
--

``.ci/run`` on a fresh clone of e0954e2 with an empty ``HOME`` passed in
2 min 27 s: the model's self-test, the bench, coverage and mutant checks,
and the flow through the spare stage with the floorplan check, the placed
netlist's equivalence, the scan shift and four-state runs and the early
sign-off run.

Full DRC deck
-------------

The kit's full deck (``decks.extra_rules = true``, 862 rules) ran once on
each final layout with ``--only drc``, in a second checkout whose DEFs are
those of r14 and r15: 0 markers for the base (1,687 s), the placement ECO
(1,185 s) and the metal-only ECO (1,709 s). Density rules were not run.

Release runs
------------

All three ran in the project's tree at commit e0954e2, on the build of r14
and r15, whose DEFs are those of this run. While they ran, only run records,
the README and the tools notes were edited, and runs/signoff.csv stayed as
committed::

    signoff run signoff/mandevilla_lqm.toml --release --out build/signoff/release-base
    SIGNOFF PASS mandevilla_lqm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/mandevilla_lqm_eco.toml --release --out build/signoff/release-eco
    SIGNOFF PASS mandevilla_lqm-eco: 32 passed; not applicable: rebuilt, levels
    signoff run signoff/mandevilla_lqm_eco_metal.toml --release --out build/signoff/release-eco-metal
    SIGNOFF PASS mandevilla_lqm-eco-metal: 32 passed; not applicable: rebuilt, levels

The lock check compared the locked limits and testbench (0 of 2 locked
files missing or changed), and ``record`` held 18, 19 and 19 figures within
their bands. They took 429 s, 476 s and 487 s. The RTL comparison left 174,
173 and 171 points to random cycles, as in the clean checkout.

Bad inputs added after the release
----------------------------------

Three checks of this release had not been seen to fail. Commit
cd64bfc adds by-hand targets for them, run once in the project's tree
on the release's build, and two more checks were seen to fail in a scratch
build of the same commit:

- ``make spare-check-bad``: one spare inverter sized to inv_2, as a repair
  would. The fabric comparison stops: "2 spare cells changed after the
  resize, first: spare_guard_0_0_inv_1 now sg13g2_inv_2 ... lost
  dont_touch".
- ``make eco-room-spares-bad``: a copy of the routed database without its 73
  spare flops. The room check fails: "clock: 0 spare flops within 100 um of
  the ECO leaf's driver, 2 needed".
- ``make eco-metal-share-bad``: a copy of the metal-only patch with every
  nand2 listed twice. The stage stops before any edit: "the guard bank holds
  less than 1.25 times the patch's count of sg13g2_nand2_1".
- By hand, the tree stage on the stitched placement without spare flops
  stopped with "cts: 0 spare flops within 100.0 um of the ECO leaf driver
  clkbuf_leaf_0__00466_, 2 needed", and the spare stage with a reserve of
  5,000 um2 stopped with "the guard bank needs 6033 um2, over the
  floorplan's reserve of 5000.0 um2".

None of them changes a layout or a sign-off figure, and ``make signoff`` does
not run them.
