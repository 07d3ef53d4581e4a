r04: first whole sign-off run
=============================

The five-lane design was taken from synthesis to a finished GDS with
``make place``, ``make cts route finish gds picture`` and ``THREADS=8``, and
the sign-off command was run once over the whole block. Before that run the
routing overflow beside the SRAM columns was fixed in the floorplan, and the
global route now stops the flow on any overflow. The whole run found eight
failing checks. Seven were layout faults, which were fixed, and the failed
checks were run again on the rebuilt layout. The block is not signed off.

Corridors beside the SRAM columns
---------------------------------

The SRAMs block Metal1 to Metal3 fully and Metal4 mostly, so every wire
between the fences of the upper banks and the logic below passes the lowest
bank beside its column. With the columns flush with the core edge and a
10 um halo, that left 10 um inside each column and the 10.08 um die margin
outside it. A global route of the previous tree-stage database at the planned
adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left 1,119 tracks of
overflow on 819 gcell edges, almost all of them vertical edges beside the
columns between the lowest bank and the one above it. route.tcl had been set
to 0.3, 0.3 and 0.15 and let up to 20 tracks through to detailed routing.

The corridors were sized from the vertical tracks that are left at the
planned adjustments. Metal2 and Metal4 both have a 0.48 um pitch, so a
micron of corridor carries 2.08 x 0.35 + 2.08 x 0.85 = 2.5 tracks.

- The reference banks send 106 to 122 nets past the lowest bank, which needs
  49 um. The profile banks send 123 to 151, which needs 60 um.
- The router also takes other nets through a free corridor. The guides of
  the final layout show 168 nets crossing the height of the lowest reference
  bank (56 outside, 112 inside) and 193 beside the profile column (88
  outside, 105 inside).
- Each column now stands 35 um in from its core edge with a 45 um halo on
  both sides. With the die margin that gives 45 um outside and 45 um inside,
  or 225 tracks beside each bank, of which the guides use 75% (west) and 86%
  (east).

Three smaller changes were needed before the global route came out clean.

- The rows in the corridors are cut from the foot of the lowest fence up.
  Before that the cells and rails in the corridor mouths beside the lowest
  fences carried via stacks under the TopMetal1 straps, and the mouths
  overflowed.
- The via stacks from the Metal1 rails to the TopMetal1 straps are held to
  four cuts across (``add_pdn_connect -max_columns 4``). With stacks as wide
  as the strap a gcell under a strap kept 5 of its 18 vertical tracks, and
  1 to 4 tracks of overflow were left there in most trials.
- With 0.65, 0.5 and 0.15 the flow's first global route was clean, but one
  track was left at the foot of the west column's inner corridor after the
  hold repair. Metal4 and Metal5 at 0.1 leave none at either step. This zero
  is narrow. Of the other settings tried on the same database, 0.6/0.5/0.15
  left 2 tracks and 0.55/0.5/0.15 left 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Columns
     - flush with the core edge, 10 um halo
     - 35 um in, 45 um halo
   * - Corridor beside the lowest bank, outside / inside (um)
     - 10.08 / 10
     - 45.08 / 45
   * - Overflow of a plain global route at 0.65/0.5/0.15, placement
     - 90 tracks on 61 edges
     - 0
   * - The same, tree stage
     - 1,119 tracks on 819 edges
     - 0
   * - Adjustments in route.tcl
     - 0.3 / 0.3 / 0.15, up to 20 tracks let through
     - 0.65 / 0.5 / 0.1, none let through
   * - Overflow in the flow, first route and after hold repair
     - 4 and 4 tracks (the routed copy)
     - 0 and 0

The plain global routes above ran at 8 threads without the flow's timing
setup. The floorplan check passes 19 of 19 items on the new layout
(utilization 52.00% from the netlist, 53.53% as placed). On the previous
placed DEF it fails as it should::

    FAIL column refbuf: u_refbuf.g_bank[0].u_bank.u_mem is 0.00 um from the west core edge, not 35.00; ...
    FAIL keep-outs: 567 cells in SRAM halos or foreign channels [...]

