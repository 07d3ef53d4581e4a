Mandevilla-LQM integration notes
================================

The chip carries two instances of ``mandevilla_lqm``, one per carrier path.
The block is hardened once for each revision and delivered as GDS, LEF,
Liberty (slow, typical and fast corners), the final netlist, SPEF and the
constraints of both modes at each corner. These notes give what the chip
level must provide around the block.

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
     - The attenuation command steps by one. ``GUARD_CTRL`` bit 16 is
       reserved, reads 0 and ignores writes.
     - The flow from the RTL, with a spare-cell fabric (specification,
       Spare cells) and a crosstalk repair after routing
     - ``make views``, in ``build/views``
   * - Placement ECO (``step2_en``)
     - With ``GUARD_CTRL.step2_en`` (bit 16) set, the command steps by two
       when the envelope exceeds its threshold by half again. The bit resets
       to 0, and with it clear the block behaves as the base revision.
     - New cells in the guard region of the finished base, with crosstalk
       rounds that size drivers only
     - ``make views-eco``, in ``build/eco/views``
   * - Metal-only ECO (``step2_en``)
     - The same as the placement ECO, from the same patched RTL
     - The base's spare cells, joined by changes to metal and vias alone,
       with bank buffers and delay cells joined by its crosstalk rounds
     - ``make views-eco-metal``, in ``build/eco_metal/views``

Take the base revision until the operator has approved the step-of-two
rule. If the approval comes before the chip's base layers are released,
either ECO revision can be taken, and we recommend the placement ECO. It has
more setup margin at the slow corner (1.025 ns against 0.295 ns for the
metal-only revision, whose worst path is its guard loop) and a smaller
crosstalk miss (a bound slack of -0.071 ns), but it needs every mask again.
If the approval comes after the base layers are released, only the
metal-only revision can be taken, because it reuses every base mask. Its
guard loop misses the crosstalk setup bound at the slow corner by 2.110 ns
(Reliability, Crosstalk).

Both instances must take the same revision, so that software sees the same
register map on both carrier paths. Each revision must be timed with its
own views, because its models, SPEF and constraints come from that
revision's layout.

Masks of the metal-only revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mask-diff`` compares the base GDS with the metal-only revision's,
layer by layer. Only Via1 to Metal5 differ, so only their masks are cut
again:

.. list-table::
   :header-rows: 1

   * - Layer (GDS)
     - Shapes that differ
   * - Via1 (19/0)
     - 2666
   * - Metal2 (10/0)
     - 7894
   * - Via2 (29/0)
     - 10442
   * - Metal3 (30/0)
     - 8139
   * - Via3 (49/0)
     - 6247
   * - Metal4 (50/0)
     - 6010
   * - Via4 (66/0)
     - 5598
   * - Metal5 (67/0)
     - 2606

Every layer below Metal1 (wells, active, poly, implants, contacts), Metal1
itself, TopVia1, TopMetal1, TopVia2 and TopMetal2 are identical to the
base's. The revision's Metal1 holds 2,316,348 shapes against the base's
2,316,014. The added shapes are the enclosures of its added Via1 cuts, and
the flat Metal1 is the same because each lies inside Metal1 that the base
already has. The revision's clock via stage
takes only two-cut vias whose Metal1 lies inside the pins and the base's
Metal1, and puts a base via's Metal1 back where the revision's routing
replaced it.

The check fails when any layer outside Via1 to Metal5 differs, Metal1 and
the TopMetal layers included. ``make mask-diff-bad`` gives it two bad
inputs, which it must refuse: a base GDS with one cell moved by 4.8 um
(Activ, GatPoly, Cont, Metal1, pSD and NWell differ), and one with the
Metal1 shape of the kit's two-cut Via1 drawn over a single Via1 where it
leaves the Metal1 already there (Metal1 alone differs).

Compact derivative
~~~~~~~~~~~~~~~~~~

