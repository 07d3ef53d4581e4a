import random
import unittest

import lqm_model as lqm
from lqm_model import Lqm, scale8, magnitude, sss_sequence
from sim import Sim, CORE_RISE, CFG_RISE


class Master:
    def __init__(self, operations, release=2):
        self.operations = list(operations)
        self.release = release
        self.results = []
        self.ack_cycles = []
        self.phase = "idle"
        self.current = None

    def __call__(self, m, outputs):
        drive = {"rst_cfg_n": 1 if m >= self.release else 0}
        if self.phase == "idle" and self.operations and m >= self.release + 2:
            self.current = self.operations.pop(0)
            kind, addr = self.current[0], self.current[1]
            data = self.current[2] if kind == "w" else 0
            drive.update(cfg_req=1, cfg_we=kind == "w", cfg_addr=addr, cfg_wdata=data)
            self.phase = "request"
            self.start = m
        elif self.phase == "request" and outputs["cfg_ack"]:
            self.results.append(outputs["cfg_rdata"])
            self.ack_cycles.append((self.start, m))
            drive["cfg_req"] = 0
            self.phase = "release"
        elif self.phase == "release" and not outputs["cfg_ack"]:
            self.phase = "idle"
        return drive

    @property
    def finished(self):
        return not self.operations and self.phase == "idle"


def quiet_core(release=2):
    def agent(k, outputs):
        return {"rst_core_n": 1 if k >= release else 0}
    return agent


def released_model(lanes=6, eco=False):
    model = Lqm(lanes, eco)
    model.set_rst_core_n(1)
    model.set_rst_cfg_n(1)
    for _ in range(3):
        model.core_edge()
        model.cfg_edge()
    return model


def direct_sss(nid1, nid2):
    x0 = [1, 0, 0, 0, 0, 0, 0]
    x1 = [1, 0, 0, 0, 0, 0, 0]
    while len(x0) < 127:
        i = len(x0) - 7
        x0.append((x0[i + 4] + x0[i]) % 2)
        x1.append((x1[i + 1] + x1[i]) % 2)
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    return [(1 - 2 * x0[(n + m0) % 127]) * (1 - 2 * x1[(n + m1) % 127]) for n in range(127)]


class ResetValues(unittest.TestCase):
    EXPECTED = {
        lqm.ID: 0x4C514D06, lqm.SCRATCH: 0, lqm.GLOBAL_STATUS: 0, lqm.IN_CTRL: 0x808,
        lqm.IN_STATUS: 0, lqm.IN_STROBES: 0, lqm.REF_STATUS: 0, lqm.CORR_CTRL: 0,
        lqm.PASS_LEN: 2048, lqm.WINDOW: 0x02FF0000, lqm.CORR_STATUS: 0, lqm.CORR_REPEATS: 0,
        lqm.PMIN: 1, lqm.CMIN: 16, lqm.PEAK_LAG: 0, lqm.PEAK_MAG: 0, lqm.PEAK_POWER: 0,
        lqm.LOOP_GAIN: 0, lqm.PROF_ADDR: 0, lqm.PROF_DATA_Q: 0, lqm.GUARD_CTRL: 0x162,
        lqm.GUARD_STATUS: 0x3F, lqm.GUARD_ENV: 0, lqm.SSB_CTRL: 0x2000, lqm.SSB_RSRP: 0,
        lqm.SSB_NOISE: 0, lqm.SSB_SINR: 0, lqm.SSB_COUNT: 0, lqm.SSB_CORR_I: 0,
        lqm.SSB_CORR_Q: 0, lqm.SSB_ENERGY: 0,
    }

    def test_registers_after_reset(self):
        model = released_model()
        for addr, value in self.EXPECTED.items():
            self.assertEqual(model.reg(addr), value, hex(addr))
        for index in range(8):
            self.assertEqual(model.reg(lqm.BP_0 + index), 0xFFFF)
        for index in range(16):
            self.assertEqual(model.reg(lqm.GUARD_TABLE_0 + index), 0)
        self.assertIsNone(model.reg(lqm.PROF_DATA_I))
        self.assertEqual((model.dfe_atten, model.cfg_ack, model.cfg_rdata), (63, 0, 0))

    def test_core_leaves_reset_two_edges_after_release(self):
        model = Lqm()
        model.set_rst_cfg_n(1)
        model.set_rst_core_n(1)
        model.dfe_dec_valid = 1
        strobes = []
        for _ in range(4):
            model.core_edge()
            strobes.append(model.reg(lqm.IN_STROBES))
        # The port register takes the strobe at the first running edge e+2, accepted at e+3.
        self.assertEqual(strobes, [0, 0, 0, 1])

    def test_core_reset_asserts_at_once(self):
        model = released_model()
        model.atten_state = model._pipe = model._atten = 5
        model.set_rst_core_n(0)
        self.assertEqual(model.dfe_atten, 63)