The overflow stop was seen to end the route stage with an error in several
trials, for example with the planned 0.15 on Metal4 and Metal5 in a trial
copy of route.tcl, after the hold repair::

    route: global route overflow 1 tracks on 1 gcell edges
    route: global route left 1 tracks of overflow

Clock tree
----------

The narrower lane regions left the registers behind some clock gates in
lines up to 185 um long, and the skew check failed::

    clk_core   slow   6392   1.580   0.493   +0.385  u_corr.g_lane[3].u_lane.donor_hold_i[6]$_DFF_P_/CLK
    check_skew: FAIL: 22 registers of clk_core lie over 0.3 ns from the mean at slow

The late branches were gated ones that the tree builder drove through a
buf_1 or buf_2 and up to three levels behind the gate. Each clock gate is now
moved to the middle of its registers before the tree is built, and the tree
is built of buf_8 and buf_16 only. The check passes, but with 4 ps to spare
on the final layout (+0.296 ns at the slow corner).

Stage figures
-------------

Timing is from the flow's own reports, with estimated parasitics up to the
tree and the flow's extraction after detailed routing. Setup TNS and hold TNS
were 0 at every stage from global placement on. Cell counts leave out fill
and include the three antenna diodes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Guard loop (ns)
     - Cells
     - Cell area (um2)
   * - Synthesis
     - -0.854 (pre-layout)
     - n/a
     - n/a
     - 33,744
     - 571,745
   * - Global placement
     - +0.854
     - n/a
     - 2.975
     - n/a
     - n/a
   * - Detailed placement, stitched
     - +0.919
     - n/a
     - 3.237
     - 38,187
     - 696,804
   * - Clock tree
     - +0.014
     - +0.235 / +0.020
     - 3.136
     - 40,557
     - 744,544
   * - Global route
     - +0.314
     - +0.040 / +0.002
     - 3.170
     - n/a
     - n/a
   * - After hold repair
     - +0.314
     - +0.283 / +0.095
     - 2.931
     - n/a
     - n/a
   * - Detailed route
     - +0.306
     - +0.281 / +0.084
     - 2.961
     - 41,368
     - 750,897

Clock arrivals after the tree: clk_core spreads 0.520 ns at the slow corner
and 0.312 ns at the fast one, and clk_cfg 0.005 and 0.008 ns. The router left
0 violations and 0 antenna violations, and the finishing stage found the same
after fill (68,132 fill cells). The scan shift and four-state simulations
passed on the placed netlist, and their bad inputs failed as they should.

Whole sign-off run
------------------