``mandevilla_lqm-compact`` is the block for a chip with a smaller slot for
each instance. It has the placement ECO's function (the step-of-two rule) in
an outline sized at 60% starting utilization, and is laid out again from its
own synthesis (specification, Compact derivative).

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
     - the same, with the north pins closer together (5.9 um against 8.2 um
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
     - given in *Mandevilla-LQM*, section Targets
     - 35.71 mW at the typical corner (run r33), within the 37.0 mW goal
   * - Spare fabric
     - general clusters and a guard bank for the step-of-two change
       (specification, Spare cells)
     - general clusters and four spare flops by the backoff unit's control
       registers, with no guard bank because the change is in its RTL
       (specification, Spare cells of the derivative)
   * - Status
     - The base is signed off. The placement ECO and the metal-only ECO pass
       the sign-off command but are not signed off, because each misses a
       crosstalk bound (Reliability, Crosstalk).
     - Passes the sign-off command but is not signed off. EM on its clock
       tree (1.19 on a single Via3 cut of the clock root net
       ``clknet_0_clk_core``, and one clock leaf over 1.0) and the crosstalk
       setup bound (-0.892 ns at slow on 281 endpoints, functional mode) are
       open (*Mandevilla-LQM*, section Status). The hold bounds and shift
       mode meet theirs (run r33).

Its register map is the placement ECO's. Its views carry the same kinds of
files as each revision's, in ``build/compact/views`` (``make
compact-views``), with the derivative's chain description and timing
models. The models differ from the revisions' in every number, so a chip
taking it must time it with these files. Until the open items close, take
it for floorplan and timing trials of the smaller slot only.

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
  at 25 MHz in scan shift.
- The block builds its own clock trees from the pins. The tree builder sizes
  every level from the placement, so each placed layout (the base and the
  compact derivative) has its own tree, and the views of each delivered
  layout give its insertion delay. The ECO revisions keep the base's tree,
  with ``step2_en`` as one more sink.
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
transfer's stale acknowledge. The processor can then take the acknowledge,
and with a read its data, before the core has carried out the request. The
bridge proof without the clock-ratio assumption finds this case (verification
notes, Results), and the testbench does not exercise it. A chip that gates
or stops clk_core must therefore make no register request after a clk_cfg
reset until clk_core runs again, or reset both domains together.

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
     - 892
     - 893
     - 893
   * - 1 to 6
     - ``scan_in[1]`` to ``[6]``, ``scan_out[1]`` to ``[6]``
     - clk_core
     - 892
     - 892
     - 892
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
  every clock gate (``sg13g2_slgcp_1``), so all gated clocks run while it
  is 1.
- ``scan_mode`` takes ``rst_core_n`` and ``rst_cfg_n`` past their
  synchronizers to every flop's clear. The tester must hold both high while
  it shifts. The constraints time functional mode and shift only, so
  capture at speed is not timed by the block.
- A synchronizer's first stage is always followed on its chain by its second
  stage, and no chain ends on such a flop or on one without a reset.
- The tied spare flops (``spare_*_sdfrbpq_1``, every input on a tie cell)
  are on no chain. There are 72 in the base and the placement ECO and 71 in
  the metal-only ECO, where ``spare_core_10_14_sdfrbpq_1`` becomes
  ``step2_en`` and joins chain 0. In the placement ECO the new
  ``u_backoff.step2_en`` register joins chain 0.
- The six SRAMs have no test access of their own. Their BIST pins are tied
  low, with the bit mask at all ones and ``A_DLY`` high, so the tester
  reaches them only through the functional logic. Their enables, address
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
pins, and one partition for each clock (``clk_core`` with MAXBITS 892 in the
base and 893 in the ECO revisions, ``clk_cfg`` with 121). The layout is
stitched in this order, so a chip tool must keep it. ``make views`` traces
the description from the views' netlist and holds every flop and pin to the
finished layout. The scan shift simulation of each revision's final netlist
reads it and fails unless every flop holds the bit of its described place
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

