import random

from lqm_vectors import *

# (fwd_shift, don_shift) for the one-pass sweeps; 9 to 15 act as 8
SHIFTS = [(0, 0), (1, 2), (2, 1), (3, 4), (4, 3), (5, 6), (6, 5), (7, 8), (8, 7), (9, 12), (15, 10), (8, 8)]
READ_LAGS = (0, 7)

# Strobe falls with the gaps under test: 1, 2 and 3 cycles are dropped, 4 is taken,
# and a dropped strobe does not restart the spacing count.
OVERRUN_FALLS = [300, 301, 306, 308, 313, 316, 317, 330, 331, 332, 333, 334, 340, 344, 348, 360, 362, 364]
OVERRUN_TAKEN = 11
FULL_SCALE_SAMPLES = 640
PEAK_WAIT = 100   # cfg cycles from pass 0 seen decided to past its running peak update at E+80


def log_uniform(rng):
    value = rng.randint(-32768, 32767) >> rng.randint(0, 15)
    return value


def main():
    args = arguments("Ingress: strobe spacing and overruns, scaling shifts, rounding and saturation")
    scenario = Scenario("ingress", args, seed=5001)
    cfg = scenario.cfg
    traffic = scenario.traffic
    rng = scenario.rng
    taps = scenario.taps

    # OVERRUNS
    for k in OVERRUN_FALLS:
        traffic.event(k, dfe_dec_valid=1, dfe_fwd_i=log_uniform(rng), dfe_fwd_q=log_uniform(rng),
                      dfe_don_i=log_uniform(rng), dfe_don_q=log_uniform(rng))
    for k in range(370, 420):
        traffic.event(k, dfe_fwd_i=log_uniform(rng), dfe_don_q=log_uniform(rng))

    # STREAM WITH EXTRA STROBES
    # Every tenth strobe or so is followed 1 to 3 cycles later by one that must
    # be dropped, with data of its own.
    data_rng = random.Random(5002)
    full_scale = {"on": False, "relation": 0}

    # FULL-SCALE PASSES
    # In the last sweep every sample is at full scale and the donor follows the
    # reference at one lag a pass (gain +1, -1 and +j), so that the stored sums
    # reach bit 21 with either sign.
    relations = [(3, 1), (taps + 5, -1), (2 * taps + 7, 1j)]

    def fwd(g):
        if full_scale["on"]:
            return data_rng.choice((32767, -32768)), data_rng.choice((32767, -32768))
        return log_uniform(data_rng), log_uniform(data_rng)

    def don(g, history):
        if not full_scale["on"]:
            return log_uniform(data_rng), log_uniform(data_rng)
        lag, rotation = relations[full_scale["relation"]]
        value = rotation * complex(*history[g - lag])
        return clip16(value.real), clip16(value.imag)

    traffic.dec = DecStream(fwd, don)
    traffic.dec_start = 700
    extras = []

    def core(k, values):
        if full_scale["on"]:
            status = scenario.model_reg(CORR_STATUS)
            full_scale["relation"] = min(2, status >> 8 & 0xFF) if status & 1 else 0
            traffic(k, values)
            return
        traffic(k, values)
        if values["dfe_dec_valid"] and k > 700 and rng.random() < 0.1:
            extra = k + rng.randint(1, 3)
            extras.append(extra)
            traffic.event(extra, dfe_dec_valid=1, dfe_fwd_i=log_uniform(rng), dfe_fwd_q=log_uniform(rng),
                          dfe_don_i=log_uniform(rng), dfe_don_q=log_uniform(rng))
        elif k > 700 and not values["dfe_dec_valid"] and rng.random() < 0.3:
            values.update(dfe_fwd_i=log_uniform(rng), dfe_don_i=log_uniform(rng))

    scenario.core_fn = core

    # SET-UP AND OVERRUN READS
    fwd_shift, don_shift = SHIFTS[0]
    cfg.add(Write(IN_CTRL, fwd_shift | don_shift << 8), Write(PASS_LEN, 64),
            Write(WINDOW, window_word(0, taps - 1)), Write(CMIN, 0), Read(IN_STROBES, label="strobes 0"),
            Read(IN_STATUS, label="overrun 0"), WaitCore(450), Read(IN_STROBES, label="strobes 1"),
            Read(IN_STATUS, label="overrun 1"), Read(GLOBAL_STATUS), Write(IN_STATUS, 1),
            Read(IN_STATUS, label="overrun 2"), Write(CORR_CTRL, 1))

    # ONE SWEEP A SETTING
    # The shift is latched at a sweep start. Sweeps follow each other, so a
    # setting written after sweep j completes is used by sweep j+2.
    state = {"count": 0, "next": 1}

    def after_sweep(value):
        count = value >> 24 & 0xFF
        if count == state["count"]:
            return
        state["count"] = count
        ops = []
        if state["next"] < len(SHIFTS):
            fwd, don = SHIFTS[state["next"]]
            ops.append(Write(IN_CTRL, fwd | don << 8))
            state["next"] += 1
        for lag in READ_LAGS:
            ops += [Write(PROF_ADDR, lag), Read(PROF_DATA_I, label=f"sweep {count} i {lag}"),
                    Read(PROF_DATA_Q, label=f"sweep {count} q {lag}")]
        ops += [Read(PEAK_MAG), Read(IN_STROBES)]
        cfg.insert_front(*ops)

    cfg.add(Poll(CORR_STATUS, lambda value: (after_sweep(value), value >> 24 & 0xFF >= len(SHIFTS) + 1)[1],
                 label="sweeps"),
            Write(CORR_CTRL, 0), Read(IN_STATUS, label="overrun end"), Read(IN_STROBES), Read(REF_STATUS),
            Read(PEAK_LAG, label="held lag"), Read(PEAK_MAG, label="held mag"))

    def start_full_scale():
        full_scale["on"] = True
        full_scale["count"] = scenario.model_reg(CORR_STATUS) >> 24
        full_scale["from"] = scenario.core_cycle

    # The peak registers keep the last one-pass sweep while the running peak
    # takes pass 0. The enable is cleared once the last pass has closed, since
    # a stop before that would discard it.
    big_lags = [lag for lag, _ in relations] + [0, 2 * taps]
    cfg.add(Call(start_full_scale), Write(IN_CTRL, 0x808), Write(PASS_LEN, FULL_SCALE_SAMPLES),
            Write(WINDOW, window_word(0, 3 * taps - 1)), Write(CMIN, 16), Wait(30), Write(CORR_CTRL, 1),
            Poll(CORR_STATUS, lambda value: value >> 8 & 0xFF == 1), Wait(PEAK_WAIT),
            Read(PEAK_LAG, label="first lag"), Read(PEAK_MAG, label="first mag"),
            Poll(CORR_STATUS, lambda value: value >> 8 & 0xFF == 3 and not value & 1, label="full scale"),
            Write(CORR_CTRL, 0),
            Poll(CORR_STATUS, lambda value: value >> 24 == full_scale["count"] + 1), Read(PEAK_LAG, label="big lag"), Read(PEAK_MAG, label="big mag"),
            Read(PEAK_POWER, label="big power"), Read(LOOP_GAIN, label="big gain"))
    for lag in big_lags:
        cfg.add(Write(PROF_ADDR, lag), Read(PROF_DATA_I, label=f"big i {lag}"), Read(PROF_DATA_Q, label=f"big q {lag}"))

    scenario.watch(CORR_STATUS)
    scenario.watch(IN_CTRL)
    scenario.run(limit=40000)

    # MODEL ANSWERS
    scenario.expect(cfg.value("strobes 1") == OVERRUN_TAKEN, f"accepted strobes {cfg.value('strobes 1')}")
    scenario.expect(cfg.value("overrun 1") == 1 and cfg.value("overrun 2") == 0, "overrun bit")
    scenario.expect(cfg.value("overrun end") == 1, "no overrun from the extra strobes")

    # Profile words against a direct correlation of the accepted samples
    samples = accepted_samples(scenario)
    checked = 0
    for count, start in enumerate(starts(scenario.watches[CORR_STATUS]), start=1):
        setting = history_before(scenario.watches[IN_CTRL], start)
        words = expected_pass(samples, start, taps, 64, 0, setting & 0xF, setting >> 8 & 0xF)
        for lag in READ_LAGS:
            try:
                got = (cfg.value(f"sweep {count} i {lag}"), cfg.value(f"sweep {count} q {lag}"))
            except KeyError:
                continue
            want = (words[lag][0] & 0xFFFFFFFF, words[lag][1] & 0xFFFFFFFF)
            scenario.expect(got == want, f"sweep {count} lag {lag} shifts {setting:03X}: model {got}, correlation {want}")
            checked += 1
    scenario.expect(checked >= 2 * len(SHIFTS), f"only {checked} profile words checked")

    start = next(edge for edge in starts(scenario.watches[CORR_STATUS]) if edge > full_scale["from"])
    profile, peak, gain = expected_sweep(samples, start, taps, FULL_SCALE_SAMPLES, 0, 3 * taps - 1, 8, 8)
    _, first, _ = expected_sweep(samples, start, taps, FULL_SCALE_SAMPLES, 0, 3 * taps - 1, 8, 8, passes=1)
    value = cfg.value
    # Pass 0 alone holds the running peak here, with I positive and above 2^20.
    scenario.expect((value("first lag"), value("first mag")) == (value("held lag"), value("held mag")),
                    "the peak registers moved during the full-scale sweep")
    scenario.expect(first[0] == relations[0][0] and profile[first[0]][0] >= 1 << 20, f"peak after pass 0 {first}")
    n0 = next(n for n, (edge, _, _) in enumerate(samples) if edge + 1 == start)
    running = samples[n0 + FULL_SCALE_SAMPLES + taps - 1][0] + 92
    read_at = next(read["core_cycle"] for read in cfg.reads if read["label"] == "first lag")
    scenario.expect(read_at > running and (value("held lag"), value("held mag")) != first[:2],
                    f"the read at core cycle {read_at} does not follow the running peak update at {running}")
    scenario.expect((value("big lag"), value("big mag"), value("big power")) == peak and value("big gain") == gain,
                    f"full-scale peak {peak}, loop gain {gain}")
    for lag in big_lags:
        want = tuple(word & 0xFFFFFFFF for word in profile[lag])
        scenario.expect((value(f"big i {lag}"), value(f"big q {lag}")) == want, f"full-scale lag {lag}")
    largest = [max(abs(word[0]), abs(word[1])) for word in (profile[lag] for lag, _ in relations)]
    scenario.expect(min(largest) >= 1 << 20, f"full-scale sums {largest} stay below 2^20")
    print(f"ingress: {len(extras)} extra strobes, {state['count']} sweeps")
    scenario.write(args.out)
    print(f"ingress: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
