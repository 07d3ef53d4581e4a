import random

from lqm_vectors import *

PASS_SAMPLES = 64
BREAKPOINTS = [(40, 12), (90, 24), (150, 36), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0)]
DEC_START = 8


def launch_from(edge):
    while not reachable(edge):
        edge += 1
    return edge


def main():
    args = arguments("Stops: with a dump queued, right after a sweep's last sample, and a re-enable during a dump")
    scenario = Scenario("dr4_stop", args, seed=10001)
    cfg = scenario.cfg
    traffic = scenario.traffic
    taps = scenario.taps
    # First lags 0, 2T+2 and 1 give the heads every bank and address phase.
    windows = [(0, 3 * taps - 1), (2 * taps + 2, 4 * taps + 1), (1, 2 * taps)]
    after_two = sorted(set(range(2 * taps)) | set(range(2 * taps + 2, 4 * taps + 2)))
    after_four = list(range(1, 2 * taps + 1))

    falls = traffic.strobe_falls(DEC_START, 9000)

    def accept(n):
        return falls[n] + 1

    def first_sample(edge):
        """First sample whose control edge sees a value set at this edge."""
        return next(n for n in range(len(falls)) if accept(n) >= edge)

    def pass_end(start, index):
        return start + taps + PASS_SAMPLES * (index + 1) - 1

    def results(label, lags):
        ops = [Read(PEAK_LAG, label=f"{label} lag"), Read(PEAK_MAG, label=f"{label} mag"),
               Read(PEAK_POWER, label=f"{label} power"), Read(LOOP_GAIN, label=f"{label} gain"),
               Read(GUARD_STATUS, label=f"{label} guard"), Read(CORR_STATUS, label=f"{label} status"),
               Read(CORR_REPEATS)]
        for lag in lags:
            ops += [Write(PROF_ADDR, lag), Read(PROF_DATA_I, label=f"{label} i {lag}"),
                    Read(PROF_DATA_Q, label=f"{label} q {lag}")]
        return ops

    # SCHEDULE
    # Sweep 1 stops 5 edges after the control edge of pass 1's last sample,
    # with that pass still to be decided and dumped. Its peak is read before
    # the enable returns. Sweep 2 is stopped right after its last sample.
    # Sweep 3 is stopped right after pass 0, and the enable returns during its
    # dump, so sweep 4 waits for the results and then clears the peak.
    plan = {"start 1": 768}
    end = pass_end(768, 1)
    plan["stop 1"] = launch_from(accept(end) + 4)
    plan["enable 2"] = launch_from(plan["stop 1"] + 200)
    plan["start 2"] = first_sample(max(plan["enable 2"] + 1, accept(end) + 92))
    end = pass_end(plan["start 2"], 1)
    plan["stop 2"] = launch_from(accept(end))

    def plan_rest():
        plan["enable 3"] = launch_from(scenario.core_cycle + 40)
        plan["start 3"] = first_sample(plan["enable 3"] + 1)
        end = pass_end(plan["start 3"], 0)
        plan["stop 3"] = launch_from(accept(end))
        plan["enable 4"] = launch_from(max(plan["stop 3"] + 30, accept(end) + 13))
        plan["start 4"] = first_sample(max(plan["enable 4"] + 1, accept(end) + 92))
        end = pass_end(plan["start 4"], 1)
        plan["stop 4"] = launch_from(accept(end))
        # Two register writes are at least about 28 edges apart, so with 4 lanes
        # the re-enable lands after the dump, while the results are still pending.
        dump_end = accept(pass_end(plan["start 3"], 0)) + 12 + taps
        if plan["enable 4"] + 1 > dump_end:
            print(f"dr4_stop: the re-enable at edge {plan['enable 4'] + 1} comes after the dump, which ends at {dump_end}")
        cfg.insert_front(Write(CORR_CTRL, 1, launch=plan["enable 3"]),
                         Write(CORR_CTRL, 0, launch=plan["stop 3"]), Write(CORR_CTRL, 1, launch=plan["enable 4"]),
                         Read(CORR_STATUS), Read(PEAK_MAG),
                         Write(CORR_CTRL, 0, launch=plan["stop 4"]),
                         Poll(CORR_STATUS, lambda value: value >> 24 == 2), *results("four", after_four))

    data_rng = random.Random(10002)
    traffic.dec = DecStream(lambda g: gaussian_pair(data_rng, 5000.0),
                            echo(data_rng, taps + 3, 0.4, 500.0, phase=1.2))
    traffic.dec_start = DEC_START

    # SET-UP
    for index, (gain, value) in enumerate(BREAKPOINTS):
        cfg.add(Write(BP_BASE + index, bp_word(gain, value)))
    for index in range(16):
        cfg.add(Write(GUARD_TABLE_BASE + index, 0x3FFFF))
    cfg.add(Write(PASS_LEN, PASS_SAMPLES), Write(WINDOW, window_word(*windows[0])), Write(CORR_CTRL, 1),
            WaitCore(accept(768) + 10), Write(WINDOW, window_word(*windows[1])))

    cfg.add(Write(CORR_CTRL, 0, launch=plan["stop 1"]), Read(CORR_STATUS), WaitCore(plan["stop 1"] + 100),
            Read(PEAK_LAG, label="one lag"), Read(PEAK_MAG, label="one mag"), Read(PEAK_POWER, label="one power"),
            Read(CORR_STATUS), Write(CORR_CTRL, 1, launch=plan["enable 2"]), Read(CORR_STATUS),
            Write(CORR_CTRL, 0, launch=plan["stop 2"]), Poll(CORR_STATUS, lambda value: value >> 24 == 1),
            *results("two", after_two), Write(WINDOW, window_word(*windows[2])), Call(plan_rest))

    scenario.watch(CORR_STATUS)
    scenario.watch(PEAK_MAG)
    scenario.run(limit=30000)

    # MODEL ANSWERS
    sweep_starts = starts(scenario.watches[CORR_STATUS])
    predicted = [accept(plan[f"start {index}"]) + 1 for index in range(1, 5)]
    scenario.expect(sweep_starts == predicted, f"sweep starts {sweep_starts}, schedule {predicted}")
    samples = accepted_samples(scenario)
    first, peak1, _ = expected_sweep(samples, predicted[0], taps, PASS_SAMPLES, *windows[0], 8, 8, passes=2)
    second, peak2, gain2 = expected_sweep(samples, predicted[1], taps, PASS_SAMPLES, *windows[1], 8, 8)
    third, _, _ = expected_sweep(samples, predicted[2], taps, PASS_SAMPLES, *windows[2], 8, 8, passes=1)
    fourth, peak4, gain4 = expected_sweep(samples, predicted[3], taps, PASS_SAMPLES, *windows[2], 8, 8)
    value = cfg.value
    profile = dict(first)
    profile.update(second)
    for lag in after_two:
        want = tuple(word & 0xFFFFFFFF for word in profile[lag])
        scenario.expect((value(f"two i {lag}"), value(f"two q {lag}")) == want, f"lag {lag} after sweep 2")
    profile.update(third)
    profile.update(fourth)
    for lag in after_four:
        want = tuple(word & 0xFFFFFFFF for word in profile[lag])
        scenario.expect((value(f"four i {lag}"), value(f"four q {lag}")) == want, f"lag {lag} after sweep 4")
    for label, peak, gain in (("two", peak2, gain2), ("four", peak4, gain4)):
        got = (value(f"{label} lag"), value(f"{label} mag"), value(f"{label} power"))
        scenario.expect(got == peak, f"{label}: peak {got}, direct {peak}")
        scenario.expect(value(f"{label} gain") == gain and value(f"{label} guard") >> 8 & 63 == floor_of(gain, BREAKPOINTS),
                  f"{label}: loop gain or floor")
    scenario.expect((value("one lag"), value("one mag"), value("one power")) == peak1,
              "the pass completed before the stop did not reach the peak")
    cleared = [edge for edge, mag in scenario.watches[PEAK_MAG] if mag == 0 and edge in (predicted[1], predicted[3])]
    scenario.expect(len(cleared) == 2, f"peak not cleared at the starts of sweeps 2 and 4 ({cleared})")
    print(f"dr4_stop: plan {plan}")
    print(f"dr4_stop: loop gains {gain2} {gain4}, peaks {peak2} {peak4}")
    scenario.write(args.out)
    print(f"dr4_stop: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
