Mandevilla-LQM specification
============================

Mandevilla-LQM watches the donor link of the repeater. It correlates the
donor-receive stream against a delayed copy of the forwarded output to find
the feedback path (lag and loop gain), measures the donor's SSS power, and
drives the DFE's 6-bit attenuation command from a fast envelope guard that is
capped by the loop-gain estimate. The chip carries two instances, one per
carrier path, so the block is hardened once and handed over as GDS, LEF and
Liberty.

The block is one flat level, ``mandevilla_lqm``, in IHP SG13G2. It runs on
``clk_core`` at 137.5 MHz (7.272 ns) and on ``clk_cfg`` at 50 MHz for the
register port. The two clocks are asynchronous. Ports and registers are
listed in the interface notes (*Mandevilla-LQM interface*). This document
gives the behaviour, cycle by cycle where the reference model in ``model/``
is exact, and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit (instance)
     - Function
     - Clock
   * - ``lqm_ingress`` (``u_ingress``)
     - DFE port registers, strobe check, donor scaling
     - clk_core
   * - ``lqm_refbuf`` (``u_refbuf``)
     - Reference buffer (three 256x32 SRAM banks), head reads, reference scaling
     - clk_core
   * - ``lqm_corr`` (``u_corr``), ``lqm_corr_lane`` (``u_corr.g_lane[N].u_lane``)
     - Sweep and pass control, delay line, LANES lanes, dump
     - clk_core
   * - ``lqm_profile`` (``u_profile``)
     - Lag profile (three 256x48 SRAM banks), peak search, loop-gain division, read-out
     - clk_core
   * - ``lqm_ssb`` (``u_ssb``)
     - SSS sequence, correlation, energy, averaged RSRP, noise and SINR
     - clk_core
   * - ``lqm_backoff`` (``u_backoff``)
     - Envelope guard, threshold table, attenuation state, breakpoint table and floor
     - clk_core
   * - ``lqm_cfg_bridge`` (``u_bridge``)
     - Register port and the clk_cfg to clk_core handshake
     - both
   * - ``lqm_regs`` (``u_regs``)
     - Read-data merge, identification and global registers
     - clk_core

The wrappers ``lqm_sram_256x32``, ``lqm_sram_256x48``, ``lqm_clock_gate``,
``lqm_sync``, ``lqm_reset_sync`` and ``lqm_divider`` hold every macro, clock
gate, synchronizer and the serial divider. ``LANES`` (4 to 8) is the top
parameter. Its value is set once from the first synthesis count, as recorded
in the run records.

Conventions
-----------

Every register in the block updates on the rising edge of its clock. In this
document an *edge* is a rising edge of clk_core unless it says clk_cfg. A
statement such as "X updates at edge a+6" means that X holds its new value in
the cycle that follows edge a+6. A value *seen* at an edge is its value just
before that edge.

Sample n is the n-th decimated strobe accepted since the end of the last core
reset (n = 0, 1, 2 and so on). Its *accept edge* is called a(n). Most of the
correlator timing is given as an offset from a(n).

Scaling to 8 bits uses one rule everywhere. For a signed 16-bit value x and a
shift s (a 4-bit field, values above 8 act as 8)::

    y = x                                     when s = 0
    y = (x + 2^(s-1)) >> s  (arithmetic)      when s > 0
    scale8(x, s) = min(max(y, -128), 127)

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - clk_core
     - 7.272 ns
     - 40 ns
   * - clk_cfg
     - 20 ns, asynchronous to clk_core
     - 40 ns

``clk_cfg`` may run at 50 MHz or slower: timing is closed at 20 ns, and the
bridge works at any slower rate.

Each reset input asserts asynchronously and deasserts through a two-flop
reset synchronizer (``lqm_reset_sync``) in its own domain. When ``rst_core_n``
rises before edge e, the core logic leaves reset after edge e+1, so edge e+2
is the first edge at which it runs. The same holds for clk_cfg. A third
synchronizer brings ``rst_cfg_n`` into clk_core for the bridge (see Register
bridge). ``scan_mode`` bypasses every synchronizer.

A core reset alone returns every clk_core register to its reset value except
the bridge's core-side handshake, which is described below. The DFE strobes
(``dfe_tap_valid``, ``dfe_dec_valid``, ``dfe_sss_valid``) are ignored while
the core is in reset, and ``dfe_atten`` returns to 63. The fill counter is
cleared, so the first sweep after a core reset waits for 768 new samples.
The SRAMs keep their contents but are never read before they are rewritten.

A clk_cfg reset alone returns the bridge's clk_cfg side to idle and clears
``cfg_ack`` and ``cfg_rdata``. The core keeps running.

The modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
(both 1). Every flip-flop becomes a scan flip-flop after the floorplan and is
stitched into eight chains: chains 0 to 6 in clk_core and chain 7 in clk_cfg,
each ordered by placement. No chain ends on the first stage of a
synchronizer. In the RTL ``scan_out`` is tied low and ``scan_in`` is unused.

Clock gates (``sg13g2_slgcp_1`` behind ``lqm_clock_gate``, test enable from
``scan_en``) stop the correlator lanes when no sweep or result is in
progress, the delay line between samples, the SSB unit between
bursts, the profile unit when it is idle, and each register bank except on a
write to it. Gating never changes a value that the model gives.

Ingress
-------

Every DFE input is registered at its pin on every edge (edge p for a value
presented in the cycle before p). The valid bits of these port registers are
held at 0 during a core reset.

Decimated strobes
~~~~~~~~~~~~~~~~~

The forwarded-output (fwd) and donor (don) streams share ``dfe_dec_valid`` at
30.72 Msps, which is one strobe every 4.48 clk_core cycles on average.
Strobes at least 4 cycles apart are within specification. A strobe seen in
the port register at edge p+1 is accepted when the previous accepted strobe
was seen at edge p-3 or earlier (the first strobe after reset is always
accepted). A strobe that comes sooner is dropped, the sticky overrun bit
``IN_STATUS.overrun`` is set at edge p+1, and the spacing count is not
restarted by it. Each accepted strobe increments ``IN_STROBES`` at its accept
edge.

