import cmath
import math
import random

from lqm_vectors import *

ECHO_LAG = 37
ECHO_GAIN = 0.3
GUARD_TABLE = [1500 * (index + 1) for index in range(16)]
BREAKPOINTS = [(16, 4), (32, 8), (48, 12), (64, 16), (80, 20), (96, 24), (128, 28), (0xFFFF, 0)]
SSB_PERIOD = 3900
TAP_START = 3000


def main():
    args = arguments("Sustained four-pass sweep at full tap rate with SSB bursts and register traffic")
    scenario = Scenario("workload", args, seed=2001)
    cfg = scenario.cfg
    traffic = scenario.traffic
    rng = scenario.rng
    taps = scenario.taps

    # DECIMATED STREAMS
    data_rng = random.Random(2002)
    traffic.dec = DecStream(lambda g: gaussian_pair(data_rng, 5000.0),
                            echo(data_rng, ECHO_LAG, ECHO_GAIN, 1500.0, phase=0.7))
    traffic.dec_start = 8

    # FULL-RATE TAP
    # The envelope swings slowly over most of the threshold table.
    def tap(k):
        sigma = 3000.0 * (1.0 + 0.85 * math.sin(2.0 * math.pi * k / 5300.0))
        return gaussian_pair(rng, sigma)

    traffic.tap = tap
    traffic.tap_start = 1200
    traffic.quiet.append((1200, TAP_START - 200))
    for index, k in enumerate(range(1500, 2400, 250)):
        traffic.event(k - 40, dfe_tap_valid=1, dfe_tap_i=2500 + 400 * index, dfe_tap_q=-1800)
        traffic.probe(k, 9000 + 1500 * index, -7000 - 1000 * index, quiet=60)

    # SSB BURSTS
    sequence = sss_sequence(211, 1)
    for start in range(600, 46000, SSB_PERIOD):
        amplitude = rng.uniform(2000.0, 9000.0)
        rotation = cmath.exp(1j * rng.uniform(0.0, 2.0 * math.pi))
        elements = []
        for n in range(127):
            value = amplitude * sequence[n] * rotation + complex(rng.gauss(0, 1200), rng.gauss(0, 1200))
            elements.append((clip16(value.real), clip16(value.imag)))
        traffic.burst(start, elements)

    # SET-UP
    cfg.add(Read(ID, mark=True, label="id"))
    cfg.add(Write(GUARD_CTRL, guard_ctrl_word(2, 5, 1, step2=int(args.eco))))
    for index, threshold in enumerate(GUARD_TABLE):
        cfg.add(Write(GUARD_TABLE_BASE + index, threshold))
    for index, (gain, value) in enumerate(BREAKPOINTS):
        cfg.add(Write(BP_BASE + index, bp_word(gain, value)))
    cfg.add(Write(SSB_CTRL, ssb_ctrl_word(211, 1, 3, 1)),
            Write(WINDOW, window_word(0, 4 * taps - 1)),
            Write(PMIN, 1000), Write(CMIN, 64),
            Write(CORR_CTRL, 1),
            Read(WINDOW, label="window"), Read(PASS_LEN, label="pass_len"))

    # PASS TIMING POLLS
    # CORR_STATUS is polled without a break, so that each pass index change is
    # seen within one access. The enable is cleared as soon as the sweep is
    # seen inactive after its last pass, that is once the last pass has closed,
    # so the next sweep does not start over the results.
    sweep = {"done": False, "stopping": False}

    def status_seen(value):
        if value >> 8 & 0xFF == 4 and not value & 1 and not sweep["stopping"]:
            sweep["stopping"] = True
            cfg.insert_front(Write(CORR_CTRL, 0))
        if value >> 24 & 0xFF:
            sweep["done"] = True

    def poll_batch():
        if sweep["done"]:
            return
        cfg.insert_front(*[Read(CORR_STATUS, mark=True, then=status_seen) for _ in range(8)], Call(poll_batch))

    cfg.add(Call(poll_batch))

    # RESULTS
    cfg.add(Read(PEAK_LAG, label="peak_lag"), Read(PEAK_MAG, label="peak_mag"),
            Read(PEAK_POWER, label="peak_power"), Read(LOOP_GAIN, label="loop_gain"),
            Read(GUARD_STATUS, label="guard"), Read(GUARD_ENV), Read(IN_STROBES), Read(REF_STATUS),
            Read(GLOBAL_STATUS))
    for lag in (ECHO_LAG - 1, ECHO_LAG, ECHO_LAG + 1, 4 * taps - 1):
        cfg.add(Write(PROF_ADDR, lag), Read(PROF_DATA_I, label=f"i {lag}"), Read(PROF_DATA_Q, label=f"q {lag}"))
    for addr in (SSB_RSRP, SSB_NOISE, SSB_SINR, SSB_COUNT, SSB_CORR_I, SSB_CORR_Q, SSB_ENERGY):
        cfg.add(Read(addr, label=f"ssb {addr:02X}"))

    scenario.watch(CORR_STATUS)
    scenario.run(limit=60000)
    scenario.check_probes()

    # MODEL ANSWERS
    statuses = [(read["core_cycle"], read["value"]) for read in cfg.reads if read["addr"] == CORR_STATUS]
    start = next(cycle for cycle, value in statuses if value & 1)
    ends = []
    index = 0
    for cycle, value in statuses:
        if cycle > start and (value >> 8 & 0xFF) != index and len(ends) < 4:
            index = value >> 8 & 0xFF
            ends.append(cycle)
    scenario.expect(len(ends) == 4, f"pass index changed {len(ends)} times in the sweep")
    pass_cycles = (ends[3] - start) / 4
    _, peak, gain = expected_sweep(accepted_samples(scenario), starts(scenario.watches[CORR_STATUS])[0], taps,
                                   2048, 0, 4 * taps - 1, 8, 8, cmin=64)
    got = (cfg.value("peak_lag"), cfg.value("peak_mag"), cfg.value("peak_power"))
    scenario.expect(got == peak and peak[0] == ECHO_LAG, f"peak {got}, direct correlation {peak}")
    scenario.expect(cfg.value("loop_gain") == gain, f"loop gain {cfg.value('loop_gain')}, direct {gain}")
    floor = floor_of(gain, BREAKPOINTS)
    scenario.expect(cfg.value("guard") >> 8 & 63 == floor, "floor does not follow the breakpoint table")
    scenario.expect(cfg.value("ssb 54") & 0xFF >= 9, "too few good SSB bursts")
    print(f"workload: loop gain {gain}, floor {floor}, pass cycles about {pass_cycles:.0f}, "
          f"{len(scenario.probes)} probes")
    scenario.write(args.out)
    print(f"workload: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
