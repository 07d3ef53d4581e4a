r11: clean-checkout sign-off of both revisions and release 1.0
==============================================================

Commit d952fb9 holds the ECO revision's row in runs/signoff.csv, which r10
lacked. It was cloned into an empty folder and built with ``make signoff
THREADS=8``, with no build folder and nothing copied in, as in r10. The
same commit was then taken as release 1.0, and ``signoff run --release``
ran on both configurations in the project's own tree, one after the other.

Clean-checkout run
------------------

::

    SIGNOFF PASS mandevilla_lqm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mandevilla_lqm-eco: 31 passed; not applicable: lock, rebuilt, levels

The finished DEFs of both revisions came out byte for byte equal to those
of r10 (SHA-256 f8fc03b9... for the base, 6c58c455... for the ECO
revision), and ``record`` held 18 of 18 base figures and 19 of 19 ECO
figures within their bands. The own checks passed on the way, as in r10.
The whole ``make signoff`` took 29 min 12 s (peak memory 5.5 GB), with the
mutant proof and the ECO revision's full DRC deck running beside it: the
base and ECO builds about 3 min 40 s, the base sign-off 12 min 20 s and the
ECO sign-off 13 min 5 s.

The base's RTL comparison left 337 points of 20,695 to random cycles here,
where r10 left 176 on the same netlist, so the undecided set changes from
run to run. The ECO revision's left 338 of 20,698 in both runs.

Release runs
------------

Both ran in the project's tree at commit d952fb9, on the build of r10 (the
same layouts). While they ran, only run records and the README were edited,
and runs/signoff.csv stayed as committed::

    signoff run signoff/mandevilla_lqm.toml --release --out build/signoff/release-base
    SIGNOFF PASS mandevilla_lqm: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/mandevilla_lqm_eco.toml --release --out build/signoff/release-eco
    SIGNOFF PASS mandevilla_lqm-eco: 32 passed; not applicable: rebuilt, levels

Here ``lock`` is compared and passes (2 of 2 items), and ``record`` holds
18 of 18 and 19 of 19 figures. Both reports mark the run as a release. The
release runs leave out the kit's extra DRC rules, as the command does for a
release of over 10,000 cells; those rules ran on each revision's GDS on
their own (r07 and r09), with no marker. Density was not checked.

What was not run
----------------

- The density rules of the DRC deck.
- The mutant 107 proof, tried again with a 3,600 s budget beside these
  runs, ended inconclusive at 2,574 s, so ``make mutant-proofs`` still fails
  (r08).