For an accepted strobe the accept edge is a(n) = p+1. At that edge the
ingress registers the raw 16-bit fwd sample ``r[n]`` and the donor sample
scaled to 8 bits, ``d[n] = scale8(dfe_don, don_shift)`` for I and Q, where
``don_shift`` is the value latched at the start of the current sweep (see
Sweep). The reference samples are scaled on the way into the delay line
with ``fwd_shift``, latched at the same point, so one sweep never mixes two
settings.

Reference buffer
----------------

Sample n is written to bank (n mod 3) at address (n div 3) mod 256, with I in
bits 31:16 and Q in bits 15:0, at edge a(n)+1. The three banks therefore hold
the last 768 samples. The fill counter (``REF_STATUS.fill``) counts these
writes up to 768 and is cleared by a core reset. The buffer is full when the
counter reads 768.

Each accepted sample also gives two head reads, so that every bank sees at
most one access per edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Access
   * - a(n)+1
     - write of r[n]; fill counter; sweep control for sample n
   * - a(n)+2
     - main head read r[n - main lag]
   * - a(n)+3
     - shadow head read r[n - shadow lag], for the first sample of a pass only
   * - a(n)+3, a(n)+4
     - read data of the main and shadow heads in the wrappers' registers
   * - a(n)+4, a(n)+5
     - main and shadow heads scaled to 8 bits (``scale8`` with ``fwd_shift``)
   * - a(n)+6
     - delay line shift

The main head read follows the write by one edge, so lag 0 reads the word
that was just written and needs no bypass. Because strobes are at least four
edges apart, the next write comes at a(n)+5 or later.

Sweep and pass
--------------

Lag k of the profile is the complex correlation of the donor against the
scaled reference ``rs``::

    c[k] = sum over the lag's samples of d[n] * conj(rs[n-k])

With ``d = dI + j dQ`` and ``rs = rI + j rQ`` each product is
``(dI rI + dQ rQ) + j (dQ rI - dI rQ)``. The lanes together hold
T = 4 x LANES taps. A *pass* accumulates one group of T adjacent lags, k0 to
k0+T-1. Its samples are the ``PASS_LEN`` samples N to m = N + PASS_LEN - 1,
and lag k0+j takes the samples N+j to m+j. Every lag of a pass therefore
correlates the same reference samples, rs[N-k0] to rs[m-k0], and the pass
*closes* with sample m' = m + T - 1, which gives its last lag its last
product. A *sweep* steps the first lag of the pass through the window
``WINDOW.first`` to ``WINDOW.last`` in steps of T, in
ceil((last - first + 1) / T) passes. Lags above the window's last lag are
computed and discarded.

Sweep start
~~~~~~~~~~~

A sweep starts at the control edge a(n)+1 of a sample n for which the
following all hold just before that edge: ``CORR_CTRL.enable`` is 1, the fill
counter reads 768, no sweep is active, and no pass results are pending (see
Result sequence). At that edge the correlator:

- latches ``PASS_LEN``, ``WINDOW.first`` and ``WINDOW.last`` (the first lag
  is clamped to 767, the last lag to 767 and then raised to the first lag if
  it is below it), and ``IN_CTRL.fwd_shift`` and ``IN_CTRL.don_shift``;
- clears the running peak and its valid flag (see Peak and loop gain);
- clears the pass index in ``CORR_STATUS`` and sets its active bit.

Sample n only starts the sweep, because its donor sample was scaled before
the sweep latched ``don_shift``. Sample n+1 is the first sample of the first
pass. Passes then follow back to back, each ``PASS_LEN`` samples long, with
no sample lost between them. The
T-1 samples after a pass's last sample are thus the first samples of the
next pass and the last samples of the pass's upper lags. After the last pass
the sweep takes T-1 more samples, which only close that pass, and the sweep
ends at the control edge of its closing sample, where the active bit clears.

Delay line
~~~~~~~~~~

The delay line has T taps and shifts at a(n)+6 of every sample n that the
sweep takes. Tap 0 takes the head sample of n, which is rs[n-k0] for the
first lag k0 of the pass that n belongs to, and tap j takes tap j-1. After
the shift, tap j holds rs[s-k0] of the sample s = n-j and its pass, which is
the reference term of lag k0+j at sample n. A pass's samples thus move down
the line one tap a sample: the lower taps take up the next pass while the
upper taps finish the last one. Each tap also carries two marks with its
sample, set at tap 0 for a pass's first and last sample, which start and end
the lag's sum in the lanes.

The main head read of a sample uses the first lag of the pass that the sample
belongs to. The first sample of each pass is the exception: it reads with the
lag of the pass before it, because the decision whether to repeat that pass
(below) is not known at its read, and it takes a shadow head read at that lag
plus T as well. At its shift tap 0 then takes the shadow head (a new pass) or
the main head (a repeated pass). The first pass's first sample takes the
shadow head, which reads the sweep's first lag. Only a pass's first sample reads the
shadow head, and the samples that close a sweep's last pass give tap 0 a
head sample that no lag uses.

Lanes
~~~~~

Lane L owns taps 4L to 4L+3. In the four cycles after each shift it forms one
8 x 8 complex product a cycle, tap 4L+t at edge a(n)+7+t, and adds it to the
tap's accumulator at edge a(n)+8+t. A tap whose sample carries a first mark
loads the accumulator with its product instead of adding. A tap whose sample
carries a last mark has completed its lag: at edge a(n)+12 its accumulator is
copied into the tap's dump register as 24-bit I and Q (accumulator bits
27:4). Accumulators are 28 bits for I and for Q, which holds 2,048 products
of at most 2^15 without overflow. The donor sample and the lane control reach
the lanes through registered repeaters, and every lane works in the same
cycles.

Forward power and pass validity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The forward power of a pass is summed at the head of the delay line over the
pass's samples::

    P = sum over n = N to m of (rI[n-k0]^2 + rQ[n-k0]^2)        (27 bits)

