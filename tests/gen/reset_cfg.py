import random

from lqm_vectors import *

PASS_SAMPLES = 64
RESET_CYCLES = 3
OFFSETS = range(1, 11)


def main():
    args = arguments("cfg reset alone: in mid-traffic, as the core takes a request, and during a waiting profile read")
    scenario = Scenario("reset_cfg", args, seed=12001)
    cfg = scenario.cfg
    traffic = scenario.traffic
    rng = scenario.rng
    taps = scenario.taps

    # TRAFFIC
    falls = traffic.strobe_falls(8, 9000)

    def accept(n):
        return falls[n] + 1

    data_rng = random.Random(12002)
    traffic.dec = DecStream(lambda g: gaussian_pair(data_rng, 5000.0), echo(data_rng, 4, 0.3, 800.0))
    traffic.dec_start = 8
    traffic.tap = lambda k: gaussian_pair(rng, 3000.0)
    traffic.tap_start = 300
    sequence = sss_sequence(300, 0)
    for start in range(1000, 12000, 1400):
        traffic.burst(start, [(clip16(2500 * d + rng.gauss(0, 900)), clip16(2500 * d + rng.gauss(0, 900)))
                              for d in sequence])

    cfg.add(Write(GUARD_CTRL, guard_ctrl_word(1, 4, 2, step2=int(args.eco))),
            *[Write(GUARD_TABLE_BASE + index, 2500 * (index + 1)) for index in range(16)],
            Write(SSB_CTRL, ssb_ctrl_word(300, 0, 2, 1)), Write(PASS_LEN, PASS_SAMPLES),
            Write(WINDOW, window_word(0, taps - 1)), Write(CORR_CTRL, 1))

    # MID-TRAFFIC RESET DURING A READ
    # The reset comes two cfg cycles after the read is raised, and a write is
    # raised at the release, so it is the access in the first cycle after it.
    def mid_reset():
        cfg.reset_at(scenario.cfg_cycle + 2, 5)
        cfg.insert_front(Read(GUARD_STATUS), Write(SCRATCH, 0x0DDBA11), Read(SCRATCH, label="after mid reset"),
                         Read(CORR_STATUS), Read(SSB_COUNT), Read(IN_STROBES, label="strobes after mid reset"))

    cfg.add(WaitCore(2500), Write(SCRATCH, 0xFEEDFACE), Read(IN_STROBES, label="strobes before"), Call(mid_reset))

    # RESET IN THE CYCLE THE CORE TAKES A REQUEST
    # Each write of SCRATCH meets a cfg reset a little later. A write that the
    # core has taken still lands but gets no acknowledge, and the next request
    # waits for the old acknowledge to clear.
    outcomes = []

    def write_meets_reset(offset, value):
        def schedule():
            m = scenario.cfg_cycle
            cfg.reset_at(m + offset, RESET_CYCLES)
            outcomes.append((offset, value, launch_edge(m)))
            cfg.insert_front(Write(SCRATCH, value), Wait(RESET_CYCLES + offset + 1),
                             Read(SCRATCH, label=f"meet {offset}"), Write(SCRATCH, 0), Wait(3))
        return Call(schedule)

    for offset in OFFSETS:
        cfg.add(write_meets_reset(offset, 0xC0DE0000 | offset << 8 | rng.randint(0, 255)))

    # A PROFILE READ WAITING FOR A DUMP
    # One-pass sweeps follow each other, and the next starts at the first
    # sample whose accept edge is 109 or more edges after the closing sample
    # m' of the one before. The read is launched a few edges after a pass's
    # closing sample, so it waits for the dump. The cfg reset drops its request, and
    # the write raised at the release must not be acknowledged by the old read.
    closes = []
    sweep_starts = []
    start = 768
    while len(closes) < 60:
        sweep_starts.append(start)
        closes.append(closing_sample(start, PASS_SAMPLES, taps, 0))
        start = closes[-1] + 1
        while accept(start) < accept(closes[-1]) + 109:
            start += 1
    waiting = []

    def waiting_read(index):
        def schedule():
            edge = next(accept(n) + 3 + index for n in closes
                        if accept(n) + 3 + index > scenario.core_cycle + 60 and reachable(accept(n) + 3 + index))
            m = latest_raise_for(edge)
            cfg.reset_at(m + 3 + index % 2, RESET_CYCLES)
            waiting.append((index, edge, cfg_fall_ps(m + 3 + index % 2) // CORE_PERIOD))
            cfg.insert_front(Read(PROF_DATA_I, launch=edge, label=f"waiting {index}"),
                             Write(SCRATCH, 0xABCD0000 | index), Read(SCRATCH, label=f"after waiting {index}"),
                             Read(PROF_DATA_Q))
        return [Write(PROF_ADDR, (index * 7) % taps), Call(schedule), Wait(20)]

    for index in range(4):
        cfg.add(waiting_read(index))
    cfg.add(Read(CORR_STATUS), Read(SCRATCH), Read(GLOBAL_STATUS))

    scenario.watch(CORR_STATUS)
    scenario.run(limit=20000)

    # MODEL ANSWERS
    scenario.expect(cfg.value("after mid reset") == 0x0DDBA11, "write after the mid reset")
    scenario.expect(cfg.value("strobes after mid reset") > cfg.value("strobes before") + 10,
                    "the core did not run through the cfg reset")
    landed = [offset for offset, value, _ in outcomes if cfg.value(f"meet {offset}") == value]
    lost = [offset for offset, value, _ in outcomes if cfg.value(f"meet {offset}") != value]
    scenario.expect(landed and lost, f"writes landed at offsets {landed}, lost at {lost}")
    predicted = [accept(n) + 1 for n in sweep_starts]
    observed = starts(scenario.watches[CORR_STATUS])
    scenario.expect(observed == predicted[:len(observed)], "sweep starts differ from the schedule")
    dump_wait = 13 + taps
    for index, edge, reset_cycle in waiting:
        scenario.expect(edge < reset_cycle < edge - 3 - index + dump_wait,
                        f"reset of waiting read {index} at core cycle {reset_cycle}, launch at {edge}")
        scenario.expect(cfg.value(f"after waiting {index}") == 0xABCD0000 | index,
                        f"write after waiting read {index}")
    print(f"reset_cfg: writes lost at offsets {lost}, landed at {landed}")
    scenario.write(args.out)
    print(f"reset_cfg: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
