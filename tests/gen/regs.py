import random

from lqm_vectors import *

RESET_VALUES = {
    SCRATCH: 0, GLOBAL_STATUS: 0, IN_CTRL: 0x808, IN_STATUS: 0, IN_STROBES: 0, REF_STATUS: 0,
    CORR_CTRL: 0, PASS_LEN: 2048, WINDOW: 0x02FF0000, CORR_STATUS: 0, CORR_REPEATS: 0, PMIN: 1,
    CMIN: 16, PEAK_LAG: 0, PEAK_MAG: 0, PEAK_POWER: 0, LOOP_GAIN: 0, PROF_ADDR: 0, PROF_DATA_Q: 0,
    GUARD_CTRL: 0x162, GUARD_STATUS: 0x3F, GUARD_ENV: 0, SSB_CTRL: 0x2000, SSB_RSRP: 0,
    SSB_NOISE: 0, SSB_SINR: 0, SSB_COUNT: 0, SSB_CORR_I: 0, SSB_CORR_Q: 0, SSB_ENERGY: 0,
}
RESET_VALUES.update({BP_BASE + index: 0x0000FFFF for index in range(8)})
RESET_VALUES.update({GUARD_TABLE_BASE + index: 0 for index in range(16)})

READ_ONLY = [ID, GLOBAL_STATUS, IN_STROBES, REF_STATUS, PEAK_LAG, PEAK_MAG, PEAK_POWER, LOOP_GAIN,
             PROF_DATA_I, PROF_DATA_Q, GUARD_STATUS, GUARD_ENV, SSB_RSRP, SSB_NOISE, SSB_SINR,
             SSB_CORR_I, SSB_CORR_Q, SSB_ENERGY]

# Addresses next to mapped ones, and aliases of mapped ones with one high bit set
UNMAPPED = [0x03, 0x04, 0x07, 0x0B, 0x0F, 0x11, 0x12, 0x17, 0x1D, 0x1F, 0x29, 0x2F, 0x33, 0x37,
            0x58, 0x5F, 0x60, 0x70, 0x7F, 0x80, 0x81, 0x88, 0x98, 0x9B, 0xA0, 0xB0, 0xB8, 0xC1,
            0xD0, 0xD8, 0xFF]

RW_MASKS = {SCRATCH: 0xFFFFFFFF, IN_CTRL: 0x0F0F, CORR_CTRL: 1, WINDOW: 0x03FF03FF, PMIN: 0x07FFFFFF,
            CMIN: 0x00FFFFFF, SSB_CTRL: 0x177FF}


def pass_len_stored(data):
    return min(max(data & 0xFFFF, 64), 2048)


def launch_near(edge, earliest):
    """cfg fall and launch edge nearest to a core edge, raising no earlier than a cfg fall."""
    m = max(earliest, latest_raise_for(edge))
    best = min((abs(launch_edge(c) - edge), c) for c in (m, m + 1) if c >= earliest)
    return best[1], launch_edge(best[1])


def increments(history, field):
    return [edge for (_, before), (edge, after) in zip(history, history[1:]) if field(after) > field(before)]


