Mandevilla-LQM interface
========================

These notes give what is seen at the ports and in the registers of
``mandevilla_lqm``, fully enough to verify the block from. The behaviour
behind them, and the cycle conventions used here (edge, seen, a(n)), are in
the specification (*Mandevilla-LQM specification*, sections Conventions and
Register bridge).

Ports
-----

South edge, west to east, in the order of the DFE interface specification.
Bit 0 of each bus is at its west end. Every south port is on clk_core and has
one register at its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``dfe_tap_i``, ``dfe_tap_q``
     - in
     - 16 + 16
     - full-rate forwarded-output tap, signed
   * - ``dfe_tap_valid``
     - in
     - 1
     - tap sample valid, up to every cycle
   * - ``dfe_fwd_i``, ``dfe_fwd_q``
     - in
     - 16 + 16
     - decimated forwarded output, signed
   * - ``dfe_dec_valid``
     - in
     - 1
     - strobe for the fwd and don samples, 30.72 Msps, at least 4 cycles apart
   * - ``dfe_don_i``, ``dfe_don_q``
     - in
     - 16 + 16
     - decimated donor receive, signed
   * - ``dfe_sss_i``, ``dfe_sss_q``
     - in
     - 16 + 16
     - SSS resource element, signed
   * - ``dfe_sss_valid``, ``dfe_sss_first``
     - in
     - 1 + 1
     - RE valid, first RE of a burst
   * - ``dfe_atten``
     - out
     - 6
     - attenuation command, 63 is full attenuation

North edge, in the middle span between the SRAM columns, west to east:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk_cfg``, ``rst_cfg_n``
     - in
     - 1 + 1
     - register port clock (50 MHz) and its reset, active low
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1 + 1
     - request and write flag (four-phase handshake)
   * - ``cfg_addr``
     - in
     - 8
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge, registered
   * - ``cfg_rdata``
     - out
     - 32
     - read data, registered, changes only when ``cfg_ack`` rises
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1 + 1
     - core clock (137.5 MHz) and its reset, active low
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 + 1
     - test mode and scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 + 8
     - scan chains 0 to 7 (chain 7 on clk_cfg)

The east and west edges carry no signal pins. The register port's inputs are
sampled on clk_cfg and its outputs change on clk_cfg, with 11 ns of input and
output delay. The DFE ports have 2.9 ns. The scan ports are budgeted at
3.6 ns of input and output delay (half the clk_core period) on clk_core for
chains 0 to 6 and on clk_cfg for chain 7, in both modes, because the
specification leaves them to the block.

Register map
------------

