import random

from lqm_vectors import *

PATH_GAIN = 0.5
AMPLITUDE = 20000
BREAKPOINTS = [(64 * index, 8 * index) for index in range(8)]
EXPECTED_GAIN = 0x80
EXPECTED_FLOOR = 16
TOLERANCE = 0.03
SETTLE = 600   # core cycles from a sweep's closing sample to the next enable

# Each case gives the number of nonzero reference samples in its pass, the
# last ones for a resume and the first ones for a pause. A pass that started
# T samples after the sweep's start sample and read each lag in a window of
# its own would see 35 and 16 of them at the first and last lag of case A, 8
# and 27 in case B, and 40 and 59 in case C. Case C's PMIN is a third of a
# full 64-sample pass. Each case draws its forward samples from a seed of its
# own, so that its gain does not depend on where the host scenario puts it.
CASES = (
    dict(name="A", pass_len=2048, pmin=1, first=327, last=346, lag=346, kind="resume", count=16, seed=9123),
    dict(name="B", pass_len=2048, pmin=1, first=63, last=82, lag=82, kind="pause", count=27, seed=9124),
    dict(name="C", pass_len=64, pmin=86528, first=557, last=576, lag=576, kind="pause", count=59, seed=9125),
)


def scaled(samples, which, shift):
    return [tuple(scale8(value, shift) for value in sample[which]) for sample in samples]