The worst static drop inside the block is on VDD in every revision. It is
2.83 mV (0.23608%) in the base and the placement ECO and 2.84 mV (0.23675%)
in the metal-only ECO, at each revision's workload power at the typical
corner.

The feed points are listed under ``[power]`` in one file for each outline:
signoff/mandevilla_lqm.power.toml for the three revisions and
signoff/mandevilla_lqm_compact.power.toml for the compact derivative.
``flow/power_sources.py`` writes them from the routed DEF, and must be run
again when the grid or the outline changes. ``make power-sources`` writes
both again from their routed DEFs and fails on any difference. At the 180 um
pitch there are 198 VDD points and 165 VSS points on the base outline, and
155 of each on the compact outline.

The electromigration check (``make em``) times the power of each revision at
every corner in both modes, on the sign-off run's layout and parasitics.
Functional mode takes the workload's activity, and scan shift toggles every
register output and input every other cycle of the 25 MHz shift clock. Its
typical functional power is 1.26% higher than the sign-off's. The leakage
is the timing models' figure, over every instance with the timer's default
activity. The specification's 37.0 mW is judged on the sign-off's own power
figure (*Mandevilla-LQM*, section Targets).

.. list-table:: Power of the base / placement ECO / metal-only ECO
   :header-rows: 1

   * - Corner
     - Functional (mW)
     - Scan shift (mW)
     - Leakage (uW)
   * - slow
     - 30.16 / 30.21 / 30.25
     - 29.01 / 29.08 / 29.12
     - 47.773 / 47.940 / 47.865
   * - typ
     - 36.35 / 36.41 / 36.46
     - 35.27 / 35.36 / 35.39
     - 10.355 / 10.393 / 10.364
   * - fast
     - 44.66 / 44.73 / 44.78
     - 44.17 / 44.28 / 44.31
     - 22.979 / 23.068 / 23.002

Hand-off views
--------------

The views are made from the finished layout by ``make views`` and land in
``build/views``, those of the placement ECO by ``make views-eco`` in
``build/eco/views`` and those of the metal-only ECO by
``make views-eco-metal`` in ``build/eco_metal/views``, with the same file
names. The compact derivative's views are made by ``make compact-views`` in
``build/compact/views``. They are built files and are not committed.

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
  layout, with the same LEF files, the kit's rules and 20 ohm a via on Via1
  to Via4. The extraction is written once for each corner with the
  capacitance unit scaled as the sign-off scales it (1.12 at slow, 1.0 at
  typical and 0.88 at fast).
- The router's own extraction is not used, because it takes the two cuts of
  a clock via in parallel and would leave the fast model's clk_core
  insertion short of the signed-off timing. The extraction takes a two-cut
  via as one cut, as the sign-off does, so the delivered SPEF is pessimistic
  on the two-cut clock vias.
- Each timing model is written in a session of its own, with only that
  corner's Liberty files, the database, that corner's SPEF and
  ``constraints/mandevilla_lqm_views.sdc``. Corners are never mixed in one
  session, because the writer then gives the fast model the slow minimum
  period of the clocks.
- The model writer takes the capturing clock's latency off the setup arcs
  of ``rst_core_n`` and ``rst_cfg_n``, although the constraints bound both
  resets with ``set_max_delay -ignore_clock_latency``. Setting the
  synchronizers' clock latency to zero in the writer's session gives correct
  reset arcs but a zero minimum insertion on both clocks. The writer's model
  is therefore kept in ``reports/written``, and ``flow/views_model.py`` adds
  to each row of those setup tables the model's own maximum insertion of the
  capturing clock at the row's clock transition. It refuses a reset pin
  without a setup arc and a correction that changes nothing, and the model
  says in a comment at its head that it was corrected and by which step.
