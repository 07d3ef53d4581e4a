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


def main():
    args = arguments("Envelope guard at full tap rate: every threshold crossing, clamps, settings, probes")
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

    scenario.watch(GUARD_STATUS)
    scenario.watch(CORR_STATUS)
    scenario.run(limit=25000)
    scenario.check_probes()

    # MODEL ANSWERS
    states = [value & 63 for _, value in scenario.watches[GUARD_STATUS]]
    floors = sorted({value >> 8 & 63 for _, value in scenario.watches[GUARD_STATUS]})
    visited = set(states)
    up = set()
    down = set()
    for before, after in zip(states, states[1:]):
        (up if after > before else down).add(before >> 2)
    scenario.expect(visited == set(range(64)), f"states never reached: {sorted(set(range(64)) - visited)}")
    scenario.expect(up >= set(range(16)) - {15} and down >= set(range(1, 16)),
              f"table entries without a step up {sorted(set(range(15)) - up)} or down {sorted(set(range(1, 16)) - down)}")
    scenario.expect(floors == [0, 20, 30], f"floors seen {floors}")
    high = [(edge, value & 63) for edge, value in scenario.watches[GUARD_STATUS] if edge > 10300]
    groups = {state >> 2 for _, state in high}
    scenario.expect(groups >= set(range(16)), f"groups reached with the high table {sorted(groups)}")

    # First sweep against a direct correlation
    start = starts(scenario.watches[CORR_STATUS])[0]
    _, peak, gain = expected_sweep(accepted_samples(scenario), start, taps, 64, 0, taps - 1, 8, 8)
    scenario.expect(cfg.value("gain 1") == gain, f"loop gain {cfg.value('gain 1')}, direct {gain} (peak {peak})")
    scenario.expect(cfg.value("floor 1") >> 8 & 63 == floor_of(gain, BREAKPOINTS), "first floor")
    print(f"guard: floors {floors}, gains {cfg.value('gain 1')} {cfg.value('gain 2')} {cfg.value('gain 3')}, "
          f"{len(scenario.probes)} probes")
    scenario.write(args.out)
    print(f"guard: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