These are the reference samples that every lag of the pass correlates, so P
is the forward power of each of its lags. A pass is good when P >= ``PMIN``.
The decision is taken at edge a(m)+8, where m is the pass's last sample:

- A good pass goes on to close, and its results then go to the profile and
  the peak search (Result sequence). The pass index in ``CORR_STATUS``
  increments at the decision, after a stop too, and the next sample starts
  the next pass. After the last pass the next T-1 samples only close it.
- A pass with P < ``PMIN`` is repeated with the same lags, starting with the
  next sample. Its results are discarded and ``CORR_REPEATS`` increments. A
  pass may be repeated twice. When its third attempt also has P < ``PMIN``
  the sweep ends as invalid: the active bit clears and the skip count in
  ``CORR_STATUS`` increments at this edge, and the estimate, the peak
  registers and the floor keep their values.

A repeat gives an idle gap in the downlink the chance to end within the same
sweep, so that one empty pass does not discard a whole sweep.

Stopping a sweep
~~~~~~~~~~~~~~~~

A sample n is taken by the sweep at its control edge a(n)+1 when the sweep
is active and ``CORR_CTRL.enable`` is seen at 1 there. When the enable is seen
at 0 at any edge while a sweep is active, the sweep stops at that edge, and
no further sample is taken. Every pass that has not closed is discarded with
its partial sums, a pass that has passed its decision included. A pass whose
closing sample was taken before the stop is complete, and its results go
through the result sequence as usual. A pass that fails its decision at the
stop's edge or after it is dropped with no repeat, and neither
``CORR_REPEATS`` nor the skip count changes. A stopped sweep is not complete,
so the estimate, the peak registers and the floor keep their values. The
next sweep starts only after every pending result has been written.

Result sequence
~~~~~~~~~~~~~~~