- The writer gives the block no leakage. The same session reports the power
  of every instance of the database with that corner's Liberty and the
  timer's default activity, and the step adds the total as
  ``cell_leakage_power`` in the model's leakage unit (1 pW).
- The view SDC is the functional SDC read without its ``set_driving_cell``
  lines, because a model writer can count the driver of the clock port into
  every arc.
- The clock tree stage keeps each output port on its own net, and the views
  rename any internal net that carries a port's name before the netlist and
  the SPEF are written, so that a timer reading the pair annotates the right
  nets.
- The abstract blocks every layer that the block uses, so the chip can only
  cross it on TopMetal2. The pins carry the router's antenna figures.
- The SDC files are written by ``flow/views_sdc.py`` from the sign-off SDC
  of each mode, with the clocks, uncertainty, derates, case analysis,
  drivers, loads, port delays and every exception with its reason. The
  sign-off SDC takes its port budgets from a budget script of the sign-off
  command, which picks the register nearest the mean clock arrival at the
  corner being timed. The views name that register with ``-reference_pin``,
  so there is one SDC for each mode and corner. The register is found in an
  OpenROAD session for each mode and corner, on the layout extracted with
  the sign-off's LEF files and rules and timed with the sign-off's Liberty,
  so that it is the register of the sign-off's own session. With the views'
  SPEF or the kit's Liberty the pick can be another register a few
  picoseconds from the mean.
- ``VIEWS_FROM`` can name another folder that holds a finished layout
  (``8_finish.odb``, ``8_finish.def`` and the GDS). The default is the
  output folder of the finishing stage.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

- The arcs include the block's clock insertion, so the chip must time the
  block with propagated clocks. With ideal clocks OpenSTA takes the
  insertion out of the arcs.
- The models carry the 5% derates in their setup and hold arcs, and give
  clock-to-output without them, so the chip's own derates count once on
  those arcs. Every arc is compared with the signed-off timing by
  ``make views-correlate`` (Reliability, Model correlation).
- The setup arcs of ``rst_core_n`` and ``rst_cfg_n`` already carry the
  capturing clock's maximum insertion (How they are made), and the chip
  adds no margin to them. Because the latest register of the domain sets
  that insertion, not the synchronizers, the arcs are pessimistic against
  the block's own timing by up to 0.460 ns at slow, 0.291 ns at typical and
  0.186 ns at fast.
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
  home folder). ``make views-paths-bad`` shows the check refusing a plain
  copy of the sign-off SDC, which names the budget script's path.

Each check refuses bad input. The LEF check refuses a pin moved to Metal3,
an output moved to the south edge and VDD moved to TopMetal2. The Liberty
check refuses a missing hold arc and the slow and fast models swapped. The
SPEF check refuses a netlist and SPEF that leave flop outputs without
parasitics, and the typical SPEF given as the slow one (``make
views-spef-bad``). The correction step refuses a written model whose
``rst_cfg_n`` has lost its setup arcs, and one whose clk_core insertion is
zero, so that nothing would change (``make views-model-bad``).

The clock-to-output below is the arrival at the pins with the constraints'
loads and 5% on-chip variation, from the views of each revision.

.. list-table:: Clock-to-output of the base / placement ECO / metal-only ECO
   :header-rows: 1

   * - Corner
     - ``dfe_atten`` late / early (ns)
     - ``cfg_rdata`` late / early (ns)
   * - slow
     - 2.211 / 1.910, 2.212 / 1.911, 2.208 / 1.908
     - 1.257 / 0.909, 1.257 / 0.909, 1.257 / 0.909
   * - typ
     - 1.398 / 1.199, 1.399 / 1.200, 1.396 / 1.197
     - 0.792 / 0.582, 0.792 / 0.582, 0.792 / 0.582
   * - fast
     - 0.937 / 0.803, 0.937 / 0.804, 0.935 / 0.802
     - 0.528 / 0.391, 0.528 / 0.391, 0.528 / 0.391

