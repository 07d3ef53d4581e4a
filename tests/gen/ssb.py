import cmath
import math

from lqm_vectors import *
from ssb_noise import SsbNoiseSets

RESULTS = (SSB_RSRP, SSB_NOISE, SSB_SINR, SSB_COUNT, SSB_CORR_I, SSB_CORR_Q, SSB_ENERGY)


def sss_burst(rng, nid1, nid2, amplitude, noise, phase=None):
    sequence = sss_sequence(nid1, nid2)
    rotation = cmath.exp(1j * (rng.uniform(0, 2 * math.pi) if phase is None else phase))
    elements = []
    for n in range(127):
        value = amplitude * sequence[n] * rotation
        if noise:
            value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        elements.append((clip16(value.real), clip16(value.imag)))
    return elements


def burst_result(elements, nid1, nid2):
    sequence = sss_sequence(nid1, nid2)
    corr_i = sum(d * i for d, (i, q) in zip(sequence, elements))
    corr_q = sum(d * q for d, (i, q) in zip(sequence, elements))
    energy = sum(i * i + q * q for i, q in elements)
    rsrp = (corr_i >> 7) ** 2 + (corr_q >> 7) ** 2
    noise = max((energy >> 7) - rsrp - (rsrp >> 7), 0)
    return corr_i, corr_q, energy, rsrp, noise