When the closing sample m' of a good pass is taken, the pass's results
become *pending* at edge a(m')+1. With E = a(m')+12:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - a(m')+1
     - results pending; profile reads wait from here (``dump busy``)
   * - E
     - the last lag's accumulator is copied into its dump register; the lower lags were copied at their own last samples (Lanes)
   * - E+1 to E+T
     - one profile write an edge, in descending lag order, from lag k0+T-1 down to k0; lags above the window's last lag are skipped but keep their slot
   * - E+T
     - dump busy clears
   * - E+80
     - running peak update
   * - E+96
     - after the last pass of a complete sweep: ``LOOP_GAIN``, ``PEAK_LAG``, ``PEAK_MAG`` and ``PEAK_POWER``
   * - E+97
     - after the last pass of a complete sweep: attenuation floor; pending clears

For every other good pass, pending clears at E+80. At E+97 of a complete
sweep the sweep count in ``CORR_STATUS`` increments and its last-valid bit is
set. An invalid sweep clears the last-valid bit at its final decision. Lag k
is stored in bank (k mod 3) at address (k div 3), with I in bits 47:24 and Q
in bits 23:0. A pass's results are written while the next pass runs.

Peak and loop gain
~~~~~~~~~~~~~~~~~~

The magnitude of a stored result (I, Q) is::

    a = |I|, b = |Q|
    mag = max(a, b) + (min(a, b) >> 2) + (min(a, b) >> 3)      (24 bits)

The lags of a pass share one P, so within a pass the winner is the written
lag with the largest ``mag``, and on a tie the smaller lag. Across passes,
whose forward power differs with the downlink load, the peak is the lag with
the largest mag/P. The correlator keeps a *running peak* (mag p, power Pp,
lag and a valid flag) during a sweep. At E+80 the pass winner (mag w, power
Pw, lag kw) replaces the running peak when its valid flag is clear or
when::

    w * Pp > p * Pw

(exact products, 51 bits). A tie keeps the running peak. The cross products
are formed by a serial multiplier in the profile unit, once a pass.

At E+96 of a complete sweep the loop-gain estimate, 8.8 fixed point, is::

    LOOP_GAIN = 0                                 when p < CMIN
              = 0xFFFF                            when p >= CMIN and Pp = 0
              = min(floor(p * 4096 / Pp), 0xFFFF) otherwise

and ``PEAK_LAG``, ``PEAK_MAG`` and ``PEAK_POWER`` load the running peak's
lag, p and Pp at the same edge. The running peak of a sweep in progress
stays internal, and the four registers give software the last complete
sweep (*Mandevilla-LQM interface*, section Register map). The factor 4096 is
256 for the fraction times 16 for the four low accumulator bits that the
profile does not store. A peak below ``CMIN`` means that no path stands
out of the noise, so the estimate reads 0 and the floor is released, instead
of holding a stale value. Only the forward power decides whether a sweep is
valid.

At E+97 the backoff unit turns the estimate into the floor. The floor is the
largest ``BP_VAL[i]`` over the eight breakpoints whose ``BP_GAIN[i]`` is at
most ``LOOP_GAIN``, and 0 when there is none. The table is read at this edge
only. An invalid or stopped sweep leaves ``LOOP_GAIN``, the peak registers
and the floor as they were.

Profile read-out
~~~~~~~~~~~~~~~~

Software reads lag ``PROF_ADDR`` through ``PROF_DATA_I``. The read waits
while dump busy is set, so it always returns the profile as it stands after
the pass being dumped. The exact timing is given with the register bridge
below. ``PROF_DATA_Q`` returns the Q half of the word that the last
``PROF_DATA_I`` read fetched. The profile SRAMs are never reset. A lag that
has not been written since power-up reads an undefined value.

Envelope guard and backoff
--------------------------

The guard is the timing-critical loop. Each update completes in one cycle
because full-rate tap samples can arrive back to back.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - tap port register (``dfe_tap_i``, ``dfe_tap_q``, ``dfe_tap_valid``)
   * - 2
     - magnitude ``mag = |I| + |Q|`` (17 bits) and its valid bit
   * - 3
     - envelope ``env`` (18 bits), when the magnitude is valid
   * - 4
     - attenuation state ``atten_state`` (6 bits), every edge
   * - 5
     - pipeline register toward the output pins
   * - 6
     - ``dfe_atten`` port register

Envelope update, with x = mag << 1 and the shifts ``attack`` and ``decay``
from ``GUARD_CTRL``::

    if x > env:  env = env + ((x - env) >> attack)
    else:        env = env - ((env - x) >> decay)

State update, from the state s, the envelope seen at the same edge (so the
previous cycle's envelope), thr = ``GUARD_TABLE[s >> 2]``, ``hyst`` and the
floor f::

    up   = env > thr
    down = (env << hyst) < thr
    cand = s + 1 if up, else s - 1 if down, else s
    atten_state = max(f, min(63, cand))

The floor is compared with each candidate in parallel in the logic, not after
the step. The state, the pipeline register and ``dfe_atten`` reset to 63, and
the envelope and magnitude to 0. A tap sample in the port register at edge 1
can change the command at the pins after edge 6, which is the 6-cycle
bound.

The threshold table resets to 0. With a zero table the state never steps
down, so the command stays at 63 until software loads the table.

ECO revision
~~~~~~~~~~~~

The ECO revision adds ``GUARD_CTRL.step2_en``. With it set the state steps
by two when the envelope exceeds its threshold by half again::

    up2  = step2_en and env > thr + (thr >> 1)
    cand = s + 2 if up2, else as in the base revision

The sum is 19 bits wide, so it cannot wrap. In the base revision the bit is
reserved: it reads 0 and a write to it has no effect. The logic compares in
carry-save form (one 3:2 row over env, ~thr and ~(thr >> 1)) so that it adds
about 0.8 ns to the loop.

The same patched RTL is built two ways on the finished base. The placement
ECO adds new cells in the guard region and needs every mask again. The
metal-only ECO maps the patch onto the base's spare cells (Floorplan, Spare
cells) and changes only metal and vias, so it can follow the release of the
base layers. After the spare layout it repairs its own crosstalk bounds in
three rounds, by connections alone: on a path that fails the setup bound a
patch cell may take a free spare of the stronger type that the spare mix
pairs with its own (inv_4, nand2_2, nor2_2, a21oi_2 or buf_4 for the drive-1
types), where the bank holds one, and a long patch net a bank buffer; an end
that fails the hold bound gets a bank delay cell.

SSB measurement
---------------

SSS resource elements (REs) arrive on ``dfe_sss_i``, ``dfe_sss_q`` with
``dfe_sss_valid``, 127 a burst, the first one marked by ``dfe_sss_first``.
REs may arrive back to back. An RE in the port register at edge p is handled
at edge p+1. The unit is enabled by ``SSB_CTRL.enable``. While it is clear
every RE is ignored and a burst in progress is dropped without being
counted.

Burst rules:

- A valid RE with ``dfe_sss_first`` starts a new burst, latching
  ``SSB_CTRL.nid1`` and ``nid2``. A burst in progress that had fewer than 127
  REs is discarded and counted in ``SSB_COUNT.cut`` at edge p+1.
- A valid RE without ``dfe_sss_first`` extends the burst in progress and is
  ignored when there is none.
- The 127th RE completes the burst. Call its port edge t. The unit is busy
  from edge t+1 until edge t+48, when every result register updates
  together and ``SSB_COUNT.good`` increments.
- A first RE whose port edge lies in t+1 to t+47 is dropped with its whole
  burst, and ``SSB_COUNT.dropped`` increments at edge p+1. Its remaining REs
  are ignored as REs without a burst.

The SSS sequence of TS 38.211, section 7.4.2.3.1, is::

    d(n) = (1 - 2 x0((n + m0) mod 127)) (1 - 2 x1((n + m1) mod 127))
    m0 = 15 floor(nid1 / 112) + 5 nid2,   m1 = nid1 mod 112
    x0(i+7) = (x0(i+4) + x0(i)) mod 2,    x1(i+7) = (x1(i+1) + x1(i)) mod 2
    [x(6) ... x(0)] = [0 0 0 0 0 0 1] for both

Per burst, over REs n = 0 to 126 with values (I, Q)::

    CI = sum d(n) I,   CQ = sum d(n) Q                    (23 bits, signed)
    En = sum (I^2 + Q^2)                                  (38 bits)
    rsrp  = (CI >> 7)^2 + (CQ >> 7)^2                      (arithmetic shifts)
    noise = max((En >> 7) - rsrp - (rsrp >> 7), 0)

For a burst of amplitude A, CI >> 7 is 127 A / 128, so rsrp holds
(127/128)^2 of the signal power A^2 where En >> 7 holds 127/128 of it. The
term rsrp >> 7 takes out that difference to within A^2 / 16,500. The noise
then reads 126/128 of the RE noise power, plus that remainder and about A
from the floor of the shifts (about 12,000 in all at A = 8,000). The SINR is
therefore within 0.3 dB of the bursts' SINR up to the 24 dB that the SINR
register can hold.

The averages use an IIR with shift ``alpha``, taken at the completing edge
t+1 of each burst. The first result update after
a core reset, or after any edge at which the enable was seen at 0, loads the
averages directly, while an update at that edge itself still averages. A burst that completed before the enable was cleared still
updates its results at t+48. Otherwise::

    avg = avg + ((x - avg) >> alpha)         (signed difference, arithmetic shift)

and the SINR, 8.8 fixed point, comes from the averages::

    SINR = 0xFFFF                                    when noise_avg = 0
         = min(floor(rsrp_avg * 256 / noise_avg), 0xFFFF) otherwise

Register bridge
---------------

The register port uses a four-phase handshake on clk_cfg. The controller
raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, holds
them until ``cfg_ack`` rises, then lowers ``cfg_req`` and waits for
``cfg_ack`` to fall before the next request.

clk_cfg side
~~~~~~~~~~~~

The cfg inputs are registered at their pins, and the request's pin register
is held at 0 during a clk_cfg reset. The clk_cfg state machine:

- IDLE: when the registered request is 1 and the synchronized core
  acknowledge is 0, the held address, write flag and data load from the pin
  registers, the request toward the core rises, and the machine goes to
  WAIT.
- WAIT: when the synchronized acknowledge is 1, the request falls,
  ``cfg_ack`` rises, ``cfg_rdata`` loads the core's read-data register, and
  the machine goes to DONE.
- DONE: when the registered request is 0, ``cfg_ack`` falls and the machine
  goes to IDLE.

``cfg_rdata`` changes only when ``cfg_ack`` rises. The held address, write
flag and data have no reset. Their values reach clk_core as a qualified
crossing: they are stable from before the request rises until after the
acknowledge returns.

clk_core side
~~~~~~~~~~~~~

The request passes through a two-flop synchronizer. At the first edge L at
which the synchronized request is seen at 1, the core acknowledge is 0 and no access
is in flight, the core launches the access on its internal bus:

- A write takes effect at edge L+1.
- A read samples the register at edge L+1, so it returns the value the
  register held after edge L.
- The core's read-data register and acknowledge update at edge L+2 (0 is
  returned for a write).
