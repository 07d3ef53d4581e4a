r29: release 1.5
================

Commit 9d2fb6e was built from a clean checkout with an empty build folder by
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in 111 minutes.
It is the flow of record; the commits after it change documents, the
pending rows' wording and records only. ``make signoff`` now builds and
signs off four configurations.

The three revisions
-------------------

Their final DEFs are byte for byte those of release 1.4 (sha256 of the clean
checkout of c036803)::

    cf52c7ebd6aba2d9904b2b9e1824e7ed937aca1ae52e55c39df81e187c9f415e  build/finish/8_finish.def
    195127d6fcc17017bb2eab8e2e78b9e4fd01062113dad6b671c449ce536c3255  build/eco/finish/8_finish.def
    6bd9911d2cdd0b95ae5e11824360d7f9e7eb97a54e32883b3f4efef5840ac9f0  build/eco_metal/finish/8_finish.def

The floorplan, spare, tree, routing and crosstalk repair scripts that gained
the derivative's settings were rebuilt for the base and both ECO revisions,
since their content changed, and came out the same. Their sign-off and
analyses repeat run r26::

    SIGNOFF PASS mandevilla_lqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mandevilla_lqm-eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS mandevilla_lqm-eco-metal: 31 passed; not applicable: rebuilt, levels, record
    crosstalk mandevilla_lqm-eco-metal: OPEN, listed in signoff/pending

Setup at the slow corner is +0.852, +0.830 and +0.714 ns, hold at the fast
corner +0.095, +0.096 and +0.092 ns, power 36.837, 36.893 and 36.935 mW, IR
drop 0.185% (VDD) and 0.208% (VSS) on each, and EM passes at 0.85 on the
supply with the worst clock via at 0.76, as in release 1.4. Every bad input
of the analyses was refused with its own line, among them the EM check's at
its rounded ratio::

    em-wires-bad: all nets passed at EM_LIMIT_SCALE 0.8001, and clknet_5_23__f__00448_ was refused at 0.725714

The compact derivative
----------------------

The derivative's final DEF came out equal to run r28's (sha256 887453da...,
built again from the empty folder), and its sign-off ends open with its two
listed items::

    SIGNOFF OPEN mandevilla_lqm-compact (not signed off): 28 passed; open: electrical, goals
    em mandevilla_lqm-compact: OPEN, listed in signoff/pending
    crosstalk mandevilla_lqm-compact: OPEN, listed in signoff/pending
    views-correlate mandevilla_lqm-compact: PASS
    views-sdc mandevilla_lqm-compact: PASS

Power is 37.078 mW, setup +0.305 ns (the shift-mode recovery from the reset
pin), hold +0.089 ns, and 65.49% of the core is covered routed. Its own
checks pass: the floorplan check (24 items, both bad inputs refused), the
three proofs, ``SCAN SHIFT PASS: 8 chains, 6514 flops in the described order,
14 patterns of 914 shifts`` with both bad inputs refused, the four-state
runs, the clock check and its bad input, density, and the feed points of
both outlines (363 and 310 points) with their bad input. The kit's full DRC
deck passed on this layout with no marker (run r28).

Release runs
------------

``signoff run --release`` runs on the three revisions only, since the
derivative has open items and a release run opens none (design review,
REL-19). From release commit 7f17471 on the clean build, each with its own ``--out``::

    SIGNOFF PASS mandevilla_lqm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mandevilla_lqm-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS mandevilla_lqm-eco-metal: 32 passed; not applicable: rebuilt, levels

The lock and record checks passed in each (383, 450 and 514 s). The derivative
was not run with ``--release``.

CI from a fresh clone of 9d2fb6e with an empty HOME and an empty build
folder, ``THREADS=4 .ci/run``: exit 0 in 217 s, the derivative's part
(placement, floorplan check with both bad inputs, proof of the placed
netlist, early sign-off) included.