class Ingress(unittest.TestCase):
    def test_strobe_spacing(self):
        model = released_model()
        for gap in (4, 3, 4, 9, 4, 2, 2, 4):
            model.dfe_dec_valid = 1
            model.core_edge()
            model.dfe_dec_valid = 0
            for _ in range(gap - 1):
                model.core_edge()
        # Strobes 7 and 26 are dropped, and 28 still counts from 24.
        self.assertEqual(model.reg(lqm.IN_STROBES), 6)
        self.assertEqual(model.reg(lqm.IN_STATUS), 1)
        self.assertEqual(model.reg(lqm.GLOBAL_STATUS), 0x10)


class RegisterRoundTrip(unittest.TestCase):
    def test_write_then_read(self):
        master = Master([("w", lqm.SCRATCH, 0xDEADBEEF), ("r", lqm.SCRATCH),
                         ("w", lqm.PASS_LEN, 3), ("r", lqm.PASS_LEN),
                         ("w", lqm.PROF_ADDR, 900), ("r", lqm.PROF_ADDR), ("r", 0x7F)])
        sim = Sim()
        sim.run(quiet_core(), master, 400)
        self.assertTrue(master.finished)
        self.assertEqual(master.results, [0, 0xDEADBEEF, 0, 64, 0, 767, 0])

    def test_handshake_timing(self):
        sim = Sim()
        model = sim.dut
        changed = []

        def core(k, outputs):
            if model.scratch and not changed:
                changed.append(k)
            return {"rst_core_n": 1}

        master = Master([("w", lqm.SCRATCH, 0x1234)])
        _, cfg_trace = sim.run(core, master, 60)
        start, acked = master.ack_cycles[0]

        # The pin register takes cfg_req at CFG_RISE(start) and the request rises one edge later.
        request_time = CFG_RISE(start + 1)
        rises = [k for k in range(60) if CORE_RISE(k) > request_time]
        launch = rises[2]
        self.assertEqual(changed[0], launch + 2)

        # The core acknowledge at launch+2 reaches cfg_ack at the third clk_cfg edge after it.
        cfg_edges = [m for m in range(40) if CFG_RISE(m) > CORE_RISE(launch + 2)]
        self.assertEqual(acked, cfg_edges[2] + 1)
        self.assertEqual(cfg_trace[acked]["cfg_ack"], 1)
        self.assertEqual(cfg_trace[acked - 1]["cfg_ack"], 0)


class GuardLatency(unittest.TestCase):
    def run_guard(self, eco, step2, magnitude_value, threshold=1000):
        model = released_model(eco=eco)
        for index in range(16):
            model._write(lqm.GUARD_TABLE_0 + index, threshold, 0)
        model._write(lqm.GUARD_CTRL, 0x160 | step2 << 16, 0)
        for _ in range(70):
            model.core_edge()
        self.assertEqual(model.dfe_atten, 0)
        model.dfe_tap_i = magnitude_value
        model.dfe_tap_valid = 1
        seen = []
        for _ in range(8):
            seen.append(model.dfe_atten)
            model.core_edge()
            model.dfe_tap_valid = 0
        return seen

    def test_six_cycle_bound(self):
        seen = self.run_guard(False, False, 5000)
        self.assertEqual(seen[:6], [0] * 6)
        self.assertEqual(seen[6], 1)

    def test_eco_steps_by_two(self):
        self.assertEqual(self.run_guard(True, True, 5000)[6], 2)
        self.assertEqual(self.run_guard(True, True, 700)[6], 1)

    def test_base_ignores_step2_bit(self):
        model = released_model()
        model._write(lqm.GUARD_CTRL, 0x10000, 0)
        self.assertEqual(model.reg(lqm.GUARD_CTRL), 0)
        self.assertEqual(self.run_guard(False, True, 5000)[6], 1)


