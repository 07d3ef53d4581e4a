import random

from lqm_vectors import *

GUARD_TABLE = [2000 * (index + 1) for index in range(16)]
SECOND_TABLE = [1200 + 2600 * index for index in range(16)]
# Every entry has bit 16 set, and the upper half bit 17 as well
HIGH_TABLE = [65536 + 4000 * index for index in range(8)] + [196608 + 4000 * index for index in range(8)]
BREAKPOINTS = [(16, 10), (48, 20), (96, 30), (160, 40), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0)]
ECHO_LAG = 5
DEC_START = 8


def ramps(points):
    """Piecewise-linear tap level from (core cycle, sigma) points."""
    def level(k):
        for (k0, s0), (k1, s1) in zip(points, points[1:]):
            if k0 <= k < k1:
                return s0 + (s1 - s0) * (k - k0) / (k1 - k0)
        return None
    return level


# ECO REVISION CASES
# Tables for the step of two against env > thr + (thr >> 1). Climbs at 30000, 30001 and 30002
# over the mixed table put the envelope on that sum, one above it and one below it, for even
# and odd thresholds. The large table puts sums of 131071 and 131073 on either side of the
# full-scale envelope (131072), and two more far above it.
MIXED_TABLE = [20000, 20001, 20002, 19999] * 4
SMALL_TABLE = [1, 2, 3, 4] * 4
LARGE_TABLE = [87381, 87382, 100000, 131071] * 4
HYSTERESIS_TABLE = [10000, 30000] * 8
UNIFORM_TABLE = [20000] * 16
FLOOR_STEPS = [24, 26, 29, 62, 0]
ECO_START = 15300
SETTLE = 75                 # cycles from the zero sample to the climbing sample
CLIMB = 90                  # cycles left for a climb from 0 to 63 by steps of one


def step_of_two_sum(thr):
    return thr + (thr >> 1)


def spec_step(state, env, thr, floor, hyst, step2):
    if env > thr:
        cand = state + 2 if step2 and env > step_of_two_sum(thr) else state + 1
    elif (env << hyst) < thr:
        cand = state - 1
    else:
        cand = state
    return max(floor, min(63, cand))