- A read of ``PROF_DATA_I`` issues its SRAM read at the first edge F >= L+1
  at which dump busy is seen clear, and completes at edge F+3.

The core acknowledge falls at the first edge at which the synchronized
request is seen at 0. When the synchronized request is seen at 0 at any edge
while an access is in flight, its completing edge included, the access is
abandoned: it still finishes (a write still takes
effect), but it raises no acknowledge and leaves the read-data register
unchanged. This covers a clk_cfg reset that drops a request the core has
already taken, so that a later request can never be acknowledged by an old
access.

Resets and the bridge
~~~~~~~~~~~~~~~~~~~~~

The core-side request synchronizer and acknowledge are reset only when both
domains are in reset (power-up), and the core's read-data register has no
reset. So:

- A request that the core has not yet taken waits through a core reset and
  is launched once after it, at the first edge at which the core runs.
- An access in flight when a core reset asserts is lost with the reset. Its
  request is still high, so it is launched again after the reset.
- A transfer that the core has already acknowledged still completes with
  its data, so ``cfg_ack`` can rise up to three clk_cfg cycles into a core
  reset.
- A clk_cfg reset returns the clk_cfg side to idle. The request toward the
  core falls with it, so an access in flight is abandoned as above, and a new
  request waits until the core acknowledge is seen at 0.

No transfer completes twice, and no port accepts a transfer while the logic
behind it is in reset.

Floorplan
---------

The size is held by the lane count. Each lane costs about 2,800 logic
cells. The first synthesis gave 34,701 logic cells at six lanes, and five
lanes come nearest the 32,000 planned (31,990 logic cells in the netlist of
RTL freeze), so LANES is 5. The limit on the synthesized count (64,000
cells) is a ceiling that allows for synthesis settings moving the count by
about half, so the planned size is held by the LANES choice. The count of
every synthesis run is given in *Mandevilla-LQM*, section Targets.

The outline follows from the first netlist at the chosen LANES with every
flop counted as a scan flop: core area = (standard-cell area + SRAM area) /
0.52, with the width twice the height. It is fixed at RTL freeze.

- The three reference banks are stacked at the west edge, 35 um in from the
  core edge and flush with the north edge, unrotated so that their pins face
  south. Bank 0 is at the bottom, facing the reference logic and the head of
  the delay line.
- The three profile banks are stacked the same way at the east edge, above
  the profile unit.
- Each column keeps a routing corridor on both sides, 45 um on the outer
  side and 55 um on the inner side, where most nets turn toward the logic.
  Every net between the upper banks' interface registers and the logic
  passes the lowest bank there, because the SRAMs block Metal1 to Metal3
  and most of Metal4 (up to 151 nets a column, about 2.5 tracks a micron).
  The rows stop 6 um short of the pin edge of each SRAM, and six free rows
  separate the lowest fences from the logic band.
- Stacked banks are 60 um apart. A channel holds only its bank's wrapper
  registers and routing, and the rest of it is blocked.
- The lanes form a band below the SRAM columns, lane 0 at the west beside
  the delay-line head. The guard group sits at the south-west by the tap
  pins, placed at 46.5% density so that the ECO fits beside it (see the
  reservation below). The SSB unit sits by the SSS pins, and the bridge and register
  merge in the north middle by the register port. Port registers sit within
  50 um of their pins.
