Mandevilla-LQM integration notes
================================

The chip carries two instances of ``mandevilla_lqm``, one per carrier path.
Each is hardened once and delivered as GDS, LEF, Liberty (slow and fast
corners), the final netlist, SPEF and the constraints of both modes. These
notes give what the chip level must provide around the block.

Placement and pins
------------------

- The south edge abuts the DFE. Its pins follow the DFE interface order, with
  the tap pins at the west end and ``dfe_atten`` at the east end. The DFE
  drives and loads them within 2.9 ns of clk_core.
- The north edge carries the register port, the clocks, the resets and
  scan. The control processor sits across the die, so the register port has
  11 ns of input and output delay on clk_cfg.
- The east and west edges have no signal pins, and two instances can abut
  there.

Clocks and resets
-----------------

- ``clk_core`` (137.5 MHz) and ``clk_cfg`` (50 MHz) are asynchronous. Both run
  at 25 MHz in scan shift. The block builds its own clock trees from the
  pins, and the Liberty view gives their insertion delay.
- ``rst_core_n`` and ``rst_cfg_n`` may assert at any time. Each is released
  through a synchronizer in its own domain, and either can be asserted alone.
- ``scan_mode`` and ``scan_en`` must be 0 in functional mode.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south
over the whole core. TopMetal2 is left to the chip grid, which is expected to
cross the block with east-west straps. The static IR drop inside the block is
held to the specification's 3% per rail, computed with feed points where the
chip's TopMetal2 straps cross our TopMetal1 straps of the same net. We assume
a chip TopMetal2 pitch of 180 um, with one VDD and one VSS strap in each
pitch. The drop of the chip grid down to those crossings adds to ours and
must come out of the chip's own share of the supply budget.