SPACING = [4, 5, 4, 5, 5, 4, 6]
WATCHED = ("active", "pending", "dump_busy", "pass_index", "loop_gain", "floor", "peak_lag",
           "peak_mag", "peak_power", "sweep_count", "corr_repeats", "skip_count")


class Feeder:
    def __init__(self, model, fwd, don):
        self.model = model
        self.fwd = fwd
        self.don = don
        self.accept = []
        self.changes = {}
        self.hook = None

    def edge(self):
        model = self.model
        if self.hook is not None:
            self.hook(self, model.core_cycle + 1)
        before = [getattr(model, name) for name in WATCHED]
        model.core_edge()
        for name, value in zip(WATCHED, before):
            if getattr(model, name) != value:
                self.changes.setdefault(name, []).append(model.core_cycle)

    def samples(self, count):
        model = self.model
        for _ in range(count):
            n = len(self.accept)
            model.dfe_fwd_i, model.dfe_fwd_q = self.fwd[n]
            model.dfe_don_i, model.dfe_don_q = self.don[n]
            model.dfe_dec_valid = 1
            self.edge()
            model.dfe_dec_valid = 0
            self.accept.append(model.core_cycle + 1)
            for _ in range(SPACING[n % len(SPACING)] - 1):
                self.edge()

    def idle(self, cycles):
        for _ in range(cycles):
            self.edge()


def echo_stream(seed, total, echoes, silent=()):
    rng = random.Random(seed)
    fwd = []
    don = []
    for n in range(total):
        fwd.append((0, 0) if n in silent else (rng.randint(-2000, 2000), rng.randint(-2000, 2000)))
        value_i = rng.randint(-50, 50)
        value_q = rng.randint(-50, 50)
        for lag, gain in echoes:
            if n >= lag:
                value_i += int(fwd[n - lag][0] * gain)
                value_q += int(fwd[n - lag][1] * gain)
        don.append((value_i, value_q))
    return fwd, don


def direct_pass(scaled, donor, first, k0, taps, length):
    """Profile words and P of a pass whose first sample is first: lag k0+j takes d[n+j] * conj(rs[n-k0])."""
    words = []
    for tap in range(taps):
        corr_i = corr_q = 0
        for n in range(first, first + length):
            r_i, r_q = scaled[n - k0]
            d_i, d_q = donor[n + tap]
            corr_i += d_i * r_i + d_q * r_q
            corr_q += d_q * r_i - d_i * r_q
        words.append((corr_i >> 4, corr_q >> 4))
    power = sum(scaled[n - k0][0] ** 2 + scaled[n - k0][1] ** 2 for n in range(first, first + length))
    return words, power


def winner(words, k0, last):
    best = None
    for tap, word in enumerate(words):
        if k0 + tap <= last and (best is None or magnitude(*word) > best[0]):
            best = (magnitude(*word), k0 + tap)
    return best


def sweep_model(pass_len, last, shift=8, pmin=1):
    model = released_model()
    model._write(lqm.CORR_CTRL, 1, 0)
    model._write(lqm.PASS_LEN, pass_len, 0)
    model._write(lqm.WINDOW, last << 16, 0)
    model._write(lqm.IN_CTRL, shift | shift << 8, 0)
    model._write(lqm.PMIN, pmin, 0)
    return model