class EcoCases:
    """Boundary cases of the step of two, appended to the guard run of the ECO revision."""

    def __init__(self, scenario, floor_taps):
        self.scenario = scenario
        self.cfg = scenario.cfg
        self.traffic = scenario.traffic
        self.start = None
        self.records = []
        self.zero_taps = []
        self.core_reset = None
        for k in floor_taps or []:
            self.envelope_tap(k, 40000)
        scenario.core_fn = self.record

        cfg = self.cfg
        cfg.add(WaitCore(ECO_START), Call(self.begin),
                Write(GUARD_CTRL, guard_ctrl_word(1, 0, 1, step2=1)), *self.table(MIXED_TABLE))

        # COMPARE BOUNDARY
        # With attack 1 and decay 0 a zero sample clears the envelope and the next sample of
        # magnitude V sets it to V exactly, odd or even.
        for envelope in (30000, 30001, 30002):
            cfg.add(self.climb(envelope))
        cfg.add(*self.table(SMALL_TABLE), self.climb(5), self.climb(6))

        # FULL SCALE
        # Attack 0 makes the envelope twice the magnitude, 131072 for I = Q = -32768.
        cfg.add(Write(GUARD_CTRL, guard_ctrl_word(0, 0, 1, step2=1)), *self.table(LARGE_TABLE),
                self.climb(65536))

        # AGAINST THE HYSTERESIS
        # A step of two out of a 10000 group lands in a 30000 group, where an envelope of
        # 20000 holds with hyst 1 or more and steps down with hyst 0.
        cfg.add(Write(GUARD_CTRL, guard_ctrl_word(1, 0, 1, step2=1)), *self.table(HYSTERESIS_TABLE))
        for hyst in (1, 0, 3):
            cfg.add(Write(GUARD_CTRL, guard_ctrl_word(1, 0, hyst, step2=1)), self.climb(20000))

        # STEP2_EN WRITTEN WHILE THE GUARD STEPS
        cfg.add(Write(GUARD_CTRL, guard_ctrl_word(1, 0, 1)), *self.table(UNIFORM_TABLE),
                self.climb(40000, toggle=(1, 30)), self.climb(40000, toggle=(0, 12)))

        # STEP OF TWO ON A RISING FLOOR
        # BP_0 with gain 0 sets the floor at the next sweep's end. Each rise meets a state
        # held at the old floor, so s + 2 lands below, on and above the new floor in turn.
        cfg.add(Write(GUARD_CTRL, guard_ctrl_word(1, 0, 1, step2=1)), Call(self.lower))
        for value in FLOOR_STEPS:
            cfg.add(Write(BP_BASE, bp_word(0, value)),
                    Poll(GUARD_STATUS, lambda word, value=value: word >> 8 & 63 == value, limit=400),
                    Call(self.lower))

        # CORE RESET ALONE
        # The reset clears step2_en with the rest of GUARD_CTRL, so after it the climb steps by
        # one until the bit is written again.
        cfg.add(Call(self.core_reset_climb))

        # CFG RESET ALONE
        # The core keeps running and step2_en stays set.
        cfg.add(Write(GUARD_CTRL, guard_ctrl_word(1, 0, 1, step2=1)), Call(self.cfg_reset_climb))

    # STIMULUS
    def begin(self):
        self.start = self.scenario.core_cycle

    def table(self, values):
        return [Write(GUARD_TABLE_BASE + index, value) for index, value in enumerate(values)]

    def envelope_tap(self, k, magnitude):
        i = magnitude // 2 if magnitude < 65536 else -32768
        self.traffic.event(k, dfe_tap_valid=1, dfe_tap_i=i, dfe_tap_q=-(magnitude - abs(i)))
        if magnitude == 0:
            self.zero_taps.append(k)

    def lower(self):
        self.envelope_tap(self.scenario.core_cycle + 2, 0)

    def climb(self, magnitude, toggle=None):
        def schedule():
            now = self.scenario.core_cycle
            self.envelope_tap(now + 2, 0)
            self.envelope_tap(now + SETTLE, magnitude)
            ops = []
            if toggle is not None:
                step2, into = toggle
                ops.append(Write(GUARD_CTRL, guard_ctrl_word(1, 0, 1, step2=step2), launch=now + SETTLE + into))
            self.cfg.insert_front(*ops, WaitCore(now + SETTLE + CLIMB))
        return Call(schedule)

    def core_reset_climb(self):
        now = self.scenario.core_cycle
        self.envelope_tap(now + 2, 0)
        self.envelope_tap(now + SETTLE, 40000)
        self.scenario.core_reset_at(now + SETTLE + 12, 8)
        self.core_reset = now + SETTLE + 12
        # Raised during the reset, so the core launches it at its first running edge.
        self.cfg.insert_front(WaitCore(now + SETTLE + 14), Read(GUARD_CTRL, label="ctrl after core reset"),
                              *self.table(UNIFORM_TABLE), Call(self.after_core_reset))

    def after_core_reset(self):
        # GUARD_CTRL is at its reset value (attack 2, decay 6), so a full-scale sample gives an
        # envelope of 32768, above 30000.
        now = self.scenario.core_cycle
        self.envelope_tap(now + SETTLE, 65536)
        self.cfg.insert_front(Write(GUARD_CTRL, guard_ctrl_word(2, 6, 1, step2=1), launch=now + SETTLE + 30),
                              WaitCore(now + SETTLE + CLIMB))

    def cfg_reset_climb(self):
        now = self.scenario.core_cycle
        m = self.scenario.cfg_cycle
        self.envelope_tap(now + 2, 0)
        self.envelope_tap(now + SETTLE, 40000)
        # The reset starts a few core cycles into the climb. The wait runs out in the first cfg
        # cycle after the reset, so the read is raised there.
        start = m + (SETTLE + 6) * CORE_PERIOD // CFG_PERIOD
        self.cfg.reset_at(start, 8)
        self.cfg.insert_front(Wait(start - m + 1), Read(GUARD_CTRL, label="ctrl after cfg reset"),
                              Read(GUARD_STATUS), WaitCore(now + SETTLE + CLIMB))

    # MODEL STATE A CYCLE
    # Taken at each falling edge, so it holds what the guard sees at the next rising edge.
    def record(self, k, values):
        self.traffic(k, values)
        if self.start is None:
            return
        dut = self.scenario.sim.dut
        state = dut.atten_state
        self.records.append(dict(k=k, state=state, env=dut.env, thr=dut.guard_table[state >> 2],
                                 next_thr=dut.guard_table[min(state + 2, 63) >> 2], floor=dut.floor,
                                 hyst=dut.hyst, step2=dut.step2_en, cfg_reset=not dut.rst_cfg_n,
                                 running=bool(dut._core_sync[1]) and not self.scenario.core_in_reset(k)))

    def decisions(self):
        for record, after in zip(self.records, self.records[1:]):
            if record["running"]:
                yield record, after["state"]

    def floor_taps(self):
        """Tap cycles that bring a new envelope to the guard at the edge of each floor rise."""
        delay = None
        for k in self.zero_taps:
            seen = next((r["k"] for r in self.records if r["k"] > k and r["env"] == 0), None)
            if seen is not None and any(r["env"] for r in self.records if r["k"] == k):
                delay = seen - k
                break
        rises = []
        for before, record in zip(self.records, self.records[1:]):
            if record["floor"] > before["floor"]:
                rises.append(record["k"])
        self.scenario.expect(delay is not None and len(rises) == 4, f"floor rises {rises}, tap delay {delay}")
        return [k - delay for k in rises]

    # CHECKS
    def check(self):
        expect = self.scenario.expect
        found = {}

        def case(name, record):
            found.setdefault(name, record["k"])

        decisions = list(self.decisions())
        for index, (record, state) in enumerate(decisions):
            s, env, thr, floor = record["state"], record["env"], record["thr"], record["floor"]
            wanted = spec_step(s, env, thr, floor, record["hyst"], record["step2"])
            expect(state == wanted, f"core cycle {record['k']}: model state {state}, rule {wanted} ({record})")
            total = step_of_two_sum(thr)
            up = env > thr
            two = record["step2"] and env > total
            parity = "odd" if thr & 1 else "even"
            if record["step2"] and up and s < 62:
                if env == total:
                    case(f"env = thr + (thr >> 1), {parity} thr, step of one", record)
                elif env == total + 1:
                    case(f"env one above, {parity} thr, step of two", record)
                elif env == total - 1:
                    case(f"env one below, {parity} thr, step of one", record)
            if two and thr == 1:
                case("thr 1, whose half is 0, step of two", record)
            if two and env == 131072 and total == 131071:
                case("full-scale env against a sum of 131071, step of two", record)
            if record["step2"] and up and env == 131072 and total == 131073:
                case("full-scale env against a sum of 131073, step of one", record)
            if record["step2"] and up and not two and total >= 150000:
                case("full-scale env against a sum of 150000 or more, step of one", record)
            if two and s in (61, 62, 63):
                case(f"step of two from {s} ends at 63", record)
            if two and s % 4 == 2 and record["next_thr"] != thr and s + 2 >= floor:
                case("step of two into a group with another threshold", record)
            if two and s + 2 < floor:
                case(f"step of two raised to the floor {floor}", record)
            if two and s + 2 == floor:
                case(f"step of two onto the floor {floor}", record)
            if two and floor == 62 and s == 62:
                case("step of two at floor 62", record)
            if two and index + 1 < len(decisions):
                following = decisions[index + 1][0]
                landed = following["env"] <= following["thr"]
                if landed and following["hyst"] and (following["env"] << following["hyst"]) >= following["thr"]:
                    case(f"step of two into the hysteresis band, hyst {following['hyst']}", record)
                if landed and (following["env"] << following["hyst"]) < following["thr"]:
                    case(f"step of two, then down, hyst {following['hyst']}", record)
            if index + 1 < len(decisions):
                following = decisions[index + 1][0]
                if (up and env > total and following["env"] == env and following["thr"] == thr
                        and following["step2"] != record["step2"] and 0 < s < 60):
                    case(f"step2_en {record['step2']} to {following['step2']} while climbing", following)
            if two and record["cfg_reset"]:
                case("step of two during a cfg reset", record)
            if (record["k"] > self.core_reset and not record["step2"] and up and env > total
                    and record["floor"] == 0):
                case("step of one after a core reset, env above the sum", record)

        wanted = [f"env = thr + (thr >> 1), {p} thr, step of one" for p in ("even", "odd")]
        wanted += [f"env one above, {p} thr, step of two" for p in ("even", "odd")]
        wanted += [f"env one below, {p} thr, step of one" for p in ("even", "odd")]
        wanted += ["thr 1, whose half is 0, step of two",
                   "full-scale env against a sum of 131071, step of two",
                   "full-scale env against a sum of 131073, step of one",
                   "full-scale env against a sum of 150000 or more, step of one",
                   "step of two from 61 ends at 63", "step of two from 62 ends at 63",
                   "step of two into a group with another threshold",
                   "step of two raised to the floor 24", "step of two onto the floor 26",
                   "step of two raised to the floor 29", "step of two raised to the floor 62",
                   "step of two at floor 62",
                   "step of two into the hysteresis band, hyst 1", "step of two into the hysteresis band, hyst 3",
                   "step of two, then down, hyst 0",
                   "step2_en 0 to 1 while climbing", "step2_en 1 to 0 while climbing",
                   "step of two during a cfg reset", "step of one after a core reset, env above the sum"]
        missing = [name for name in wanted if name not in found]
        expect(not missing, f"ECO cases not reached: {missing}")
        expect(self.cfg.value("ctrl after core reset") == 0x162, "GUARD_CTRL after a core reset")
        expect(self.cfg.value("ctrl after cfg reset") == guard_ctrl_word(1, 0, 1, step2=1),
               "GUARD_CTRL after a cfg reset")
        for name in wanted:
            print(f"guard: core cycle {found[name]}: {name}")