- The power grid has Metal1 rails, TopMetal1 straps running north to south
  over the whole core (the block's supply pins), and Metal5 straps crossing
  each SRAM's Metal4 supply pins. Signals use Metal1 to Metal5 only, and
  TopMetal2 is left to the chip grid.

The outline, fixed at RTL freeze from the five-lane netlist, is:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2007.84 x 1016.82 um, 2,041,612 um2
   * - Core
     - 1987.68 x 994.14 um, 1,976,032 um2
   * - Standard cells with every flop as a scan flop
     - 666,473 um2
   * - SRAMs (three 256x32, three 256x48)
     - 361,015 um2
   * - Utilization at the outline
     - 52.0%

Spare cells
~~~~~~~~~~~

The base carries a fabric of spare cells so that a later change can go in
through the metal masks alone, onto cells that the base already holds. The
spare stage (flow/spares.tcl) adds it to the stitched placement. Every spare
is named ``spare_*``, every input of it (a flop's clock and reset too) is
tied low through a tie cell of its own cluster with at most eight pins on a
tie, and its outputs are open. Spare gates, their ties and the tie nets carry
``dont_touch``. A spare flop can't, because the tree builder stops on a
``dont_touch`` flop, so the tree, routing and crosstalk repair stages compare
the whole fabric after the tree and after each repair and fail on any change. Spare flops take
no clock, no scan link and no clock power, and the floorplan check counts
them by name apart from the chains.

The mix comes from the data flow:

- A general cluster of 15 cells (2 inv, 2 nand2, 2 nor2, a21oi, o21ai,
  a22oi, xor2, xnor2, mux2, buf_2, a delay cell and a scan flop) sits at each
  point of a 140 um grid that falls on a free row. A point in the middle of a
  square lies 99 um from four clusters, so a fix of a few dozen gates finds
  60 spare gates within 100 um wherever it lands. Clusters in the lane band,
  the SSB unit, the profile, ingress and bridge regions join the region's
  group. In the SRAM columns they go only into the bank fences, as members.
  The corridors and channels have no rows or are blocked and stay empty, and
  the port fences and the guard region take no general cluster.
- The guard bank holds the pending step-of-two change. The mapping of the
  patch onto the spare types reuses base logic, so its count of each type
  depends on the base it maps onto. Each spare type in the bank holds a
  quarter more than the largest count that a mapping of the patch has taken
  (table below), rounded up, so that a second try of the mapping still finds
  cells. The metal-only stage checks that share against the patch it maps.
  On top come 44 buffers (one for each of the 36 ``thr`` and ``env`` nets
  that feed the carry-save row, whose drivers the change may not resize,
  and eight more), 24 delay cells for hold and four multiplexers. The bank
  lies in 30 clusters over the state, group-select and envelope registers,
  widened by 80 um on each side (x 136 to 527 um), inside the guard region
  as members of its group.
- Four spare flops sit at the middle of the backoff unit's control
  registers. The tree stage fails unless two spare flops lie within 100 um
  of the ECO clock leaf's driver, and sizes that leaf with the farthest of
  them on it.

.. list-table:: Guard bank against the patch's mapping
   :header-rows: 1

   * - Type
     - Largest mapping
     - Bank
   * - inv
     - 81
     - 102
   * - nand2
     - 110
     - 138
   * - nor2
     - 64
     - 80
   * - a21oi
     - 38
     - 48
   * - a22oi
     - 20
     - 25
   * - o21ai
     - 47
     - 59
   * - xnor2
     - 22
     - 28
   * - xor2
     - 15
     - 19

.. list-table:: Spare cells of the base
   :header-rows: 1

   * - Zone
     - Gates and flops
     - Tie cells
     - Area (um2)
   * - Guard bank
     - 571
     - 165
     - 6,124
   * - ECO leaf flops
     - 4
     - 4
     - 283
   * - Unit regions (32 clusters)
     - 480
     - 160
     - 7,722
   * - Bank fences (11 clusters)
     - 165
     - 55
     - 2,654
   * - Free rows (25 clusters)
     - 375
     - 125
     - 6,033
   * - All
     - 1,595 (238 inv, 274 nand2, 216 nor2, 116 a21oi, 93 a22oi, 127 o21ai,
       87 xor2, 96 xnor2, 72 mux2, 112 buf_2, 92 delay cells, 72 scan flops)
     - 509
     - 22,816 (3.4% of the standard-cell area)

The spares draw 0.0003 mW (leakage) on the workload. They are counted
apart from the logic cells, and the size target of about 32,000 cells is
the logic's. The floorplan keeps 6,450 um2 in the guard region for the bank,
its tie cells and the leaf flops (6,407 um2 used), and adds it to the guard
group's area before it sizes the region at 46.5%. The reserve widens the
region to the east, to x 649 um, so the room for the placement ECO stays.
The spare stage fails when the bank outgrows the reserve.

Room for the ECO
~~~~~~~~~~~~~~~~

The functional ECO goes onto the routed base with the clock tree, SRAMs,
pins and grid frozen and at most 400 cells added or moved, so the base
keeps room for it where the guard loop sits. ``make eco-room`` reports each
item on the routed database and fails when one is missing.

.. list-table::
   :header-rows: 1

   * - Item
     - Reserved
     - Why
   * - Guard region density
     - placed at 46.5% with the guard bank's area reserved, 48.0% after the
       tree and repairs with the region's 744 spare cells counted
     - 400 more cells of the other cells' average size leave it at 54.6%,
       within the 55% that keeps the new cells next to the loop
   * - Clock leaf
     - the leaf of the first control register by name
       (``u_backoff.attack[0]``) on the ``GUARD_CTRL`` gated clock keeps a
       spare sink, at least two spare flops lie within 100 um of its driver,
       and the driver is sized with the farthest of them on the leaf
     - the new ``step2_en`` flop shares that gate and joins that leaf, the
       one the patch takes as its clock model, without a change to the tree;
       with the spare flop on it (49.6 um from the driver) the leaf reads
       61 ps of slew at the typical corner and moves by 0.007 ns, within
       150 ps and the tree's 0.1 ns skew target
   * - Scan chains
     - seven clk_core chains of 892 flops, chain 0 passing the control
       registers
     - the new flop joins chain 0 and the chains stay within one flop
   * - Guard loop setup slack
     - at least 2.2 ns in the base (synthesis margin and placement reserve)
     - the step-of-two compare and its select lengthen the loop (ECO
       revision)
   * - Routing
     - 0.1 to 0.2 of reserve on Metal4 and Metal5 at the global route, and
       Metal2 to Metal5 are 43% to 84% used over the region (adjustments
       counted as used), with three gcells over capacity on Metal2
     - the patch's nets route in the region without touching other wires

Pins are given in the interface notes. The tap pins are at the west end of
the south edge and the command pins at the east end, about 1.9 mm apart,
which is why the guard's output has a pipeline stage of its own.

Compact derivative
------------------

``mandevilla_lqm-compact`` is the same block in a smaller outline at 60%
starting utilization. Its RTL is the base RTL with the step-of-two patch
that make applies for the ECO revisions (ECO revision), and nothing else.
The derivative is synthesized on its own and laid out by the base's stages
with ``OUTLINE=compact``, in a make of its own whose folders all lie under
``build/compact`` (flow/compact.mk).
Pin order, clocks, constraints, SRAMs and the grid rules are the base's.
Where a stage differs between the two outlines, the difference is a block
of the stage's script that the outline selects.

Outline
~~~~~~~

The die goal of the derivative is locked at 1,773,600 um2. We keep the base's
rule (core area = (standard-cell area + SRAM area) / 0.60, width twice the
height, the base's margins) but round to the site grid below the goal:

- The derivative's first netlist, with every flop counted as a scan flop,
  gives a core of 1,716,357 um2, which is 926.4 um high at 2:1, so 245 rows.
- A 2:1 core on 245 rows is 1852.20 um wide. Rounded up to 3,859 sites it
  gives a die of 1872.48 x 948.78 um (1,776,572 um2), above the goal. The
  goal lies only 35 um2 above an unrounded 2:1 die, less than one site
  column (455 um2), so any rounding up crosses it, and the patch's cells
  push an outline sized from the derivative's own netlist further over.
- The widest core whose die stays within the goal has 3,852 sites. One
  site column more gives 1,773,839 um2.

The floorplan script therefore fixes the outline by rows and sites, and stops
when that core is more than 1% off the area that 60% gives. The starting
utilization is read from the derivative's first netlist:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1869.12 x 948.78 um, 1,773,384 um2, aspect 1.9965
   * - Core
     - 1848.96 x 926.10 um (245 rows of 3,852 sites), 1,712,322 um2
   * - Margins
     - 10.08 um east and west, 11.34 um north and south, as in the base
   * - Standard cells with every flop as a scan flop
     - 668,799 um2
   * - SRAMs (three 256x32, three 256x48)
     - 361,015 um2
   * - Utilization at the outline
     - 60.14%

Floorplan
~~~~~~~~~

The base's floorplan can't simply be resized. The base's SRAM columns with their
corridors, channels and fences keep about 507 um of height and 1,193 um of
width whatever the outline, so the 68 um of core height that the derivative
loses all falls on the logic below the columns. In the base that south strip
is about 165 um high and holds the guard and SSB regions. The core shrinks by
13%, but the logic area outside the columns shrinks by about 19%, and the
base's regions would need about 75% density. We keep the data flow of the
base and arrange the regions afresh for the outline.

The banks are stacked as in the base, three at each side, flush with the
north edge and unrotated (R0). Every signal pin of both SRAM types lies on
the macro's south edge, so R0 faces the pins toward the logic below. A
mirrored bank would face them north, away from the logic or into the bank
above, and a rotated bank would put them beside a corridor. Three settings
differ from the base:

- Channels between stacked banks are 50 um instead of 60 um.
- Bank fences are five rows (18.9 um) instead of six. With the 6 um before
  the pins that leaves 25 um of each channel for the bank's wires.
- The lowest fence of each column stands one row lower, and that row is kept
  free for the nets that turn under the bank.

The column, from the north core edge to the foot of its lowest fence, is then
487.6 um high against 506.5 um in the base, 18.9 um less. Below each lowest
fence a corridor of six rows separates the fence from the logic.

The corridors beside the columns carry every net between the upper banks'
fences and the logic, because the SRAMs block Metal1 to Metal3 and most of
Metal4. In the derivative more of those nets turn at the feet of the columns,
where the global route's guides show the profile column full at 70 um inner
and 35 um outer, with 90 Metal2 and 177 Metal4 crossings for about 87 and
174 tracks. The widths below are measured from the SRAM to the core edge or
to the first row of the logic (the die margin adds 10 um to an outer
corridor):

.. list-table::
   :header-rows: 1

   * - Column
     - Outer corridor
     - Inner corridor
     - Reason
   * - Reference (west)
     - 35 um (base 35 um)
     - 65 um (base 55 um)
     - at 60 um the guides at the foot use 47 of 50 Metal2 and 83 of 100
       Metal4 tracks, and the global route overflows on the horizontal
       edges at the foot
   * - Profile (east)
     - 45 um (base 35 um)
     - 115 um (base 55 um)
     - the read data of the upper banks and the register read-back cross the
       foot toward the lanes and the bridge, and at 70 and 100 um the inner
       corridor beside the lowest bank overflows. At 45 um from the east
       edge the column's inner edge lies clear of a TopMetal1 strap (1228.08
       to 1232.08 um), whose via stacks in the rows below take a track from
       the gcells where the corridor's nets turn

The logic regions keep the base's data flow. Each region is filled to the
density in the table, and the space between regions is left to the cells of
no unit and to buffers. Boxes are in um:

.. list-table::
   :header-rows: 1

   * - Region
     - Box (x, y to x, y)
     - Unit area (um2)
     - Density set (as floorplanned)
     - Place in the data flow
   * - ``refbuf_lane0``
     - 10.1, 181.4 to 526.7, 427.1
     - 73,423
     - 0.58 (57.8%)
     - under the reference column, beside the delay-line head of lane 0
   * - ``lane1``, ``lane2``
     - 526.7 to 814.6 and 814.6 to 1102.6, 181.4 to 499.0
     - 52,405 and 52,525
     - 0.58 (57.3%, 57.4%)
     - the lower half of the middle span, lane 1 beside lane 0
   * - ``lane3``, ``lane4``
     - 814.6 to 1102.6 and 526.7 to 814.6, 499.0 to 812.7
     - 52,333 and 52,273
     - 0.58 (57.9%)
     - the upper half, back west, so that lane 4 ends above lane 1
   * - ``profile``
     - 1102.6, 294.8 to 1859.0, 427.1
     - 58,977
     - 0.60 (58.9%)
     - under the profile column
   * - ``ssb``
     - 1102.6, 45.4 to 1859.0, 272.2
     - 111,718
     - 0.66 (65.1%)
     - the east side of the south strip, over the SSS pins (1329.6 to
       1772.2 um), under the profile band
   * - ``guard``
     - 10.1, 45.4 to 789.1, 158.8
     - 43,938
     - 0.52 with 2,000 um2 of spares reserved (49.7% without them)
     - the south-west corner by the tap pins, fenced
   * - ``bridge_regs``
     - 529.9, 842.9 to 980.6, 895.9
     - 13,733
     - 0.60 (57.5%)
     - under the register port in the north middle span
   * - Port fences
     - 69 on the south edge (3 rows), 18 on the north edge (5 rows)
     - 2 to 5 registers each
     - 0.60
     - each port register within 50 um of its pin

Four lanes stand two by two in the order of the delay line (lane 1 beside
lane 0, then east, up and back west). The middle span is 576 um wide, so
each lane is about square, which keeps a lane's gated clock branch and its
wires short. The SSB unit sits at the east side under the profile band,
which leaves the middle span free for the lanes down to the guard's
corridor. The regions near the column feet are held at 0.58 to 0.60,
because the global route overflows there at higher densities, and the guard
at 0.52, because its threshold table overflows by one or two tracks at 0.55
and 0.58.

The derivative's routing keeps less reserve than the base's: 0.55 on Metal2
as in the base, 0.4 on Metal3 (base 0.5), which no cell pin uses, and 0.1 on
Metal4 and Metal5 (base 0.15), the low end of the range that routed clean on
the base (flow/compact_routing.tcl). At the foot of each column about 300
nets cross the column's inner edge within 120 um, some 90% of the horizontal
tracks, and with the base's reserve the global route overflows there.

The clock tree follows the base's rules with three changes. First, the tree
builder's skew limit is 0.185 ns, where the base's is 0.1 ns. The builder
keeps back about 145 ps of the limit for what legalizing and routing may
add, so at 0.1 ns it builds every branch to the same arrival. The lanes'
dump registers hang behind four gates a lane, whose small branches sit deep
in the tree, and at 0.1 ns the derivative's tree came two levels deeper than
the base's, with 86 buffers that drive a single load. At 0.185 ns, the limit
that the builder names as leaving room, the builder inserts 1,274 buffers
against 1,403, and the sign-off's clock power is 8.52 mW against 9.91 mW
(runs r33 and r32). Second, leaves of the ungated tree whose
registers still lie over 0.2 ns off the clock's mean have their drivers
sized towards it, and a leaf still off is moved to another tap of the
ungated tree within 400 um, each move timed before it stands. Third, the
gated branches are balanced as follows. In the base, a gate whose registers
arrive off the clock's mean is moved to another tap of the ungated tree
within 150 um. In the derivative the nearest early taps of lane 4's gates
can lie over 270 um away, so the search reaches 400 um. Moves over that
distance can make a group worse, so each move is timed before it stands,
with one gate to a tap, and is undone unless it brings the group nearer the
mean. The tree buffers behind every gate still off the mean are then sized
as the fence feeds are. The clock check holds every register within 0.3 ns
of its clock's mean.

In shift mode ``scan_mode`` takes the core reset straight from its pin. The
derivative's synchronizer and bypass settle far south of the pin, so the
route stage sizes the buffers on that bypass, with ``scan_mode`` held at 1,
until its recovery keeps 0.3 ns, and each crosstalk round does the same
against the crosstalk bounds.

The floorplan check (``make compact-check-floorplan``) holds the placed
derivative to these settings.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries the base's general fabric and no guard bank. The bank
is sized for the step-of-two change, which the derivative's RTL already
holds, so it has no purpose there. In its place the guard region takes
general clusters on the 140 um grid like every other unit region (six), and
keeps the four spare flops beside the backoff unit's control registers. The
floorplan reserves 2,000 um2 in the guard group's area for those flops,
their ties and the clusters whose grid points fall in the region, in place
of the base's 6,450 um2, and sizes the region at 0.52 with it. They take
1,731 um2.

Everything else is as in the base (Floorplan, Spare cells): the same 15-cell
cluster at each grid point on a free row, clusters in unit regions joining
the region's group, clusters in the columns only in the bank fences, none in
corridors, channels or port fences, and the tree stage's check that two spare
flops lie within 100 um of the ECO clock leaf's driver. Of the grid points,
29 fall on no free row and 3 in port fences.

.. list-table:: Spare cells of the derivative
   :header-rows: 1

   * - Zone
     - Gates and flops
     - Tie cells
     - Area (um2)
   * - ECO leaf flops
     - 4
     - 4
     - 283
   * - Guard region (6 clusters)
     - 90
     - 30
     - 1,448
   * - Other unit regions (43 clusters)
     - 645
     - 215
     - 10,377
   * - Bank fences (11 clusters)
     - 165
     - 55
     - 2,654
   * - Free rows (3 clusters)
     - 45
     - 15
     - 724
   * - All
     - 949 (126 inv, 126 nand2, 126 nor2, 63 each of a21oi, a22oi, o21ai,
       xor2, xnor2, mux2, buf_2 and delay cells, 67 scan flops)
     - 319
     - 15,486 (2.3% of the standard-cell area)

The regions cover most of the derivative's rows, so only three clusters fall
outside a region or fence (two in the south strip between the guard and SSB
regions, one beside the bridge region), against 25 in the base. The spares
draw 0.0002 mW of leakage on the derivative's workload.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - clk_core period
     - 7.272 ns, less 0.219 ns setup uncertainty and 5% OCV
   * - DFE ports
     - 2.9 ns input and output delay, one register at each pin
   * - Register port
     - 11 ns input and output delay on clk_cfg, registered at the pins
   * - SRAM read
     - 5.1 to 5.4 ns access at the slow corner, into a register at the pin edge
   * - Guard loop
     - one cycle, at least 2.2 ns of setup slack in the base revision
   * - Lane
     - multiply and accumulate in separate stages
   * - Placement gate
     - WNS at the slow corner no worse than -0.36 ns after global placement

Throughput
----------

A pass of 2,048 samples at 30.72 Msps lasts 2048 x 137.5 / 30.72 = 9,167
clk_core cycles. The passes run back to back, so a sweep of N passes takes
N x 9,167 cycles plus T samples, the start sample and the T-1 samples that
close its last pass.

The bench's workload run polls ``CORR_STATUS``. It counts the core cycles
from the first poll that reads the active bit set to the fourth change of
the pass index, takes off the start sample (one decimated sample period,
6875/1536 core cycles), and divides by four. The result, printed as
``FIGURE pass_cycles``, must not exceed 9,200 cycles.
