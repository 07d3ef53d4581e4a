import cmath
import random
from collections import deque

from lqm_vectors import *

ECHO_LAG = 300
GAINS = (0.2, 0.6)
BREAKPOINTS = [(32, 12), (64, 24), (128, 36), (192, 48), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0)]
PASS_SAMPLES = 64
SECOND_FIRST = 241
TABLES = 56
DEC_START = 8


def main():
    args = arguments("Full short sweep, then a second sweep whose gain moves the ceiling; reads that meet dumps")
    scenario = Scenario("sweep", args, seed=6001)
    cfg = scenario.cfg
    traffic = scenario.traffic
    taps = scenario.taps
    second_passes = 12
    second_last = SECOND_FIRST + second_passes * taps - 1

    # SAMPLE SCHEDULE
    # Every stream strobe is accepted, so sample n is stream strobe n and the
    # sweep boundaries follow from the strobe falls.
    falls = traffic.strobe_falls(DEC_START, 8000)

    def accept(n):
        return falls[n] + 1

    # Each pass closes with its sample m' = m + T - 1, and a sweep ends with the
    # closing sample of its last pass. The next sweep waits for E+97 = a(m')+109.
    first_passes = -(-768 // taps)
    first_closes = [closing_sample(768, PASS_SAMPLES, taps, index) for index in range(first_passes)]
    second_start = first_closes[-1] + 1
    while accept(second_start) < accept(first_closes[-1]) + 109:
        second_start += 1
    second_closes = [closing_sample(second_start, PASS_SAMPLES, taps, index) for index in range(second_passes)]

    data_rng = random.Random(6002)

    def don(g, fwd):
        gain = GAINS[0] if g < second_start else GAINS[1]
        value = gain * cmath.exp(0.4j) * complex(*fwd[g - ECHO_LAG]) if g >= ECHO_LAG else 0j
        value += complex(data_rng.gauss(0, 300), data_rng.gauss(0, 300))
        return clip16(value.real), clip16(value.imag)

    traffic.dec = DecStream(lambda g: gaussian_pair(data_rng, 5000.0), don)
    traffic.dec_start = DEC_START

    # SET-UP
    for index, (gain, value) in enumerate(BREAKPOINTS):
        cfg.add(Write(BP_BASE + index, bp_word(gain, value)))
    for index in range(16):
        cfg.add(Write(GUARD_TABLE_BASE + index, 0x3FFFF))
    cfg.add(Write(PASS_LEN, PASS_SAMPLES), Write(WINDOW, window_word(0, 767)), Write(CORR_CTRL, 1),
            Read(GUARD_STATUS))

    # PROFILE READS AGAINST DUMPS
    # Offsets count from the closing sample m' of a pass. Offset 0 issues the
    # SRAM read at a(m')+1 and goes first; later offsets wait for the dump, and
    # 12+T is the first that does not. An offset that no cfg edge can launch is
    # moved to the next pass. Offsets up to 0 return the old word, so they are
    # placed in the second sweep, over lags the first wrote.
    meets = []

    def meet_reads(closes, first_lag, wanted, sweep):
        wanted = deque(wanted)
        exact = {0, 11 + taps, 12 + taps}
        for index, close in enumerate(closes):
            if not wanted:
                break
            offset = wanted[0]
            if not reachable(accept(close) + offset):
                if offset in exact:
                    continue
                while not reachable(accept(close) + offset):
                    offset += 1
            wanted.popleft()
            lag = first_lag + index * taps + (index * 5) % taps
            label = f"meet {sweep} {index}"
            meets.append((lag, offset, label, sweep))
            cfg.add(WaitCore(accept(close) - 60), Write(PROF_ADDR, lag),
                    Read(PROF_DATA_I, launch=accept(close) + offset, label=label),
                    Read(PROF_DATA_Q, label=f"{label} q"), Read(PEAK_LAG), Read(PEAK_MAG), Read(PEAK_POWER))
        if wanted:
            raise RuntimeError(f"sweep: no pass left for read offsets {list(wanted)}")

    meet_reads(first_closes[2:], 2 * taps, [1, 6, 12, 11 + taps, 12 + taps, 40, 2, 11 + taps, 12 + taps], 1)
    cfg.add(Write(WINDOW, window_word(SECOND_FIRST, second_last)), Read(WINDOW),
            Read(LOOP_GAIN, label="gain 0"))
    meet_reads(second_closes, SECOND_FIRST, [-1, 0, -2, 1], 2)
    cfg.add(Read(LOOP_GAIN, label="gain 1"), Read(GUARD_STATUS, label="floor 1"))

    # STOP AFTER THE CLOSING SAMPLE, THEN RESULTS
    cfg.add(Write(CORR_CTRL, 0, launch=accept(second_closes[-1]) + 30),
            Poll(CORR_STATUS, lambda value: value >> 24 == 2, label="second done"),
            Read(PEAK_LAG, label="peak lag"), Read(PEAK_MAG, label="peak mag"),
            Read(PEAK_POWER, label="peak power"), Read(LOOP_GAIN, label="gain 2"),
            Read(GUARD_STATUS, label="floor 2"), Read(CORR_STATUS), Read(GLOBAL_STATUS))
    lags = sorted({0, 1, 2, 23, 100, ECHO_LAG - 1, ECHO_LAG, ECHO_LAG + 1, 500, 766, 767}
                  | {SECOND_FIRST, SECOND_FIRST + taps, second_last})
    for lag in lags:
        cfg.add(Write(PROF_ADDR, lag), Read(PROF_DATA_I, label=f"i {lag}"), Read(PROF_DATA_Q, label=f"q {lag}"))

    # BREAKPOINT TABLES BETWEEN ONE-PASS SWEEPS
    # Each new table is written after a sweep completes. The floor must hold
    # until the next sweep's floor update, which reads the whole table.
    tables = []
    table_rng = random.Random(6003)
    cfg.add(Write(WINDOW, window_word(ECHO_LAG - 13, ECHO_LAG - 14 + taps)), Write(CORR_CTRL, 1))
    # The systematic tables give entry e the value 2^b and one other entry
    # 2^b - 1, so the floor depends on bit b of entry e alone in the search for
    # the largest value. The random ones mix eligible and ineligible entries.
    table_plan = []
    for entry in range(8):
        for bit in range(1, 6):
            table = [(0xFFFF, table_rng.randint(0, 63)) for _ in range(8)]
            table[entry] = (0, 1 << bit)
            table[(entry + 1 + bit) % 8] = (table_rng.randint(0, 100), (1 << bit) - 1)
            table_plan.append(table)
    # With one entry at 63 and the other seven at 62, all eligible, every
    # compare of a lower value against the largest one decides the floor.
    for entry in range(8):
        table_plan.append([(0, 63 if other == entry else 62) for other in range(8)])
    for _ in range(TABLES - len(table_plan)):
        table_plan.append([(table_rng.choice((0, table_rng.randint(20, 150), table_rng.randint(150, 260))),
                            table_rng.randint(0, 63)) for _ in range(8)])
    for index, table in enumerate(table_plan):
        tables.append(table)
        cfg.add(Poll(CORR_STATUS, lambda value, count=3 + index: value >> 24 == count & 0xFF),
                Read(LOOP_GAIN, label=f"table gain {index}"), Read(GUARD_STATUS, label=f"table floor {index}"),
                *[Write(BP_BASE + entry, bp_word(*pair)) for entry, pair in enumerate(table)],
                Read(GUARD_STATUS, label=f"table held {index}"))
    cfg.add(Poll(CORR_STATUS, lambda value: value >> 24 == (3 + TABLES) & 0xFF),
            Read(LOOP_GAIN, label=f"table gain {TABLES}"), Read(GUARD_STATUS, label=f"table floor {TABLES}"),
            Write(CORR_CTRL, 0))

    scenario.watch(CORR_STATUS)
    scenario.run(limit=60000)

    # MODEL ANSWERS AGAINST A DIRECT CORRELATION
    sweep_starts = starts(scenario.watches[CORR_STATUS])
    scenario.expect(sweep_starts[:2] == [accept(768) + 1, accept(second_start) + 1],
              f"sweep starts {sweep_starts[:2]}, schedule {accept(768) + 1} {accept(second_start) + 1}")
    samples = accepted_samples(scenario)
    first, _, gain1 = expected_sweep(samples, sweep_starts[0], taps, PASS_SAMPLES, 0, 767, 8, 8)
    second, peak, gain2 = expected_sweep(samples, sweep_starts[1], taps, PASS_SAMPLES, SECOND_FIRST, second_last, 8, 8)
    scenario.expect(cfg.value("gain 0") == 0, "loop gain before the first sweep ends")
    scenario.expect(cfg.value("gain 1") == gain1, f"first loop gain {cfg.value('gain 1')}, direct {gain1}")
    scenario.expect(cfg.value("gain 2") == gain2, f"second loop gain {cfg.value('gain 2')}, direct {gain2}")
    scenario.expect((cfg.value("peak lag"), cfg.value("peak mag"), cfg.value("peak power")) == peak,
              f"peak {cfg.value('peak lag')} {cfg.value('peak mag')} {cfg.value('peak power')}, direct {peak}")
    floors = (cfg.value("floor 1") >> 8 & 63, cfg.value("floor 2") >> 8 & 63)
    scenario.expect(floors == (floor_of(gain1, BREAKPOINTS), floor_of(gain2, BREAKPOINTS)) and floors[0] != floors[1],
              f"floors {floors}")
    second_read = next(read["core_cycle"] for read in cfg.reads if read["label"] == "floor 2")
    scenario.expect(scenario.core_outputs[second_read] == floors[1], "dfe_atten does not sit on the second floor")
    for index, table in enumerate(tables):
        floor = cfg.value(f"table floor {index}") >> 8 & 63
        scenario.expect(cfg.value(f"table held {index}") >> 8 & 63 == floor, f"table {index}: floor moved early")
        gain = cfg.value(f"table gain {index + 1}")
        scenario.expect(cfg.value(f"table floor {index + 1}") >> 8 & 63 == floor_of(gain, table),
                        f"table {index}: floor {cfg.value(f'table floor {index + 1}') >> 8 & 63}, gain {gain}")

    final = dict(first)
    final.update(second)
    for lag in lags:
        got = (cfg.value(f"i {lag}"), cfg.value(f"q {lag}"))
        want = tuple(value & 0xFFFFFFFF for value in final[lag])
        scenario.expect(got == want, f"lag {lag}: model {got}, direct {want}")
    for lag, offset, label, sweep in meets:
        old = first[lag][0] & 0xFFFFFFFF
        new = (first if sweep == 1 else second)[lag][0] & 0xFFFFFFFF
        got = cfg.value(label)
        want = old if offset <= 0 else new
        scenario.expect(got == want, f"{label} (offset {offset}): model 0x{got:X}, old 0x{old:X}, new 0x{new:X}")

    print(f"sweep: gains {gain1} {gain2}, floors {floors}, peak {peak}")
    scenario.write(args.out)
    print(f"sweep: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
