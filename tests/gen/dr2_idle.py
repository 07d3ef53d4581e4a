import cmath
import random

from lqm_vectors import *

PASS_SAMPLES = 64
BREAKPOINTS = [(32, 8), (60, 16), (100, 24), (150, 32), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0)]
DEC_START = 8
ECHO_LAG = 11
LOW_CMIN = 400
GAP = 8
PMIN_TOP = 0x7FFFFFF


def main():
    args = arguments("Idle forward output: an invalid sweep holds the floor, a repeated pass, a peak below CMIN, "
                     "PMIN writes just after a decision")
    scenario = Scenario("dr2_idle", args, seed=8001)
    cfg = scenario.cfg
    traffic = scenario.traffic
    taps = scenario.taps
    last = 2 * taps - 1

    # SAMPLE SCHEDULE
    # A: echo. B: forward samples all zero, so its pass fails three times and
    # the sweep is skipped. C: echo again. D: the first attempt of pass 1 reads
    # zeros at the head and is repeated. E: donor noise only, peak below CMIN.
    # A good sweep ends with the closing sample m' = m + T - 1 of its last
    # pass, and the next one waits for E+97 = a(m')+109. The skipped sweep ends
    # at the decision a(m)+8 of its third attempt.
    falls = traffic.strobe_falls(DEC_START, 6000)

    def accept(n):
        return falls[n] + 1

    def next_start(after_edge):
        return next(n for n in range(len(falls)) if accept(n) >= after_edge)

    # PMIN WRITES AFTER A DECISION
    # A write launched at L is seen by the pass logic from edge L+2, while the
    # decision of the pass ending with sample m is taken at a(m)+8 and used at
    # the line shift a(m+1)+6. The stream pauses after sample m so that some
    # launch edge falls between the two.
    def write_after_decision(m):
        nonlocal falls
        traffic.pause(falls[m] + 1, GAP)
        falls = traffic.strobe_falls(DEC_START, 6000)
        launch = accept(m) + 7
        while not reachable(launch):
            launch += 1
        scenario.expect(launch + 2 <= accept(m + 1) + 5, f"no launch edge between the decision and the shift of {m}")
        return launch

    sweep = {}
    sweep["A"] = 768
    end_a = closing_sample(sweep["A"], PASS_SAMPLES, taps, 1)
    sweep["B"] = next_start(accept(end_a) + 109)
    end_b = last_sample(sweep["B"], PASS_SAMPLES, 2)
    sweep["C"] = next_start(accept(end_b) + 8)
    raise_c = write_after_decision(last_sample(sweep["C"], PASS_SAMPLES, 0))
    end_c = closing_sample(sweep["C"], PASS_SAMPLES, taps, 1)
    sweep["D"] = next_start(accept(end_c) + 109)
    lower_d = write_after_decision(last_sample(sweep["D"], PASS_SAMPLES, 1))
    end_d = closing_sample(sweep["D"], PASS_SAMPLES, taps, 2)
    sweep["E"] = next_start(accept(end_d) + 109)
    end_e = closing_sample(sweep["E"], PASS_SAMPLES, taps, 1)
    # D's pass 1 has first lag T, so its head reads the reference T samples before its own.
    idle_b = range(sweep["B"], end_b + 1)
    pass_one_first = last_sample(sweep["D"], PASS_SAMPLES, 0) + 1
    idle_d = range(pass_one_first - taps, pass_one_first + PASS_SAMPLES - taps)
    quiet_e = range(sweep["E"], end_e + 1)

    data_rng = random.Random(8002)

    def fwd(g):
        if g in idle_b or g in idle_d:
            return 0, 0
        return gaussian_pair(data_rng, 5000.0)

    def don(g, history):
        if g in quiet_e:
            return gaussian_pair(data_rng, 900.0)
        gain = 0.25 if sweep["C"] <= g < sweep["D"] else 0.5
        value = gain * cmath.exp(2.0j) * complex(*history[g - ECHO_LAG]) if g >= ECHO_LAG else 0j
        return clip16(value.real), clip16(value.imag)

    traffic.dec = DecStream(fwd, don)
    traffic.dec_start = DEC_START

    # SET-UP
    for index, (gain, value) in enumerate(BREAKPOINTS):
        cfg.add(Write(BP_BASE + index, bp_word(gain, value)))
    for index in range(16):
        cfg.add(Write(GUARD_TABLE_BASE + index, 0x3FFFF))
    cfg.add(Write(PASS_LEN, PASS_SAMPLES), Write(WINDOW, window_word(0, last)), Write(CORR_CTRL, 1))

    def results(label, edge):
        return [WaitCore(edge), Read(LOOP_GAIN, label=f"{label} gain"), Read(GUARD_STATUS, label=f"{label} guard"),
                Read(CORR_STATUS, label=f"{label} status"), Read(CORR_REPEATS, label=f"{label} repeats")]

    pass_one = [taps, taps + 6, taps + 13, 2 * taps - 1]

    def profile_reads(label):
        ops = []
        for lag in pass_one:
            ops += [Write(PROF_ADDR, lag), Read(PROF_DATA_I, label=f"{label} i {lag}"),
                    Read(PROF_DATA_Q, label=f"{label} q {lag}")]
        return ops

    cfg.add(*results("A", accept(end_a) + 115))
    for attempt in range(3):
        cfg.add(WaitCore(accept(last_sample(sweep["B"], PASS_SAMPLES, attempt)) + 20),
                Read(CORR_REPEATS), Read(GUARD_STATUS), Read(CORR_STATUS))
    cfg.add(*results("B", accept(end_b) + 12))

    # A PMIN above every pass's power, written after pass 0 of C was found
    # good, must not turn pass 1 into a repeat. PMIN = 0, written after the
    # first attempt of D's pass 1 failed, must not cancel the repeat. Either
    # mistake shifts the delay line of pass 1, which the profile reads show.
    cfg.add(Write(PMIN, PMIN_TOP, launch=raise_c), Write(PMIN, 1))
    cfg.add(*results("C", accept(end_c) + 115), *profile_reads("C"))
    cfg.add(Write(PMIN, 0, launch=lower_d), Write(PMIN, 1))
    cfg.add(*results("D", accept(end_d) + 115), Write(CMIN, LOW_CMIN), *profile_reads("D"))
    cfg.add(Write(CORR_CTRL, 0, launch=accept(end_e) + 30), *results("E", accept(end_e) + 115),
            Read(PEAK_MAG, label="E peak"), Read(CMIN))

    scenario.watch(CORR_STATUS)
    scenario.watch(GUARD_STATUS)
    scenario.run(limit=20000)

    # MODEL ANSWERS
    sweep_starts = starts(scenario.watches[CORR_STATUS])
    predicted = [accept(sweep[name]) + 1 for name in "ABCDE"]
    scenario.expect(sweep_starts == predicted, f"sweep starts {sweep_starts}, schedule {predicted}")
    samples = accepted_samples(scenario)
    _, _, gain_a = expected_sweep(samples, sweep_starts[0], taps, PASS_SAMPLES, 0, last, 8, 8)
    profile_c, _, gain_c = expected_sweep(samples, sweep_starts[2], taps, PASS_SAMPLES, 0, last, 8, 8)
    # The repeat of D's pass 1 is pass 1 of a sweep started one pass later.
    profile_d, _, _ = expected_sweep(samples, samples[sweep["D"] + PASS_SAMPLES][0] + 1, taps, PASS_SAMPLES,
                                     0, last, 8, 8)
    value = cfg.value

    def floor(label):
        return value(f"{label} guard") >> 8 & 63

    scenario.expect(value("A gain") == gain_a and floor("A") == floor_of(gain_a, BREAKPOINTS), "sweep A")
    scenario.expect(value("B gain") == gain_a and floor("B") == floor("A"), "the skipped sweep moved the estimate")
    scenario.expect(value("B status") >> 16 & 0xFF == 1 and not value("B status") & 4, "skip count or last-valid bit")
    scenario.expect(value("B repeats") == 2, "repeats in the skipped sweep")
    scenario.expect(value("C gain") == gain_c and floor("C") == floor_of(gain_c, BREAKPOINTS) and floor("C") != floor("A"),
              "sweep C")
    scenario.expect(value("D repeats") == 3 and value("D status") >> 24 == 3 and value("D status") & 4, "sweep D")
    for label, profile in (("C", profile_c), ("D", profile_d)):
        for lag in pass_one:
            want = tuple(word & 0xFFFFFFFF for word in profile[lag])
            scenario.expect((value(f"{label} i {lag}"), value(f"{label} q {lag}")) == want,
                            f"sweep {label}: lag {lag} after the PMIN write")
    scenario.expect(value("E gain") == 0 and floor("E") == 0 and 16 <= value("E peak") < LOW_CMIN, "sweep E")
    history = scenario.watches[GUARD_STATUS]
    held = {history_before(history, predicted[1]) >> 8 & 63}
    held |= {entry >> 8 & 63 for edge, entry in history if predicted[1] <= edge < predicted[2] + 200}
    scenario.expect(held == {floor("A")}, f"floor during the skipped sweep {held}")
    print(f"dr2_idle: gains A {gain_a} C {gain_c}, floors {floor('A')} {floor('B')} {floor('C')} {floor('D')} "
          f"{floor('E')}, peak of E {value('E peak')}")
    scenario.write(args.out)
    print(f"dr2_idle: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
