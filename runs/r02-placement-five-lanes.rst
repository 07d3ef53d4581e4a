r02: placement at five lanes
============================

The five-lane netlist (31,990 logic cells, 6,513 flops, 70 clock gates) was
taken through floorplan, scan flop swap, grid, timing-driven global
placement, repair, detailed placement and chain stitching at the slow corner,
with scan flops, clock gates, 5% OCV and the specification's uncertainty in
and ideal clocks.

Two causes were found and fixed on the way.

- The guard loop kept only 0.28 ns in synthesis and 1.68 to 2.03 ns after
  placement, because the state compare was mapped as a ripple of ``a221oi``
  cells behind a weak scan flop. Synthesis now builds the paths into
  ``atten_state`` and ``group_select`` 2.6 ns inside the period, and
  placement repairs them 2.2 ns inside it (a flow-only bound, taken back
  before every report). The compare became a tree and the state flop an
  ``sdfrbpq_2``.
- After global placement the floor lookup missed by 2.11 ns. Its path ran
  from ``u_profile.loop_gain`` across the die (1.9 mm, unbuffered at that
  stage) into eight breakpoint compares. The backoff unit now loads its own
  copy of the estimate at E+96, so the long wire carries no logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (six lanes, first flow)
     - After (five lanes, commit c2262e8)
   * - Core (um)
     - 2041.9 x 1024.4
     - 1987.7 x 994.1
   * - Utilization with scan flops
     - 52.00%
     - 52.00% (53.54% as placed)
   * - WNS / TNS after global placement
     - -2.44 / -14.19 ns
     - -0.57 / -3.87 ns
   * - WNS / TNS after detailed placement
     - +0.65 / 0 ns
     - +0.76 / 0 ns
   * - Guard loop slack after placement
     - 2.03 ns
     - 3.08 ns
   * - Placer overflow
     - 0.098
     - 0.099
   * - Guard region density
     - 48.8%
     - 49.6%

Worst endpoints after global placement, before any buffering::

    u_corr.power_min[3]/D    required 6.53  arrival 7.09  slack -0.57
    u_corr.rd_data[23]/D     required 6.65  arrival 6.90  slack -0.25
    u_corr.rd_data[19]/D     required 6.67  arrival 6.88  slack -0.21

The remaining misses at that stage are register-bus nets (``bus_wdata`` and
the read-data merge), each fanning out across the die from the bridge in the
north middle before repair buffers them. After detailed placement the worst
path is a lane accumulator at +0.76 ns, and the guard loop
(``group_select`` to ``atten_state``) has 3.08 ns.

Checks on the placed database: the floorplan check passed 19 of 19 items
(utilization, aspect, SRAM columns and channels, keep-outs, pin sides and
order, layers, scan flops, eight chains of 913 or 914 flops and one of 121,
guard region, port registers within 50 um), the placed netlist was proved
equal to the RTL in two steps, the scan shift simulation passed through all
eight chains, the four-state runs passed, and the early sign-off run passed
lock, constrained, exceptions and sdc.

The floorplan check was also run once with one pin moved 20 um east along
the south edge, and it failed as it should::

    $ python3 flow/check_floorplan.py build/place/5_scan_stitch.def \
        --netlist build/synth/mandevilla_lqm.v --move-pin 'dfe_tap_i[3]' 20
    FAIL pin order: 1 order faults ['dfe_tap_i[4] not east of dfe_tap_i[3] on the south edge']
    (exit 1)

Two more bad inputs were tried once, and each failed as it should. With the
six-lane netlist against the five-lane outline::

    FAIL utilization: 54.97% of the 1987.68 x 994.14 um core from the netlist with scan
    (std cells 725178 um2, SRAMs 361015 um2), 53.54% as placed

With ``dfe_atten[5]`` moved onto the east edge in a copy of the DEF::

    FAIL pin sides: 1 pins off their edge ['dfe_atten[5] on the east edge']
    FAIL port registers: 1 registers beyond 50 um of their pin (worst 514 um, dfe_atten[5])

Skew at the port registers is not checked by a script of ours, because the
sign-off command's clocks check measures it on the routed block.

Not checked here: clock tree, routing, hold, parasitics and the channel
mouths' routing capacity. A trial global route on the six-lane layout showed
752 congested gcell edges at the west channel mouth, none above raw capacity.
