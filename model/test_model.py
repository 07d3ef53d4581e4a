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


class ShortSweep(unittest.TestCase):
    LAG = 5
    SHIFT = 4

    def test_profile_matches_correlation(self):
        rng = random.Random(7)
        taps = 24
        samples = 768
        total = samples + taps + 2 * 64
        fwd = []
        don = []
        for n in range(total):
            fwd.append((rng.randint(-2000, 2000), rng.randint(-2000, 2000)))
            echo = fwd[n - self.LAG] if n >= self.LAG else (0, 0)
            don.append((echo[0] // 2 + rng.randint(-50, 50), echo[1] // 2 + rng.randint(-50, 50)))

        # direct correlation
        scaled = [(scale8(i, self.SHIFT), scale8(q, self.SHIFT)) for i, q in fwd]
        donor = [(scale8(i, self.SHIFT), scale8(q, self.SHIFT)) for i, q in don]
        expected = {}
        best = None
        for lag in range(2 * taps):
            first = samples + taps + (lag // taps) * 64
            corr_i = corr_q = 0
            for n in range(first, first + 64):
                r_i, r_q = scaled[n - lag]
                d_i, d_q = donor[n]
                corr_i += d_i * r_i + d_q * r_q
                corr_q += d_q * r_i - d_i * r_q
            expected[lag] = (corr_i >> 4, corr_q >> 4)
            mag = magnitude(*expected[lag])
            if best is None or mag > best[0]:
                best = (mag, lag)
        first = samples + taps
        power = sum(scaled[n][0] ** 2 + scaled[n][1] ** 2 for n in range(first, first + 64))
        gain = min(best[0] * 4096 // power, 0xFFFF)
        self.assertEqual(best[1], self.LAG)

        sim = Sim()
        model = sim.dut
        model.set_rst_core_n(1)
        model.set_rst_cfg_n(1)
        for _ in range(3):
            model.core_edge()
        model._write(lqm.CORR_CTRL, 1, 0)
        model._write(lqm.PASS_LEN, 64, 0)
        model._write(lqm.WINDOW, (2 * taps - 1) << 16, 0)
        model._write(lqm.IN_CTRL, self.SHIFT | self.SHIFT << 8, 0)
        model._write(lqm.BP_0, 0x0020_0000, 0)
        model._write(lqm.BP_0 + 1, 0x0030_0000 | gain, 0)
        model._write(lqm.BP_0 + 2, 0x003F_0000 | gain + 1, 0)

        changes = {}
        watched = ("pending", "dump_busy", "loop_gain", "floor")

        def edge():
            before = [getattr(model, name) for name in watched]
            model.core_edge()
            for name, value in zip(watched, before):
                if getattr(model, name) != value:
                    changes.setdefault(name, []).append(model.core_cycle)

        spacing = [4, 5, 4, 5, 5, 4, 6]
        for n in range(total):
            model.dfe_fwd_i, model.dfe_fwd_q = fwd[n]
            model.dfe_don_i, model.dfe_don_q = don[n]
            model.dfe_dec_valid = 1
            last_accept = model.core_cycle + 2
            edge()
            model.dfe_dec_valid = 0
            for _ in range(spacing[n % len(spacing)] - 1):
                edge()
        for _ in range(120):
            edge()

        for lag in range(2 * taps):
            self.assertEqual(model.profile_word(lag), expected[lag], "lag %d" % lag)
        self.assertEqual(model.reg(lqm.PEAK_LAG), self.LAG)
        self.assertEqual(model.reg(lqm.PEAK_MAG), best[0])
        self.assertEqual(model.reg(lqm.PEAK_POWER), power)
        self.assertEqual(model.reg(lqm.LOOP_GAIN), gain)
        self.assertEqual(model.reg(lqm.GUARD_STATUS) >> 8, 0x30)
        self.assertEqual(model.reg(lqm.CORR_STATUS), 0x01000204)

        # Result sequence of the last pass, counted from E = a(m)+12.
        dump = last_accept + 12
        self.assertEqual(changes["pending"][-2:], [last_accept + 1, dump + 97])
        self.assertEqual(changes["dump_busy"][-2:], [last_accept + 1, dump + taps])
        self.assertEqual(changes["loop_gain"], [dump + 96])
        self.assertEqual(changes["floor"], [dump + 97])

        master = Master([("w", lqm.PROF_ADDR, self.LAG), ("r", lqm.PROF_DATA_I),
                         ("r", lqm.PROF_DATA_Q)], release=0)
        sim.run(lambda k, outputs: {"rst_core_n": 1}, master, 200)
        word = expected[self.LAG]
        self.assertEqual(master.results[1:], [word[0] & 0xFFFFFFFF, word[1] & 0xFFFFFFFF])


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
        noise = max((energy >> 7) - rsrp, 0)
        self.assertEqual(model.reg(lqm.SSB_CORR_I), corr_i & 0xFFFFFFFF)
        self.assertEqual(model.reg(lqm.SSB_CORR_Q), corr_q & 0xFFFFFFFF)
        self.assertEqual(model.reg(lqm.SSB_ENERGY), energy >> 6)
        self.assertEqual(model.reg(lqm.SSB_RSRP), rsrp)
        self.assertEqual(model.reg(lqm.SSB_NOISE), noise)
        self.assertEqual(model.reg(lqm.SSB_SINR), min(rsrp * 256 // noise, 0xFFFF))


if __name__ == "__main__":
    unittest.main()