def build(args, floor_taps=None):
    scenario = Scenario("guard", args, seed=3001)
    cfg = scenario.cfg
    traffic = scenario.traffic
    rng = scenario.rng
    taps = scenario.taps

    # ECHO FOR THE FLOOR
    # The echo gain rises after strobe 1650, which moves the floor from 20 to 30
    # at a later one-pass sweep.
    data_rng = random.Random(3002)

    def don(g, fwd):
        gain = 0.28 if g < 1650 else 0.55
        value = gain * complex(*fwd[g - ECHO_LAG]) if g >= ECHO_LAG else 0j
        return clip16(value.real), clip16(value.imag)

    traffic.dec = DecStream(lambda g: gaussian_pair(data_rng, 6000.0), don)
    traffic.dec_start = DEC_START

    # TAP LEVELS
    level = ramps([(800, 0.0), (2300, 20000.0), (2600, 20000.0), (3700, 0.0), (4000, 0.0),
                   (4800, 14000.0), (5500, 0.0), (5600, 0.0)])
    second = ramps([(7500, 0.0), (8300, 16000.0), (8500, 16000.0), (9400, 0.0), (9500, 0.0)])
    third = ramps([(9600, 40000.0), (10800, 40000.0), (12800, 0.0), (13000, 0.0), (15000, 40000.0),
                   (15200, 40000.0)])

    def tap(k):
        for part in (level, second, third):
            sigma = part(k)
            if sigma is not None:
                return gaussian_pair(rng, sigma)
        return None

    traffic.tap = tap
    traffic.tap_start = 800

    # PROBES
    # With attack and decay at 0 the envelope equals the last sample, so each
    # conditioning sample sets the level the state settles to, and the probe
    # moves it up (a large sample) or down (a zero sample).
    probe_levels = [(9000, 30000), (30000, 0), (5000, 24000), (22000, 0), (13000, 60000), (40000, 0),
                    (3000, 17000), (17000, 0), (7000, 50000), (26000, 0)]
    for index, (condition, probe) in enumerate(probe_levels):
        k = 5900 + 160 * index
        traffic.event(k - 75, dfe_tap_valid=1, dfe_tap_i=condition // 2, dfe_tap_q=-(condition - condition // 2))
        traffic.probe(k, probe // 2, probe - probe // 2, quiet=90)

    # SET-UP
    cfg.add(Write(GUARD_CTRL, guard_ctrl_word(2, 4, 1)))
    for index, threshold in enumerate(GUARD_TABLE):
        cfg.add(Write(GUARD_TABLE_BASE + index, threshold))
    for index, (gain, value) in enumerate(BREAKPOINTS):
        cfg.add(Write(BP_BASE + index, bp_word(gain, value)))
    cfg.add(Write(PASS_LEN, 64), Write(WINDOW, window_word(0, taps - 1)), Write(CORR_CTRL, 1))

    def status_reads(until, step=300):
        ops = []
        for k in range(scenario.core_cycle + step, until, step):
            ops += [WaitCore(k), Read(GUARD_STATUS), Read(GUARD_ENV)]
        return ops

    # FIRST RAMP, FLOOR 0
    cfg.add(Call(lambda: cfg.insert_front(*status_reads(3900))))

    # FLOOR FROM THE FIRST SWEEP, SLOWER ATTACK AND WIDER HYSTERESIS
    cfg.add(Poll(CORR_STATUS, lambda value: value >> 24 >= 1), Read(LOOP_GAIN, label="gain 1"),
            Read(GUARD_STATUS, label="floor 1"),
            Write(GUARD_CTRL, guard_ctrl_word(1, 6, 2)),
            Call(lambda: cfg.insert_front(*status_reads(5500, 250))))

    # PROBES WITH ATTACK AND DECAY AT 0
    cfg.add(WaitCore(5550), Write(GUARD_CTRL, guard_ctrl_word(0, 0, 1)), Read(GUARD_CTRL))

    # SECOND RAMP, NEW TABLE, HYSTERESIS 0 AND 3, STEP2 BIT
    cfg.add(WaitCore(7450), Write(GUARD_CTRL, guard_ctrl_word(3, 2, 0, step2=1)), Read(GUARD_CTRL),
            Read(LOOP_GAIN, label="gain 2"), Read(GUARD_STATUS, label="floor 2"))
    for index, threshold in enumerate(SECOND_TABLE):
        cfg.add(Write(GUARD_TABLE_BASE + index, threshold), Read(GUARD_STATUS))
    cfg.add(WaitCore(8400), Write(GUARD_CTRL, guard_ctrl_word(5, 1, 3, step2=1)),
            Read(GUARD_STATUS), Read(GUARD_ENV), WaitCore(8800), Read(GUARD_STATUS), Read(GUARD_ENV),
            Write(GUARD_CTRL, guard_ctrl_word(15, 15, 2)), WaitCore(9100), Read(GUARD_ENV),
            Write(GUARD_CTRL, guard_ctrl_word(2, 3, 1)), WaitCore(9500),
            Read(GUARD_STATUS), Read(LOOP_GAIN, label="gain 3"))

    # FULL-SCALE TAPS AGAINST THRESHOLDS ABOVE 2^16
    # A low table first takes the state to 63, then the high table makes it
    # walk down as the level falls and up again as it rises. The breakpoints
    # are cleared so that the next sweep releases the floor.
    for index in range(16):
        cfg.add(Write(GUARD_TABLE_BASE + index, 1000))
    for index in range(8):
        cfg.add(Write(BP_BASE + index, bp_word(0xFFFF, 0)))
    cfg.add(WaitCore(10300), *[Write(GUARD_TABLE_BASE + index, value) for index, value in enumerate(HIGH_TABLE)],
            Call(lambda: cfg.insert_front(*status_reads(15100, 250))), Read(GUARD_STATUS, label="end"))

    eco = EcoCases(scenario, floor_taps) if args.eco else None
    scenario.watch(GUARD_STATUS)
    scenario.watch(CORR_STATUS)
    scenario.run(limit=40000 if args.eco else 25000)
    scenario.eco_cases = eco
    return scenario


def main():
    args = arguments("Envelope guard at full tap rate: every threshold crossing, clamps, settings, probes")
    scenario = build(args)
    if args.eco:
        # The floor rises come from the sweeps and the register traffic alone, so a second
        # build with a tap at each rise leaves them where the first build found them.
        scenario = build(args, scenario.eco_cases.floor_taps())
    cfg = scenario.cfg
    taps = scenario.taps
    scenario.check_probes()

    # MODEL ANSWERS
    # In the ECO revision the base part is judged on the edges before its own cases.
    eco_start = scenario.eco_cases.start if args.eco else None
    history = [(edge, value) for edge, value in scenario.watches[GUARD_STATUS]
               if eco_start is None or edge < eco_start]
    states = [value & 63 for _, value in history]
    floors = sorted({value >> 8 & 63 for _, value in history})
    visited = set(states)
    up = set()
    down = set()
    for before, after in zip(states, states[1:]):
        (up if after > before else down).add(before >> 2)
    scenario.expect(visited == set(range(64)), f"states never reached: {sorted(set(range(64)) - visited)}")
    scenario.expect(up >= set(range(16)) - {15} and down >= set(range(1, 16)),
              f"table entries without a step up {sorted(set(range(15)) - up)} or down {sorted(set(range(1, 16)) - down)}")
    scenario.expect(floors == [0, 20, 30], f"floors seen {floors}")
    high = [(edge, value & 63) for edge, value in history if edge > 10300]
    groups = {state >> 2 for _, state in high}
    scenario.expect(groups >= set(range(16)), f"groups reached with the high table {sorted(groups)}")

    # First sweep against a direct correlation
    start = starts(scenario.watches[CORR_STATUS])[0]
    _, peak, gain = expected_sweep(accepted_samples(scenario, eco_start), start, taps, 64, 0, taps - 1, 8, 8)
    scenario.expect(cfg.value("gain 1") == gain, f"loop gain {cfg.value('gain 1')}, direct {gain} (peak {peak})")
    scenario.expect(cfg.value("floor 1") >> 8 & 63 == floor_of(gain, BREAKPOINTS), "first floor")
    print(f"guard: floors {floors}, gains {cfg.value('gain 1')} {cfg.value('gain 2')} {cfg.value('gain 3')}, "
          f"{len(scenario.probes)} probes")
    if args.eco:
        scenario.eco_cases.check()
    scenario.write(args.out)
    print(f"guard: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
