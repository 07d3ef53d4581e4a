Mandevilla-LQM integration notes
================================

The chip carries two instances of ``mandevilla_lqm``, one per carrier path.
The block is hardened once for each revision and delivered as GDS, LEF,
Liberty (slow, typical and fast corners), the final netlist, SPEF and the
constraints of both modes at each corner. These notes give what the chip level must
provide around the block.

Revisions
---------

Three revisions are delivered. They share the outline, the pins and their
order, the clock tree, the SRAM places and the power grid, so any of them
can be placed in the same slot of the chip floorplan.

.. list-table::
   :header-rows: 1

   * - Revision
     - Guard rule
     - Made by
     - Views
   * - Base
     - the attenuation command steps by one; ``GUARD_CTRL`` bit 16 is
       reserved, reads 0 and ignores writes
     - the flow from the RTL, with a spare-cell fabric (2,083 cells) and a
       crosstalk repair after routing
     - ``make views``, in ``build/views``
   * - Placement ECO (``step2_en``)
     - with ``GUARD_CTRL.step2_en`` (bit 16) set, the command steps by two
       when the envelope exceeds its threshold by half again; the bit resets
       to 0, and with it clear the block behaves as the base revision
     - 287 new cells in the guard region of the finished base, and 6 more
       from its crosstalk repair
     - ``make views-eco``, in ``build/eco/views``
   * - Metal-only ECO (``step2_en``)
     - the same as the placement ECO, from the same patched RTL
     - the base's spare cells, joined by changes to metal and vias alone
       (375 gates, 9 buffers and one flop for the patch, and 36 bank
       buffers from its crosstalk rounds)
     - ``make views-eco-metal``, in ``build/eco_metal/views``