The address is the register's index. Unlisted addresses read 0 and ignore
writes. Bits not listed read 0. Access is RW (read and write), RO (read
only, writes ignored), W1C (write 1 to clear) or WC (any write clears). All
registers are in clk_core and reset with the core, except where a note says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 18 30 10 10

   * - Addr
     - Name
     - Fields
     - Access
     - Reset
   * - 0x00
     - ``ID``
     - 31:8 0x4C514D ("LQM"), 7:0 LANES
     - RO
     - 0x4C514D00 + LANES
   * - 0x01
     - ``SCRATCH``
     - 31:0 any value
     - RW
     - 0
   * - 0x02
     - ``GLOBAL_STATUS``
     - 0 reference full, 1 sweep active, 2 correlator busy (``CORR_STATUS`` bit 1), 3 SSB busy, 4 overrun
     - RO
     - 0
   * - 0x08
     - ``IN_CTRL``
     - 3:0 ``fwd_shift``, 11:8 ``don_shift`` (values above 8 act as 8)
     - RW
     - 0x808
   * - 0x09
     - ``IN_STATUS``
     - 0 ``overrun`` (sticky)
     - W1C
     - 0
   * - 0x0A
     - ``IN_STROBES``
     - 31:0 accepted strobes, wraps
     - RO
     - 0
   * - 0x10
     - ``REF_STATUS``
     - 9:0 ``fill`` (0 to 768), 16 ``full``
     - RO
     - 0
   * - 0x18
     - ``CORR_CTRL``
     - 0 ``enable``
     - RW
     - 0
   * - 0x19
     - ``PASS_LEN``
     - 11:0 samples a pass; a write of wdata[15:0] below 64 stores 64, above 2048 stores 2048
     - RW
     - 2048
   * - 0x1A
     - ``WINDOW``
     - 9:0 ``first`` lag, 25:16 ``last`` lag
     - RW
     - 0x02FF0000
   * - 0x1B
     - ``CORR_STATUS``
     - 0 active, 1 busy (active or results pending), 2 last sweep valid, 15:8 pass index, 23:16 skip count, 31:24 sweep count
     - RO; WC on 23:16 and 31:24
     - 0
   * - 0x1C
     - ``CORR_REPEATS``
     - 15:0 repeated passes, wraps
     - WC
     - 0
   * - 0x20
     - ``PMIN``
     - 26:0 minimum forward power of a good pass
     - RW
     - 1
   * - 0x21
     - ``CMIN``
     - 23:0 minimum peak magnitude for a nonzero estimate
     - RW
     - 16
   * - 0x22
     - ``PEAK_LAG``
     - 9:0 lag of the last complete sweep's peak
     - RO
     - 0
   * - 0x23
     - ``PEAK_MAG``
     - 23:0 ``mag`` of that peak
     - RO
     - 0
   * - 0x24
     - ``PEAK_POWER``
     - 26:0 P of that peak's pass
     - RO
     - 0
   * - 0x25
     - ``LOOP_GAIN``
     - 15:0 loop-gain estimate, 8.8 fixed point
     - RO
     - 0
   * - 0x26
     - ``PROF_ADDR``
     - 9:0 lag to read; a write with wdata[9:0] above 767 stores 767
     - RW
     - 0
   * - 0x27
     - ``PROF_DATA_I``
     - 31:0 I of lag ``PROF_ADDR``, sign-extended from 24 bits; also latches Q
     - RO
     - (SRAM)
   * - 0x28
     - ``PROF_DATA_Q``
     - 31:0 Q latched by the last ``PROF_DATA_I`` read, sign-extended
     - RO
     - 0
   * - 0x30
     - ``GUARD_CTRL``
     - 3:0 ``attack``, 7:4 ``decay``, 9:8 ``hyst``, 16 ``step2_en`` (ECO revision; reserved, reads 0, in the base)
     - RW
     - 0x162
   * - 0x31
     - ``GUARD_STATUS``
     - 5:0 ``atten_state``, 13:8 floor
     - RO
     - 0x3F
   * - 0x32
     - ``GUARD_ENV``
     - 17:0 envelope
     - RO
     - 0
   * - 0x38 to 0x3F
     - ``BP_0`` to ``BP_7``
     - 15:0 ``gain``, 21:16 ``val``
     - RW
     - 0x0000FFFF
   * - 0x40 to 0x4F
     - ``GUARD_TABLE_0`` to ``_15``
     - 17:0 threshold for states 4i to 4i+3
     - RW
     - 0
   * - 0x50
     - ``SSB_CTRL``
     - 8:0 ``nid1``, 10:9 ``nid2``, 14:12 ``alpha``, 16 ``enable``; values of ``nid1`` above 335 and of ``nid2`` above 2, outside TS 38.211, give the specification's sequence formula as written
     - RW
     - 0x2000
   * - 0x51
     - ``SSB_RSRP``
     - 30:0 averaged RSRP
     - RO
     - 0
   * - 0x52
     - ``SSB_NOISE``
     - 30:0 averaged noise
     - RO
     - 0
   * - 0x53
     - ``SSB_SINR``
     - 15:0 SINR, 8.8 fixed point
     - RO
     - 0
   * - 0x54
     - ``SSB_COUNT``
     - 7:0 ``good``, 15:8 ``cut``, 23:16 ``dropped``, each wraps
     - WC
     - 0
   * - 0x55
     - ``SSB_CORR_I``
     - 31:0 CI of the last good burst, sign-extended from 23 bits
     - RO
     - 0
   * - 0x56
     - ``SSB_CORR_Q``
     - 31:0 CQ of the last good burst, sign-extended
     - RO
     - 0
   * - 0x57
     - ``SSB_ENERGY``
     - 31:0 En bits 37:6 of the last good burst
     - RO
     - 0

