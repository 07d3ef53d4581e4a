LANES_MIN = 4
LANES_MAX = 8
FILL_FULL = 768
LAG_MAX = 767

# REGISTER ADDRESSES
ID = 0x00
SCRATCH = 0x01
GLOBAL_STATUS = 0x02
IN_CTRL = 0x08
IN_STATUS = 0x09
IN_STROBES = 0x0A
REF_STATUS = 0x10
CORR_CTRL = 0x18
PASS_LEN = 0x19
WINDOW = 0x1A
CORR_STATUS = 0x1B
CORR_REPEATS = 0x1C
PMIN = 0x20
CMIN = 0x21
PEAK_LAG = 0x22
PEAK_MAG = 0x23
PEAK_POWER = 0x24
LOOP_GAIN = 0x25
PROF_ADDR = 0x26
PROF_DATA_I = 0x27
PROF_DATA_Q = 0x28
GUARD_CTRL = 0x30
GUARD_STATUS = 0x31
GUARD_ENV = 0x32
BP_0 = 0x38
GUARD_TABLE_0 = 0x40
SSB_CTRL = 0x50
SSB_RSRP = 0x51
SSB_NOISE = 0x52
SSB_SINR = 0x53
SSB_COUNT = 0x54
SSB_CORR_I = 0x55
SSB_CORR_Q = 0x56
SSB_ENERGY = 0x57

# BRIDGE STATES
IDLE = 0
WAIT = 1
DONE = 2

SSB_LATENCY = 47       # results update at t+48, the busy bit is set at t+1
DECISION_DELAY = 7     # a(m)+8 from the control edge a(m)+1
DUMP_DELAY = 11        # E = a(m')+12 from the control edge of the closing sample
PEAK_OFFSET = 80
GAIN_OFFSET = 96
FLOOR_OFFSET = 97


class UndefinedRead(RuntimeError):
    pass


# ARITHMETIC

def scale8(x, shift):
    if shift > 8:
        shift = 8
    y = x if shift == 0 else (x + (1 << (shift - 1))) >> shift
    if y > 127:
        return 127
    if y < -128:
        return -128
    return y


def magnitude(i, q):
    a = abs(i)
    b = abs(q)
    if a < b:
        a, b = b, a
    return a + (b >> 2) + (b >> 3)


