r13: clean-checkout sign-off of both revisions and release 1.1
==============================================================

Commit 4b6344c holds the sized clock tree of r12, the ECO revision's proof
against the patched RTL, the room check on the ECO's own leaf and the
records. It was cloned into an empty folder and built with ``make signoff
THREADS=8``, with no build folder and nothing copied in. The same commit was
then taken as release 1.1, and ``signoff run --release`` ran on both
configurations in the project's own tree, one after the other.

A first attempt failed
----------------------

The first clean checkout, of commit 754bfde, stopped before the ECO's layout:
the ECO's RTL copy was patched with the patch's JSON file instead of the RTL
patch. ``eco-room`` had been given the patch through a target variable named
``ECO_PATCH``, and make passes a target variable on to the target's
prerequisites, the ECO's RTL copy among them. The project's own tree had
that copy built already, so r12 did not show it. Commit 9971108 passes the
patch to the room check on its command line under another name, and a build
of the RTL copy from nothing in the project's tree then used the RTL patch
again. No layout changed.

Clean-checkout run
------------------

::

    SIGNOFF PASS mandevilla_lqm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mandevilla_lqm-eco: 31 passed; not applicable: lock, rebuilt, levels

``lock`` is not applicable in a clone outside the project's tree. The
finished DEFs of both revisions came out byte for byte equal to those of
r12 (SHA-256 025fa947... for the base, 41b860df... for the ECO revision),
and ``record`` held every figure within its band. The whole ``make
signoff`` took 27 min 3 s. The own checks passed on the way:

- tree stage skew table, finished-database clock check, floorplan check,
  scan shift and four-state runs of both revisions, each with its bad
  inputs caught;
- ``make equivalence`` and ``make equivalence-place`` (base), ``make
  eco-equivalence`` (EQUIVALENT, 6.7 s), ``make eco-patch-equivalence``
  (EQUIVALENT) and ``make eco-equivalence-bad`` (NOT-EQUIVALENT, as it must
  be);
- ``make eco-room`` (RESULT PASS, the ECO's leaf ``clknet_leaf_1__00466_``
  with 7 sinks) and ``make eco-room-bad`` (the wrong clock model refused);
- the ECO stage (276 cells added, 0 moved) and ``make check-frozen``.

The RTL comparison left 178 points of 20,695 (base) and 338 of 20,698 (ECO
revision) to random cycles, as in r12. Power was 36.50 mW and 36.55 mW.

Release runs
------------

Both ran in the project's tree at commit 4b6344c, on the build of r12,
whose DEFs are those of this run. While they ran, only run records and the
README were edited, and runs/signoff.csv stayed as committed::

    signoff run signoff/mandevilla_lqm.toml --release --out build/signoff/release-base
    SIGNOFF PASS mandevilla_lqm: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/mandevilla_lqm_eco.toml --release --out build/signoff/release-eco
    SIGNOFF PASS mandevilla_lqm-eco: 32 passed; not applicable: rebuilt, levels

Here ``lock`` is compared and passes (3 of 3 items for the base and 2 of 2
for the ECO revision; the locked files are the limits with the power goal
and the testbench), and ``record`` holds 18 of 18 and 19 of 19 figures.
Both reports mark the run as a release. The release runs leave out the
kit's extra DRC rules, as the command does for a release of
over 10,000 cells; those rules ran on each revision's final GDS on their
own in r12, with no marker. The base release run took 10 min 40 s and the
ECO release run 10 min 29 s.

CI (``.ci/run``) ran on a fresh clone of the release commit with an empty
HOME and passed in 3 min 47 s, beside the release runs.

What was not run
----------------

- The density rules of the DRC deck. The full deck's other rules ran on
  both final layouts in r12, with no marker.
- ``make mutant-proofs``, which still fails on mutant 107 (r08).