Constraints against the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-sdc`` times each revision's delivered SDC beside the sign-off
SDC after that revision's sign-off run. Both OpenSTA sessions read the run's
final netlist, the Liberty that the run timed the corner with and the run's
parasitics of that corner, so the SDC is the only difference. The sign-off
SDC is read with its budget script and the tree marked as built, and the
delivered SDC with nothing else loaded. In both modes at the three corners,
every port's worst setup and hold slack, every clock's period and
uncertainty and the block's worst setup and hold slack must agree within
1 ps. The constraints as OpenSTA writes them back must also agree, apart from
the reference registers, and the delivered file must hold only SDC commands
and must not load the budget script. The targets read the views and the run
as they are and never rebuild them, and the reports are in
``build/reports/views-sdc``.

OpenSTA has no layout, so there the budget script counts the six SRAM clock
pins among the registers and can take another register near the mean arrival
than the sign-off. The differences below come from that. The delivered
reference registers are those of the sign-off's sessions in every mode,
corner and revision.

.. list-table:: Worst difference against the sign-off SDC
   :header-rows: 1

   * - Revision
     - func slow / typ / fast (ps)
     - shift slow / typ / fast (ps)
   * - Base
     - 0.089 / 0.048 / 0.025
     - 0.092 / 0.054 / 0.027
   * - Placement ECO
     - 0.067 / 0.040 / 0.057
     - 0.069 / 0.042 / 0.058
   * - Metal-only ECO
     - 0.052 / 0.042 / 0.043
     - 0.054 / 0.046 / 0.046

``make views-sdc-bad`` checks the base's slow functional SDC twice more.
With the maximum input delay of a DFE input raised from 2.9 to 3.0 ns, the
check must find figures that differ by 99 to 101 ps on the setup slack of a
DFE port, and constraints of the sign-off SDC that the delivered one lacks.
The range allows for the check's session picking another reference
register than the sign-off's. With the line that sources the budget script
put back at its top, the file must be refused as not plain SDC and for
loading that script.

What is not checked
~~~~~~~~~~~~~~~~~~~

- The views are read back by the checks above and are only as good as the
  layouts they come from.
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
``build/reports/views-correlate``, one file a revision.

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
  cut area instead, a Via1 cut would allow 14 uA at 105 C. The reports give
  that reading too, and it is not judged.
- The kit gives no RMS, peak or bidirectional limit. Each direction's
  average current of a signal or clock wire is judged against the DC
  limit, RMS against 5 K of self-heating (1.01 mA on one Via1 cut, 1.30 mA
  on two, 2.65 mA on a 0.2 um Metal2 wire), and peak against 5 K of
  adiabatic heating in one edge. The DC limit read as an RMS limit is
  reported beside it.
- Grid currents are the sign-off IR run's, scaled by 1.1308 to the fast
  corner's functional current (33.833 mA), the highest over three corners
  and scan shift.

.. list-table:: Worst ratio to the limit
   :header-rows: 1

   * - Item
     - Base
     - Placement ECO
     - Metal-only ECO
   * - Supply wires
     - 0.7545
     - 0.7550
     - 0.7543
   * - Supply vias, per cut
     - 0.1738
     - 0.1738
     - 0.1745
   * - Clock vias (RMS)
     - 0.96
     - 0.97
     - 0.96
   * - Clock wires near a driver (RMS)
     - 0.42
     - 0.42
     - 0.42
   * - Data and scan wires and vias
     - 0.83
     - 0.83
     - 0.83

Every clock via takes a second cut wherever one of the kit's two-cut vias
fits the rules, after each revision's last routing. The vias left single are
nearly all at the flops' clock pins, where the current is one pin's. With
RMS read against the DC limit, 147 clock trunk nets and 385 clock leaf nets
of the base would exceed it, the worst at 5.30 (``clknet_3_3_0__00448_``)
and 3.13 (``clknet_leaf_0_clk_core``). A chip team that holds RMS to the DC
limit must widen the clock wires near the drivers and give their vias more
cuts.

