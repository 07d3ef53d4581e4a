r07: final base layout, room for the ECO and the narrow margins
================================================================

The signed-off base of r05 had no room for the ECO's 400 cells in the guard
region, left 371 compare points of the sign-off's RTL comparison to random
cycles, and held two narrow margins: a clock-arrival spread 4 ps inside its
bound, and a global route that was clean only with 0.1 of reserve on Metal4
and Metal5. This run changed the synthesis, floorplan and routing settings
(never the RTL) and rebuilt the base. Every trial below used the same
netlist unless stated and ``THREADS=8``, and each took two to three minutes
from the floorplan to the routed database.

Room for the ECO
----------------

``make eco-room`` on the r05 database::

    density 50.1% now, 58.1% with 400 more cells of average size (limit 55.0%)
    FAIL guard region: density 58.1% with 400 more cells is over 55.0%

The clock leaves (6 and 4 sinks on the two ``GUARD_CTRL`` leaves), the scan
chains and the route usage were there. The guard region had to grow by
about 4,700 um2, so the floorplan places the guard group at a lower
density. That shifted the global route at the foot of the SRAM columns,
where the corridor nets turn toward the logic, and each change below was
aimed at the gcells that the congestion report named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement WNS after global placement (ns)
     - Global route overflow (tracks)
     - Finding
   * - Guard at 0.46
     - -1.44
     - 2
     - the bridge's writes to the breakpoint table crossed the die unbuffered
   * - Guard at 0.47
     - +0.06
     - 3
     - overflow beside the inner corner of the lowest banks (x 454 to 482 um)
   * - and band density 0.55
     - -0.90
     - 4
     - the lanes spread and the gate was missed
   * - and 55 um inner corridors
     - +0.75
     - 4
     - the same corner gcells, now beside the SRAM edge
   * - and six rows under the fences
     - +0.58
     - 1
     - the east column's outer corridor
   * - and 6 um before the SRAM pins
     - +0.72
     - 1
     - the gcell at the west bank's inner corner
   * - all three corridor changes
     - +0.86
     - 0
     - clean; taken (commit e45f1e8)
   * - and columns 10 um further in
     - -1.59
     - 1
     - rejected
   * - guard at 0.46 with the corridor changes
     - -2.20
     - 0
     - rejected on the placement gate

The provable synthesis below changed the netlist, and with it the guard
region read 55.3% with 400 cells at 0.47 and the corner gcell took one to
two tracks too many at 0.65 on Metal2. Its netlist is also 176 um2 larger,
and the floorplan, which sized the core from the netlist, made it one site
wider and missed the locked die-area goal (2,042,100 against 2,041,620 um2
in the first whole run). The core is now fixed at the frozen 263 rows and
4,141 sites. The guard group is now placed at
46.5%, which the repairs bring to 47.1%, and Metal2 takes 0.6, because the
corridors hold no rows and need no reserve for pin access there.

``make eco-room`` on the final base::

    density 47.1% now, 54.5% with 400 more cells of average size (limit 55.0%)
    nearest gated leaf with a spare sink: clknet_leaf_2__00466_, 2 sinks, driver 52.2 um from the site (reach 100 um)
    nearest clk_core chain 0 at 3.0 um (reach 100 um); joined, it has 914 flops and the clk_core chains differ by 1
    RESULT PASS

Margins
-------

.. list-table::
   :header-rows: 1

   * - Margin
     - r05
     - Final base
   * - Worst register clock pin from its clock's mean, slow corner (bound 0.3 ns)
     - +0.296 ns
     - +0.274 ns
   * - Reserve on Metal4 and Metal5 with a clean global route
     - 0.1 only (0.15 left one track)
     - 0.1 to 0.2 (0.25 leaves two tracks), routed at 0.15
   * - Guard region density with 400 more cells (limit 55%)
     - 58.1%
     - 54.5%

The reserve was probed by routing the final tree-stage database at each
setting with the routing stage's own script. It is still narrow on Metal2
beside the lowest reference bank, and the east column's outer corridor, at
35 um, fills first at higher settings.