def main():
    args = arguments("Register map: reset values, read-back, reserved bits, unmapped addresses, W1C and WC")
    scenario = Scenario("regs", args, seed=1101)
    cfg = scenario.cfg
    traffic = scenario.traffic
    rng = scenario.rng
    taps = scenario.taps
    guard_mask = 0x103FF if scenario.eco else 0x3FF
    cfg.idle_noise = True
    expected = {}

    def read(addr, value=None, label=None):
        label = label or f"read {addr:02X} #{len(expected)}"
        expected[label] = value
        return Read(addr, label=label)

    # RESET VALUES
    ops = [read(ID, 0x4C514D00 + scenario.lanes)]
    for addr, value in sorted(RESET_VALUES.items()):
        ops.append(read(addr, value))
    for addr in UNMAPPED:
        ops.append(read(addr, 0))
    cfg.add(ops)

    # READ AND WRITE
    patterns = {
        SCRATCH: [0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, 0x12345678],
        IN_CTRL: [0xFFFFFFFF, 0x00000000, 0x0000F0F0, 0x00000A03, 0x00000C09, 0x00000808],
        CORR_CTRL: [0xFFFFFFFF, 0xFFFFFFFE, 0x00000001, 0x00000000],
        WINDOW: [0xFFFFFFFF, 0x00000000, 0xFC00FC00, 0x015502AA, 0x02AA0155, 0x02FF0000],
        PMIN: [0xFFFFFFFF, 0x00000000, 0x05555555, 0x02AAAAAA, 0x00000001],
        CMIN: [0xFFFFFFFF, 0x00AAAAAA, 0x00555555, 0x00000010],
        SSB_CTRL: [0xFFFFFFFF, 0x00000000, 0x00015555, 0x0000AAAA, 0x00002000],
    }
    for addr, values in patterns.items():
        for value in values:
            cfg.add(Write(addr, value), read(addr, value & RW_MASKS[addr]))

    for value in [0, 63, 64, 65, 1000, 2047, 2048, 2049, 0xFFFF, 0xFFFF0040, 0x00010010, 0xFFFF0400,
                  0x0000F800, 0x00000800]:
        cfg.add(Write(PASS_LEN, value), read(PASS_LEN, pass_len_stored(value)))

    # Only bits 9:0 are written to PROF_ADDR, because the clamp rule does not
    # say whether the higher write-data bits take part.
    for value, stored in [(0x3FF, 767), (0x300, 767), (0x2FF, 767), (0x155, 0x155), (0x2AA, 0x2AA), (0, 0)]:
        cfg.add(Write(PROF_ADDR, value), read(PROF_ADDR, stored))

    for value in [0xFFFFFFFF, 0x00000000, 0x00010295, 0x0001FC6A, 0x00000162]:
        cfg.add(Write(GUARD_CTRL, value), read(GUARD_CTRL, value & guard_mask))

    for index in range(8):
        cfg.add(Write(BP_BASE + index, 0xFFFFFFFF), read(BP_BASE + index, 0x3FFFFF))
    for index in range(8):
        value = (0x1111 * index + 0x0F03) | ((5 * index + 3) << 16) | (0xA5 << 24)
        cfg.add(Write(BP_BASE + index, value), read(BP_BASE + index, value & 0x3FFFFF))
    for index in range(16):
        cfg.add(Write(GUARD_TABLE_BASE + index, 0xFFFFFFFF), read(GUARD_TABLE_BASE + index, 0x3FFFF))
    for index in range(16):
        value = ((index + 1) * 0x1357 + (0x5A << 18)) & 0xFFFFFFFF
        cfg.add(Write(GUARD_TABLE_BASE + index, value), read(GUARD_TABLE_BASE + index, value & 0x3FFFF))

    # READ-ONLY REGISTERS
    for addr in READ_ONLY:
        if addr == PROF_DATA_I:
            cfg.add(Write(addr, 0xFFFFFFFF))
            continue
        label = f"before {addr:02X}"
        cfg.add(Read(addr, label=label), Write(addr, 0xFFFFFFFF), Read(addr, label=f"after {addr:02X}"))

    # UNMAPPED ADDRESSES
    for index, addr in enumerate(UNMAPPED):
        cfg.add(Write(addr, 0xC3C3C3C3 ^ (index * 0x01010101)))
    for addr in UNMAPPED:
        cfg.add(read(addr, 0))
    for addr, value in [(SCRATCH, 0x12345678), (IN_CTRL, 0x808), (WINDOW, 0x02FF0000), (PMIN, 1),
                        (CMIN, 16), (SSB_CTRL, 0x2000), (GUARD_CTRL, 0x162), (PASS_LEN, 2048)]:
        cfg.add(read(addr, value))

    # W1C ON THE OVERRUN BIT
    def random_sample():
        return dict(dfe_fwd_i=rng.randint(-32768, 32767), dfe_fwd_q=rng.randint(-32768, 32767),
                    dfe_don_i=rng.randint(-32768, 32767), dfe_don_q=rng.randint(-32768, 32767))

    def strobe(k):
        traffic.event(k, dfe_dec_valid=1, **random_sample())

    def overrun_pair():
        k = scenario.core_cycle + 8
        strobe(k)
        strobe(k + 2)

    cfg.add(Call(overrun_pair), Wait(4),
            read(IN_STATUS, 1), read(GLOBAL_STATUS, 0x10), read(IN_STROBES, 1),
            Write(IN_STATUS, 0), read(IN_STATUS, 1),
            Write(IN_STATUS, 0xFFFFFFFE), read(IN_STATUS, 1),
            Write(IN_STATUS, 1), read(IN_STATUS, 0), read(GLOBAL_STATUS, 0))

    # The clear lands at edge L+1 and the pair's second strobe sets the bit at
    # its own port edge plus one, so offset 0 puts both on one edge.
    collisions = []

    def w1c_against_overrun(offset):
        def schedule():
            m = scenario.cfg_cycle + 3
            edge = launch_edge(m)
            strobe(edge + offset - 2)
            strobe(edge + offset)
            collisions.append(("w1c", offset, None))
            cfg.insert_front(Write(IN_STATUS, 1, launch=edge),
                             read(IN_STATUS, 1 if offset >= 0 else 0, label=f"w1c {offset}"), Wait(6))
        return Call(schedule)

    for offset in (-3, -2, -1, 0, 1, 2, 3):
        cfg.add(w1c_against_overrun(offset))
    cfg.add(Write(IN_STATUS, 1), read(IN_STROBES, 8))

    # WC ON SSB_COUNT AGAINST A CUT
    def first_re(k):
        traffic.event(k, dfe_sss_valid=1, dfe_sss_first=1, dfe_sss_i=rng.randint(-32768, 32767),
                      dfe_sss_q=rng.randint(-32768, 32767))

    def wc_against_cut(offset):
        def schedule():
            m = scenario.cfg_cycle + 3
            edge = launch_edge(m)
            first_re(edge + offset)
            cfg.insert_front(Write(SSB_COUNT, 0x5A5A5A5A, launch=edge),
                             read(SSB_COUNT, 0x100 if offset >= 1 else 0, label=f"wc cut {offset}"), Wait(6))
        return Call(schedule)

    cfg.add(Write(SSB_CTRL, ssb_ctrl_word(17, 1, 2, 1)), Call(lambda: first_re(scenario.core_cycle + 4)), Wait(4))
    for offset in (-2, -1, 0, 1, 2):
        cfg.add(wc_against_cut(offset))
    cfg.add(read(SSB_COUNT, 0x100), Write(SSB_CTRL, 0x2000), read(SSB_COUNT, 0x100))

    # SWEEPS FOR THE CORRELATOR COUNTERS
    # PMIN at its maximum fails every pass, so each one-pass sweep makes two
    # repeats and then a skip. The edges come from the strobe schedule, and the
    # WC writes are launched near them at offsets -1, 0 and +1.
    rng_data = random.Random(17)
    traffic.dec = DecStream(lambda g: gaussian_pair(rng_data, 3000), echo(rng_data, 7, 0.5, 200.0))
    plan = {}

    def start_stream():
        start = scenario.core_cycle + 3
        traffic.dec_start = start
        plan["base"] = scenario.model_reg(IN_STROBES)
        plan["falls"] = traffic.strobe_falls(start, 4000)

    def rise_of_accept(n):
        return plan["falls"][n - plan["base"]] + 1

    def invalid_sweep_events(first_sample):
        ends = [last_sample(first_sample, 64, attempt) for attempt in range(3)]
        decisions = [rise_of_accept(end) + 8 for end in ends]
        following = ends[2] + 1
        while rise_of_accept(following) < decisions[2]:
            following += 1
        return decisions, following

    cfg.add(Write(PASS_LEN, 64), Write(WINDOW, window_word(0, taps - 1)), Write(PMIN, 0x7FFFFFF),
            Write(CORR_CTRL, 1), Call(start_stream))

    def counter_collisions():
        ops = []
        first_sample = 768
        earliest = scenario.cfg_cycle + 2
        wanted = [(CORR_REPEATS, offset) for offset in (-1, 0, 1)] + [(CORR_STATUS, offset) for offset in (-1, 0, 1)]
        sweep = 0
        while wanted and sweep < 16:
            addr, offset = wanted[0]
            decisions, next_sample = invalid_sweep_events(first_sample)
            event = decisions[0] if addr == CORR_REPEATS else decisions[2]
            m, edge = launch_near(event - 1 + offset, earliest)
            achieved = edge + 1 - event
            if achieved == offset or offset != 0:
                wanted.pop(0)
            collisions.append(("repeats" if addr == CORR_REPEATS else "skips", achieved, event))
            ops += [Write(addr, 0xFFFFFFFF, launch=edge, label=f"wc {addr:02X} {achieved}"),
                    Read(CORR_REPEATS, label=f"repeats after {sweep}"),
                    Read(CORR_STATUS, label=f"status after {sweep}")]
            plan.setdefault("events", []).append((sweep, decisions))
            earliest = latest_raise_for(decisions[2] + 20)
            ops.append(WaitCore(decisions[2] + 20))
            first_sample = next_sample
            sweep += 1
        ops += [Write(PMIN, 1), Poll(CORR_STATUS, lambda value: value >> 24 >= 1, label="valid sweep"),
                Write(CORR_CTRL, 0), Read(CORR_REPEATS, label="repeats end"),
                Read(CORR_STATUS, label="status end"), read(GLOBAL_STATUS, None)]
        cfg.insert_front(*ops)

    cfg.add(Poll(REF_STATUS, lambda value: value >> 16 & 1, label="full"), Call(counter_collisions))

    scenario.watch(CORR_REPEATS)
    scenario.watch(CORR_STATUS)
    scenario.run(limit=60000)

    # MODEL ANSWERS AGAINST THE INTERFACE NOTES
    for label, value in expected.items():
        if value is not None:
            got = cfg.value(label)
            scenario.expect(got == value, f"{label}: model gives 0x{got:08X}, the register map gives 0x{value:08X}")
    for addr in READ_ONLY:
        if addr in (PROF_DATA_I, GUARD_STATUS, GUARD_ENV, GLOBAL_STATUS):
            continue
        scenario.expect(cfg.value(f"before {addr:02X}") == cfg.value(f"after {addr:02X}"),
                  f"write to read-only 0x{addr:02X} changed it")

    # Every predicted decision edge must match the model, else the offsets mean nothing.
    repeat_edges = increments(scenario.watches[CORR_REPEATS], lambda value: value & 0xFFFF)
    skip_edges = increments(scenario.watches[CORR_STATUS], lambda value: value >> 16 & 0xFF)
    collided = {event for kind, offset, event in collisions if offset == 0}
    for sweep, decisions in plan["events"]:
        for edge, seen in ((decisions[0], repeat_edges), (decisions[1], repeat_edges), (decisions[2], skip_edges)):
            if edge not in collided:
                scenario.expect(edge in seen, f"sweep {sweep}: predicted counter edge {edge} not seen in the model")
    for read_op in cfg.reads:
        if read_op["label"] and read_op["label"].startswith(("w1c", "wc", "repeats after", "status after")):
            scenario.note(f"{read_op['label']}: 0x{read_op['value']:08X}")
    achieved = sorted({(kind, offset) for kind, offset, _ in collisions})
    scenario.note(f"collision offsets: {achieved}")
    for kind in ("repeats", "skips"):
        scenario.expect((kind, 0) in achieved, f"no same-edge collision placed for {kind}")

    for text in scenario.notes:
        print(text)
    scenario.write(args.out)
    print(f"regs: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