Take the base revision until the operator has approved the step-of-two
rule. If the approval comes before the chip's base layers are released,
either ECO revision can be taken, and the placement ECO is the better one:
it has more setup margin (+0.830 ns against +0.714 ns, the metal-only
revision's worst path being its guard loop) and meets the crosstalk bounds,
which the metal-only revision's guard loop misses by 1.8 ns at the slow
corner (Reliability; run r26). It needs every mask again. If the approval comes after the
base layers are released, only the metal-only revision can be taken,
because it reuses every base mask, and its crosstalk figure is open. Both instances
should take the same revision, so that software sees the same register map
on both carrier paths. The ECO revisions' timing differs from the base's
only inside the guard loop: the models and the port timing below are the
same for all three.

Masks of the metal-only revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mask-diff`` compares the base GDS with the metal-only revision's,
layer by layer (run r25, on the revision with its crosstalk rounds and
its two-cut clock vias). Only these layers differ, so only their masks are
cut again:

.. list-table::
   :header-rows: 1

   * - Layer (GDS)
     - Shapes that differ
   * - Via1 (19/0)
     - 866
   * - Metal2 (10/0)
     - 2,809
   * - Via2 (29/0)
     - 3,039
   * - Metal3 (30/0)
     - 2,116
   * - Via3 (49/0)
     - 1,468
   * - Metal4 (50/0)
     - 1,352
   * - Via4 (66/0)
     - 1,227
   * - Metal5 (67/0)
     - 557

Every layer below Metal1 (wells, active, poly, implants, contacts), Metal1
itself, TopVia1, TopMetal1, TopVia2 and TopMetal2 are identical to the
base's. The revision holds 331 more Metal1 shapes than the base, the
enclosures of its added Via1 cuts, and the flat Metal1 is still the same
because each lies inside Metal1 that the base already has. The revision's clock via stage takes only two-cut vias whose Metal1
lies inside the pins and the base's Metal1, and puts a base via's Metal1
back where the revision's routing replaced it. The check fails when any
layer outside Via1 to Metal5 differs, Metal1 and the TopMetal layers included. It was seen to fail on a
base GDS with one cell moved by 4.8 um (Activ, GatPoly, Cont, Metal1, pSD
and NWell), and on one with the Metal1 shape of the kit's two-cut Via1 drawn
over a single Via1 where it leaves the Metal1 already there (Metal1 alone).

Compact derivative
~~~~~~~~~~~~~~~~~~

``mandevilla_lqm-compact`` is the block for a chip with a smaller slot for
each instance: the placement ECO's function (the step-of-two rule) in an
outline sized at 60% starting utilization, laid out again from its own
synthesis (specification, Compact derivative; runs r27 and r28).

.. list-table::
   :header-rows: 1

   * - Item
     - Base and ECO revisions
     - Compact derivative
   * - Die
     - 2007.84 x 1016.82 um (2,041,612 um2)
     - 1869.12 x 948.78 um (1,773,384 um2), the same core-to-die margins
   * - Pins, order, layers, clocks, modes, port budgets
     - as given in these notes
     - the same; the north pins lie closer together (5.9 um against 8.2 um
       apart) over the narrower span between the SRAM columns
   * - SRAM columns
     - 35 um from the west and east edges, 60 um channels
     - 35 um from the west edge and 45 um from the east edge, 50 um
       channels, wider inner corridors
   * - Supply feed points for IR
     - signoff/mandevilla_lqm.power.toml, 198 VDD and 165 VSS points
     - signoff/mandevilla_lqm_compact.power.toml, 155 of each, on its own
       TopMetal1 straps at the same pitch
   * - Power on the workload
     - 36.84 mW (base), 36.89 mW (placement ECO)
     - 37.08 mW, over the 37.0 mW goal
   * - Spare fabric
     - 2,083 cells, with a guard bank for the step-of-two change
     - 1,268 cells, no guard bank (the change is in its RTL), four spare
       flops by the backoff unit's control registers and 63 general clusters
   * - Status
     - signed off (release 1.4, unchanged in 1.5)
     - not signed off: power, the slew of two SRAM data pins, EM at the
       clock root and the crosstalk bounds are open (signoff/pending)

Its register map is the placement ECO's. Its views carry the same kinds of
files as each revision's, in ``build/compact/views`` (``make compact-views``),
with the derivative's own chain description and timing models; the models
differ from the revisions' in every number, so a chip taking it must time
it with its own files. Until the open items close, take it for floorplan
and timing trials of the smaller slot only.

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
- The clock trees of release 1.3 are those of release 1.2: the tree builder
  sizes every level from the placement, so a base that is placed again can
  get other upper-level buffers, and the block's power moved by up to 0.58
  mW between three bases (run r20). Upper levels set by a rule from the
  floorplan kept their masters on two placements but not the clock power
  (0.35 mW apart), and are not in this release (run r21). The insertion
  delay in the views is that of the delivered layouts.
- ``rst_core_n`` and ``rst_cfg_n`` may assert at any time. Each is released
  through a synchronizer in its own domain, and either can be asserted alone.
- ``scan_mode`` and ``scan_en`` must be 0 in functional mode.
- ``clk_cfg`` may stop only between transfers, with ``cfg_req`` and
  ``cfg_ack`` low.

The register port crosses from clk_cfg to clk_core and back through the
bridge's synchronizers. The chip must keep clk_core running whenever it makes
register requests on clk_cfg after a clk_cfg reset, with at least two
clk_core edges in every clk_cfg period, as the specified clocks (7.272 ns and
20 ns) give. If clk_core is stopped for several clk_cfg cycles after a
clk_cfg reset, the bridge can acknowledge a new request with the previous
transfer's stale acknowledge before the core has carried out the request, so
the processor can take the acknowledge, and with a read its data, before
the core has carried the request out. This follows from the bridge proof without the clock-ratio
assumption (verification notes, Results). The testbench does not
exercise that case. A chip that gates or stops clk_core must therefore make
no register request after a clk_cfg reset until clk_core runs again, or
reset both domains together.

Scan test
---------

Every register of the block is a scan flop (``sg13g2_sdfrbpq``) on one of
eight chains, each in one clock domain. The chains are stitched in placement
order, and each revision's views carry them in ``mandevilla_lqm_scan.def``.
The tester shifts both clocks at 25 MHz (40 ns in the shift constraints).

.. list-table:: Chains and their lengths in flops
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Base
     - Placement ECO
     - Metal-only ECO
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - clk_core
     - 913
     - 914
     - 914
   * - 1, 2
     - ``scan_in[1]`` and ``[2]``, ``scan_out[1]`` and ``[2]``
     - clk_core
     - 913
     - 913
     - 913
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - clk_core
     - 914
     - 914
     - 914
   * - 4 to 6
     - ``scan_in[4]`` to ``[6]``, ``scan_out[4]`` to ``[6]``
     - clk_core
     - 913
     - 913
     - 913
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - clk_cfg
     - 121
     - 121
     - 121

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Flops take
     - Clock gates
     - Resets
   * - Functional
     - 0
     - 0
     - D
     - functional enable
     - through the synchronizers
   * - Shift
     - 1
     - 1
     - SCD
     - all open
     - straight from the pins
   * - Capture
     - 1
     - 0
     - D
     - functional enable
     - straight from the pins

- ``scan_en`` drives the scan enable of every flop and the test enable of
  every clock gate (70 ``sg13g2_slgcp_1``), so all gated clocks run while
  it is 1.
- ``scan_mode`` takes ``rst_core_n`` and ``rst_cfg_n`` past their
  synchronizers to every flop's clear. The tester must hold both high while
  it shifts. The constraints time functional mode and shift only, so
  capture at speed is not timed by the block.
- A synchronizer's first stage is always followed on its chain by its second
  stage, and no chain ends on such a flop or on one without a reset.
- The tied spare flops (``spare_*_sdfrbpq_1``, every input on a tie cell)
  are on no chain: 72 in the base and the placement ECO, 71 in the
  metal-only ECO. There ``spare_core_10_14_sdfrbpq_1`` becomes ``step2_en``
  and joins chain 0. In the placement ECO the new ``u_backoff.step2_en``
  register joins chain 0 too (run r30).
- The six SRAMs have no test access of their own. Their BIST pins are tied
  low, with the bit mask at all ones and ``A_DLY`` high, so the tester
  reaches them only through the functional logic: their enables, address
  and data come from chain flops, and their read data registers are on the
  chains. Shift writes random data into them.
- The block provides no memory test of the SRAM arrays, and none of the
  three revisions brings the BIST pins out. Production test of the arrays'
  cells is therefore left to the chip, and the scan tests above do not
  cover it.
- Stuck-at coverage is not measured for this block, because no test
  pattern generator is used in this project. The chains are checked by
  simulation only (below).

The description holds each chain as one ORDERED segment from its
``scan_in`` pin to its ``scan_out`` pin, with every flop's ``SCD`` and ``Q``
pins, and one partition for each clock (``clk_core`` with MAXBITS 914,
``clk_cfg`` with 121). The layout is stitched in this order, so a chip
tool must keep it. ``make views`` traces the description
from the views' netlist and holds every flop and pin to the finished
layout. The scan shift simulation of each revision's final netlist reads
it and fails unless every flop holds the bit of its described place
(verification notes, Structural simulations).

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

The feed points are listed under ``[power]`` in one file for each outline:
signoff/mandevilla_lqm.power.toml for the three revisions and
signoff/mandevilla_lqm_compact.power.toml for the compact derivative.
``flow/power_sources.py`` writes them from the routed DEF, and must be run
again when the grid or the outline changes. ``make power-sources`` writes
both again from their routed DEFs and fails on any difference. At the 180 um
pitch there are 198 VDD points and 165 VSS points on the base outline, and
155 of each on the compact outline. In run r26 (release 1.4) the static drop
inside the block was 2.50 mV (0.21%) on VSS, the worse rail, in all three
revisions, at 36.84 mW (base), 36.89 mW (placement ECO) and 36.94 mW
(metal-only ECO) on the workload at the typical corner. Release 1.3 drew
36.84, 36.89 and 36.93 mW, release 1.2 36.79, 36.85 and
36.88 mW, release 1.1 36.50 mW and 36.55 mW, and release 1.0, with a clock
tree of buf_8 and buf_16 alone, 39.44 mW and 39.49 mW.

The electromigration check (``make em``) times the power of each revision
at every corner in both modes, on the sign-off run's layout and
parasitics. Functional mode takes the workload's activity, and scan shift
toggles every register output and input every other cycle of the 25 MHz
shift clock. Its typical functional figures lie 1.2% above the sign-off's
own. The leakage is the timing models' figure, over every instance with the
timer's default activity, and the workload's leakage lies within 0.7% of
it. The figures are from run r26. The specification's 37.0 mW is judged
on the sign-off's own power figure, given above.

.. list-table:: Power of the base / placement ECO / metal-only ECO
   :header-rows: 1

   * - Corner
     - Functional (mW)
     - Scan shift (mW)
     - Leakage (uW)
   * - slow
     - 30.95 / 31.00 / 31.03
     - 29.05 / 29.13 / 29.14
     - 48.31 / 48.48 / 48.41
   * - typ
     - 37.27 / 37.33 / 37.37
     - 35.37 / 35.46 / 35.46
     - 10.48 / 10.51 / 10.48
   * - fast
     - 45.83 / 45.90 / 45.95
     - 44.27 / 44.38 / 44.37
     - 23.25 / 23.34 / 23.27

Hand-off views
--------------

The views are made from the finished layout by ``make views`` and land in
``build/views``, those of the placement ECO by ``make views-eco`` in
``build/eco/views`` and those of the metal-only ECO by
``make views-eco-metal`` in ``build/eco_metal/views``, with the same file
names. The compact derivative's views are made by ``make compact-views`` in
``build/compact/views``. They are built files and are
not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``mandevilla_lqm.gds``
     - The stream of the finishing stage, as it is
   * - ``mandevilla_lqm.lef``
     - Abstract with the 235 signal pins on Metal4 at the north and south
       edges, VDD and VSS on the TopMetal1 straps, and an obstruction over
       the whole outline on Metal1 to Metal5 and TopMetal1
   * - ``mandevilla_lqm_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model of functional mode at each corner, with the block's
       leakage
   * - ``mandevilla_lqm.v``
     - Final netlist without filler cells
   * - ``mandevilla_lqm_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of that netlist at each corner, extracted as the sign-off
       extracts them
   * - ``mandevilla_lqm_func_slow.sdc``, ``_func_typ.sdc``,
       ``_func_fast.sdc``, ``_shift_slow.sdc``, ``_shift_typ.sdc``,
       ``_shift_fast.sdc``
     - Constraints of each mode at each corner, in plain SDC
   * - ``mandevilla_lqm_scan.def``
     - The scan chains in DEF (SCANCHAINS), traced from the final netlist

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C, because the SRAMs have no view at -40 C

How they are made
~~~~~~~~~~~~~~~~~

- The netlist session writes the netlist and a DEF with the same net names,
  and the open tool extracts that DEF once, as the sign-off extracts its
  layout: the same LEF files, the kit's rules and 20 ohm a via on Via1 to
  Via4. The extraction is written once for each corner with the capacitance
  unit scaled as the sign-off scales it: 1.12 at slow, 1.0 at typical and
  0.88 at fast. The router's own extraction, used up to release 1.3, takes
  the two cuts of a clock via in parallel where the sign-off takes the via
  as one cut, and left the fast model's clk_core insertion 23 ps short of
  the signed-off timing once the clock vias had two cuts (run r26). The
  delivered SPEF is therefore pessimistic on the two-cut vias, as the
  sign-off is (780 ohm against 610 ohm on the trunk
  ``clknet_5_23__f__00448_``).
- Each timing model is written in a session of its own, with only that
  corner's Liberty files, the database, that corner's SPEF and
  ``constraints/mandevilla_lqm_views.sdc``. A fast model written from a
  session with both corners loaded took the slow minimum period of the
  clocks (6.96 ns for 3.06 ns on clk_core), so corners are never mixed.
- The model writer takes the capturing clock's latency off the setup arcs
  of ``rst_core_n`` and ``rst_cfg_n``, although the constraints bound both
  resets with ``set_max_delay -ignore_clock_latency``. Setting the
  synchronizers' clock latency to zero in the writer's session gave correct
  reset arcs but a zero minimum insertion on both clocks (run r19). The
  writer's model is therefore kept in ``reports/written``, and
  ``flow/views_model.py`` adds to each row of those setup tables the model's
  own maximum insertion of the capturing clock at the row's clock
  transition. It refuses a reset pin without a setup arc and a correction
  that changes nothing, and the model says in a comment at its head that it
  was corrected and by which step.
- The writer gives the block no leakage. The same session reports the power
  of every instance of the database with that corner's Liberty and the
  timer's default activity, and the step adds the total as
  ``cell_leakage_power`` in the model's leakage unit (1 pW).
- The view SDC is the functional SDC read without its ``set_driving_cell``
  lines, because a model writer can count the driver of the clock port into
  every arc. With our router the models came out the same either way at the
  slow and fast corners.
- A trial route left 33 internal nets with the name of an output port bit
  (``cfg_ack`` and ``cfg_rdata``), which the netlist writer renamed and the
  SPEF did not. The clock tree stage now keeps each port on its own net. The
  views still rename any such net before the netlist and the SPEF are
  written, so a timer that reads the pair always annotates the right nets.
- The abstract blocks every layer that the block uses, so the chip can only
  cross it on TopMetal2. The pins carry the router's antenna figures.
- The SDC files are written by ``flow/views_sdc.py`` from the sign-off SDC
  of each mode, with the clocks, uncertainty, derates, case analysis,
  drivers, loads, port delays and every exception with its reason. The
  sign-off SDC takes its port budgets from a helper of the sign-off command,
  which picks the register nearest the mean clock arrival at the corner
  being timed. The views name that register with ``-reference_pin``, so
  there is one SDC for each mode and corner. The register is found in an
  OpenROAD session for each mode and corner, on the layout extracted with
  the sign-off's LEF files and rules and timed with the sign-off's Liberty,
  and names the same register as the sign-off's own session (run r24). With the
  views' SPEF the pick at slow was another register, 0.8 ps from the
  sign-off's mean arrival, and with the kit's Liberty as well one 2.8 ps
  from it.
- ``VIEWS_FROM`` can name another folder that holds a finished layout
  (``8_finish.odb``, ``8_finish.def`` and the GDS). The default is the
  output folder of the finishing stage.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

- The arcs include the block's clock insertion, so the chip must time the
  block with propagated clocks. With ideal clocks OpenSTA took the
  insertion out of the arcs (the fast early clock-to-output of
  ``dfe_atten[0]`` fell from 0.82 ns to 0.26 ns).
- The models carry the 5% derates in their setup and hold arcs, and give
  clock-to-output without them, so the chip's own derates count once on
  those arcs. Every arc is compared with the signed-off timing by
  ``make views-correlate`` (see Reliability).
- The setup arcs of ``rst_core_n`` and ``rst_cfg_n`` already carry the
  capturing clock's maximum insertion (see How they are made), and the chip
  adds no margin to them. Because the latest register of the domain sets
  that insertion, not the synchronizers, the arcs are pessimistic against
  the block's own timing by up to 0.38 ns at slow, 0.22 ns at typical and
  0.12 ns at fast (run r24).
- Each model gives the block's leakage as ``cell_leakage_power``, with the
  figures listed under Power.
- ``scan_en`` and ``scan_mode`` are held at 0 in functional mode and have no
  arcs. The resets keep their setup side only, because their hold check is
  cut in the constraints. Shift mode must be timed from the netlist, the
  SPEF and the shift SDC of the corner.
- The model writer leaves out exceptions given with ``-to`` or ``-through``
  and warns that the models may then be tighter than the block's own
  timing. In our constraints these are the bounds and hold cuts between the
  two clocks, which lie inside the block.
- The port budgets count from the clock arrival at one register of each
  clock, which differs between corners. Each corner must be timed with its
  own SDC. The files hold only SDC commands and object queries, and name no
  path, variable or procedure.

Checks
~~~~~~

``make views`` ends with four checks in ``build/views/reports``:

- The router reads the abstract back with the kit's technology LEF. Every
  netlist port must have a pin with the same direction, on a vertical layer
  of Metal1 to Metal5 and on its edge (the DFE buses and ``dfe_atten`` south,
  the rest north), with each bus rising from west to east. VDD and VSS must
  be on TopMetal1 only, the outline must be blocked on Metal1 to Metal5 and
  TopMetal1, and nothing may be blocked on TopMetal2.
- OpenSTA reads all three models in one session, each at its own corner.
  Each must have every netlist port and the two clock pins. Every input
  must have a setup and a hold arc, except the clocks and the held scan
  controls, which need none, and the resets, which need the setup arc only.
  Every output must have a clock-to-output arc. The block sits in
  a wrapper under the view SDC with propagated clocks, and the clock-to-output
  of ``dfe_atten`` and ``cfg_rdata`` must fall from slow to typical to fast,
  both late and early.
- OpenSTA reads the netlist with each corner's SPEF. Every driver with a
  load must be annotated, and each SPEF must carry its corner's
  capacitance unit.
- No file of the views may name an absolute path of the machine that built
  it (under ``/opt``, ``/work``, ``/var``, ``/tmp``, ``/home``, ``/root``,
  ``/usr`` and the like, or the kit's, the flow's, the project's or the
  home folder). The plain copies of the sign-off SDC that the views held up
  to release 1.3 named the helper's path, and ``make views-paths-bad``
  shows the check refusing such a copy.

Each check was seen to fail on bad input. The LEF check found a pin moved to
Metal3, an output moved to the south edge and VDD moved to TopMetal2. The
Liberty check found a missing hold arc and the slow and fast models swapped.
The SPEF check found the 33 flop outputs left without parasitics by the
netlist and SPEF of a trial finishing stage, and the typical SPEF given as
the slow one (``make views-spef-bad``). The correction step refused a
written model whose ``rst_cfg_n`` had lost its setup arcs, and one whose
clk_core insertion was zero, so that nothing would change
(``make views-model-bad``).

The figures below come from ``make views``, ``make views-eco`` and
``make views-eco-metal`` with the per-corner SPEFs in runs r19, r20 and
r23, which gave the same figures for the three revisions and for the layouts
before and after the crosstalk repair. The
clock-to-output is the arrival at the pins with the constraints' loads and
5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``dfe_atten`` late / early (ns)
     - ``cfg_rdata`` late / early (ns)
   * - slow
     - 2.356 / 2.043
     - 1.233 / 0.933
   * - typ
     - 1.476 / 1.271
     - 0.783 / 0.600
   * - fast
     - 0.979 / 0.843
     - 0.524 / 0.404

Constraints against the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-sdc`` times each revision's delivered SDC beside the sign-off
SDC after that revision's sign-off run. Both OpenSTA sessions read the run's
final netlist, the Liberty that the run timed the corner with and the run's
parasitics of that corner, so the SDC is the only difference. The sign-off
SDC is read with its helper and the tree marked as built, and the delivered
SDC with nothing else loaded. In both modes at the three corners, every
port's worst setup and hold slack, every clock's period and uncertainty and
the block's worst setup and hold slack must agree within 1 ps. The
constraints as OpenSTA writes them back must also agree, apart from the
reference registers, and the delivered file must hold only SDC commands
and must not load the helper. The targets read the views and the run as
they are and never rebuild them, and the reports are in
``build/reports/views-sdc``.

OpenSTA has no layout, so there the helper counts the six SRAM clock pins
among the registers and can take another register near the mean arrival
than the sign-off. The differences below come from that. The delivered
registers are those of the sign-off's own sessions in every mode and corner
of the three revisions (run r24).

.. list-table::
   :header-rows: 1

   * - Revision
     - func slow / typ / fast (ps)
     - shift slow / typ / fast (ps)
   * - Base
     - 0.000 / 0.024 / 0.010
     - 0.000 / 0.027 / 0.012
   * - Placement ECO
     - 0.042 / 0.038 / 0.000
     - 0.046 / 0.042 / 0.000
   * - Metal-only ECO
     - 0.285 / 0.059 / 0.009
     - 0.287 / 0.062 / 0.012

``make views-sdc-bad`` checks the base's slow functional SDC twice more.
With the maximum input delay of the DFE inputs raised from 2.9 to 3.0 ns,
132 figures differed by 100 ps. With the helper's ``source`` line put back
at its top, every slack agreed, and the file was refused as not plain SDC
and for loading the helper.

What is not checked
~~~~~~~~~~~~~~~~~~~

- The views are read back by the checks above and are only as good as the
  layouts they come from, which passed the whole sign-off runs of r23.
- The GDS is not checked here. Its rule and layout-versus-schematic checks
  belong to sign-off.
- The models are written with the kit's cell Liberty, and the sign-off
  times with the flow platform's copy of an earlier revision, about 0.8%
  apart at slow. The views' extraction engine is not the sign-off's own, and
  their SPEFs are not compared net by net with the sign-off's.
- The abstract has not been tried in a chip grid, in particular vias from
  TopMetal2 onto pins that lie under the TopMetal1 obstruction.
- The models have been read by OpenSTA only.
- The delivered SDC files have been read by OpenSTA only, on the block
  alone. Their register names are those of the block's netlist.

Reliability
-----------

Three analyses of our own run after each revision's sign-off in
``make signoff``: electromigration (``make em``), crosstalk bounds
(``make crosstalk``) and the timing models' correlation with the signed-off
timing (``make views-correlate``). Each reads what the sign-off of that
revision wrote and fails when a file is missing. Their reports are in
``build/reports/em``, ``build/reports/crosstalk`` and
``build/reports/views-correlate``, one file a revision. The figures below are
from run r26 unless a table names another run.

Electromigration
~~~~~~~~~~~~~~~~

The limits are the technology LEF's DC average figures, which the SG13G2
Process Specification (Rev. 1.2, section 2.15 and appendix A.v) gives for
less than 0.01% failures in 11 years at 105 C.

.. list-table::
   :header-rows: 1

   * - Layer
     - At 105 C
     - Judged at 125 C
   * - Metal1
     - 1 mA per um of width
     - 0.50 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.00 mA/um
   * - TopMetal1, TopMetal2
     - 15, 16 mA/um
     - 7.5, 8.0 mA/um
   * - Via1 to Via4
     - 0.4 mA per via
     - 0.20 mA per via
   * - TopVia1, TopVia2
     - 1.4, 10 mA per via
     - 0.70, 5.0 mA per via

- The 125 C figures come from Black's equation with n = 2 and
  Ea = 0.9 eV (a factor of 0.50), and every ratio rests on that rule.
- Cut figures are read per via, as the specification writes them. Read per
  cut area instead, a Via1 cut would allow 14 uA at 105 C; the reports give that
  reading too, and it is not judged.
- The kit gives no RMS, peak or bidirectional limit. Each direction's
  average current of a signal or clock wire is judged against the DC
  limit, RMS against 5 K of self-heating (1.01 mA on one Via1 cut, 1.30 mA
  on two, 2.65 mA on a 0.2 um Metal2 wire), and peak against 5 K of
  adiabatic heating in one edge. The DC limit read as an RMS limit is
  reported beside it.
- Grid currents are the sign-off IR run's, scaled by 1.13 to the fast
  corner's functional current (34.72 mA in the base), the highest over three
  corners and scan shift.

.. list-table:: Worst ratio to the limit (run r26)
   :header-rows: 1

   * - Item
     - Base
     - Placement ECO
     - Metal-only ECO
   * - Supply wires (a cell's Metal1 supply pin)
     - 0.85
     - 0.85
     - 0.85
   * - Supply vias, per cut
     - 0.16
     - 0.16
     - 0.16
   * - Clock vias (two Via1 cuts at a buf_16 trunk driver, RMS)
     - 0.76
     - 0.76
     - 0.76
   * - Clock wires (Metal5 near the same driver, RMS)
     - 0.39
     - 0.39
     - 0.39
   * - Data and scan wires and vias
     - 0.73
     - 0.68
     - 0.76

Every clock via takes a second cut wherever one of the kit's two-cut vias
fits the rules, after each revision's last routing. A single Via1 cut
under the same trunk driver read 0.98. The vias left single are nearly all
at the flops' clock pins, where the current is one pin's. Read against the
DC limit the clock vias would be up to 4.95, on 150 trunks and 346 leaves.
A chip team that holds RMS to the DC limit must widen the clock wires near
the drivers to about 1 um and give their vias five cuts.

The report gives the worst clock via and the worst clock wire near a
driver apart, each with the reading that binds it, so that a change to the
clock vias can be judged before and after. Cut counts are read from the via
definitions that the layout uses (the DEF's own and the technology LEF's).
``make em`` on the release 1.3 layouts, rebuilt from commit d97436b, gave
the same figures for all three revisions:

.. list-table:: Worst clock vias and wires near a driver (RMS binds in each)
   :header-rows: 1

   * - Element
     - Net (driver)
     - Layer
     - RMS current
     - Bound
     - Ratio
   * - Trunk via
     - ``clknet_5_23__f__00448_`` (buf_16)
     - Via1, 1 cut
     - 0.990 mA
     - 1.011 mA
     - 0.98
   * - Trunk wire
     - ``clknet_5_23__f__00448_`` (buf_16)
     - Metal5, 0.20 um
     - 0.990 mA
     - 2.539 mA
     - 0.39
   * - Leaf via
     - ``clknet_leaf_0_clk_core`` (buf_16)
     - Via1, 1 cut
     - 0.880 mA
     - 1.011 mA
     - 0.87
   * - Leaf wire
     - ``clknet_leaf_0_clk_core`` (buf_16)
     - Metal4, 0.20 um
     - 0.880 mA
     - 2.555 mA
     - 0.34

The single cuts bind. The wires near the same drivers carry the same
current at less than 0.4 of their bound.

Crosstalk
~~~~~~~~~

The sign-off counts each coupling once, to ground. The bounds count each
coupling twice for setup and not at all for hold, and 3 and -1 wherever the
neighbour may switch faster than the victim, which is about 90% of the
pairs. Launch clock and data take one set of parasitics and the capture
clock the other, in one session a mode and corner, with the sign-off's
constraints, OCV and uncertainty. Every coupling is kept. No neighbour is
listed as quiet, because the guard table may be written during traffic.

.. list-table:: Worst slack under the bounds, ns (sign-off / bound, run r26)
   :header-rows: 1

   * - Check
     - Base
     - Placement ECO
     - Metal-only ECO
   * - Setup, func slow
     - +0.852 / +0.320
     - +0.830 / +0.287
     - +0.714 / -1.829 (open)
   * - Setup, func typical and fast
     - +2.645 / +2.404, +2.920 / +2.773
     - +2.645 / +2.403, +2.920 / +2.773
     - +2.640 / +1.928, +2.916 / +2.769
   * - Setup, shift slow
     - +2.088 / +1.059
     - +2.074 / +0.853
     - +2.083 / +0.856
   * - Hold, slow / typical / fast
     - +0.178 / +0.108 / +0.074
     - +0.185 / +0.111 / +0.072
     - +0.106 / +0.060 / +0.035

The base and the placement ECO meet every bound after the flow's crosstalk
repair, which extracts the routed layout with its couplings, times it
against the bounds and strengthens drivers or adds hold delays before
finishing (597 cells in the base, 6 more in the placement ECO). The
metal-only revision may change metal only. Its stage repairs its own bounds
in three rounds after the spare layout, by joining bank buffers into long
patch nets, giving a patch cell a stronger spare of its function where the
bank holds one, and adding bank delay cells where the hold bound fails. On
release 1.4's base it joined 36 buf_2 (33, 3 and none in its three
rounds); the bank holds no stronger spares, and no hold bound failed. The
loop, through the guard bank's size-1 gates, stays 1.8 ns short of the
setup bound at the slow corner on 22 endpoints (run r26; 2.2 ns in release
1.3). Wider spacing does not fit the guard region's routing and a
coupling-aware spare assignment gained at most 0.5 ns (run r18), and guard
banks with drive-2 and drive-4 spares left 0.71 to 1.17 ns on a placement
of their own and changed the base before the clock tree (run r22). It is
listed in signoff/pending. The chip team should take the metal-only revision
only with that figure in view, or take the placement ECO.

Model correlation
~~~~~~~~~~~~~~~~~

Each model is timed in a wrapper against the flat netlist with the
parasitics that the sign-off extracted at that corner, at nine conditions a
corner: clock and data transitions from 0 to 2.5 ns (the tables' first and
last index), loads from 0 to 298 fF (1.2 pF on ``cfg_rdata``), and the
constraints' drivers and loads. The tolerance is the larger of 10 ps and 2%
of the arc, which covers the two cell Liberty revisions and extraction
engines. Every arc is within it or pessimistic, the reset setup arcs
included, and the model's leakage must lie within 2% of the flat netlist's.
The check refused the slow model corrected with the fast model's insertion
(``rst_cfg_n`` 0.92 ns optimistic) and the slow model given the fast
leakage (``make views-correlate-bad``, run r24).

.. list-table:: Worst arc of each corner (all three revisions, runs r23 and r24)
   :header-rows: 1

   * - Corner
     - Arc
     - Model / flat (ns)
   * - slow
     - ``clk_cfg`` fall, minimum insertion
     - 0.5365 / 0.5269, 9.6 ps optimistic against 10.5 ps
   * - typ
     - ``clk_cfg`` fall, minimum insertion
     - 0.3392 / 0.3322, 7.0 ps optimistic against 10 ps
   * - fast
     - ``clk_cfg`` rise, minimum insertion
     - 0.2402 / 0.2360, 4.2 ps optimistic against 10 ps

Density and fill
~~~~~~~~~~~~~~~~

The block carries no fill and does not run the kit's density rules. Those
rules include global minima on every metal and on TopMetal2, which belongs to
the chip's grid, so they are a check of the filled chip. The chip's fill
must bring each layer up to the global and window bounds of the SG13G2
Layout Rules (Rev. 0.4: AFil.g, GFil.g, M1.j, Mn.j, TM1.c, TM2.c and the
800 um window rules). ``make density`` measures each revision's final GDS as
drawn:

.. list-table:: Density as drawn, percent of the outline (base, run r20)
   :header-rows: 1

   * - Layer
     - Density
     - 800 um windows
     - Kit global minimum
   * - Activ
     - 31.86
     - 30.0 to 36.3
     - 35 (AFil.g)
   * - GatPoly
     - 20.78
     - 19.5 to 23.5
     - 15 (GFil.g)
   * - Metal1
     - 26.68
     - 25.8 to 29.6
     - 35 (M1.j)
   * - Metal2
     - 12.67
     - 8.5 to 16.2
     - 35 (Mn.j)
   * - Metal3
     - 15.49
     - 10.5 to 18.9
     - 35
   * - Metal4
     - 15.52
     - 12.0 to 20.4
     - 35
   * - Metal5
     - 10.59
     - 7.2 to 13.3
     - 35
   * - TopMetal1
     - 12.86
     - 12.8 to 14.0
     - 25 (TM1.c)
   * - TopMetal2
     - 0
     - 0
     - 25 (TM2.c), the chip grid

The placement ECO and metal-only revisions differ from the base by less
than 0.2 points on every layer. Metal2 to Metal5 need about 20 points of
fill, Metal1 8, Activ 3 and TopMetal1 12.
