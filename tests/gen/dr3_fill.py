import random

from lqm_vectors import *

PASS_SAMPLES = 64
FIRST, LAST = 744, 767
ECHO_LAG = 750
BREAKPOINTS = [(40, 14), (100, 28), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0)]
DEC_START = 30
POWER_UP_RESET = 60
MID_RESET = 7200
MID_RESET_CYCLES = 25


def main():
    args = arguments("Window 744 to 767 enabled in the first cycle after reset, at power-up and after a core reset")
    scenario = Scenario("dr3_fill", args, seed=9001)
    cfg = scenario.cfg
    traffic = scenario.traffic
    taps = scenario.taps
    passes = -(-(LAST - FIRST + 1) // taps)

    # The core reset is held past the cfg reset, so the enable written first is
    # waiting at the bridge and launches at the first edge the core runs (L is
    # two edges after the release, and the register changes at L+1).
    scenario.core_resets = [(0, POWER_UP_RESET)]
    scenario.core_reset_at(MID_RESET, MID_RESET_CYCLES)

    # SAMPLE SCHEDULE
    falls = traffic.strobe_falls(DEC_START, 9000)

    def epoch(released):
        return [fall for fall in falls if fall >= released + 2]

    epochs = [epoch(POWER_UP_RESET), epoch(MID_RESET + MID_RESET_CYCLES)]

    def accept(index, n):
        return epochs[index][n] + 1

    sweep_end = closing_sample(768, PASS_SAMPLES, taps, passes - 1)

    data_rng = random.Random(9002)
    traffic.dec = DecStream(lambda g: gaussian_pair(data_rng, 5000.0),
                            echo(data_rng, ECHO_LAG, 0.45, 400.0, phase=-0.3))
    traffic.dec_start = DEC_START

    # SET-UP AFTER EACH RESET
    def set_up():
        ops = [Write(CORR_CTRL, 1), Write(WINDOW, window_word(FIRST, LAST)), Write(PASS_LEN, PASS_SAMPLES)]
        for index, (gain, value) in enumerate(BREAKPOINTS):
            ops.append(Write(BP_BASE + index, bp_word(gain, value)))
        for index in range(16):
            ops.append(Write(GUARD_TABLE_BASE + index, 0x3FFFF))
        return ops

    def fill_watch(index, until):
        ops = []
        start = epochs[index][0]
        for k in range(start + 300, until, 600):
            ops += [WaitCore(k), Read(REF_STATUS), Read(CORR_STATUS), Read(GLOBAL_STATUS)]
        return ops

    def results(label):
        ops = [Read(PEAK_LAG, label=f"{label} lag"), Read(PEAK_MAG, label=f"{label} mag"),
               Read(PEAK_POWER, label=f"{label} power"), Read(LOOP_GAIN, label=f"{label} gain"),
               Read(GUARD_STATUS, label=f"{label} guard"), Read(REF_STATUS), Read(IN_STROBES)]
        for lag in range(FIRST, LAST + 1):
            ops += [Write(PROF_ADDR, lag), Read(PROF_DATA_I, label=f"{label} i {lag}"),
                    Read(PROF_DATA_Q, label=f"{label} q {lag}")]
        return ops

    cfg.add(*set_up(), *fill_watch(0, accept(0, 768)),
            Write(CORR_CTRL, 0, launch=accept(0, sweep_end) + 30),
            Poll(CORR_STATUS, lambda value: value >> 24 == 1), *results("first"),
            Write(CORR_CTRL, 1, label="enable again"), Read(CORR_STATUS),
            WaitCore(MID_RESET + 5), *set_up(), *fill_watch(1, accept(1, 768)),
            Write(CORR_CTRL, 0, launch=accept(1, sweep_end) + 30),
            Poll(CORR_STATUS, lambda value: value >> 24 == 1), *results("second"))

    scenario.watch(CORR_STATUS)
    scenario.watch(CORR_CTRL)
    scenario.run(limit=20000)

    # MODEL ANSWERS
    sweep_starts = starts(scenario.watches[CORR_STATUS])
    enable_edges = [edge for edge, value in scenario.watches[CORR_CTRL] if value]
    scenario.expect(enable_edges[0] == POWER_UP_RESET + 3, f"first enable at edge {enable_edges[0]}")
    scenario.expect(MID_RESET + MID_RESET_CYCLES + 3 in enable_edges, "no enable in the first cycle after the mid reset")
    scenario.expect(history_before(scenario.watches[CORR_STATUS], MID_RESET) & 1, "no sweep active at the mid reset")
    for index, label in enumerate(("first", "second")):
        start = accept(index, 768) + 1
        scenario.expect(start in sweep_starts, f"{label} sweep does not start at sample 768")
        before = MID_RESET if index == 0 else None
        samples = accepted_samples(scenario, before)
        profile, peak, gain = expected_sweep(samples, start, taps, PASS_SAMPLES, FIRST, LAST, 8, 8)
        got = (scenario.cfg.value(f"{label} lag"), scenario.cfg.value(f"{label} mag"), scenario.cfg.value(f"{label} power"))
        scenario.expect(got == peak and peak[0] == ECHO_LAG, f"{label}: peak {got}, direct {peak}")
        scenario.expect(scenario.cfg.value(f"{label} gain") == gain, f"{label}: loop gain")
        for lag in range(FIRST, LAST + 1):
            want = tuple(value & 0xFFFFFFFF for value in profile[lag])
            got = (scenario.cfg.value(f"{label} i {lag}"), scenario.cfg.value(f"{label} q {lag}"))
            scenario.expect(got == want, f"{label}: lag {lag}")
    early = [edge for edge in sweep_starts if not (accept(0, 768) < edge < MID_RESET or edge > accept(1, 768))]
    scenario.expect(not early, f"sweeps started before the buffer was full: {early}")
    print(f"dr3_fill: sweep starts {sweep_starts[0]} and {accept(1, 768) + 1}, loop gain {gain}")
    scenario.write(args.out)
    print(f"dr3_fill: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
