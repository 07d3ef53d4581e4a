r25: Metal1 in the mask rule, and clock vias and wires apart
============================================================

The checks ran on the layouts of release 1.3, rebuilt by ``make signoff``
from commit d97436b (build folders ``build/finish``, ``build/eco_metal/finish``
and ``build/signoff/full``, ``eco`` and ``eco_metal``). The mask check is
that of commit d7b15ce and the EM check that of commit 9183cf6.

Mask rule
---------

``make mask-diff`` let any metal or via layer differ, Metal1 and the
TopMetal layers included, while the integration notes say that only Via1 to
Metal5 change. Metal1 is now a base layer, and so are TopVia1, TopMetal1,
TopVia2 and TopMetal2. The metal-only revision passes the stricter rule with
the same eight layers as in run r23::

    mask-diff: 8 layers differ (Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0,
      Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0), none outside Via1 to Metal5

The revision holds 2,323,088 Metal1 shapes against the base's 2,322,757.
The 331 more are the enclosures of its added Via1 cuts, and the XOR of the
flat Metal1 is empty, so every one lies inside Metal1 that the base already
has.

``make mask-diff-bad`` now also runs ``mask-diff-metal1-bad``. It draws the
Metal1 shape of the kit's two-cut Via1 (``Via1_DC1B``) over the lowest-left
single Via1 of the top cell whose Metal1 it leaves, and passes only when
Metal1 is the one layer that fails::

    mask-diff: added the Metal1 shape of Via1_DC1B on the VIA_Via1_XY at (10.560, 20.580), 0.0325 um2 of it
      outside the Metal1 there, into build/mask_diff/bad/metal1_pad.gds
    mask-diff: FAIL base layer Metal1.drawing 8/0 differs by 1 shape
    mask-diff-metal1-bad: the Metal1 change was caught

The moved cell of the older case now fails on Metal1 as well::

    mask-diff: FAIL base layer Activ.drawing 1/0 differs by 4 shapes
    mask-diff: FAIL base layer Metal1.drawing 8/0 differs by 17 shapes
    mask-diff: FAIL base layer Metal1.pin 8/2 differs by 7 shapes
    mask-diff-bad: the moved cell was caught

Each XOR took about 60 s in 4 threads.

Clock vias and wires
--------------------

The EM report named only each net's worst element, so the clock vias hid the
clock wires. It now lists the ten worst clock vias and the ten worst clock
wires near their drivers, each with its layer, cuts or width, mode, the
binding reading's current and its bound, and ends with one line for each.
The verdicts, bounds and the nets table did not change, and ``make em-bad``
passed as before. All three revisions gave the same lines::

    em_wires: worst clock via clknet_5_23__f__00448_ (clock trunk, sg13g2_buf_16) Via1 1 cut, func,
      I_rms 0.990 mA against 1.011 mA, ratio 0.98
    em_wires: worst clock wire clknet_5_23__f__00448_ (clock trunk, sg13g2_buf_16) Metal5 0.20 um, func,
      I_rms 0.990 mA against 2.539 mA, ratio 0.39

.. list-table:: Worst clock elements near a driver, all three revisions
   :header-rows: 1

   * - Kind
     - Via
     - Wire
   * - clock trunk
     - 0.98, Via1 1 cut (``clknet_5_23__f__00448_``)
     - 0.39, Metal5 0.20 um (the same net)
   * - clock leaf
     - 0.87, Via1 1 cut (``clknet_leaf_0_clk_core``)
     - 0.34, Metal4 0.20 um (the same net)

To see that the cut count follows the layout, a copy of the base's
``final.def`` with the driver's ``Via1_YY`` on ``clknet_5_23__f__00448_``
replaced by ``Via1_DC1B`` was judged by hand with the base's timing tables.
That net's worst via became its single Via4 cut at 0.94 (0.990 mA against
1.050 mA), and the worst clock via of the block became
``clknet_3_3_0__00448_`` (Via1, 1 cut) at 0.95. The two-cut Via1 itself
reads 0.76 (0.990 mA against 1.299 mA). A second cut on Via1 alone
therefore takes that net from 0.98 to 0.94 only, because its single Via4
cut near the driver comes next.

Not checked
-----------

- Two single-cut vias side by side at a driver are read as two elements,
  each carrying the whole current, not as one via of two cuts.
- No layout of the flow has a two-cut clock via yet. The hand trial above
  is the only two-cut case judged.