Worst paths
-----------

From the whole sign-off run on the final base (``build/signoff/full8``,
functional mode; shift mode has the same hold paths and more setup slack):

.. list-table:: Setup, slow corner
   :header-rows: 1

   * - Slack (ns)
     - Path
     - Limited by
   * - +1.037
     - lane 4 ``dump_q[3][7]`` to the profile's ``abs_q[22]``
     - two delay cells (1.58 ns) that the hold repair put on the part of the
       net shared with a profile SRAM's data input, ahead of a 14-stage
       compare chain
   * - +1.048
     - profile bank 2 ``A_DOUT[29]`` to ``rdata[29]``
     - the SRAM's 5.56 ns access with 5% OCV; the register sits at the pin
   * - +1.052
     - profile bank 2 ``A_DOUT[24]`` to ``rdata[24]``
     - the same

.. list-table:: Hold, fast corner
   :header-rows: 1

   * - Slack (ns)
     - Path
     - Limited by
   * - +0.106
     - ``u_corr.don_shift_sweep[0]`` to ``u_ssb.u_divider.remainder[1]/SCD``
     - a scan shift link, padded to the repair's 0.1 ns hold margin
   * - +0.107
     - lane 3 ``accumulator_q[0][0]`` to ``product_iq[0]/SCD``
     - the same
   * - +0.107
     - ``u_profile.cmin[9]`` to ``peak_lag[3]/SCD``
     - the same

In the first whole run on the final floorplan (``full6``, one site wider)
the worst hold paths were the DFE tap inputs at +0.041 ns, where the port
register's clock came 44 ps after the register that the input delay follows.
On the final tree they are no longer among the worst.

The delay cells on the worst setup path pad a profile SRAM's data input,
whose hold the repair raises by a further 0.1 ns. A trial that gave each
such SRAM input a buffer of its own before the hold repair raised the
tree-stage slack from 0.01 to 0.17 ns on the r05 floorplan, but its buffers
crowded the corners of the SRAM columns and broke the clean global route, so
it was not taken.

The ECO spends the guard loop's reserve and part of the room reserved for
it, and nothing on these paths:

.. list-table::
   :header-rows: 1

   * - Reserve
     - Base
     - After the ECO
   * - Guard loop setup slack, slow corner (routing stage)
     - 3.067 ns
     - 1.433 ns
   * - Cells added or moved (limit 400)
     - 0
     - 277 added, 0 moved (23 removed, 2 resized)
   * - Guard region density
     - 47.1%
     - 49.7%
   * - Sinks on the ``GUARD_CTRL`` leaf that takes the new flop
     - 3
     - 4
   * - Flops in scan chain 0
     - 913
     - 914

Equivalence
-----------

The sign-off's RTL comparison runs one ABC pass (``&fraig``, ``&sat`` at
3,000 conflicts) on a miter of the RTL, mapped by Yosys, against the final
netlist. No register had lost its name, merged or moved. The undecided
points came from logic that the prover could not match:

.. list-table::
   :header-rows: 1

   * - Points
     - Cause
     - Outcome
   * - 28, reference head registers
     - a read of the three reference banks at select 3, which the RTL leaves
       open and synthesis had filled with its own value
     - proved, with the reference's values for undefined reads in synthesis
   * - 16, profile magnitude, and ``u_backoff.env[7]``
     - one adder shared under a compare of two sums
     - proved, with synthesis in provable form
   * - 240, lane products, and 56 more in the squares (12) and SSB
       products (44)
     - 8 x 8 products built in radix-4 digits, against the AND rows that the
       prover expands; no synthesis option selects the form
     - undecided within 3,000 conflicts, no counterexample
   * - 27, profile bank address, select and ``read_bank``
     - the lag address multiplied by 683, built as a sum of rows
     - undecided within 3,000 conflicts, no counterexample
   * - 14, ``u_backoff.env``
     - the envelope's adder and compare as the layout's timing repair
       rebuilt them; the synthesized netlist proves them
     - undecided within 3,000 conflicts, no counterexample

