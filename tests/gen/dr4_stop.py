import random

from lqm_vectors import *
from peak_hold import PATH_LAG, PeakHoldSweeps

PASS_SAMPLES = 64
BREAKPOINTS = [(40, 12), (90, 24), (150, 36), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0)]
DEC_START = 8
LEAK_LAG = 5


def launch_from(edge):
    while not reachable(edge):
        edge += 1
    return edge


def build(args, path_lag=PATH_LAG):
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

    def close_of(start, index):
        return closing_sample(start, PASS_SAMPLES, taps, index)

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
    # Sweep 1 stops 5 edges after the control edge of pass 1's closing sample,
    # with that pass's dump still queued, and pass 2 is discarded. Its peak
    # registers are read before the enable returns. Sweep 2 is stopped right
    # after its closing sample, so it is complete. Sweep 3 is stopped right
    # after pass 0 closes, and the enable returns during its dump, so sweep 4
    # waits for the results and then clears the running peak. Sweep 5 sees the
    # enable at 0 at the control edge of its closing sample, after its last
    # pass was found good, so that pass is discarded. Sweep 6 stops between
    # the last sample of pass 0 and its decision, which still counts the pass
    # in the pass index but never lets it close.
    plan = {"start 1": 768}
    close = close_of(768, 1)
    plan["stop 1"] = launch_from(accept(close) + 4)
    scenario.expect(plan["stop 1"] + 2 < accept(close) + 12, "sweep 1 stops after its dump began")
    enable = launch_from(plan["stop 1"] + 260)
    while True:
        start = first_sample(max(enable + 1, accept(close) + 92))
        if reachable(accept(close_of(start, 1))):
            break
        enable = launch_from(enable + 1)
    plan["enable 2"] = enable
    plan["start 2"] = start
    plan["stop 2"] = accept(close_of(start, 1))

    # Two register writes are at least about 28 edges apart, so the stop and the
    # re-enable fit in the dump only where the launch edges fall well. With 4
    # lanes the re-enable lands after the dump, while the results are still pending.
    def plan_rest():
        enable = launch_from(scenario.core_cycle + 40)
        candidates = []
        for _ in range(40):
            start = first_sample(enable + 1)
            close = close_of(start, 0)
            stop = launch_from(accept(close))
            again = launch_from(max(stop + 30, accept(close) + 13))
            candidates.append((enable, start, close, stop, again))
            if again + 1 <= accept(close) + 12 + taps:
                break
            enable = launch_from(enable + 1)
        else:
            del candidates[1:]
        plan["enable 3"], plan["start 3"], close, plan["stop 3"], plan["enable 4"] = candidates[-1]
        plan["start 4"] = first_sample(max(plan["enable 4"] + 1, accept(close) + 92))
        plan["stop 4"] = launch_from(accept(close_of(plan["start 4"], 1)))
        dump_end = accept(close) + 12 + taps
        scenario.expect(taps < 20 or plan["enable 4"] + 1 <= dump_end, "no re-enable found within the dump")
        if plan["enable 4"] + 1 > dump_end:
            print(f"dr4_stop: the re-enable at edge {plan['enable 4'] + 1} comes after the dump, which ends at {dump_end}")
        cfg.insert_front(Write(CORR_CTRL, 1, launch=plan["enable 3"]),
                         Write(CORR_CTRL, 0, launch=plan["stop 3"]), Write(CORR_CTRL, 1, launch=plan["enable 4"]),
                         Read(CORR_STATUS), Read(PEAK_MAG),
                         Write(CORR_CTRL, 0, launch=plan["stop 4"]),
                         Poll(CORR_STATUS, lambda value: value >> 24 == 2), *results("four", after_four),
                         Call(plan_five))

    # The launch L = a(m') - 1 puts the cleared enable in the register after
    # edge a(m'), so the control edge a(m')+1 of the closing sample sees it.
    def plan_five():
        enable = launch_from(scenario.core_cycle + 40)
        while True:
            start = first_sample(enable + 1)
            if reachable(accept(close_of(start, 1)) - 1):
                break
            enable = launch_from(enable + 1)
        plan["enable 5"] = enable
        plan["start 5"] = start
        plan["stop 5"] = accept(close_of(start, 1)) - 1
        cfg.insert_front(Write(CORR_CTRL, 1, launch=plan["enable 5"]), Read(CORR_STATUS),
                         Write(CORR_CTRL, 0, launch=plan["stop 5"]),
                         Poll(CORR_STATUS, lambda value: not value & 3), *results("five", after_four),
                         Call(plan_six))

    def plan_six():
        plan["enable 6"] = launch_from(scenario.core_cycle + 40)
        plan["start 6"] = first_sample(plan["enable 6"] + 1)
        plan["stop 6"] = launch_from(accept(last_sample(plan["start 6"], PASS_SAMPLES, 0)) + 3)
        cfg.insert_front(Write(CORR_CTRL, 1, launch=plan["enable 6"]), Read(CORR_STATUS),
                         Write(CORR_CTRL, 0, launch=plan["stop 6"]), Read(CORR_STATUS),
                         WaitCore(plan["stop 6"] + 40), *results("six", after_four), Call(hold.start))

    # PEAK REGISTERS THROUGH HELD SWEEPS
    # After sweep 6 the samples belong to five sweeps with the enable held,
    # whose peak registers must hold sweep 4's results until the first completes.
    hold = PeakHoldSweeps(scenario, falls, path_lag)

    # The donor of sweep 3 carries a strong echo in pass 0 as well, whose
    # winner would beat sweep 4's peak if it leaked into sweep 4.
    data_rng = random.Random(10002)
    base_echo = echo(data_rng, taps + 3, 0.4, 500.0, phase=1.2)

    def fwd(g):
        if hold.active(g):
            return hold.fwd(g)
        return gaussian_pair(data_rng, 5000.0)

    def don(g, fwd):
        if hold.active(g):
            return hold.don(g, fwd)
        value = base_echo(g, fwd)
        start = plan.get("start 3")
        if start is not None and start <= g <= close_of(start, 0):
            extra = 0.8 * complex(*fwd[g - LEAK_LAG])
            value = clip16(value[0] + extra.real), clip16(value[1] + extra.imag)
        return value

    traffic.dec = DecStream(fwd, don)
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
            Read(LOOP_GAIN, label="one gain"), Read(CORR_STATUS, label="one status"),
            Write(CORR_CTRL, 1, launch=plan["enable 2"]), Read(CORR_STATUS),
            Write(CORR_CTRL, 0, launch=plan["stop 2"]), Poll(CORR_STATUS, lambda value: value >> 24 == 1),
            *results("two", after_two), Write(WINDOW, window_word(*windows[2])), Call(plan_rest))

    scenario.watch(CORR_STATUS)
    scenario.run(limit=60000)

    # MODEL ANSWERS
    sweep_starts = starts(scenario.watches[CORR_STATUS])
    predicted = [accept(plan[f"start {index}"]) + 1 for index in range(1, 7)]
    scenario.expect(sweep_starts[:6] == predicted, f"sweep starts {sweep_starts}, schedule {predicted}")
    samples = accepted_samples(scenario)
    first, peak1, _ = expected_sweep(samples, predicted[0], taps, PASS_SAMPLES, *windows[0], 8, 8, passes=2)
    second, peak2, gain2 = expected_sweep(samples, predicted[1], taps, PASS_SAMPLES, *windows[1], 8, 8)
    third, peak3, _ = expected_sweep(samples, predicted[2], taps, PASS_SAMPLES, *windows[2], 8, 8, passes=1)
    fourth, peak4, gain4 = expected_sweep(samples, predicted[3], taps, PASS_SAMPLES, *windows[2], 8, 8)
    fifth, _, _ = expected_sweep(samples, predicted[4], taps, PASS_SAMPLES, *windows[2], 8, 8)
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
    for lag in after_four:
        word = fifth[lag] if lag <= taps else fourth[lag]
        want = tuple(part & 0xFFFFFFFF for part in word)
        scenario.expect((value(f"five i {lag}"), value(f"five q {lag}")) == want, f"lag {lag} after sweep 5")
    scenario.expect(any(fifth[lag] != fourth[lag] for lag in range(taps + 1, 2 * taps + 1)),
                    "sweep 5's discarded pass would leave the same words")
    for label, peak, gain in (("two", peak2, gain2), ("four", peak4, gain4), ("five", peak4, gain4)):
        got = (value(f"{label} lag"), value(f"{label} mag"), value(f"{label} power"))
        scenario.expect(got == peak, f"{label}: peak {got}, direct {peak}")
        scenario.expect(value(f"{label} gain") == gain and value(f"{label} guard") >> 8 & 63 == floor_of(gain, BREAKPOINTS),
                  f"{label}: loop gain or floor")

    # A stopped sweep leaves the peak registers, and a sweep that took the
    # stopped sweep's running peak would end on it.
    scenario.expect((value("one lag"), value("one mag"), value("one power"), value("one gain")) == (0, 0, 0, 0),
                    "the stopped sweep 1 changed the peak registers")
    for stopped, peak, label in ((peak1, peak2, "sweep 2"), (peak3, peak4, "sweep 4")):
        scenario.expect(stopped[1] * peak[2] > peak[1] * stopped[2],
                        f"{label}: a stale running peak {stopped} would not show against {peak}")
    scenario.expect(peak3[0] == LEAK_LAG and peak4[0] == taps + 3, f"peaks of sweeps 3 and 4: {peak3} {peak4}")
    last = last_sample(plan["start 6"], PASS_SAMPLES, 0)
    scenario.expect(plan["stop 6"] + 2 < accept(last) + 8, "sweep 6 stops after its decision")
    for lag in after_four:
        want = tuple(part & 0xFFFFFFFF for part in (fifth[lag] if lag <= taps else fourth[lag]))
        scenario.expect((value(f"six i {lag}"), value(f"six q {lag}")) == want, f"lag {lag} after sweep 6")
    scenario.expect((value("six lag"), value("six mag"), value("six power"), value("six gain")) ==
                    (*peak4, gain4), "sweep 6 changed the peak registers")
    status = value("six status")
    scenario.expect(status & 7 == 4 and status >> 8 & 0xFF == 1 and status >> 24 == 2,
                    f"CORR_STATUS 0x{status:08X} after sweep 6")
    status = value("five status")
    scenario.expect(status & 7 == 4 and status >> 8 & 0xFF == 2 and status >> 24 == 2,
                    f"CORR_STATUS 0x{status:08X} after sweep 5")
    history = scenario.watches[CORR_STATUS]
    stop_five = accept(close_of(plan["start 5"], 1)) + 1
    scenario.expect(any(edge == stop_five and not seen & 3 for edge, seen in history),
                    f"sweep 5 does not stop idle at edge {stop_five}")
    print(f"dr4_stop: plan {plan}")
    print(f"dr4_stop: loop gains {gain2} {gain4}, peaks {peak2} {peak4}")
    return scenario, hold.check()


def main():
    args = arguments("Stops: with a dump queued, right after a sweep's closing sample, at the closing sample's own "
                     "edge, and a re-enable during a dump, then peak registers held through sweeps with the "
                     "enable held")
    scenario, _ = build(args)
    scenario.write(args.out)
    print(f"dr4_stop: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