The report gives the worst clock via and the worst clock wire near a driver
apart, each with the reading that binds it, so that a change to the clock
vias can be judged before and after. Cut counts are read from the via
definitions that the layout uses (the DEF's own and the technology LEF's).
The ten worst clock wires in the report are all on trunk nets, so the table
has no leaf wire.

.. list-table:: Worst clock vias and wires near a driver (base)
   :header-rows: 1

   * - Element
     - Net (driver)
     - Layer
     - RMS current
     - Bound
     - Ratio
   * - Trunk via
     - ``clknet_1_0__f_clk_core`` (``clkbuf_1_0__f_clk_core``, sg13g2_buf_16)
     - Via1, 2 cuts
     - 1.128 mA
     - 1.299 mA
     - 0.87
   * - Trunk wire
     - ``clknet_3_3_0__00448_`` (``clkbuf_3_3_0__00448_``, sg13g2_buf_16)
     - Metal5, 0.20 um
     - 1.060 mA
     - 2.539 mA
     - 0.42
   * - Leaf via
     - ``clknet_leaf_0_clk_core`` (``clkbuf_leaf_0_clk_core``, sg13g2_buf_16)
     - Via1, 2 cuts
     - 1.253 mA
     - 1.299 mA
     - 0.96

Crosstalk
~~~~~~~~~

The sign-off counts each coupling once, to ground. The bounds count each
coupling twice for setup and not at all for hold, and 3 and -1 wherever the
neighbour may switch faster than the victim. Launch clock and data take one
set of parasitics and the capture clock the other, in one session a mode and
corner, with the sign-off's constraints, OCV and uncertainty. Every coupling
is kept. No neighbour is listed as quiet, because the guard table may be
written during traffic.

.. list-table:: Worst slack under the bounds, ns (sign-off / bound)
   :header-rows: 1

   * - Check
     - Base
     - Placement ECO
     - Metal-only ECO
   * - Setup, func slow
     - 1.025 / 0.187, none failing
     - 1.025 / -0.071, 1 endpoint failing
     - 0.295 / -2.110, 24 endpoints failing
   * - Setup, func typical and fast
     - 2.529 / 2.217 and 2.890 / 2.705
     - 2.530 / 2.235 and 2.890 / 2.705
     - 2.531 / 1.721 and 2.891 / 2.704
   * - Setup, shift slow
     - 1.970 / 0.960
     - 1.970 / 0.944
     - 1.969 / 0.908
   * - Hold, slow / typical / fast
     - 0.154 / 0.100 / 0.060
     - 0.155 / 0.100 / 0.060
     - -0.028 / -0.004 / 0.002

The crosstalk repair of the base runs after routing, in four rounds. Each
round extracts the layout with its couplings and times it against the
bounds. It adds hold delays on the bounds first, then strengthens drivers
and adds buffers for setup. Up to 100 coupled nets a round that are still
within the setup margin get twice the layers' spacing (a non-default rule)
and are routed again. The spacing is needed because the base's worst setup
paths under the bound, the backoff unit's register read-out and floor, run
through single-size complex gates (nand3b_1, nand4_1) that drive long,
heavily coupled wires between the guard region and the middle span, and
sizing and buffering gain nothing more on them.

The placement ECO's rounds size drivers only and space no nets. Buffers
would count against its 400 cells, and spacing in its crowded guard region
makes the bound worse. The metal-only revision may change metal only. Its
stage repairs the bounds in three rounds after the spare layout. It
joins bank buffers into long patch nets, gives a patch cell a stronger spare
of its function where the bank holds one, gives up to 20 coupled nets a
round twice the spacing and adds bank delay cells where the hold bound
fails. Only wires and vias change. The derivative's rounds space up to 50 nets a
round in their first three rounds and none in the fourth: 100 a round
overflowed its denser global route, and spacing in the fourth round left
the hold bound short. They also size the buffers of the reset pin's bypass
until its shift-mode recovery keeps 0.3 ns on the bound.

