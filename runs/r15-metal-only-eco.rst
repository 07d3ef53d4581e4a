r15: the step-of-two rule as a metal-only ECO
=============================================

The patched RTL (eco/step2_en.patch, unchanged) is built a second way on the
finished base of r14: on its spare cells, by changes to metal and vias
alone. The stage is ``make eco-metal-gds`` (eco/eco_metal.mk,
eco/metal_eco.tcl, eco/spare_assign.py), and the revision is signed off as
``mandevilla_lqm-eco-metal``. The figures are from the whole sign-off run
with ``--record`` at commit 513f030 (THREADS=8), SIGNOFF PASS, and
from the stage's own log of that build.

Mapping and assignment
----------------------

Synthesis of the patched RTL with only the spare types allowed, then the
patch script with ``--cells`` and the spares left out of the base:

::

    base  2083 instances named spare_* left out
    cells added 375 (35 sg13g2_a21oi_1, 19 sg13g2_a22oi_1, 80 sg13g2_inv_1, 110 sg13g2_nand2_1,
      64 sg13g2_nor2_1, 34 sg13g2_o21ai_1, 22 sg13g2_xnor2_1, 11 sg13g2_xor2_1)
    registers changed 23, registers added 1
    verification PASS: 0 of 14241 points differ over 3 x 16384 patterns

The patch has 375 gates against 275 for the placement ECO on the same base
and the specification's estimate of about 120: the spare types have no and,
or or three-input gates, and the patch reuses base logic only through
two-input gates. Each cell goes to a free spare of its master, first the
nearest to the box of its already placed drivers and loads (from the base
outwards), then by ten rounds of moves and swaps that shorten the estimated
paths, each within 150 um of that box.

::

    eco-metal: guard bank over patch by type: inv_1 102/80, nand2_1 138/110, a21oi_1 44/35,
      a22oi_1 24/19, xnor2_1 28/22, xor2_1 14/11, nor2_1 80/64, o21ai_1 43/34
    eco-metal: 375 cells placed from the base outwards in 1 rounds with 50244 um of wire and
      -0.61 ns of estimated slack, then 1595 moves in 10 rounds to 39464 um and 1.10 ns
    eco-metal: u_backoff.step2_en$_DFFE_PP0P_ is spare_guard_leaf_0_3_sdfrbpq_1, 52.8 um from
      the leaf driver clkbuf_leaf_1__00466_
    eco-metal: spare_guard_leaf_0_3_sdfrbpq_1 into chain 0 between
      u_backoff.g_table[0].entry[5]$_DFFE_PP0P_ and u_backoff.attack[0]$_DFFE_PP0P_, 0.0 um longer

.. list-table:: Spares used
   :header-rows: 1

   * - Type
     - Used
     - In the guard bank
   * - inv_1
     - 80
     - 102
   * - nand2_1
     - 110
     - 138
   * - nor2_1
     - 64
     - 80
   * - a21oi_1
     - 35
     - 44
   * - a22oi_1
     - 19
     - 24
   * - o21ai_1
     - 34
     - 43
   * - xnor2_1
     - 22
     - 28
   * - xor2_1
     - 11
     - 14
   * - buf_2 (nets the patch took past a fanout of 8)
     - 9
     - 44
   * - delay cell
     - 0
     - 24
   * - scan flop (``step2_en``)
     - 1
     - 4 beside the control registers

Routing and result
------------------

385 nets were created and 1,176 spare pins and 50 base pins connected. The
global route of the touched nets had no overflow, and detailed routing left
no rule or antenna violation, so no repair round ran.

::

    eco-metal: connected        slow  setup WNS -0.376 ns  guard loop slack -0.376 ns (estimated wires)
    eco-metal: routed           slow  setup WNS 0.449 ns  hold WNS 0.178 ns
    eco-metal: routed           fast  setup WNS 2.877 ns  hold WNS 0.060 ns
    eco-metal: 109755 cells, 0 added, 0 removed, 0 moved or changed against the base
    eco-metal: special nets unchanged (38099 lines in the base, 38099 now)
    eco-metal: wires changed on 709 nets: 657 that the change touched, 52 others moved by the router

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r14)
     - Placement ECO
     - Metal-only ECO
   * - Guard loop slack, slow, extracted (ns)
     - 2.766
     - 1.415
     - 0.706
   * - Cells added, removed, moved, resized
     -
     - 287, 17, 0, 0
     - 0, 0, 0, 0
   * - Sign-off setup, func, slow / typical / fast (ns)
     - +0.735 / +2.646 / +2.921
     - +0.734 / +2.646 / +2.922
     - +0.537 / +2.646 / +2.921
   * - Sign-off hold, slow / typical / fast (ns)
     - +0.223 / +0.149 / +0.068
     - +0.223 / +0.149 / +0.068
     - +0.223 / +0.149 / +0.068
   * - Power on the workload (mW)
     - 36.79
     - 36.85
     - 36.88 (the used spares 0.05)

The sign-off's frozen check read 0 changes to the base layers, clock tree
(the one excepted sink aside), pins, pin order, outline and TopMetal1, and
709 nets rerouted. ``make check-frozen-metal`` found the SRAM
places and the Metal5 supply shapes unchanged.

Masks
-----

``make mask-diff`` (flat XOR in 100 um tiles, 37 s) found 8 layers that
differ, none below Metal1: Via1 732 shapes, Metal2 2,515, Via2 2,626,
Metal3 1,785, Via3 1,187, Metal4 991, Via4 828 and Metal5 396. Metal1,
TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged.

Bad inputs
----------

- ``make eco-metal-bad`` marks every ``spare_guard_*`` cell as used. The
  stage stops before routing with "no free spare sg13g2_xor2_1 within
  150.0 um of ... the nearest free one is ... um away".
- ``make eco-metal-diff-bad`` moves one spare inverter by a site in the
  finished DEF, and the cell-by-cell comparison with the base refuses it.
- ``make mask-diff-bad`` moves one nand2 of the base GDS by 4.8 um, and the
  mask list fails on Activ, GatPoly, Cont, pSD and NWell.

What failed on the way
----------------------

- Each patch cell on the free spare nearest to the centroid of its drivers
  and loads gave -4.7 ns on the guard loop after routing, and a greedy pass
  broke the 150 um reach. The reach is now measured from the box of a
  cell's drivers and loads (a cell between a far driver and a far load has
  a centroid that means little), and the assignment is improved by moves
  and swaps weighted by a delay estimate fitted to a routed trial.
- The timer's estimates of the nets without wires read the guard loop about
  1 ns worse than extraction, so repairs are judged on extracted wires and
  each spare buffer is kept only where slack improves.
- Eight nets would have gone past a fanout of 8, among them the scan enable
  of ``u_backoff.attack[0]``. Spare buffers take the new loads (9 in this
  build).
- With the guard bank spread over the whole guard region the loop kept
  0.081 ns after one repair round with four spare buffers, and the base's
  bank was moved over the loop registers (r14).

Not checked
-----------

- The setup buffer trials did not run on this base, since timing met after
  routing. They ran on the earlier base with the spread bank (four buffers
  kept). The hold repair with spare delay cells has not run on any base,
  because no hold end failed.
- The router's antenna repair would use a layer change only; no antenna
  violation was met, so that path has not run.
