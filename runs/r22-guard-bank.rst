r22: guard banks for the metal-only revision
============================================

The metal-only revision missed the crosstalk setup bound at the slow corner
by 3.22 ns on 25 guard-loop endpoints (run r20), through patch nets of 20
to 30 fF, three quarters coupling, driven by the guard bank's drive-1
spares. The bound's definition is unchanged. Two things changed before the
banks were tried:

- A patch cell may take a free spare of the stronger type that
  ``spare_stronger`` in flow/spare_mix.tcl pairs with its own type (inv_1 to
  inv_4, nand2_1 to nand2_2, nor2_1 to nor2_2, a21oi_1 to a21oi_2, buf_2 to
  buf_4), and no other. The ECO synthesis still maps onto ``spare_types``,
  and the bank's share check is unchanged.
- The spare layout is bounded by the base's ``si_bound`` steps and repaired
  in three rounds by eco/metal_si.tcl, each on the layout of the round
  before: on a path that fails the setup bound a patch cell is offered its
  stronger spare and a long or heavily coupled patch net a bank buffer; an
  end that fails the hold bound gets a bank delay cell, at the fast corner
  first and in functional mode before shift. Each edit is timed at once on
  the bound parasitics, with the touched nets estimated, and undone unless it
  helps. ``make eco-metal-si-hold-bad`` raises the hold margin on the
  repaired layout and fails unless a round keeps a delay cell; on both bases
  below it kept two.

On the previous release's base, with the present bank, which has no stronger
type, the rounds kept 37 buf_2 and took the setup bound from -3.22 to
-2.22 ns (``make crosstalk`` on its sign-off run; SIGNOFF PASS, setup
+0.640 ns, 36.93 mW). On a first base with the clock trunks, whose tree was
still sized by the builder (13.8 mW of clock power by the estimate), the
first stronger bank below reached -0.410 ns.

Attempts on the placement with the 9,000 um2 reserve
----------------------------------------------------

Every bank below was built from the spare stage on, on the same floorplan
and placement (the stitched placements compared byte for byte), with the
tree and flow of commit 83f072d apart from the bank, at four to eight
threads. The bank needs 82 nor2_1 on this placement, where the patch maps 65
of them, so the present bank gained two for the control. Figures marked "stage" are the metal-only
rounds' own reading of the bound, which differed from ``make crosstalk`` by
about 0.17 ns on the first base with trunks.

.. list-table:: Metal-only revision by bank, func slow
   :header-rows: 1

   * - Bank
     - Contents beyond the present bank
     - Base's own bound after its repair
     - Spare layout bound (stage)
     - After three rounds (stage)
     - Patch nets on stronger drivers
   * - Control
     - none (82 nor2_1)
     - +0.128 ns
     - not built: no free inv_1 within 150 um of the point of patch
       cell eco_268, the nearest 170.9 um away
     - not built
     - none
   * - 1, stronger types
     - 48 nand2_2, 32 nor2_2, 16 a21oi_2, 32 inv_4, 48 buf_4, 24 more
       delay cells (8,972 um2 with ties and leaf flops)
     - -1.166 ns, one endpoint (the enable of the top reference SRAM)
     - -2.068 ns
     - -1.165 ns, the same base path
     - 107
   * - 2, stronger types and buffers
     - 48 nand2_2, 32 nor2_2, 16 a21oi_2, 32 inv_4, 72 buf_4 (8,842 um2)
     - +0.103 ns
     - -1.851 ns
     - -1.079, -0.410, then -0.673 ns after the third round
     - 112
   * - 3, stronger types, closer clusters
     - bank 1 with 30 xnor2_1, 84 nor2_1 and 40 delay cells, in 12 by 3
       clusters 40 um beside the loop registers instead of 10 by 3 at
       80 um
     - +0.105 ns (repair's own reading)
     - not built: the spare layout's global route left 11 tracks of
       overflow, over the stage's limit of 10
     - not built
     - none

The second bank, with 84 nor2_1 and 30 xnor2_1 for mappings of up to 66
and 23, went into the whole flow at f39fa01 (run r23), and came back out with
the tree rule at 24f8d83, because that base's placement ECO missed its own
crosstalk bound. Release 1.3 keeps the present bank.

What the attempts showed
------------------------

- The stronger types serve: each round moved 23 to 35 patch cells to
  stronger spares and buffered 20 to 25 patch nets, and no hold bound
  failed. The delay cells went unused, so bank 2 traded 24 of them for
  24 more buf_4, which the rounds took for the o21ai, a22oi, xor2 and xnor2
  drivers that have no stronger type.
- The worst paths left are no longer only the patch's. On bank 1 the worst
  is a base path from ``u_corr.main_lag[4]`` to the top reference SRAM's
  enable through a nand3_1 and an o21ai_1 with 1.5 and 2.1 ns of slew,
  which the base's own repair left at -1.166 ns although its last round read
  +0.111 ns on its estimates. Neither cell has a stronger size in the kit.
- The rounds judge an edit on estimates of the nets that it touches, and the
  third round made bank 2 worse by its own reading (-0.410 to -0.673 ns).
  Bounded afresh, the third round's layout read -0.746 ns (TNS -10.75 ns).
  Two more rounds, tried on bank 2 and not kept, reached -0.709 ns. Its
  worst path then ran through 19 spares of the guard loop, among them a
  nand2_1 on a 130 fF net with 1.28 ns of slew, whose move to a nand2_2 the
  rounds tried and undid because the figures they judge by did not move.
- Setup is repaired in functional mode only. The shift mode's bound was not
  read by the rounds.
- Closer clusters crowd the routing over the loop registers.

Three banks were tried beside the control, and the metal-only revision still
missed its setup bound on each, so the item stays listed in signoff/pending
with the released revision's figure (run r23) and its cause.