``signoff run signoff/mandevilla_lqm.toml -j 8 --out build/signoff/full``
took 18 minutes::

    PASS  lock, design, size, bench, placement, coverage, grid, antenna, crossings, macros,
          parasitics, slack, corners, clocks, constrained, exceptions, sdc, routing, mutants,
          lvs, goals
    FAIL  structure    4 of 6 items passed
          fail loop: 33 combinational loops not listed under [[allow]] what = "loop": (cfg_ack_port_buffer), ...
    FAIL  equiv        4 of 7 items passed
          fail outputs: 33 of 39 outputs differ from the synthesised netlist: cfg_ack, cfg_rdata[0], ...
    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_cfg_n, rst_core_n
    ERROR power        the workload test=workload fails on the final netlist: ... cfg_ack expected 1, got 0
    ERROR ir           (the same)
    FAIL  gatesim      12 of 24 items passed
          fail final/test=workload: ... cfg_rdata expected 0x00000000, got 0x3b44b958 (address 0x00)
    FAIL  rtl          3 of 7 items passed
    FAIL  drc          3 of 4 items passed
          fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
          at (1664.62, 885.69), (253.30, 885.69)
    ERROR record       runs/signoff.csv has no row for mandevilla_lqm
    SIGNOFF FAIL mandevilla_lqm (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure,
          power, ir, drc, electrical, record; not applicable: frozen, rebuilt, levels, faults

In that run setup slack was +1.087 ns (func, slow) and hold slack +0.105 ns
(fast), the port registers lay within 0.175 ns of their clock's mean, and
the mutants check caught 96.7% and 95.0% (control).

Causes and fixes:

- structure, equiv, rtl, gatesim, power and ir. The tree stage gave each
  output port that drives more than its pin a buffer, and moved the port to
  a new net. The old net kept the port's name, and the netlist that sign-off
  writes from the DEF joins a net to the port of the same name. cfg_ack and
  cfg_rdata[31:0] then had two drivers and a loop through their buffer, the
  final netlist read wrong register data, and the workload failed, so power
  and IR drop could not be computed. The port now keeps its own net and the
  logic moves to the new one.
- electrical. Timing repair removed the buffers that placement and the tree
  stage had put on rst_cfg_n and rst_core_n, which left both pins on their
  reset bypass muxes. Every buffer and inverter on a port net is now kept
  through the repairs (dont_touch).
- drc. The two markers lie under the middle of the top bank of each column.
  The 2 um pin halo, snapped to the rows, ended that bank's fence 2.18 um
  below the SRAM, against 3.72 and 4.84 um at the lower banks, and the
  n-wells of the cells in its top row came too close to the SRAM's. The pin
  halo is now 3 um, which ends the fence 5.96 um below the top bank.
- record. The file of recorded figures has no row for the block. It stays
  open in signoff/pending until a whole run passes the other checks and is
  recorded.

Failed checks on the rebuilt layout
-----------------------------------

``signoff run ... --only gatesim,equiv,rtl,structure,power,ir,drc,electrical,record,slack,clocks,routing,antenna,lvs
--out build/signoff/fixes`` ran on the rebuilt layout (17 minutes). Slack,
clocks, routing, antenna and LVS were added because the fixes moved cells::

    PASS  structure, antenna, equiv, electrical, slack, clocks, gatesim, power, routing, rtl, ir, lvs, drc
          note: not a full proof: 371 of 20695 compare points rest on 20000 random cycles
          (u_profile.g_bank[2].u_bank.u_mem/A_ADDR[0], ...)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    ERROR record       runs/signoff.csv has no row for mandevilla_lqm
    SIGNOFF FAIL mandevilla_lqm (not signed off): 13 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure (build/signoff/fixes)
     - Value
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.440 / +2.652 / +2.944
   * - Setup slack, shift, slow (ns)
     - +1.534
   * - Hold slack, fast (ns)
     - +0.095
   * - Port registers from their clock's mean (ns)
     - 0.114
   * - Power on the workload, typical (mW)
     - 40.18 (clock 11.68)
   * - Static drop, VDD / VSS
     - 0.23% (2.79 mV) / 0.19% (2.31 mV)
   * - DRC markers, router violations
     - 0, 0

Open and not run
----------------

- The block is not signed off. The checks that passed only in the whole run
  were not repeated on the rebuilt layout: crossings, placement, macros,
  grid, corners, parasitics, sdc, constrained, exceptions and goals, and the
  source checks lock, design, bench, coverage, mutants and size. The next
  whole run must cover them.
- record is open (signoff/pending).
- The kit's extra DRC rules and the density rules were not run
  (``[decks] extra_rules = false``, as at a release of over 10,000 cells).
  The stricter antenna deck was not run.
- The skew check passes by 4 ps, and the zero overflow at 0.1 on Metal4 and
  Metal5 is narrow. A changed netlist can fail either, and the flow then
  stops at that stage.
- The equivalence of the placed netlist (``make equivalence-place``) and the
  early sign-off run (``make early``) were not run on this layout.
- The mutants check left two survivors (``~ack_seen`` stuck at 1 in
  lqm_cfg_bridge and ``pass_good`` inverted in lqm_profile) within its bar.