Each bound that a revision misses is listed among the open items
(*Mandevilla-LQM*, section Status). In the metal-only revision the worst
path is the guard loop through the guard bank's size-1 gates, on nets that
are mostly coupling, and the bank holds no stronger spares. The chip team
should take the metal-only revision only with that miss in view, or take
the placement ECO.

Model correlation
~~~~~~~~~~~~~~~~~

Each model is timed in a wrapper against the flat netlist with the
parasitics that the sign-off extracted at that corner, at nine conditions a
corner. These are clock and data transitions from 0 to 2.5 ns (the tables'
first and last index), loads from 0 to 298 fF (1.2 pF on ``cfg_rdata``),
and the constraints' drivers and loads. The tolerance is the larger of
10 ps and 2% of the arc, which covers the two cell Liberty revisions and
extraction engines. Every arc must be within it or pessimistic, the reset
setup arcs included, and the model's leakage must lie within 2% of the flat
netlist's. The check passes on the models of all three revisions. It
refuses the slow model corrected with the fast model's insertion and the
slow model given the fast leakage (``make views-correlate-bad``).

.. list-table:: Worst arc of each corner (base)
   :header-rows: 1

   * - Corner
     - Arc
     - Model / flat (ns)
   * - slow
     - ``dfe_sss_i[11]`` fall setup (clk_core)
     - -0.398 / -0.393, 5.1 ps optimistic against a 10 ps tolerance
   * - typ
     - ``dfe_sss_i[13]`` fall setup (clk_core)
     - -0.258 / -0.255, 3.5 ps optimistic against a 10 ps tolerance
   * - fast
     - ``dfe_sss_i[13]`` fall setup (clk_core)
     - -0.183 / -0.181, 1.9 ps optimistic against a 10 ps tolerance

Density and fill
~~~~~~~~~~~~~~~~

The block carries no fill and does not run the kit's density rules. Those
rules include global minima on every metal and on TopMetal2, which belongs to
the chip's grid, so they are a check of the filled chip. The chip's fill
must bring each layer up to the global and window bounds of the SG13G2
Layout Rules (Rev. 0.4: AFil.g, GFil.g, M1.j, Mn.j, TM1.c, TM2.c and the
800 um window rules). ``make density`` measures each revision's final GDS as
drawn:

.. list-table:: Density as drawn, percent of the outline
   :header-rows: 1

   * - Layer
     - Base
     - 800 um windows (base)
     - Placement ECO / metal-only ECO
     - Kit global minimum
   * - Activ
     - 31.81
     - 30.11 to 36.00
     - 31.83 / 31.81
     - 35 (AFil.g)
   * - GatPoly
     - 20.92
     - 19.69 to 24.25
     - 20.90 / 20.92
     - 15 (GFil.g)
   * - Metal1
     - 26.50
     - 26.03 to 29.62
     - 26.54 / 26.50
     - 35 (M1.j)
   * - Metal2
     - 12.57
     - 8.00 to 16.21
     - 12.61 / 12.68
     - 35 (Mn.j)
   * - Metal3
     - 15.61
     - 10.31 to 19.22
     - 15.68 / 15.73
     - 35
   * - Metal4
     - 15.58
     - 11.55 to 20.87
     - 15.62 / 15.69
     - 35
   * - Metal5
     - 10.78
     - 7.01 to 13.42
     - 10.83 / 10.97
     - 35
   * - TopMetal1
     - 12.86
     - 12.82 to 13.99
     - 12.86 / 12.86
     - 25 (TM1.c)
   * - TopMetal2
     - 0
     - 0
     - 0 / 0
     - 25 (TM2.c), the chip grid

In the base, Metal2 to Metal5 need 19.39 to 24.22 points of fill, Metal1
8.50, Activ 3.19 and TopMetal1 12.14.