def main():
    args = arguments("SSB measurement: cell IDs, IIR settings, counters, the cut, drop and stop cases, and the noise "
                     "and SINR at 18, 21 and 26 dB")
    scenario = Scenario("ssb", args, seed=4001)
    cfg = scenario.cfg
    traffic = scenario.traffic
    rng = scenario.rng
    checks = []

    def idle_data(k, count):
        """Data on the SSS pins with the valid bit low."""
        for offset in range(count):
            traffic.event(k + offset, dfe_sss_i=rng.randint(-32768, 32767), dfe_sss_q=rng.randint(-32768, 32767))

    def results(label):
        return [Read(addr, label=f"{label} {addr:02X}") for addr in RESULTS]

    def good(label, elements, nid, alpha, first_after_enable=False):
        checks.append((label, elements, nid, alpha, first_after_enable))

    # REs WITHOUT A BURST, THEN BURSTS AFTER THE FIRST ENABLE
    idle_data(150, 40)
    for offset in range(10):
        traffic.event(200 + 3 * offset, dfe_sss_valid=1, dfe_sss_i=1000 * offset, dfe_sss_q=-700 * offset)
    cfg.add(Write(SSB_CTRL, ssb_ctrl_word(0, 0, 2, 1)), Read(SSB_CTRL))

    elements = sss_burst(rng, 0, 0, 5000, 800)
    t = traffic.burst(300, elements)
    idle_data(t + 1, 30)
    good("b1", elements, (0, 0), 2, True)
    cfg.add(WaitCore(t + 50), *results("b1"), Write(SSB_CTRL, ssb_ctrl_word(335, 2, 0, 1)))

    elements = sss_burst(rng, 335, 2, 7000, 1500)
    t = traffic.burst(900, elements)
    good("b2", elements, (335, 2), 0)
    cfg.add(Read(GLOBAL_STATUS, launch=t + 20, label="busy"), WaitCore(t + 50), *results("b2"),
            Write(SSB_CTRL, ssb_ctrl_word(111, 2, 7, 1)))

    # REs every other cycle, with data on the idle cycles
    elements = sss_burst(rng, 111, 2, 3000, 500)
    idle_data(1500, 260)
    t = traffic.burst(1500, elements, spacing=2)
    good("b3", elements, (111, 2), 7)
    cfg.add(WaitCore(t + 50), *results("b3"), Write(SSB_CTRL, ssb_ctrl_word(112, 1, 1, 1)))

    # A 100-RE burst, then a full one
    elements = sss_burst(rng, 112, 1, 4000, 400)
    traffic.burst(2200, elements[:100])
    elements = sss_burst(rng, 112, 1, 6000, 2000)
    t = traffic.burst(2303, elements)
    good("b5", elements, (112, 1), 1)
    cfg.add(WaitCore(t + 50), *results("b5"), Write(SSB_CTRL, ssb_ctrl_word(223, 0, 3, 1)))

    # A first RE in mid-burst
    elements = sss_burst(rng, 223, 0, 4000, 400)
    traffic.burst(2900, elements[:60])
    elements = sss_burst(rng, 223, 0, 2500, 3000)
    t = traffic.burst(2960, elements)
    good("b7", elements, (223, 0), 3)
    cfg.add(WaitCore(t + 50), *results("b7"), Write(SSB_CTRL, ssb_ctrl_word(224, 1, 4, 1)))

    # Bursts at t+1 and t+47 are dropped, one at t+48 is taken
    elements = sss_burst(rng, 224, 1, 8000, 1000)
    t = traffic.burst(3500, elements)
    good("b8", elements, (224, 1), 4)
    traffic.burst(t + 1, sss_burst(rng, 224, 1, 8000, 1000))
    elements = sss_burst(rng, 224, 1, 1000, 6000)
    t = traffic.burst(t + 1 + 127 + 5, elements)
    good("b10", elements, (224, 1), 4)
    traffic.burst(t + 47, sss_burst(rng, 224, 1, 9000, 100))
    elements = sss_burst(rng, 224, 1, 12000, 1000)
    t = traffic.burst(t + 47 + 127 + 3, elements)
    good("b12", elements, (224, 1), 4)
    elements = sss_burst(rng, 224, 1, 200, 200)
    t = traffic.burst(t + 48, elements)
    good("b13", elements, (224, 1), 4)
    cfg.add(WaitCore(t + 50), *results("b13"))

    # Enable cleared in mid-burst, then a burst that loads the averages again
    k = t + 300
    traffic.burst(k, sss_burst(rng, 224, 1, 5000, 500))
    cfg.add(Write(SSB_CTRL, ssb_ctrl_word(224, 1, 4, 0), launch=k + 50), Read(SSB_COUNT, label="stopped"),
            Write(SSB_CTRL, ssb_ctrl_word(150, 1, 3, 1)))
    elements = sss_burst(rng, 150, 1, 3000, 700)
    t = traffic.burst(k + 400, elements)
    good("b15", elements, (150, 1), 3, True)
    cfg.add(WaitCore(t + 50), *results("b15"), Write(SSB_CTRL, ssb_ctrl_word(150, 1, 3, 0)),
            Write(SSB_CTRL, ssb_ctrl_word(150, 1, 5, 1)))

    # All-zero burst after a re-enable: noise average 0
    elements = [(0, 0)] * 127
    t = traffic.burst(t + 400, elements)
    good("b16", elements, (150, 1), 5, True)
    cfg.add(WaitCore(t + 50), *results("b16"), Write(SSB_CTRL, ssb_ctrl_word(1, 0, 6, 1)))

    # Full-scale REs
    elements = [(-32768, -32768)] * 127
    t = traffic.burst(t + 300, elements)
    good("b17", elements, (1, 0), 6)
    elements = [(32767, -32768) if n % 3 else (-32768, 32767) for n in range(127)]
    t = traffic.burst(t + 60, elements)
    good("b18", elements, (1, 0), 6)
    cfg.add(WaitCore(t + 50), *results("b18"), Write(SSB_CTRL, ssb_ctrl_word(0, 2, 2, 1)))

    # nid changed in mid-burst applies from the next first RE
    elements = sss_burst(rng, 0, 2, 6000, 900)
    k = t + 300
    t = traffic.burst(k, elements)
    good("b19", elements, (0, 2), 2)
    cfg.add(Write(SSB_CTRL, ssb_ctrl_word(300, 1, 2, 1), launch=k + 40), WaitCore(t + 50), *results("b19"))
    elements = sss_burst(rng, 300, 1, 6000, 900)
    t = traffic.burst(t + 250, elements)
    good("b20", elements, (300, 1), 2)
    cfg.add(WaitCore(t + 50), *results("b20"))

    # WC on SSB_COUNT at the edge where a good burst counts
    elements = sss_burst(rng, 300, 1, 2000, 900)
    start = t + 250
    while not reachable(start + 126 + 47):
        start += 1
    t = traffic.burst(start, elements)
    good("b21", elements, (300, 1), 2)
    cfg.add(Write(SSB_COUNT, 0, launch=t + 47), Read(SSB_COUNT, label="count after clear"), *results("b21"))
    elements = sss_burst(rng, 300, 1, 2000, 900)
    t = traffic.burst(t + 250, elements)
    good("b22", elements, (300, 1), 2)
    cfg.add(WaitCore(t + 50), *results("b22"), Read(GLOBAL_STATUS),
            Write(SSB_CTRL, ssb_ctrl_word(5, 1, 0, 1)))

    # SINR AT THE SATURATION BOUNDARY
    # I = -64 d(n) gives rsrp 4096 with no noise, because the arithmetic shift
    # of a negative sum rounds away from zero. Q on pairs of REs of opposite
    # d adds energy only. Above En >> 7 = 4128 (rsrp and its 32 correction)
    # that sets the noise to 0, 15, 16 or 17, so that rsrp * 256 / noise lands
    # just above, on and just below 65536.
    sequence = sss_sequence(5, 1)
    plus = [n for n in range(127) if sequence[n] > 0]
    minus = [n for n in range(127) if sequence[n] < 0]
    boundary = {"b23": 0, "b24": 15, "b25": 16, "b26": 17}
    for label, extra in (("b23", []), ("b24", [(50, 2), (8, 1)]), ("b25", [(32, 5)]), ("b26", [(72, 1)])):
        elements = [(-64 * d, 0) for d in sequence]
        pairs = 0
        for value, count in extra:
            for _ in range(count):
                elements[plus[pairs]] = (elements[plus[pairs]][0], value)
                elements[minus[pairs]] = (elements[minus[pairs]][0], value)
                pairs += 1
        t = traffic.burst(t + 250, elements)
        good(label, elements, (5, 1), 0)
        cfg.add(WaitCore(t + 50), *results(label))
        scenario.expect(burst_result(elements, 5, 1)[3:] == (4096, boundary[label]), f"{label}: boundary burst")

    # NOISE AND SINR AGAINST THE BURSTS' OWN
    noise_sets = SsbNoiseSets(scenario, t + 400)

    scenario.run(limit=60000)

    # MODEL ANSWERS AGAINST THE FORMULAS
    rsrp_avg = noise_avg = 0
    for label, elements, (nid1, nid2), alpha, load in checks:
        corr_i, corr_q, energy, rsrp, noise = burst_result(elements, nid1, nid2)
        if load:
            rsrp_avg, noise_avg = rsrp, noise
        else:
            rsrp_avg += (rsrp - rsrp_avg) >> alpha
            noise_avg += (noise - noise_avg) >> alpha
        sinr = 0xFFFF if noise_avg == 0 else min(rsrp_avg * 256 // noise_avg, 0xFFFF)
        try:
            got = [cfg.value(f"{label} {addr:02X}") for addr in RESULTS]
        except KeyError:
            continue
        want = [rsrp_avg, noise_avg, sinr, None, corr_i & 0xFFFFFFFF, corr_q & 0xFFFFFFFF, energy >> 6]
        for addr, value, expected in zip(RESULTS, got, want):
            if expected is not None:
                scenario.expect(value == expected, f"{label} 0x{addr:02X}: model 0x{value:X}, formula 0x{expected:X}")
    count = cfg.value("b22 54")
    scenario.expect(cfg.value("busy") >> 3 & 1, "SSB busy bit not seen")
    scenario.expect(cfg.value("count after clear") & 0xFF == 0, "good count after the WC collision")
    print(f"ssb: counts at the end good {count & 0xFF}, cut {count >> 8 & 0xFF}, dropped {count >> 16 & 0xFF}; "
          f"stopped burst count 0x{cfg.value('stopped'):06X}")
    noise_sets.check()
    scenario.write(args.out)
    print(f"ssb: {scenario.core_cycles} core cycles, {scenario.cfg_cycles} cfg cycles")


if __name__ == "__main__":
    main()