``GLOBAL_STATUS`` bit 3 is set at the completing edge t+1 of a good burst
and clears at edge t+48. Bit 4 mirrors ``IN_STATUS.overrun``. ``PEAK_LAG``,
``PEAK_MAG``, ``PEAK_POWER`` and ``LOOP_GAIN`` load together at edge E+96 of
a complete sweep (*Mandevilla-LQM specification*, section Peak and loop
gain) and hold until the next sweep completes, so they can be read at any
time while the correlator runs.

Access timing
-------------

A register access takes a fixed number of cycles, counted from the core's
launch edge L (*Mandevilla-LQM specification*, section Register bridge):

.. list-table::
   :header-rows: 1

   * - Access
     - Effect
     - Core acknowledge
   * - write
     - register holds the new value after edge L+1
     - edge L+2
   * - read (except ``PROF_DATA_I``)
     - returns the value held after edge L
     - edge L+2
   * - read of ``PROF_DATA_I``
     - SRAM read at the first edge F >= L+1 with dump busy seen clear
     - edge F+3

``cfg_ack`` then rises on the third or fourth clk_cfg edge after the core
acknowledge, through the two-flop synchronizer and the clk_cfg state
machine.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``PROF_DATA_I`` read against a dump
     - The read waits while dump busy is set (from edge a(m')+1 of a pass's closing sample to E+T), then returns the dumped value. A read that issues at a(m')+1 itself goes first and returns the old value.
   * - ``IN_STATUS`` W1C write against a new overrun at the same edge
     - The new overrun wins; the bit reads 1.
   * - WC write to ``SSB_COUNT``, ``CORR_REPEATS`` or the ``CORR_STATUS`` counts against an increment at the same edge
     - The write wins; the counter reads 0 and that event is not counted.
   * - Write to ``PASS_LEN``, ``WINDOW`` or ``IN_CTRL`` during a sweep
     - The register changes at once; the sweep keeps the values latched at its start, and the next sweep takes the new ones.
   * - Write to ``CORR_CTRL.enable`` = 0 during a sweep
     - The sweep stops at edge L+2; a pass that has closed still goes to the profile, and a pass that has not closed is discarded.
   * - Write to ``GUARD_TABLE``, ``GUARD_CTRL`` during traffic
     - Used by the guard from edge L+2 on.
   * - Write to ``BP_i`` during a sweep
     - Read only at the floor update (E+97), so the floor changes at the next complete sweep.
   * - Write to ``PMIN`` or ``CMIN`` during a sweep
     - Used at the next decision (``PMIN``) or loop-gain update (``CMIN``) that follows edge L+1.
   * - Write to ``SSB_CTRL`` during a burst
     - ``nid1`` and ``nid2`` apply from the next first RE; ``alpha`` applies to bursts that complete after the write; clearing ``enable`` drops the burst in progress.
   * - Register transfer in flight at a core reset
     - A request not yet taken is done once after the reset. An access in flight is lost and is done again after the reset. An acknowledged transfer completes with its data; ``cfg_ack`` may rise up to three clk_cfg cycles into the reset.
   * - Register transfer in flight at a clk_cfg reset
     - The clk_cfg side returns to idle; an access the core has taken still finishes (a write takes effect) but is not acknowledged; the next request waits for the old acknowledge to clear.
   * - Strobe within 3 cycles of the last accepted one
     - Dropped, overrun set, spacing count not restarted.
   * - SSS first RE while a good burst's results are computed (t+1 to t+47)
     - The new burst is dropped and counted.
   * - SSS first RE in mid-burst
     - The old burst is cut, discarded and counted; the new burst starts with this RE.
