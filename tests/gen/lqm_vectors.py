import argparse
import cmath
import random
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from sim import Sim  # noqa: E402

# CLOCKS
CORE_PERIOD = 7272
CORE_HIGH = 3636
CFG_PERIOD = 20000


def cfg_rise_ps(m):
    return 10001 + CFG_PERIOD * m


def cfg_fall_ps(m):
    return CFG_PERIOD * m + 1


def first_core_rise_after(ps):
    return (ps - CORE_HIGH) // CORE_PERIOD + 1


def launch_edge(m):
    """Core edge L of a request raised at cfg falling edge m on an idle bridge.

    The request is registered at cfg rise m, taken by the IDLE state at rise
    m+1, and passes two core flops, so L is the third core rise after that.
    """
    return first_core_rise_after(cfg_rise_ps(m + 1)) + 2


def latest_raise_for(edge):
    """Last cfg falling edge m whose launch edge is at or before a core edge."""
    m = max(0, (edge * CORE_PERIOD) // CFG_PERIOD)
    while launch_edge(m) > edge:
        m -= 1
    while launch_edge(m + 1) <= edge:
        m += 1
    return m


def reachable(edge):
    """True when some cfg falling edge gives exactly this launch edge."""
    return launch_edge(latest_raise_for(edge)) == edge


# REGISTERS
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
BP_BASE = 0x38
GUARD_TABLE_BASE = 0x40
SSB_CTRL = 0x50
SSB_RSRP = 0x51
SSB_NOISE = 0x52
SSB_SINR = 0x53
SSB_COUNT = 0x54
SSB_CORR_I = 0x55
SSB_CORR_Q = 0x56
SSB_ENERGY = 0x57

# Strobe rates as fractions of clk_core (137.5 MHz)
DEC_STEP = 1536     # 30.72 / 137.5 = 1536 / 6875
TAP_STEP = 6144     # 122.88 / 137.5 = 6144 / 6875
RATE_DEN = 6875


def window_word(first, last):
    return (last << 16) | first


def guard_ctrl_word(attack, decay, hyst, step2=0):
    return attack | (decay << 4) | (hyst << 8) | (step2 << 16)


def bp_word(gain, value):
    return gain | (value << 16)


def ssb_ctrl_word(nid1, nid2, alpha, enable):
    return nid1 | (nid2 << 9) | (alpha << 12) | (enable << 16)


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def scale8(x, shift):
    shift = min(shift, 8)
    y = x if shift == 0 else (x + (1 << (shift - 1))) >> shift
    return max(-128, min(127, y))


def sss_sequence(nid1, nid2):
    x0 = [1, 0, 0, 0, 0, 0, 0]
    x1 = [1, 0, 0, 0, 0, 0, 0]
    for i in range(120):
        x0.append((x0[i + 4] + x0[i]) % 2)
        x1.append((x1[i + 1] + x1[i]) % 2)
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    return [(1 - 2 * x0[(n + m0) % 127]) * (1 - 2 * x1[(n + m1) % 127]) for n in range(127)]


# CFG MASTER
class Write:
    def __init__(self, addr, data, label=None, launch=None):
        self.addr, self.data, self.label, self.launch = addr, data & 0xFFFFFFFF, label, launch


class Read:
    def __init__(self, addr, mark=False, label=None, then=None, launch=None):
        self.addr, self.mark, self.label, self.then, self.launch = addr, mark, label, then, launch


class Wait:
    def __init__(self, cycles):
        self.cycles = cycles


class WaitCore:
    def __init__(self, cycle):
        self.cycle = cycle


class Call:
    def __init__(self, function):
        self.function = function


class Poll:
    """Reads an address until done(value) holds."""

    def __init__(self, addr, done, mark=False, label=None, limit=5000):
        self.addr, self.done, self.mark, self.label, self.limit = addr, done, mark, label, limit
        self.launch = None


class CfgMaster:
    """Four-phase master: raise cfg_req, hold until cfg_ack, drop, wait for cfg_ack low."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.noise = random.Random(scenario.seed + 1)
        self.idle_noise = False
        self.ops = deque()
        self.reset_until = 3
        self.resets = []
        self.state = "idle"
        self.current = None
        self.wait_left = 0
        self.req = 0
        self.we = 0
        self.addr = 0
        self.wdata = 0
        self.reads = []
        self.marks = set()
        self.finished_at = None
        self.inputs = []
        self.outputs = []
        self.poll_count = 0
        self.launched = []

    def add(self, *ops):
        for op in ops:
            if isinstance(op, (list, tuple)):
                self.add(*op)
            else:
                self.ops.append(op)

    def insert_front(self, *ops):
        for op in reversed(ops):
            self.ops.appendleft(op)

    def reset_at(self, m, cycles):
        self.resets.append((m, m + cycles))

    def in_reset(self, m):
        return m < self.reset_until or any(start <= m < end for start, end in self.resets)

    def __call__(self, m, outputs):
        ack = outputs["cfg_ack"]
        rdata = outputs["cfg_rdata"]
        self.outputs.append((ack, rdata))
        self.scenario.cfg_cycle = m
        if self.in_reset(m):
            if self.current is not None:
                self.scenario.note(f"cfg reset at cycle {m} abandons {type(self.current).__name__} "
                                   f"0x{self.current.addr:02X}")
            self.state, self.current, self.req = "idle", None, 0
            return self.emit(0)

        if self.state == "request" and ack:
            self.finish(m, rdata)
            self.req = 0
            self.state = "release"
        elif self.state == "release" and not ack:
            self.state = "idle"
        if self.state == "idle":
            self.start_next(m)
        return self.emit(1)

    def emit(self, rst):
        # Between requests the pins may carry anything, which idle_noise shows.
        if self.idle_noise and self.state == "idle" and not self.req:
            self.we = self.noise.randint(0, 1)
            self.addr = self.noise.randint(0, 255)
            self.wdata = self.noise.getrandbits(32)
        values = dict(rst_cfg_n=rst, cfg_req=self.req, cfg_we=self.we, cfg_addr=self.addr,
                      cfg_wdata=self.wdata)
        self.inputs.append(values)
        return values

    def finish(self, m, rdata):
        op = self.current
        self.current = None
        if isinstance(op, Write):
            return
        self.reads.append(dict(addr=op.addr, value=rdata, cfg_cycle=m, core_cycle=self.scenario.core_cycle,
                               label=op.label))
        if op.mark:
            self.marks.add(m)
        if isinstance(op, Poll):
            # The poll goes back first, so that ops added by done() run before it.
            self.poll_count += 1
            self.ops.appendleft(op)
            if op.done(rdata):
                self.ops.remove(op)
                self.poll_count = 0
            elif self.poll_count > op.limit:
                raise RuntimeError(f"poll of 0x{op.addr:02X} ({op.label}) never finished")
        elif op.then is not None:
            op.then(rdata)

    def start_next(self, m):
        while self.ops:
            op = self.ops[0]
            if isinstance(op, Wait):
                if self.wait_left == 0:
                    self.wait_left = op.cycles
                self.wait_left -= 1
                if self.wait_left > 0:
                    return
                self.ops.popleft()
                continue
            if isinstance(op, WaitCore):
                if self.scenario.core_cycle < op.cycle:
                    return
                self.ops.popleft()
                continue
            if isinstance(op, Call):
                self.ops.popleft()
                op.function()
                continue
            if op.launch is not None:
                # Raise so that the core launches the access at the given edge.
                raise_at = latest_raise_for(op.launch)
                if m < raise_at:
                    return
                if m > raise_at:
                    raise RuntimeError(f"cfg cycle {m}: too late for a launch at core edge {op.launch}")
                self.launched.append((op.label, launch_edge(m), op.launch))
            self.ops.popleft()
            self.current = op
            self.req = 1
            self.addr = op.addr
            # A read carries write data of its own, so that a read taken as a
            # write changes the register.
            if isinstance(op, Write):
                self.we, self.wdata = 1, op.data
            else:
                self.we, self.wdata = 0, self.noise.getrandbits(32)
            self.state = "request"
            return
        if self.finished_at is None:
            self.finished_at = m

    def value(self, label):
        found = [read["value"] for read in self.reads if read["label"] == label]
        if not found:
            raise KeyError(label)
        return found[-1]


# CORE STIMULUS
class Strobes:
    """Decimated strobes at 30.72 Msps, 4 or 5 cycles apart."""

    def __init__(self, phase=0):
        self.acc = phase

    def step(self):
        self.acc += DEC_STEP
        if self.acc >= RATE_DEN:
            self.acc -= RATE_DEN
            return True
        return False


class TapRate:
    """Tap valid pattern at 122.88 Msps."""

    def __init__(self, phase=0):
        self.acc = phase

    def step(self):
        self.acc += TAP_STEP
        if self.acc >= RATE_DEN:
            self.acc -= RATE_DEN
            return True
        return False


def gaussian_pair(rng, sigma):
    return clip16(rng.gauss(0.0, sigma)), clip16(rng.gauss(0.0, sigma))


class DecStream:
    """Forwarded and donor samples, indexed by the strobe count g.

    Each sample is made on demand from fwd(g) and don(g, history), so that a
    scenario can switch the forward power or the echo at a strobe number.
    """

    def __init__(self, fwd, don):
        self.fwd_fn = fwd
        self.don_fn = don
        self.fwd = []
        self.don = []

    def sample(self, g):
        while len(self.fwd) <= g:
            index = len(self.fwd)
            self.fwd.append(self.fwd_fn(index))
            self.don.append(self.don_fn(index, self.fwd))
        return self.fwd[g], self.don[g]


def echo(rng, lag, gain, noise, phase=0.0):
    """Donor = gain * fwd delayed by lag samples, rotated by phase, plus noise."""
    rotation = gain * cmath.exp(1j * phase)

    def don(g, fwd):
        value = rotation * complex(*fwd[g - lag]) if g >= lag else 0j
        if noise:
            value += complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise))
        return clip16(value.real), clip16(value.imag)

    return don


class Traffic:
    """Core inputs of a scenario: timed events over running streams.

    The decimated stream runs from dec_start outside its pauses, the tap
    stream from tap_start outside the quiet stretches, and SSS bursts are
    queued as lists of REs.
    """

    def __init__(self, scenario):
        self.scenario = scenario
        self.events = {}
        self.dec = None
        self.dec_start = None
        self.strobes = Strobes()
        self.strobe_count = 0
        self.tap = None
        self.tap_start = None
        self.tap_rate = TapRate()
        self.quiet = []
        self.pauses = []
        self.sss = {}

    def pause(self, k, cycles):
        """Hold the decimated stream for some core cycles from k, a gap in the DFE's strobes."""
        self.pauses.append((k, k + cycles))

    def paused(self, k):
        return any(start <= k < end for start, end in self.pauses)

    def event(self, k, **values):
        self.events.setdefault(k, {}).update(values)

    def probe(self, k, i, q, quiet=80):
        """A lone tap sample after a quiet stretch, for the guard latency figure."""
        self.quiet.append((k - quiet, k + 12))
        self.event(k, dfe_tap_valid=1, dfe_tap_i=i, dfe_tap_q=q)
        self.scenario.probe_requests.add(k)

    def burst(self, k, elements, first=True, spacing=1):
        """Queue SSS REs (I, Q pairs) from core cycle k, the first one marked."""
        for index, (i, q) in enumerate(elements):
            self.sss[k + index * spacing] = (1, 1 if first and index == 0 else 0, i, q)
        return k + (len(elements) - 1) * spacing

    def strobe_falls(self, start, count):
        """Falls of the next strobes of the running stream, from core cycle start."""
        pattern = Strobes(self.strobes.acc)
        falls = []
        k = start
        while len(falls) < count:
            if not self.paused(k) and pattern.step():
                falls.append(k)
            k += 1
        return falls

    def __call__(self, k, values):
        if self.dec is not None and self.dec_start is not None and k >= self.dec_start and not self.paused(k):
            if self.strobes.step():
                (fwd_i, fwd_q), (don_i, don_q) = self.dec.sample(self.strobe_count)
                self.strobe_count += 1
                values.update(dfe_dec_valid=1, dfe_fwd_i=fwd_i, dfe_fwd_q=fwd_q, dfe_don_i=don_i,
                              dfe_don_q=don_q)
        if self.tap is not None and self.tap_start is not None and k >= self.tap_start:
            if self.tap_rate.step() and not any(start <= k < end for start, end in self.quiet):
                sample = self.tap(k)
                if sample is not None:
                    values.update(dfe_tap_valid=1, dfe_tap_i=sample[0], dfe_tap_q=sample[1])
        if k in self.events:
            values.update(self.events.pop(k))
        if k in self.sss:
            valid, first, i, q = self.sss.pop(k)
            values.update(dfe_sss_valid=valid, dfe_sss_first=first, dfe_sss_i=i, dfe_sss_q=q)


class Scenario:
    def __init__(self, name, args, seed):
        self.name = name
        self.seed = seed
        self.lanes = args.lanes
        self.taps = 4 * args.lanes
        self.eco = args.eco
        self.rng = random.Random(seed)
        self.cfg = CfgMaster(self)
        self.core_cycle = 0
        self.cfg_cycle = 0
        self.core_resets = [(0, 6)]
        self.core_inputs = []
        self.core_outputs = []
        self.probes = set()
        self.probe_requests = set()
        self.notes = []
        self.stop_cycle = None
        self.traffic = Traffic(self)
        self.core_fn = self.traffic
        self.watches = {}
        self.tail = 200

    def note(self, text):
        self.notes.append(text)

    def model_reg(self, addr):
        return self.sim.dut.reg(addr)

    def core_reset_at(self, k, cycles):
        self.core_resets.append((k, k + cycles))

    def core_in_reset(self, k):
        return any(start <= k < end for start, end in self.core_resets)

    def watch(self, addr):
        self.watches[addr] = []

    def core_agent(self, k, outputs):
        self.core_cycle = k
        self.core_outputs.append(outputs["dfe_atten"])
        for addr, seen in self.watches.items():
            value = self.model_reg(addr)
            if not seen or value != seen[-1][1]:
                seen.append((k - 1, value))
        values = dict(rst_core_n=0 if self.core_in_reset(k) else 1,
                      dfe_tap_i=0, dfe_tap_q=0, dfe_tap_valid=0,
                      dfe_fwd_i=0, dfe_fwd_q=0, dfe_dec_valid=0,
                      dfe_don_i=0, dfe_don_q=0,
                      dfe_sss_i=0, dfe_sss_q=0, dfe_sss_valid=0, dfe_sss_first=0)
        if self.core_inputs:
            previous = self.core_inputs[-1]
            for key in ("dfe_tap_i", "dfe_tap_q", "dfe_fwd_i", "dfe_fwd_q", "dfe_don_i", "dfe_don_q",
                        "dfe_sss_i", "dfe_sss_q"):
                values[key] = previous[key]
        self.core_fn(k, values)
        self.core_inputs.append(values)
        if k in self.probe_requests:
            self.probes.add(k)
        if self.stop_cycle is None and self.cfg.finished_at is not None and not self.cfg.ops:
            self.stop_cycle = k + self.tail
        if self.stop_cycle is not None and k >= self.stop_cycle:
            raise StopRun
        return values

    def run(self, limit):
        sim = Sim(lanes=self.lanes, eco=self.eco)
        self.sim = sim
        try:
            sim.run(self.core_agent, self.cfg, limit)
        except StopRun:
            pass
        core_cycles = len(self.core_inputs)
        if self.stop_cycle is None:
            raise RuntimeError(f"{self.name}: cfg operations unfinished after {core_cycles} core cycles "
                               f"({len(self.cfg.ops)} left)")
        cfg_cycles = len(self.cfg.inputs)
        while cfg_cycles > 0 and cfg_fall_ps(cfg_cycles - 1) > CORE_PERIOD * (core_cycles - 1):
            cfg_cycles -= 1
        self.core_cycles = core_cycles
        self.cfg_cycles = cfg_cycles

    # CHECKS ON THE MODEL'S ANSWERS
    def expect(self, condition, text):
        if not condition:
            raise AssertionError(f"{self.name}: {text}")

    def check_probes(self):
        atten = self.core_outputs
        for k in sorted(self.probes):
            self.expect(all(not self.core_inputs[j]["dfe_tap_valid"] for j in range(k - 8, k)),
                        f"probe at {k} follows a tap sample too closely")
            before = atten[k - 6:k + 6]
            self.expect(len(set(before)) == 1 and atten[k + 6] != atten[k + 5],
                        f"probe at {k}: dfe_atten {atten[k - 6:k + 8]} does not move exactly 6 cycles later")

    # WRITING
    def write(self, out_dir):
        out_dir.mkdir(parents=True, exist_ok=True)
        command = f"python3 tests/gen/{self.name}.py --lanes {self.lanes}" + (" --eco" if self.eco else "")
        banner = f"// generated by {command}; do not edit"
        core_words = encode_core(self.core_inputs[:self.core_cycles], self.core_outputs[:self.core_cycles],
                                 self.probes)
        cfg_words = encode_cfg(self.cfg.inputs[:self.cfg_cycles], self.cfg.outputs[:self.cfg_cycles],
                               self.cfg.marks)
        # The ECO revision's cases sit beside the base's under their own names.
        stem = f"eco_{self.name}" if self.eco else self.name
        write_hex(out_dir / f"{stem}.core.hex", banner, 0x4C514D43, self.core_cycles, core_words)
        write_hex(out_dir / f"{stem}.cfg.hex", banner, 0x4C514D46, self.cfg_cycles, cfg_words)


def accepted_samples(scenario, before=None):
    """Samples n = 0, 1, ... after the last core reset before a core cycle.

    Each entry is (accept edge, fwd, don), with edges counted as core rise
    indices. A strobe presented at fall k is in the port register at rise k and
    accepted at rise k+1 when the last accepted one was 4 or more edges back.
    After a reset released at fall r, rise r+2 is the first running edge.
    """
    samples = []
    last = None
    running_from = 0
    for k, values in enumerate(scenario.core_inputs[:before]):
        if not values["rst_core_n"]:
            samples = []
            last = None
            running_from = k + 3
            continue
        edge = k + 1
        if values["dfe_dec_valid"] and k >= running_from and (last is None or edge - last >= 4):
            last = edge
            samples.append((edge, (values["dfe_fwd_i"], values["dfe_fwd_q"]),
                            (values["dfe_don_i"], values["dfe_don_q"])))
    return samples


def magnitude(word):
    a, b = abs(word[0]), abs(word[1])
    return max(a, b) + (min(a, b) >> 2) + (min(a, b) >> 3)


def expected_sweep(samples, start_edge, taps, pass_len, first, last, fwd_shift, don_shift, cmin=16, passes=None):
    """Profile, peak and loop gain of a sweep whose passes are all good.

    The sweep starts at the control edge start_edge of its start sample, and
    the next sample is the first of pass 0. Lag k0+j of a pass with samples N
    to m takes the donor samples N+j to m+j against the reference samples
    N-k0 to m-k0. The scaling uses the shifts latched at the start. Returns
    (profile dict, (lag, mag, power), loop gain).
    """
    n0 = next(n for n, (edge, _, _) in enumerate(samples) if edge + 1 == start_edge) + 1
    count = passes if passes is not None else -(-(last - first + 1) // taps)
    donor = [tuple(scale8(value, don_shift) for value in sample[2]) for sample in samples]
    reference = [tuple(scale8(value, fwd_shift) for value in sample[1]) for sample in samples]
    profile = {}
    peak = None
    for index in range(count):
        k0 = first + index * taps
        start = n0 + index * pass_len
        power = sum(reference[n - k0][0] ** 2 + reference[n - k0][1] ** 2 for n in range(start, start + pass_len))
        winner = None
        for tap in range(taps):
            lag = k0 + tap
            acc_i = acc_q = 0
            for n in range(start, start + pass_len):
                d_i, d_q = donor[n + tap]
                r_i, r_q = reference[n - k0]
                acc_i += d_i * r_i + d_q * r_q
                acc_q += d_q * r_i - d_i * r_q
            if lag > last:
                continue
            word = (acc_i >> 4, acc_q >> 4)
            profile[lag] = word
            if winner is None or magnitude(word) > winner[1]:
                winner = (lag, magnitude(word), power)
        if peak is None or winner[1] * peak[2] > peak[1] * winner[2]:
            peak = winner
    if peak[1] < cmin:
        gain = 0
    elif peak[2] == 0:
        gain = 0xFFFF
    else:
        gain = min(peak[1] * 4096 // peak[2], 0xFFFF)
    return profile, peak, gain


def expected_pass(samples, start_edge, taps, pass_len, k0, fwd_shift, don_shift):
    """Profile words of lags k0..k0+T-1 of a one-pass sweep."""
    profile, _, _ = expected_sweep(samples, start_edge, taps, pass_len, k0, k0 + taps - 1, fwd_shift, don_shift)
    return [profile[k0 + tap] for tap in range(taps)]


def last_sample(start, pass_len, index):
    """Last sample m of pass index of a sweep started by sample start, with no repeat.

    The start sample only starts the sweep, so pass 0 takes start+1 onwards.
    """
    return start + pass_len * (index + 1)


def closing_sample(start, pass_len, taps, index):
    """Sample m' = m + T - 1 that closes pass index."""
    return last_sample(start, pass_len, index) + taps - 1


def floor_of(gain, breakpoints):
    return max([value for limit, value in breakpoints if limit <= gain] + [0])


def history_before(history, edge):
    """Value of a watched register just before an edge."""
    value = None
    for changed, seen in history:
        if changed >= edge:
            break
        value = seen
    return value


def starts(history):
    """Edges at which a watched CORR_STATUS shows the active bit rise."""
    return [edge for (_, before), (edge, after) in zip(history, history[1:]) if after & 1 and not before & 1]


class StopRun(Exception):
    pass


def encode_core(inputs, outputs, probes):
    words = []
    held = dict(tap=(0, 0), fwd=(0, 0), don=(0, 0), sss=(0, 0))
    last = None
    for k, (values, atten) in enumerate(zip(inputs, outputs)):
        tap = (values["dfe_tap_i"] & 0xFFFF, values["dfe_tap_q"] & 0xFFFF)
        fwd = (values["dfe_fwd_i"] & 0xFFFF, values["dfe_fwd_q"] & 0xFFFF)
        don = (values["dfe_don_i"] & 0xFFFF, values["dfe_don_q"] & 0xFFFF)
        sss = (values["dfe_sss_i"] & 0xFFFF, values["dfe_sss_q"] & 0xFFFF)
        head = (values["rst_core_n"] | values["dfe_tap_valid"] << 1 | values["dfe_dec_valid"] << 2
                | values["dfe_sss_valid"] << 3 | values["dfe_sss_first"] << 4 | (k in probes) << 5
                | (atten & 63) << 10)
        data = []
        for bit, name, value in ((6, "tap", tap), (7, "fwd", fwd), (8, "don", don), (9, "sss", sss)):
            if value != held[name]:
                head |= 1 << bit
                data.append(value[0] << 16 | value[1])
                held[name] = value
        if (last is not None and not data and head == words[last] & 0xFFFF and not head & 0x20
                and words[last] >> 16 < 0xFFFF):
            words[last] += 1 << 16
            continue
        last = len(words)
        words.append(head)
        words.extend(data)
    return words


def encode_cfg(inputs, outputs, marks):
    words = []
    wdata = 0
    rdata = 0
    last = None
    for m, (values, (ack, value)) in enumerate(zip(inputs, outputs)):
        head = (values["rst_cfg_n"] | values["cfg_req"] << 1 | values["cfg_we"] << 2 | ack << 3
                | (m in marks) << 6 | (values["cfg_addr"] & 0xFF) << 8)
        data = []
        if values["cfg_wdata"] != wdata:
            head |= 1 << 4
            wdata = values["cfg_wdata"]
            data.append(wdata)
        if value != rdata:
            head |= 1 << 5
            rdata = value
            data.append(rdata)
        if (last is not None and not data and head == words[last] & 0xFFFF and not head & 0x40
                and words[last] >> 16 < 0xFFFF):
            words[last] += 1 << 16
            continue
        last = len(words)
        words.append(head)
        words.extend(data)
    return words


def write_hex(path, banner, magic, cycles, words):
    body = [magic, cycles, len(words) + 3] + words
    with open(path, "w") as handle:
        handle.write(banner + "\n")
        for start in range(0, len(body), 8):
            handle.write(" ".join(f"{word:08X}" for word in body[start:start + 8]) + "\n")


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--lanes", type=int, default=5)
    parser.add_argument("--eco", action="store_true")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    return parser.parse_args()