def direct_sweep(samples, start, taps, pass_len, first, last, cmin=16, fwd_shift=8, don_shift=8):
    """Profile, peak and loop gain of a sweep of good passes, from the pass timing.

    Pass p takes samples N to m (N = start + p * pass_len), and lag k0 + j
    correlates donor sample s + j with reference rs[s - k0] for s = N to m.
    """
    donor = scaled(samples, 2, don_shift)
    reference = scaled(samples, 1, fwd_shift)
    profile = {}
    peak = None
    for index in range(-(-(last - first + 1) // taps)):
        k0 = first + index * taps
        head = start + index * pass_len
        span = range(head, head + pass_len)
        power = sum(reference[s - k0][0] ** 2 + reference[s - k0][1] ** 2 for s in span)
        winner = None
        for tap in range(taps):
            lag = k0 + tap
            if lag > last:
                break
            acc_i = acc_q = 0
            for s in span:
                d_i, d_q = donor[s + tap]
                r_i, r_q = reference[s - k0]
                acc_i += d_i * r_i + d_q * r_q
                acc_q += d_q * r_i - d_i * r_q
            word = (acc_i >> 4, acc_q >> 4)
            profile[lag] = word
            if winner is None or magnitude(word) > winner[1]:
                winner = (lag, magnitude(word), power)
        if peak is None or winner[1] * peak[2] > peak[1] * winner[2]:
            peak = winner
    if peak[1] < cmin:
        gain = 0
    elif peak[2] == 0:
        gain = 0xFFFF
    else:
        gain = min(peak[1] * 4096 // peak[2], 0xFFFF)
    return profile, peak, gain


class LoopGainCases:
    """Three one-pass sweeps over a path of gain 0.5, appended to a host scenario.

    The host accepts every strobe, so that sample n is stream sample n, and
    hands its forward and donor samples from sample base on to fwd() and
    don(). The first sweep is enabled no earlier than edge earliest.
    """

    def __init__(self, scenario, falls, base, earliest):
        self.scenario = scenario
        self.falls = falls
        self.base = base
        taps = scenario.taps

        # With 4 lanes a window of 20 lags needs two passes, so it is cut to the T lags below the path.
        cases = [dict(case, first=max(case["first"], case["lag"] - taps + 1)) for case in CASES]

        # SAMPLE SCHEDULE
        # Each case's reference window must lie past every sample that the
        # sweep before it reads, so that its forward samples can be set apart.
        # The margin keeps them apart for a pass that reads T samples late as well.
        settle = earliest
        reads_to = base
        for case in cases:
            clear = reads_to + case["lag"] + 2 * taps
            case["launch"], case["start"] = self.enable_for(clear, settle)
            settle = self.accept(self.closing(case)) + SETTLE
            reads_to = self.head(case) + case["pass_len"] - case["first"]
            window = self.head(case) - case["first"]
            if case["kind"] == "resume":
                case["live"] = (window + case["pass_len"] - case["count"], window + case["pass_len"])
            else:
                case["live"] = (window, window + case["count"])
        self.cases = cases

        # The downlink resumes in case A and carries on into case B, where it
        # pauses. Case C has a burst of its own.
        a, b, c = cases
        self.draws = [((a["live"][0], self.head(b) - b["first"]), a["seed"]),
                      ((self.head(b) - b["first"], b["live"][1]), b["seed"]),
                      ((self.head(c) - c["first"], c["live"][1]), c["seed"])]
        self.draws = [(span, random.Random(seed)) for span, seed in self.draws]

    def accept(self, n):
        return self.falls[n] + 1

    # The start sample only starts the sweep, and the first pass takes the next one.
    def head(self, case):
        return case["start"] + 1

    def closing(self, case):
        return self.head(case) + case["pass_len"] + self.scenario.taps - 2

    def enable_for(self, sample, earliest):
        launch = max(earliest, self.accept(sample) - 2)
        while not reachable(launch):
            launch += 1
        return launch, next(n for n in range(len(self.falls)) if self.accept(n) >= launch + 1)

    def fwd(self, g):
        for (low, high), rng in self.draws:
            if low <= g < high:
                return rng.randint(-AMPLITUDE, AMPLITUDE), rng.randint(-AMPLITUDE, AMPLITUDE)
        return 0, 0

    def don(self, g, history):
        lag = self.cases[0]["lag"]
        for case in self.cases:
            if g > case["start"]:
                lag = case["lag"]
        if g - lag < self.base:
            return 0, 0
        return tuple(clip16(PATH_GAIN * value) for value in history[g - lag])

    def operations(self):
        ops = [Write(IN_CTRL, 0x808), Write(CMIN, 16), Write(CORR_STATUS, 0), Write(CORR_REPEATS, 0)]
        for index, (gain, value) in enumerate(BREAKPOINTS):
            ops.append(Write(BP_BASE + index, bp_word(gain, value)))
        for number, case in enumerate(self.cases):
            label = case["name"]
            ops += [Write(PASS_LEN, case["pass_len"]), Write(PMIN, case["pmin"]),
                    Write(WINDOW, window_word(case["first"], case["last"])),
                    Write(CORR_CTRL, 1, launch=case["launch"]),
                    Write(CORR_CTRL, 0, launch=self.accept(self.closing(case)) + 30),
                    Poll(CORR_STATUS, lambda value, count=number + 1: value >> 24 == count, label=f"{label} done"),
                    Read(PEAK_LAG, label=f"{label} lag"), Read(PEAK_MAG, label=f"{label} mag"),
                    Read(PEAK_POWER, label=f"{label} power"), Read(LOOP_GAIN, label=f"{label} gain"),
                    Read(GUARD_STATUS, label=f"{label} guard"), Read(CORR_REPEATS, label=f"{label} repeats")]
            for lag in (case["first"], case["lag"] - 1, case["lag"]):
                ops += [Write(PROF_ADDR, lag), Read(PROF_DATA_I, label=f"{label} i {lag}"),
                        Read(PROF_DATA_Q, label=f"{label} q {lag}")]
        return ops

    # MODEL ANSWERS AGAINST THE PASS TIMING AND THE PATH
    def check(self):
        scenario = self.scenario
        cfg = scenario.cfg
        taps = scenario.taps
        cases = self.cases
        predicted = [self.accept(case["start"]) + 1 for case in cases]
        sweep_starts = [edge for edge in starts(scenario.watches[CORR_STATUS]) if edge >= cases[0]["launch"]]
        scenario.expect(sweep_starts == predicted, f"loop gain sweep starts {sweep_starts}, schedule {predicted}")
        samples = accepted_samples(scenario)
        scenario.expect(all(samples[n][0] == self.accept(n) for n in range(len(samples))), "a strobe was not accepted")
        value = cfg.value
        figures = {}
        for case in cases:
            label = case["name"]
            profile, peak, gain = direct_sweep(samples, self.head(case), taps, case["pass_len"], case["first"],
                                               case["last"])
            got = (value(f"{label} lag"), value(f"{label} mag"), value(f"{label} power"))
            estimate = value(f"{label} gain")
            floor = value(f"{label} guard") >> 8 & 63
            scenario.expect(got == peak, f"case {label}: peak {got}, direct {peak}")
            scenario.expect(estimate == gain, f"case {label}: loop gain {estimate}, direct {gain}")
            for lag in (case["first"], case["lag"] - 1, case["lag"]):
                want = tuple(word & 0xFFFFFFFF for word in profile[lag])
                scenario.expect((value(f"{label} i {lag}"), value(f"{label} q {lag}")) == want,
                                f"case {label}: lag {lag}")
            scenario.expect(value(f"{label} repeats") == 0, f"case {label}: a pass was repeated")

            # Physical figures: the path's lag and gain, and the floor of that gain
            scenario.expect(got[0] == case["lag"], f"case {label}: peak at lag {got[0]}, path at {case['lag']}")
            error = abs(estimate - EXPECTED_GAIN) / EXPECTED_GAIN
            scenario.expect(error <= TOLERANCE, f"case {label}: loop gain 0x{estimate:04X}, path 0x{EXPECTED_GAIN:04X}")
            scenario.expect(floor == EXPECTED_FLOOR, f"case {label}: floor {floor}, want {EXPECTED_FLOOR}")
            read = next(entry["core_cycle"] for entry in cfg.reads if entry["label"] == f"{label} guard")
            scenario.expect(scenario.core_outputs[read] == floor, f"case {label}: dfe_atten is not on the floor")
            off_path = max(magnitude(word) for lag, word in profile.items() if lag != case["lag"])
            figures[label] = dict(lag=got[0], mag=got[1], power=got[2], gain=estimate, floor=floor)
            print(f"loop_gain {label}: start {case['start']}, forward samples {case['live'][0]} to "
                  f"{case['live'][1] - 1}, peak lag {got[0]} mag {got[1]} (off the path {off_path}) "
                  f"power {got[2]}, loop gain 0x{estimate:04X} ({estimate / 256:.3f}), floor {floor}")
        return figures
