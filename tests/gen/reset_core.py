import math
import random

from lqm_vectors import *

GUARD_TABLE = [1800 * (index + 1) for index in range(16)]
BREAKPOINTS = [(30, 9), (70, 18), (120, 27), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 0)]
MID_RESET = 4300
MID_RESET_CYCLES = 30
RESET_CYCLES = 6
OFFSETS = range(-4, 15)


def main():
    args = arguments("Core reset alone: in mid-traffic, and at each edge around a register acknowledge")
    scenario = Scenario("reset_core", args, seed=11001)
    cfg = scenario.cfg
    traffic = scenario.traffic
    rng = scenario.rng
    taps = scenario.taps

    # TRAFFIC
    data_rng = random.Random(11002)
    traffic.dec = DecStream(lambda g: gaussian_pair(data_rng, 5000.0), echo(data_rng, 9, 0.35, 600.0, phase=0.5))
    traffic.dec_start = 8
    traffic.tap = lambda k: gaussian_pair(rng, 2500.0 * (1.0 + 0.8 * math.sin(k / 300.0)))
    traffic.tap_start = 500
    sequence = sss_sequence(77, 2)

    def sss_elements(amplitude):
        return [(clip16(amplitude * d + rng.gauss(0, 500)), clip16(-0.75 * amplitude * d + rng.gauss(0, 500)))
                for d in sequence]

    for start in (1500, 2400, 3300, MID_RESET - 60, 5200, 6100):
        traffic.burst(start, sss_elements(4000))
    scenario.core_reset_at(MID_RESET, MID_RESET_CYCLES)

    # Large tap samples up to the release, and none for a while after it. The
    # port register holds its valid bit at 0 in reset, so none of them may
    # reach the envelope.
    release = MID_RESET + MID_RESET_CYCLES
    traffic.quiet.append((MID_RESET, release + 600))
    for k in range(release - 3, release + 2):
        traffic.event(k, dfe_tap_valid=1, dfe_tap_i=30000, dfe_tap_q=-30000)

    def set_up():
        ops = [Write(GUARD_CTRL, guard_ctrl_word(2, 5, 1, step2=int(args.eco)))]
        ops += [Write(GUARD_TABLE_BASE + index, value) for index, value in enumerate(GUARD_TABLE)]
        ops += [Write(BP_BASE + index, bp_word(gain, value)) for index, (gain, value) in enumerate(BREAKPOINTS)]
        ops += [Write(SSB_CTRL, ssb_ctrl_word(77, 2, 1, 1)), Write(PASS_LEN, 64),
                Write(WINDOW, window_word(0, taps - 1)), Write(CORR_CTRL, 1), Write(SCRATCH, 0x600DF00D)]
        return ops

    state = [GLOBAL_STATUS, IN_STATUS, IN_STROBES, REF_STATUS, CORR_CTRL, PASS_LEN, WINDOW, CORR_STATUS,
             CORR_REPEATS, PEAK_LAG, PEAK_MAG, PEAK_POWER, LOOP_GAIN, GUARD_CTRL, GUARD_STATUS, GUARD_ENV,
             GUARD_TABLE_BASE, GUARD_TABLE_BASE + 15, BP_BASE, SSB_CTRL, SSB_COUNT, SSB_RSRP, SCRATCH]

    # MID-TRAFFIC RESET
    # The read of SCRATCH is raised during the reset, so the core launches it
    # at its first running edge and returns the reset value.
    cfg.add(*set_up())
    cfg.add(WaitCore(MID_RESET - 150), *[Read(addr, label=f"before {addr:02X}") for addr in
                                         (CORR_STATUS, GUARD_STATUS, SSB_COUNT, REF_STATUS, LOOP_GAIN)])
    cfg.add(WaitCore(MID_RESET + 5), Read(SCRATCH, label="first after reset"),
            Read(GUARD_ENV, label="envelope after reset"),
            *[Read(addr, label=f"after {addr:02X}") for addr in state], *set_up())

    # RESET AT EACH EDGE AROUND AN ACKNOWLEDGE
    # A read of SCRATCH is launched at rise L and acknowledged by the core at
    # rise L+2. A reset at fall L+d for d up to 2 comes before that
    # acknowledge, so the read is done again after the reset and returns 0.
    # From d = 3 the transfer completes with the value written before.
    outcomes = []

    def around_ack(offset, value):
        def schedule():
            m = scenario.cfg_cycle + 2
            edge = launch_edge(m)
            scenario.core_reset_at(edge + offset, RESET_CYCLES)
            cfg.insert_front(Read(SCRATCH, label=f"around {offset}", launch=edge), Wait(4),
                             Read(REF_STATUS), Write(SCRATCH, value ^ 0xFFFFFFFF), Read(SCRATCH))
            outcomes.append((offset, value, edge))
        return [Write(SCRATCH, value), Call(schedule)]

    cfg.add(WaitCore(7000))
    for offset in OFFSETS:
        cfg.add(around_ack(offset, 0x5C000000 | (offset & 0xFF) << 8 | rng.randint(1, 255)))
    cfg.add(Wait(10), *[Read(addr) for addr in state])

    # RESET IN THE MIDDLE OF A BURST
    # A full burst after each reset must give results of its own alone.
    def burst_then_reset(index):
        def schedule():
            start = scenario.core_cycle + 40
            reset = start + 50 + 9 * index
            traffic.burst(start, sss_elements(4000 + 1000 * index))
            scenario.core_reset_at(reset, 4)
            traffic.burst(start + 300, sss_elements(2500))
            cfg.insert_front(WaitCore(reset + 6), Write(SSB_CTRL, ssb_ctrl_word(77, 2, 1, 1)),
                             WaitCore(start + 300 + 126 + 50),
                             *[Read(addr, label=f"burst {index} {addr:02X}") for addr in
                               (SSB_CORR_I, SSB_CORR_Q, SSB_ENERGY, SSB_COUNT, SSB_RSRP, SSB_NOISE)])
        return [Write(SSB_CTRL, ssb_ctrl_word(77, 2, 1, 1)), Call(schedule)]

    for index in range(3):
        cfg.add(burst_then_reset(index))

    scenario.watch(GUARD_STATUS)
    scenario.watch(CORR_STATUS)
    scenario.watch(SSB_CTRL)
    scenario.run(limit=20000)

    # MODEL ANSWERS
    scenario.expect(cfg.value("first after reset") == 0, "the first read after the reset")
    scenario.expect(cfg.value("envelope after reset") == 0, "a tap sample from the reset reached the envelope")
    scenario.expect(cfg.value(f"before {CORR_STATUS:02X}") & 1 and cfg.value(f"before {GUARD_STATUS:02X}") & 63 != 63,
              "no sweep or guard activity before the mid reset")
    scenario.expect(history_before(scenario.watches[SSB_CTRL], MID_RESET) >> 16 & 1, "SSB off before the mid reset")
    scenario.expect(cfg.value(f"after {REF_STATUS:02X}") < 768, "fill not cleared")
    kept = []
    for offset, value, edge in outcomes:
        got = cfg.value(f"around {offset}")
        scenario.expect(got in (value, 0), f"offset {offset}: read 0x{got:08X}")
        kept.append(offset if got == value else None)
    completed = [offset for offset in kept if offset is not None]
    scenario.expect(completed == list(range(3, OFFSETS[-1] + 1)), f"reads that kept their data at offsets {completed}")

    print(f"reset_core: reads completed with their data from offset {completed[0]}")
    scenario.write(args.out)
    print(f"reset_core: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