On the synthesized netlist 326 points stayed undecided. On the final netlist
of the last run the check proves 20,358 of 20,695 points and leaves 337 to
64 random runs of 20,000 cycles, with no difference found::

    note: not a full proof: 337 of 20695 compare points rest on 20000 random cycles

The clean-checkout runs r10 and r11 rebuilt the same netlist and layout.
The same check left 176 points in r10, all of them lane products (160) and
SSB products (16), and 337 in r11, so the undecided set changes from run to
run.

The project's equivalence job in CI proves the same netlists completely,
because it works on Yosys's word-level reference with the synthesis stage
netlists as hints, so each operator is matched in the form that synthesis
chose, step by step. Without the hints the same job ended inconclusive
after 262 s on the lag address. The sign-off comparison gets no hints.

The kit's full rule deck
------------------------

The main configuration leaves the kit's extra rules out, as the sign-off
command does above 10,000 cells. signoff/mandevilla_lqm_drc_extra.toml is a
variant with ``decks.extra_rules = true`` and otherwise the base's files.
It ran with ``--only drc`` on the final base GDS of the clean-checkout
build of r10 (``build/signoff/drc-extra``)::

    PASS  drc          3 of 3 items passed, 1503 s
    drc | deck | pass | ran 862 KLayout rules; markers in build/signoff/drc-extra/drc

All nine marker databases (front and back end, wells and the six parts of
the extra rules) hold no marker, so there was nothing to fix. The extra
rules cover, among others, metal slits, the seal ring, implants, contact
bars, pads, resistors, MIM capacitors and latch-up (``LU.*``). The same variant had passed on the r05 layout (0 markers, 3,795 s
on a slower machine). Density was not checked in either run, and the SRAMs
are black boxes to the deck.

Whole sign-off runs
-------------------

.. list-table::
   :header-rows: 1

   * - Run folder
     - Layout
     - Result
   * - ``full5``
     - new floorplan, old synthesis (commit e45f1e8)
     - all checks passed but ``record``, whose setup slack had moved from
       0.440 to 0.875 ns
   * - ``full6``
     - provable synthesis, core one site wider
     - ``fail die_area_um2: 2.0421e+06 (at most 2.0416e+06)``; fixed by
       freezing the core
   * - ``full7``
     - frozen core
     - ``fail port_buffers: 1 ports meet logic with no buffer or pad
       between: rst_core_n``; stopped, and the tree stage now counts a
       reset pin as logic
   * - ``full8``, with ``--record``
     - final base
     - ``SIGNOFF PASS mandevilla_lqm: 29 passed; not applicable: frozen,
       rebuilt, levels, faults, record``

.. list-table:: Final base against r05
   :header-rows: 1

   * - Figure
     - r05
     - Final base
   * - Setup slack func, slow / typical / fast (ns)
     - +0.440 / +2.652 / +2.944
     - +1.037 / +2.599 / +2.902
   * - Setup slack shift, slow / typical / fast (ns)
     - +1.534 / +3.779 / +5.057
     - +2.210 / +4.182 / +5.308
   * - Hold slack func and shift, slow / typical / fast (ns)
     - +0.278 / +0.159 / +0.095
     - +0.302 / +0.180 / +0.106
   * - Setup and hold TNS (ns)
     - 0
     - 0
   * - Static IR drop, VDD / VSS
     - 0.23% / 0.19%
     - 0.18% / 0.24%
   * - Power on the workload, typical corner
     - 40.18 mW
     - 39.44 mW
   * - Cell area and utilization after tree and repair
     - 750,897 um2, 56.3%
     - 750,541 um2, 56.3%
   * - Logic cells in synthesis
     - 31,990
     - 32,024
   * - RTL comparison points resting on random cycles
     - 371 of 20,695
     - 337 of 20,695
   * - Die (um)
     - 2007.84 x 1016.82
     - 2007.84 x 1016.82

The own checks passed on the same build: the floorplan check 19 of 19, the
clock-arrival check, the scan shift simulation through all eight chains
with its two bad-input runs failing, the four-state runs, the placed
netlist's equivalence, and ``make eco-room``.