class ShortSweep(unittest.TestCase):
    LAG = 5
    SHIFT = 4
    TAPS = 24
    LENGTH = 64

    def test_profile_matches_correlation(self):
        taps = self.TAPS
        start = 768
        head = start + 1
        closing = head + 2 * self.LENGTH + taps - 2
        total = closing + 12
        fwd, don = echo_stream(7, total, [(self.LAG, 0.5)])

        # The start sample only starts the sweep. Its donor, scaled with the reset
        # shift of 8, and its forward sample at full scale must not reach any sum.
        fwd[start] = (32767, -32768)
        don[start] = (32767, 32767)

        # direct correlation
        scaled = [(scale8(i, self.SHIFT), scale8(q, self.SHIFT)) for i, q in fwd]
        donor = [(scale8(i, self.SHIFT), scale8(q, self.SHIFT)) for i, q in don]
        donor[start] = None
        expected = {}
        powers = []
        best = None
        for index in range(2):
            k0 = index * taps
            words, power = direct_pass(scaled, donor, head + index * self.LENGTH, k0, taps, self.LENGTH)
            powers.append(power)
            for tap, word in enumerate(words):
                expected[k0 + tap] = word
            mag, lag = winner(words, k0, 2 * taps - 1)
            if best is None or mag * best[2] > best[0] * power:
                best = (mag, lag, power)
        gain = min(best[0] * 4096 // best[2], 0xFFFF)
        self.assertEqual(best[1], self.LAG)
        self.assertNotEqual(powers[0], powers[1])

        sim = Sim()
        model = sim.dut
        model.set_rst_core_n(1)
        model.set_rst_cfg_n(1)
        for _ in range(3):
            model.core_edge()
        model._write(lqm.CORR_CTRL, 1, 0)
        model._write(lqm.PASS_LEN, self.LENGTH, 0)
        model._write(lqm.WINDOW, (2 * taps - 1) << 16, 0)
        model._write(lqm.IN_CTRL, self.SHIFT | self.SHIFT << 8, 0)
        model._write(lqm.BP_0, 0x0020_0000, 0)
        model._write(lqm.BP_0 + 1, 0x0030_0000 | gain, 0)
        model._write(lqm.BP_0 + 2, 0x003F_0000 | gain + 1, 0)
        feeder = Feeder(model, fwd, don)
        feeder.samples(total)
        feeder.idle(120)

        for lag in range(2 * taps):
            self.assertEqual(model.profile_word(lag), expected[lag], "lag %d" % lag)
        self.assertEqual(model.reg(lqm.PEAK_LAG), self.LAG)
        self.assertEqual(model.reg(lqm.PEAK_MAG), best[0])
        self.assertEqual(model.reg(lqm.PEAK_POWER), best[2])
        self.assertEqual(model.reg(lqm.LOOP_GAIN), gain)
        self.assertEqual(model.reg(lqm.GUARD_STATUS) >> 8, 0x30)
        self.assertEqual(model.reg(lqm.CORR_STATUS), 0x01000204)

        # Pass and result timing, from m and m' of each pass.
        accept = feeder.accept
        last = [head + self.LENGTH * (index + 1) - 1 for index in range(2)]
        close = [m + taps - 1 for m in last]
        dump = [accept[m] + 12 for m in close]
        changes = feeder.changes
        self.assertEqual(changes["active"], [accept[start] + 1, accept[close[1]] + 1])
        self.assertEqual(changes["pass_index"], [accept[m] + 8 for m in last])
        self.assertEqual(changes["pending"], [accept[close[0]] + 1, dump[0] + 80,
                                              accept[close[1]] + 1, dump[1] + 97])
        self.assertEqual(changes["dump_busy"], [accept[close[0]] + 1, dump[0] + taps,
                                                accept[close[1]] + 1, dump[1] + taps])
        for name in ("loop_gain", "peak_lag", "peak_mag", "peak_power"):
            self.assertEqual(changes[name], [dump[1] + 96], name)
        self.assertEqual(changes["floor"], [dump[1] + 97])
        self.assertEqual(changes["sweep_count"], [dump[1] + 97])

        master = Master([("w", lqm.PROF_ADDR, self.LAG), ("r", lqm.PROF_DATA_I),
                         ("r", lqm.PROF_DATA_Q)], release=0)
        sim.run(lambda k, outputs: {"rst_core_n": 1}, master, 200)
        word = expected[self.LAG]
        self.assertEqual(master.results[1:], [word[0] & 0xFFFFFFFF, word[1] & 0xFFFFFFFF])


class PeakRegisters(unittest.TestCase):
    def test_held_until_next_sweep_completes(self):
        taps = 24
        fwd, don = echo_stream(11, 1000, [(5, 0.5), (30, 0.3)])
        model = sweep_model(64, taps - 1)
        feeder = Feeder(model, fwd, don)

        def next_window(feeder, edge):
            if edge == 4000:
                feeder.model._write(lqm.WINDOW, taps | (2 * taps - 1) << 16, 0)

        feeder.hook = next_window
        feeder.samples(1000)
        feeder.idle(120)

        # The running peak is cleared at the second start, and the registers keep the first sweep.
        active = feeder.changes["active"]
        loads = [end + 11 + 96 for end in active[1:4:2]]
        self.assertTrue(loads[0] < active[2] < loads[1])
        for name in ("peak_lag", "peak_mag", "peak_power", "loop_gain"):
            self.assertEqual(feeder.changes[name][:2], loads, name)
        self.assertEqual(model.reg(lqm.PEAK_LAG), 30)


# The sweep starts with sample START, and its one pass takes START+1 to START+LENGTH.
class StoppedSweep(unittest.TestCase):
    TAPS = 24
    LENGTH = 64
    START = 768

    def run_stop(self, at, pmin=1):
        """One-pass sweep with the enable seen at 0 from the edge that at(accept) gives."""
        taps = self.TAPS
        fwd, don = echo_stream(21, 900, [(9, 0.5)])
        model = sweep_model(self.LENGTH, taps - 1, pmin=pmin)
        model.loop_gain = 0x1234
        model.peak_lag, model.peak_mag, model.peak_power = 3, 4, 5
        feeder = Feeder(model, fwd, don)

        def hook(feeder, edge):
            target = at(feeder.accept)
            if target is not None and edge == target:
                feeder.model.corr_enable = 0

        feeder.hook = hook
        feeder.samples(900)
        feeder.idle(150)
        return model, feeder

    def last(self):
        return self.START + self.LENGTH

    def closing(self):
        return self.last() + self.TAPS - 1

    def known(self, accept, n, offset):
        return accept[n] + offset if len(accept) > n else None

    def assert_discarded(self, model, feeder, stop_edge):
        self.assertEqual(feeder.changes["active"], [feeder.accept[self.START] + 1, stop_edge])
        self.assertNotIn("pending", feeder.changes)
        self.assertNotIn("dump_busy", feeder.changes)
        self.assertEqual(model.profile, {})
        self.assertEqual((model.loop_gain, model.peak_lag, model.peak_mag, model.peak_power),
                         (0x1234, 3, 4, 5))
        self.assertEqual(model.sweep_count, 0)

    def test_stop_after_decision(self):
        model, feeder = self.run_stop(lambda accept: self.known(accept, self.last(), 9))
        self.assert_discarded(model, feeder, feeder.accept[self.last()] + 9)
        self.assertEqual(feeder.changes["pass_index"], [feeder.accept[self.last()] + 8])

    def test_stop_before_decision(self):
        model, feeder = self.run_stop(lambda accept: self.known(accept, self.last(), 5))
        self.assert_discarded(model, feeder, feeder.accept[self.last()] + 5)
        self.assertEqual(feeder.changes["pass_index"], [feeder.accept[self.last()] + 8])

    def test_stop_at_closing_edge(self):
        model, feeder = self.run_stop(lambda accept: self.known(accept, self.closing(), 1))
        self.assert_discarded(model, feeder, feeder.accept[self.closing()] + 1)

    def test_stop_after_closing_sample(self):
        model, feeder = self.run_stop(lambda accept: self.known(accept, self.closing(), 2))
        accept = feeder.accept
        dump = accept[self.closing()] + 12
        self.assertEqual(feeder.changes["active"], [accept[self.START] + 1, accept[self.closing()] + 1])
        self.assertEqual(feeder.changes["pending"], [accept[self.closing()] + 1, dump + 97])
        self.assertEqual(feeder.changes["loop_gain"], [dump + 96])
        self.assertEqual(model.sweep_count, 1)
        self.assertEqual(len(model.profile), self.TAPS)

    def test_failing_decision_at_the_stop(self):
        model, feeder = self.run_stop(lambda accept: self.known(accept, self.last(), 8), pmin=0x7FFFFFF)
        self.assert_discarded(model, feeder, feeder.accept[self.last()] + 8)
        self.assertNotIn("pass_index", feeder.changes)
        self.assertNotIn("corr_repeats", feeder.changes)
        self.assertNotIn("skip_count", feeder.changes)


class RepeatedPass(unittest.TestCase):
    def test_repeat_and_invalid_sweep(self):
        taps = 24
        start = 768
        fwd, don = echo_stream(31, 1100, [(4, 0.5)])
        model = sweep_model(64, taps - 1, pmin=0x7FFFFFF)
        feeder = Feeder(model, fwd, don)
        feeder.samples(1100)
        accept = feeder.accept
        decisions = [accept[start + 64 * attempt + 64] + 8 for attempt in range(3)]
        self.assertEqual(feeder.changes["corr_repeats"][:2], decisions[:2])
        self.assertEqual(feeder.changes["skip_count"][0], decisions[2])
        self.assertEqual(feeder.changes["active"][:2], [accept[start] + 1, decisions[2]])
        self.assertNotIn("pending", feeder.changes)
        self.assertNotIn("dump_busy", feeder.changes)

    def test_repeat_takes_the_next_samples(self):
        taps = 24
        start = 768
        silent = range(start + 1, start + 65)
        fwd, don = echo_stream(32, 1000, [(4, 0.5)], silent=silent)
        model = sweep_model(64, taps - 1)
        feeder = Feeder(model, fwd, don)
        feeder.samples(1000)
        feeder.idle(120)
        scaled = [(scale8(i, 8), scale8(q, 8)) for i, q in fwd]
        donor = [(scale8(i, 8), scale8(q, 8)) for i, q in don]
        words, power = direct_pass(scaled, donor, start + 65, 0, taps, 64)
        self.assertEqual(feeder.changes["corr_repeats"], [feeder.accept[start + 64] + 8])
        self.assertEqual([model.profile_word(lag) for lag in range(taps)], words)
        self.assertEqual(model.reg(lqm.PEAK_POWER), power)
        closing = start + 65 + 63 + taps - 1
        self.assertEqual(feeder.changes["pending"][0], feeder.accept[closing] + 1)


class SssSequence(unittest.TestCase):
    def test_sequence_formula(self):
        for nid1, nid2 in ((0, 0), (335, 2), (113, 1)):
            self.assertEqual(list(sss_sequence(nid1, nid2)), direct_sss(nid1, nid2))

    def test_burst_results(self):
        model = released_model()
        model._write(lqm.SSB_CTRL, 0x10000, 0)
        sequence = direct_sss(0, 0)
        rng = random.Random(3)
        values = [(1000 * s + rng.randint(-300, 300), -500 * s + rng.randint(-300, 300))
                  for s in sequence]
        for n, (re_i, re_q) in enumerate(values):
            model.dfe_sss_i, model.dfe_sss_q = re_i, re_q
            model.dfe_sss_valid = 1
            model.dfe_sss_first = int(n == 0)
            model.core_edge()
        model.dfe_sss_valid = 0
        for _ in range(47):
            model.core_edge()
        self.assertEqual(model.reg(lqm.SSB_COUNT), 0)
        self.assertEqual(model.reg(lqm.GLOBAL_STATUS) >> 3 & 1, 1)
        model.core_edge()
        self.assertEqual(model.reg(lqm.SSB_COUNT), 1)

        corr_i = sum(s * v[0] for s, v in zip(sequence, values))
        corr_q = sum(s * v[1] for s, v in zip(sequence, values))
        energy = sum(i * i + q * q for i, q in values)
        rsrp = (corr_i >> 7) ** 2 + (corr_q >> 7) ** 2
        noise = max((energy >> 7) - rsrp - (rsrp >> 7), 0)
        self.assertEqual(model.reg(lqm.SSB_CORR_I), corr_i & 0xFFFFFFFF)
        self.assertEqual(model.reg(lqm.SSB_CORR_Q), corr_q & 0xFFFFFFFF)
        self.assertEqual(model.reg(lqm.SSB_ENERGY), energy >> 6)
        self.assertEqual(model.reg(lqm.SSB_RSRP), rsrp)
        self.assertEqual(model.reg(lqm.SSB_NOISE), noise)
        self.assertEqual(model.reg(lqm.SSB_SINR), min(rsrp * 256 // noise, 0xFFFF))


if __name__ == "__main__":
    unittest.main()
