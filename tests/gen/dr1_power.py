import cmath
import random

from lqm_vectors import *
from loop_gain import LoopGainCases

PASS_SAMPLES = 128
BREAKPOINTS = [(40, 10), (80, 20), (120, 30), (150, 35), (200, 40), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0)]
DEC_START = 8
SHIFT = 6
TIE_LAG = 7
TIE_SEED = 7055   # gives an odd tied magnitude, which the first cross-product step reads
BASE_SIGMA = 4.0 * 64   # 4 after the shift of 6


def build(args):
    scenario = Scenario("dr1_power", args, seed=7001)
    cfg = scenario.cfg
    traffic = scenario.traffic
    taps = scenario.taps
    first, last = 1, 4 * taps

    # SAMPLE SCHEDULE
    falls = traffic.strobe_falls(DEC_START, 14000)

    def accept(n):
        return falls[n] + 1

    def ends(start):
        return [closing_sample(start, PASS_SAMPLES, taps, index) for index in range(4)]

    first_ends = ends(768)
    stop_one = accept(first_ends[-1]) + 30
    enable_two = stop_one + 400
    while not reachable(enable_two):
        enable_two += 1
    second_start = next(n for n in range(first_ends[-1], len(falls)) if accept(n) >= enable_two + 1)
    second_ends = ends(second_start)
    stop_two = accept(second_ends[-1]) + 30
    enable_three = stop_two + 1800
    while not reachable(enable_three):
        enable_three += 1
    third_start = next(n for n in range(second_ends[-1], len(falls)) if accept(n) >= enable_three + 1)
    third_ends = ends(third_start)
    stop_three = accept(third_ends[-1]) + 30
    enable_four = stop_three + 600
    while not reachable(enable_four):
        enable_four += 1
    fourth_start = next(n for n in range(third_ends[-1], len(falls)) if accept(n) >= enable_four + 1)
    fourth_ends = ends(fourth_start)

    # LOOP GAIN AFTER A PAUSE OR RESUME
    # The forward and donor samples after sweep 4 belong to the loop gain cases.
    loop = LoopGainCases(scenario, falls, fourth_ends[-1] + 1, accept(fourth_ends[-1]) + 600)

    # FORWARD POWER BY PASS
    # The level of a sample follows the pass whose head reads it, so each
    # pass's P, and every product of its lags, comes from one level. Sweep 1
    # has 10, 0, 20 and 10 dB with the echo in the 0 dB pass; sweep 2 has 0,
    # 20, 10 and 20 dB with the echo in the first pass. Sweep 3 has an echo in
    # every pass, with gains within 4% of each other, so the peak moves on
    # close cross products.
    plans = [(768, [10, 0, 20, 10], taps + 9), (second_start, [0, 20, 10, 20], 3),
             (third_start, [20, 10, 0, 10], None)]
    close = [(index * taps + 5 + 2 * index, gain) for index, gain in enumerate((0.40, 0.41, 0.395, 0.405))]

    def plan_of(g):
        if g >= third_start - taps:
            return plans[2]
        return plans[1] if g >= second_start - taps else plans[0]

    def level(g):
        start, levels, _ = plan_of(g)
        for index in range(4):
            head = start + 1 + PASS_SAMPLES * index - (first + index * taps)
            if g < head + PASS_SAMPLES:
                return levels[index]
        return levels[-1]

    # TIED PEAK
    # Pass 2 of sweep 4 repeats pass 0 at lags 2T higher. The donor repeats
    # after two passes, and the reference after two passes less 2T samples, so
    # both passes have the same products and the same P, and pass 2's winner
    # ties with the running peak, which must stay. Offsets count from the
    # first sample of pass 0, the one after the start sample. Pass p takes the
    # donor at p L to p L + L + T - 2 and the reference at p L - 1 - p T
    # onwards, for L reference samples. The donor is zero over pass 1's range,
    # and so over the first T-1 samples of pass 0's too, whose copies pass 1
    # would read. Pass 1's reference is zero outside what it shares with passes
    # 0 and 2, so its P is lower.
    tie_first = fourth_start + 1
    tie_period = 2 * PASS_SAMPLES - 2 * taps
    tie_rng = random.Random(TIE_SEED)

    def tie_fwd(g):
        offset = g - tie_first
        if PASS_SAMPLES - 1 <= offset < tie_period - 1:
            return 0, 0
        if tie_period - 1 <= offset <= tie_period + PASS_SAMPLES - 2:
            return stream.fwd[g - tie_period]
        return gaussian_pair(tie_rng, BASE_SIGMA * 10)

    def tie_don(g, history):
        offset = g - tie_first
        if taps - 1 <= offset < PASS_SAMPLES:
            value = 0.5 * cmath.exp(0.3j) * complex(*history[g - TIE_LAG])
            value += complex(tie_rng.gauss(0, 300), tie_rng.gauss(0, 300))
            return clip16(value.real), clip16(value.imag)
        if 2 * PASS_SAMPLES + taps - 1 <= offset < 3 * PASS_SAMPLES:
            return stream.don[g - 2 * PASS_SAMPLES]
        return 0, 0

    data_rng = random.Random(7002)

    def fwd(g):
        if g >= loop.base:
            return loop.fwd(g)
        if g >= fourth_start - taps:
            return tie_fwd(g)
        return gaussian_pair(data_rng, BASE_SIGMA * 10 ** (level(g) / 20))

    def don(g, history):
        if g >= loop.base:
            return loop.don(g, history)
        if g >= fourth_start - taps:
            return tie_don(g, history)
        lag = plan_of(g)[2]
        if lag is None:
            value = sum(gain * cmath.exp(-1.1j) * complex(*history[g - echo_lag]) for echo_lag, gain in close)
        else:
            value = 0.5 * cmath.exp(-1.1j) * complex(*history[g - lag]) if g >= lag else 0j
        value += complex(data_rng.gauss(0, 60), data_rng.gauss(0, 60))
        return clip16(value.real), clip16(value.imag)

    stream = DecStream(fwd, don)
    traffic.dec = stream
    traffic.dec_start = DEC_START

    # SET-UP
    for index, (gain, value) in enumerate(BREAKPOINTS):
        cfg.add(Write(BP_BASE + index, bp_word(gain, value)))
    for index in range(16):
        cfg.add(Write(GUARD_TABLE_BASE + index, 0x3FFFF))
    cfg.add(Write(IN_CTRL, SHIFT | SHIFT << 8), Write(PASS_LEN, PASS_SAMPLES), Write(WINDOW, window_word(first, last)),
            Write(CORR_CTRL, 1))

    def results(label):
        return [Read(PEAK_LAG, label=f"{label} lag"), Read(PEAK_MAG, label=f"{label} mag"),
                Read(PEAK_POWER, label=f"{label} power"), Read(LOOP_GAIN, label=f"{label} gain"),
                Read(GUARD_STATUS, label=f"{label} guard")]

    # The peak registers hold the last complete sweep while the running peak moves.
    for end in first_ends[:3]:
        cfg.add(WaitCore(accept(end) + 100), Read(PEAK_LAG), Read(PEAK_MAG), Read(PEAK_POWER))
    cfg.add(Write(CORR_CTRL, 0, launch=stop_one), Poll(CORR_STATUS, lambda value: value >> 24 == 1),
            *results("one"), Write(CORR_CTRL, 1, launch=enable_two))
    for end in second_ends[:3]:
        cfg.add(WaitCore(accept(end) + 100), Read(PEAK_LAG), Read(PEAK_MAG), Read(PEAK_POWER))
    cfg.add(Write(CORR_CTRL, 0, launch=stop_two),
            Poll(CORR_STATUS, lambda value: value >> 24 == 2), *results("two"), Read(CORR_STATUS))
    for lag in range(first, last + 1, 7):
        cfg.add(Write(PROF_ADDR, lag), Read(PROF_DATA_I, label=f"i {lag}"), Read(PROF_DATA_Q, label=f"q {lag}"))
    cfg.add(Write(CORR_CTRL, 1, launch=enable_three))
    for end in third_ends[:3]:
        cfg.add(WaitCore(accept(end) + 100), Read(PEAK_LAG), Read(PEAK_MAG), Read(PEAK_POWER))
    cfg.add(Write(CORR_CTRL, 0, launch=stop_three),
            Poll(CORR_STATUS, lambda value: value >> 24 == 3), *results("three"))
    cfg.add(Write(CORR_CTRL, 1, launch=enable_four), WaitCore(accept(fourth_ends[-1]) + 20), Write(CORR_CTRL, 0),
            Poll(CORR_STATUS, lambda value: value >> 24 == 4), *results("four"))


    # LOOP GAIN CASES
    # The loop gain cases clear the sweep and repeat counts and set their own shifts and breakpoints.
    cfg.add(*loop.operations())

    scenario.watch(CORR_STATUS)
    scenario.run(limit=60000)

    # MODEL ANSWERS AGAINST A DIRECT CORRELATION
    sweep_starts = starts(scenario.watches[CORR_STATUS])
    scenario.expect(sweep_starts[:4] == [accept(768) + 1, accept(second_start) + 1, accept(third_start) + 1,
                                     accept(fourth_start) + 1], f"sweep starts {sweep_starts}")
    samples = accepted_samples(scenario)
    profiles = []
    for label, start, echo_lag in (("one", sweep_starts[0], plans[0][2]), ("two", sweep_starts[1], plans[1][2]),
                                   ("three", sweep_starts[2], None)):
        profile, peak, gain = expected_sweep(samples, start, taps, PASS_SAMPLES, first, last, SHIFT, SHIFT)
        profiles.append(profile)
        got = (cfg.value(f"{label} lag"), cfg.value(f"{label} mag"), cfg.value(f"{label} power"))
        scenario.expect(got == peak, f"{label}: peak {got}, direct {peak}")
        if echo_lag is not None:
            scenario.expect(peak[0] == echo_lag, f"{label}: peak at lag {peak[0]}, echo at {echo_lag}")
        scenario.expect(cfg.value(f"{label} gain") == gain, f"{label}: loop gain {cfg.value(f'{label} gain')}, direct {gain}")
        scenario.expect(cfg.value(f"{label} guard") >> 8 & 63 == floor_of(gain, BREAKPOINTS), f"{label}: floor")
        strongest = max(profile, key=lambda lag: magnitude(profile[lag]))
        print(f"dr1_power {label}: peak {peak}, loop gain {gain}, largest raw magnitude at lag {strongest} "
              f"({magnitude(profile[strongest])} against {peak[1]})")
        if label == "one":
            scenario.expect(strongest != echo_lag, "the raw magnitude alone would also find the echo")
    for lag in range(first, last + 1, 7):
        want = tuple(value & 0xFFFFFFFF for value in profiles[1][lag])
        scenario.expect((cfg.value(f"i {lag}"), cfg.value(f"q {lag}")) == want, f"lag {lag}")

    # Each pass of sweep 4 on its own, as the first pass of a sweep started that many passes later
    tied = []
    for index in range(3):
        start = accept(fourth_start + index * PASS_SAMPLES) + 1
        k0 = first + index * taps
        tied.append(expected_sweep(samples, start, taps, PASS_SAMPLES, k0, k0 + taps - 1, SHIFT, SHIFT, passes=1)[1])
    _, peak, gain = expected_sweep(samples, sweep_starts[3], taps, PASS_SAMPLES, first, last, SHIFT, SHIFT)
    got = (cfg.value("four lag"), cfg.value("four mag"), cfg.value("four power"))
    scenario.expect(tied[2][1:] == tied[0][1:] and tied[2][0] == tied[0][0] + 2 * taps, f"sweep 4 passes {tied}")
    scenario.expect(tied[1][2] < tied[0][2] and tied[0][1] & 1, f"sweep 4 needs P1 < P0 and an odd magnitude {tied}")
    scenario.expect(got == peak == tied[0] and cfg.value("four gain") == gain, f"four: peak {got}, direct {peak}")

    return scenario, loop.check()


def main():
    args = arguments("Forward power steps of 10 and 20 dB between passes, with the echo in a low-power pass, "
                     "a pass that ties with the held peak, and the loop gain when the downlink pauses or resumes "
                     "near the ends of a pass")
    scenario, _ = build(args)
    scenario.write(args.out)
    print(f"dr1_power: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