def loop_gain(peak_mag, peak_power, cmin):
    if peak_mag < cmin:
        return 0
    if peak_power == 0:
        return 0xFFFF
    return min(peak_mag * 4096 // peak_power, 0xFFFF)


def _m_sequence(tap):
    x = [1, 0, 0, 0, 0, 0, 0]
    for i in range(127 - 7):
        x.append((x[i + tap] + x[i]) & 1)
    return x


_X0 = _m_sequence(4)
_X1 = _m_sequence(1)
_SSS_CACHE = {}


def sss_sequence(nid1, nid2):
    key = (nid1, nid2)
    seq = _SSS_CACHE.get(key)
    if seq is None:
        m0 = 15 * (nid1 // 112) + 5 * nid2
        m1 = nid1 % 112
        seq = tuple((1 - 2 * _X0[(n + m0) % 127]) * (1 - 2 * _X1[(n + m1) % 127])
                    for n in range(127))
        _SSS_CACHE[key] = seq
    return seq


class _Pass:
    __slots__ = ("first", "k0", "attempt", "index", "count", "power", "stopped")

    def __init__(self, first, k0=None, attempt=0, index=0):
        self.first = first
        self.k0 = k0
        self.attempt = attempt
        self.index = index
        self.count = 0
        self.power = 0
        self.stopped = False


class Lqm:
    def __init__(self, lanes=6, eco=False):
        if not LANES_MIN <= lanes <= LANES_MAX:
            raise ValueError("LANES must be 4 to 8")
        self.lanes = lanes
        self.eco = bool(eco)
        self.taps = 4 * lanes

        # INPUT PINS
        self.dfe_tap_i = 0
        self.dfe_tap_q = 0
        self.dfe_tap_valid = 0
        self.dfe_fwd_i = 0
        self.dfe_fwd_q = 0
        self.dfe_dec_valid = 0
        self.dfe_don_i = 0
        self.dfe_don_q = 0
        self.dfe_sss_i = 0
        self.dfe_sss_q = 0
        self.dfe_sss_valid = 0
        self.dfe_sss_first = 0
        self.cfg_req = 0
        self.cfg_we = 0
        self.cfg_addr = 0
        self.cfg_wdata = 0
        self.rst_core_n = 0
        self.rst_cfg_n = 0
        self.scan_out = 0

        self.core_cycle = 0   # rising edges of clk_core so far
        self.cfg_cycle = 0    # rising edges of clk_cfg so far

        # Flops without reset start at 0, and the profile SRAMs start unwritten.
        self.profile = {}
        self._rdata = 0
        self._held_we = 0
        self._held_addr = 0
        self._held_wdata = 0
        self._pin_we = 0
        self._pin_addr = 0
        self._pin_wdata = 0
        self._port_tap_i = 0
        self._port_tap_q = 0
        self._port_fwd_i = 0
        self._port_fwd_q = 0
        self._port_don_i = 0
        self._port_don_q = 0
        self._port_sss_i = 0
        self._port_sss_q = 0
        self._port_sss_first = 0

        # RESET SYNCHRONIZERS
        self._core_sync = [0, 0]
        self._cfg_sync = [0, 0]
        self._cfg_in_core_sync = [0, 0]

        self._reset_both()
        self._reset_core()
        self._reset_cfg()

    # OUTPUTS

    @property
    def dfe_atten(self):
        return self._atten

    # RESETS

    def set_rst_core_n(self, value):
        self.rst_core_n = 1 if value else 0
        if not self.rst_core_n:
            self._core_sync = [0, 0]
            self._reset_core()
            if not self._cfg_in_core_sync[1]:
                self._reset_both()

    def set_rst_cfg_n(self, value):
        self.rst_cfg_n = 1 if value else 0
        if not self.rst_cfg_n:
            self._cfg_sync = [0, 0]
            self._cfg_in_core_sync = [0, 0]
            self._reset_cfg()
            if not self._core_sync[1]:
                self._reset_both()

    def _reset_both(self):
        self._sreq1 = 0
        self._sreq2 = 0
        self._ack = 0

    def _reset_cfg(self):
        self._pin_req = 0
        self._ack_sync1 = 0
        self._ack_sync2 = 0
        self._bridge_state = IDLE
        self._req_out = 0
        self.cfg_ack = 0
        self.cfg_rdata = 0

    def _reset_core(self):
        # port valid bits
        self._port_tap_valid = 0
        self._port_dec_valid = 0
        self._port_sss_valid = 0

        # bus access in flight
        self._access_busy = 0
        self._access_launch = 0
        self._access_we = 0
        self._access_addr = 0
        self._access_wdata = 0
        self._access_abandon = 0
        self._access_done = None
        self._access_value = 0
        self._access_q = None

        # global and ingress registers
        self.scratch = 0
        self.fwd_shift = 8
        self.don_shift = 8
        self.overrun = 0
        self.in_strobes = 0
        self._last_accept = None
        self._sample_count = 0
        self._reference_i = []
        self._reference_q = []
        self._scaled_i = []
        self._scaled_q = []
        self._donor_i = []
        self._donor_q = []

        # reference buffer and correlator
        self.fill = 0
        self.corr_enable = 0
        self.pass_len = 2048
        self.window_first = 0
        self.window_last = 767
        self.active = 0
        self.pending = 0
        self.dump_busy = 0
        self.last_valid = 0
        self.pass_index = 0
        self.skip_count = 0
        self.sweep_count = 0
        self.corr_repeats = 0
        self.pmin = 1
        self.cmin = 16
        self._latched_len = 2048
        self._latched_first = 0
        self._latched_last = 767
        self._latched_fwd = 8
        self._latched_don = 8
        self._passes = 0
        self._current = None
        self._decided = None
        self._closing = None
        self._decision_edge = None
        self._control_edge = None
        self._control_sample = 0

        # profile
        self.peak_lag = 0
        self.peak_mag = 0
        self.peak_power = 0
        self._peak_lag = 0      # running peak of the sweep in progress
        self._peak_mag = 0
        self._peak_power = 0
        self._peak_valid = 0
        self.loop_gain = 0
        self.prof_addr = 0
        self.prof_data_q = 0
        self._dump_edge = None
        self._dump_pass = None
        self._dump_final = False
        self._dump_words = None
        self._dump_winner = None

        # guard and backoff
        self.attack = 2
        self.decay = 6
        self.hyst = 1
        self.step2_en = 0
        self.guard_table = [0] * 16
        self.bp_gain = [0xFFFF] * 8
        self.bp_val = [0] * 8
        self.floor = 0
        self._mag = 0
        self._mag_valid = 0
        self.env = 0
        self.atten_state = 63
        self._pipe = 63
        self._atten = 63

        # SSB
        self.ssb_nid1 = 0
        self.ssb_nid2 = 0
        self.ssb_alpha = 2
        self.ssb_enable = 0
        self.ssb_rsrp = 0
        self.ssb_noise = 0
        self.ssb_sinr = 0
        self.ssb_good = 0
        self.ssb_cut = 0
        self.ssb_dropped = 0
        self.ssb_corr_i = 0
        self.ssb_corr_q = 0
        self.ssb_energy = 0
        self.ssb_busy = 0
        self._ssb_done_edge = None
        self._ssb_result = None
        self._ssb_in_burst = 0
        self._ssb_count = 0
        self._ssb_sequence = None
        self._ssb_sum_i = 0
        self._ssb_sum_q = 0
        self._ssb_energy = 0
        self._ssb_first_avg = 1

    # CLK_CFG EDGE

    def cfg_edge(self):
        self.cfg_cycle += 1
        running = self._cfg_sync[1]
        if self.rst_cfg_n:
            self._cfg_sync = [1, self._cfg_sync[0]]

        pin_we = self._pin_we
        pin_addr = self._pin_addr
        pin_wdata = self._pin_wdata
        self._pin_we = 1 if self.cfg_we else 0
        self._pin_addr = self.cfg_addr & 0xFF
        self._pin_wdata = self.cfg_wdata & 0xFFFFFFFF
        if not running:
            return

        pin_req = self._pin_req
        ack = self._ack_sync2
        self._ack_sync2 = self._ack_sync1
        self._ack_sync1 = self._ack
        self._pin_req = 1 if self.cfg_req else 0

        state = self._bridge_state
        if state == IDLE:
            if pin_req and not ack:
                self._held_we = pin_we
                self._held_addr = pin_addr
                self._held_wdata = pin_wdata
                self._req_out = 1
                self._bridge_state = WAIT
        elif state == WAIT:
            if ack:
                self._req_out = 0
                self.cfg_ack = 1
                self.cfg_rdata = self._rdata
                self._bridge_state = DONE
        elif not pin_req:
            self.cfg_ack = 0
            self._bridge_state = IDLE

    # CLK_CORE EDGE

    def core_edge(self):
        self.core_cycle += 1
        edge = self.core_cycle
        running = self._core_sync[1]
        bridge_running = running or self._cfg_in_core_sync[1]
        request = self._sreq2
        ack = self._ack

        if self.rst_core_n:
            self._core_sync = [1, self._core_sync[0]]
        if self.rst_cfg_n:
            self._cfg_in_core_sync = [1, self._cfg_in_core_sync[0]]

        if bridge_running:
            self._sreq2 = self._sreq1
            self._sreq1 = self._req_out

        if not running:
            if bridge_running and not request:
                self._ack = 0
            self._capture_ports(False)
            return

        dump_busy = self.dump_busy
        active = self.active
        pending = self.pending
        enable = self.corr_enable

        # REGISTER BUS
        write = None
        ack_set = 0
        if self._access_busy:
            if not request:
                self._access_abandon = 1
            if edge == self._access_launch + 1:
                addr = self._access_addr
                if self._access_we:
                    write = addr
                    self._access_value = 0
                    self._access_done = edge + 1
                elif addr != PROF_DATA_I:
                    self._access_value = self._read(addr)
                    self._access_done = edge + 1
            if self._access_done is None and not dump_busy:
                word = self.profile.get(self.prof_addr)
                if word is None:
                    raise UndefinedRead(
                        "PROF_DATA_I read of lag %d, never written (core edge %d)"
                        % (self.prof_addr, edge))
                self._access_value = word[0] & 0xFFFFFFFF
                self._access_q = word[1] & 0xFFFFFFFF
                self._access_done = edge + 3
            if edge == self._access_done:
                self._access_busy = 0
                if self._access_q is not None:
                    self.prof_data_q = self._access_q
                if not self._access_abandon:
                    self._rdata = self._access_value
                    ack_set = 1
        elif request and not ack:
            self._access_busy = 1
            self._access_launch = edge
            self._access_we = self._held_we
            self._access_addr = self._held_addr
            self._access_wdata = self._held_wdata
            self._access_abandon = 0
            self._access_done = None
            self._access_q = None
        if not request:
            self._ack = 0
        elif ack_set:
            self._ack = 1

        # GUARD
        state = self.atten_state
        env = self.env
        thr = self.guard_table[state >> 2]
        if env > thr:
            if self.step2_en and env > thr + (thr >> 1):
                step = state + 2
            else:
                step = state + 1
        elif (env << self.hyst) < thr:
            step = state - 1
        else:
            step = state
        if step > 63:
            step = 63
        if step < self.floor:
            step = self.floor
        self._atten = self._pipe
        self._pipe = state
        self.atten_state = step
        if self._mag_valid:
            x = self._mag << 1
            if x > env:
                self.env = env + ((x - env) >> self.attack)
            else:
                self.env = env - ((env - x) >> self.decay)
        self._mag = abs(self._port_tap_i) + abs(self._port_tap_q)
        self._mag_valid = self._port_tap_valid

        # SSB
        ssb_busy = self.ssb_busy
        if self._ssb_done_edge == edge:
            self._ssb_update()
        self._ssb_edge(edge, ssb_busy)

        # CORRELATOR
        if active and not enable:
            self._stop()
        if self._control_edge == edge:
            self._control_edge = None
            fill = self.fill
            if fill < FILL_FULL:
                self.fill = fill + 1
            if active:
                if enable:
                    self._take(self._control_sample, edge)
            elif enable and fill == FILL_FULL and not pending:
                self._start(self._control_sample)
        if self._decision_edge == edge:
            self._decide(edge)
        if self._dump_edge is not None:
            self._dump(edge)

        # INGRESS
        overrun_set = 0
        if self._port_dec_valid:
            if self._last_accept is None or edge - self._last_accept >= 4:
                self._accept(edge)
            else:
                overrun_set = 1
                self.overrun = 1

        # REGISTER WRITE
        if write is not None:
            self._write(write, self._access_wdata, overrun_set)

        self._capture_ports(True)

    def _capture_ports(self, running):
        self._port_tap_i = self.dfe_tap_i
        self._port_tap_q = self.dfe_tap_q
        self._port_fwd_i = self.dfe_fwd_i
        self._port_fwd_q = self.dfe_fwd_q
        self._port_don_i = self.dfe_don_i
        self._port_don_q = self.dfe_don_q
        self._port_sss_i = self.dfe_sss_i
        self._port_sss_q = self.dfe_sss_q
        self._port_sss_first = self.dfe_sss_first
        if running:
            self._port_tap_valid = 1 if self.dfe_tap_valid else 0
            self._port_dec_valid = 1 if self.dfe_dec_valid else 0
            self._port_sss_valid = 1 if self.dfe_sss_valid else 0

    # INGRESS AND REFERENCE

    def _accept(self, edge):
        self._last_accept = edge
        self._control_edge = edge + 1
        self._control_sample = self._sample_count
        self._sample_count += 1
        self.in_strobes = (self.in_strobes + 1) & 0xFFFFFFFF
        fwd_i = self._port_fwd_i
        fwd_q = self._port_fwd_q
        self._reference_i.append(fwd_i)
        self._reference_q.append(fwd_q)
        self._scaled_i.append(scale8(fwd_i, self._latched_fwd))
        self._scaled_q.append(scale8(fwd_q, self._latched_fwd))
        self._donor_i.append(scale8(self._port_don_i, self._latched_don))
        self._donor_q.append(scale8(self._port_don_q, self._latched_don))

    # SWEEP AND PASS

    def _start(self, sample):
        first = min(self.window_first, LAG_MAX)
        last = max(min(self.window_last, LAG_MAX), first)
        self._latched_len = self.pass_len
        self._latched_first = first
        self._latched_last = last
        self._latched_fwd = min(self.fwd_shift, 8)
        self._latched_don = min(self.don_shift, 8)
        self._passes = -(-(last - first + 1) // self.taps)
        self._peak_lag = 0
        self._peak_mag = 0
        self._peak_power = 0
        self._peak_valid = 0
        self.pass_index = 0
        self.active = 1
        # The start sample's donor was scaled before don_shift was latched, so the first
        # pass takes the next sample.
        self._current = _Pass(sample + 1, first, 0, 0)
        self._closing = None

        # The buffer is scaled on the way out, so the new shift applies to old samples too.
        shift = self._latched_fwd
        low = max(0, sample - LAG_MAX)
        for n in range(low, len(self._reference_i)):
            self._scaled_i[n] = scale8(self._reference_i[n], shift)
            self._scaled_q[n] = scale8(self._reference_q[n], shift)

    def _stop(self):
        self.active = 0
        self._current = None
        self._closing = None
        if self._decided is not None:
            self._decided.stopped = True

    def _take(self, sample, edge):
        closing = self._closing
        if closing is not None and sample == closing.first + self._latched_len + self.taps - 2:
            self._closing = None
            self._close(closing, edge)
        current = self._current
        if current is None:
            return
        current.count += 1
        if current.count == self._latched_len:
            self._decided = current
            self._decision_edge = edge + DECISION_DELAY
            # The next sample belongs to the next pass or to a repeat, decided later.
            self._current = _Pass(sample + 1)

    def _decide(self, edge):
        done = self._decided
        following = self._current
        self._decided = None
        self._decision_edge = None
        rs_i = self._scaled_i
        rs_q = self._scaled_q
        head = done.first - done.k0
        done.power = sum(rs_i[n] * rs_i[n] + rs_q[n] * rs_q[n]
                         for n in range(head, head + self._latched_len))
        if done.power >= self.pmin:
            self.pass_index = (self.pass_index + 1) & 0xFF
            if done.stopped:
                return
            self._closing = done
            if done.index == self._passes - 1:
                self._current = None
            else:
                following.k0 = done.k0 + self.taps
                following.index = done.index + 1
            return
        if done.stopped:
            return
        if done.attempt < 2:
            self.corr_repeats = (self.corr_repeats + 1) & 0xFFFF
            following.k0 = done.k0
            following.attempt = done.attempt + 1
            following.index = done.index
        else:
            self.active = 0
            self._current = None
            self.skip_count = (self.skip_count + 1) & 0xFF
            self.last_valid = 0

    # A good pass closes with its sample m' = m + T - 1, which gives its last lag its last product.
    def _close(self, done, edge):
        final = done.index == self._passes - 1
        if final:
            self.active = 0
        self.pending = 1
        self.dump_busy = 1
        self._start_dump(done, edge + DUMP_DELAY, final)

    # RESULT SEQUENCE

    def _start_dump(self, done, dump_edge, final):
        taps = self.taps
        last = self._latched_last
        d_i = self._donor_i
        d_q = self._donor_q
        rs_i = self._scaled_i
        rs_q = self._scaled_q
        samples = range(done.first, done.first + self._latched_len)
        dump = []
        for tap in range(taps):
            acc_i = 0
            acc_q = 0
            for n in samples:
                r_i = rs_i[n - done.k0]
                r_q = rs_q[n - done.k0]
                don_i = d_i[n + tap]
                don_q = d_q[n + tap]
                acc_i += don_i * r_i + don_q * r_q
                acc_q += don_q * r_i - don_i * r_q
            dump.append((acc_i >> 4, acc_q >> 4))
        winner = None
        for tap in range(taps):
            if done.k0 + tap > last:
                break
            mag = magnitude(*dump[tap])
            if winner is None or mag > winner[0]:
                winner = (mag, done.k0 + tap)
        self._dump_edge = dump_edge
        self._dump_pass = done
        self._dump_final = final
        self._dump_words = dump
        self._dump_winner = winner

    def _dump(self, edge):
        offset = edge - self._dump_edge
        taps = self.taps
        if 1 <= offset <= taps:
            tap = taps - offset
            lag = self._dump_pass.k0 + tap
            if lag <= self._latched_last:
                self.profile[lag] = self._dump_words[tap]
            if offset == taps:
                self.dump_busy = 0
        elif offset == PEAK_OFFSET:
            mag, lag = self._dump_winner
            power = self._dump_pass.power
            if not self._peak_valid or mag * self._peak_power > self._peak_mag * power:
                self._peak_lag = lag
                self._peak_mag = mag
                self._peak_power = power
                self._peak_valid = 1
            if not self._dump_final:
                self.pending = 0
                self._dump_edge = None
        elif offset == GAIN_OFFSET:
            self.loop_gain = loop_gain(self._peak_mag, self._peak_power, self.cmin)
            self.peak_lag = self._peak_lag
            self.peak_mag = self._peak_mag
            self.peak_power = self._peak_power
        elif offset == FLOOR_OFFSET:
            floor = 0
            for gain, value in zip(self.bp_gain, self.bp_val):
                if gain <= self.loop_gain and value > floor:
                    floor = value
            self.floor = floor
            self.pending = 0
            self.sweep_count = (self.sweep_count + 1) & 0xFF
            self.last_valid = 1
            self._dump_edge = None

    # SSB

    def _ssb_edge(self, edge, busy):
        if not self.ssb_enable:
            self._ssb_in_burst = 0
            self._ssb_first_avg = 1
            return
        if not self._port_sss_valid:
            return
        re_i = self._port_sss_i
        re_q = self._port_sss_q
        if self._port_sss_first:
            if busy:
                self.ssb_dropped = (self.ssb_dropped + 1) & 0xFF
                self._ssb_in_burst = 0
                return
            if self._ssb_in_burst:
                self.ssb_cut = (self.ssb_cut + 1) & 0xFF
            self._ssb_in_burst = 1
            self._ssb_sequence = sss_sequence(self.ssb_nid1, self.ssb_nid2)
            self._ssb_count = 0
            self._ssb_sum_i = 0
            self._ssb_sum_q = 0
            self._ssb_energy = 0
        elif not self._ssb_in_burst:
            return
        sign = self._ssb_sequence[self._ssb_count]
        self._ssb_sum_i += sign * re_i
        self._ssb_sum_q += sign * re_q
        self._ssb_energy += re_i * re_i + re_q * re_q
        self._ssb_count += 1
        if self._ssb_count == 127:
            self._ssb_in_burst = 0
            self.ssb_busy = 1
            self._ssb_done_edge = edge + SSB_LATENCY
            self._ssb_result = (self._ssb_sum_i, self._ssb_sum_q, self._ssb_energy,
                                self.ssb_alpha)

    def _ssb_update(self):
        corr_i, corr_q, energy, alpha = self._ssb_result
        self._ssb_done_edge = None
        self._ssb_result = None
        self.ssb_busy = 0
        rsrp = (corr_i >> 7) ** 2 + (corr_q >> 7) ** 2
        noise = max((energy >> 7) - rsrp - (rsrp >> 7), 0)
        if self._ssb_first_avg:
            self.ssb_rsrp = rsrp
            self.ssb_noise = noise
            self._ssb_first_avg = 0
        else:
            self.ssb_rsrp += (rsrp - self.ssb_rsrp) >> alpha
            self.ssb_noise += (noise - self.ssb_noise) >> alpha
        if self.ssb_noise == 0:
            self.ssb_sinr = 0xFFFF
        else:
            self.ssb_sinr = min(self.ssb_rsrp * 256 // self.ssb_noise, 0xFFFF)
        self.ssb_corr_i = corr_i
        self.ssb_corr_q = corr_q
        self.ssb_energy = (energy >> 6) & 0xFFFFFFFF
        self.ssb_good = (self.ssb_good + 1) & 0xFF

    # REGISTER FILE

    def _read(self, addr):
        if addr == ID:
            return 0x4C514D00 | self.lanes
        if addr == SCRATCH:
            return self.scratch
        if addr == GLOBAL_STATUS:
            return ((self.fill == FILL_FULL) | self.active << 1
                    | (self.active | self.pending) << 2 | self.ssb_busy << 3
                    | self.overrun << 4)
        if addr == IN_CTRL:
            return self.fwd_shift | self.don_shift << 8
        if addr == IN_STATUS:
            return self.overrun
        if addr == IN_STROBES:
            return self.in_strobes
        if addr == REF_STATUS:
            return self.fill | (self.fill == FILL_FULL) << 16
        if addr == CORR_CTRL:
            return self.corr_enable
        if addr == PASS_LEN:
            return self.pass_len
        if addr == WINDOW:
            return self.window_first | self.window_last << 16
        if addr == CORR_STATUS:
            return (self.active | (self.active | self.pending) << 1 | self.last_valid << 2
                    | self.pass_index << 8 | self.skip_count << 16 | self.sweep_count << 24)
        if addr == CORR_REPEATS:
            return self.corr_repeats
        if addr == PMIN:
            return self.pmin
        if addr == CMIN:
            return self.cmin
        if addr == PEAK_LAG:
            return self.peak_lag
        if addr == PEAK_MAG:
            return self.peak_mag
        if addr == PEAK_POWER:
            return self.peak_power
        if addr == LOOP_GAIN:
            return self.loop_gain
        if addr == PROF_ADDR:
            return self.prof_addr
        if addr == PROF_DATA_Q:
            return self.prof_data_q
        if addr == GUARD_CTRL:
            return self.attack | self.decay << 4 | self.hyst << 8 | self.step2_en << 16
        if addr == GUARD_STATUS:
            return self.atten_state | self.floor << 8
        if addr == GUARD_ENV:
            return self.env
        if BP_0 <= addr < BP_0 + 8:
            return self.bp_gain[addr - BP_0] | self.bp_val[addr - BP_0] << 16
        if GUARD_TABLE_0 <= addr < GUARD_TABLE_0 + 16:
            return self.guard_table[addr - GUARD_TABLE_0]
        if addr == SSB_CTRL:
            return (self.ssb_nid1 | self.ssb_nid2 << 9 | self.ssb_alpha << 12
                    | self.ssb_enable << 16)
        if addr == SSB_RSRP:
            return self.ssb_rsrp
        if addr == SSB_NOISE:
            return self.ssb_noise
        if addr == SSB_SINR:
            return self.ssb_sinr
        if addr == SSB_COUNT:
            return self.ssb_good | self.ssb_cut << 8 | self.ssb_dropped << 16
        if addr == SSB_CORR_I:
            return self.ssb_corr_i & 0xFFFFFFFF
        if addr == SSB_CORR_Q:
            return self.ssb_corr_q & 0xFFFFFFFF
        if addr == SSB_ENERGY:
            return self.ssb_energy
        return 0

    def _write(self, addr, data, overrun_set):
        if addr == SCRATCH:
            self.scratch = data
        elif addr == IN_CTRL:
            self.fwd_shift = data & 0xF
            self.don_shift = (data >> 8) & 0xF
        elif addr == IN_STATUS:
            # A new overrun at the same edge wins over the clear.
            if data & 1:
                self.overrun = overrun_set
        elif addr == CORR_CTRL:
            self.corr_enable = data & 1
        elif addr == PASS_LEN:
            self.pass_len = min(max(data & 0xFFFF, 64), 2048)
        elif addr == WINDOW:
            self.window_first = data & 0x3FF
            self.window_last = (data >> 16) & 0x3FF
        elif addr == CORR_STATUS:
            self.skip_count = 0
            self.sweep_count = 0
        elif addr == CORR_REPEATS:
            self.corr_repeats = 0
        elif addr == PMIN:
            self.pmin = data & 0x7FFFFFF
        elif addr == CMIN:
            self.cmin = data & 0xFFFFFF
        elif addr == PROF_ADDR:
            self.prof_addr = min(data & 0x3FF, LAG_MAX)
        elif addr == GUARD_CTRL:
            self.attack = data & 0xF
            self.decay = (data >> 4) & 0xF
            self.hyst = (data >> 8) & 0x3
            if self.eco:
                self.step2_en = (data >> 16) & 1
        elif BP_0 <= addr < BP_0 + 8:
            self.bp_gain[addr - BP_0] = data & 0xFFFF
            self.bp_val[addr - BP_0] = (data >> 16) & 0x3F
        elif GUARD_TABLE_0 <= addr < GUARD_TABLE_0 + 16:
            self.guard_table[addr - GUARD_TABLE_0] = data & 0x3FFFF
        elif addr == SSB_CTRL:
            self.ssb_nid1 = data & 0x1FF
            self.ssb_nid2 = (data >> 9) & 0x3
            self.ssb_alpha = (data >> 12) & 0x7
            self.ssb_enable = (data >> 16) & 1
        elif addr == SSB_COUNT:
            self.ssb_good = 0
            self.ssb_cut = 0
            self.ssb_dropped = 0

    # DEBUG ACCESS

    def reg(self, addr):
        if addr == PROF_DATA_I:
            word = self.profile.get(self.prof_addr)
            return None if word is None else word[0] & 0xFFFFFFFF
        return self._read(addr)

    def profile_word(self, lag):
        return self.profile.get(lag)
