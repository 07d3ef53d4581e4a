r01: first synthesis and the LANES decision
===========================================

The first synthesis of the full RTL at the default of six lanes gave 34,701
logic cells (buffers and ties aside), 2,700 above the specification's figure
of about 32,000. The correlator is the part that scales with LANES. Each lane
with its share of the delay line and dump costs about 2,840 cells, against
the 2,050 that the plan estimated, and the backoff and SSB units also came
out larger than planned (4,300 and 6,900 cells).

We synthesized the same RTL at five lanes to compare.

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - All cells
     - Flops
     - Clock gates
     - Std-cell area (um2)
     - Passes a sweep
   * - 6 (first count)
     - 34,701
     - 36,595
     - 7,149
     - 75
     - 622,772
     - 32
   * - 6 (same RTL as the five-lane run)
     - 34,452
     - 36,399
     - 7,149
     - 75
     - 621,197
     - 32
   * - 5
     - 31,861
     - 33,648
     - 6,496
     - 70
     - 569,832
     - 39

Five lanes come within 140 cells of 32,000, six lanes 2,450 above it, so
LANES is set to 5. A sweep of the whole window then takes 39 passes of
20 lags, and the last pass computes lags 760 to 779, of which the 12 above
767 are discarded. At 2,048 samples a pass a sweep lasts about 358,000
cycles (2.6 ms).

The floorplan outline follows from the five-lane netlist with every flop
counted as a scan flop, so it is recomputed in the next placement run.

Both runs used the slow corner (1.08 V, 125 C) with the SRAMs' slow Liberty.
The pre-layout worst slack was -0.93 ns at five lanes, on the guard's
envelope update (``u_backoff.env[1]`` to ``u_backoff.env[16]``, 30 cells),
which the synthesis setting that trades slack for area left unbuffered. It is
taken up in the placement runs.
