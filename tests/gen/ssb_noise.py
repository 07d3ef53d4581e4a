import math
import random

from lqm_vectors import *

AMPLITUDE = 8000
NID1, NID2 = 123, 1
ALPHA = 3
BURSTS = 40
SETS = (21.0, 18.0, 26.0)   # SINR of the bursts in dB
SET_GAP = 700
NOISE_TOLERANCE = 0.05
SINR_TOLERANCE_DB = 0.3
RSRP_TOLERANCE = 0.02
CLAMP_Q = (2569, 29, 6, 1, 1)   # Q on pairs of REs of opposite d
CLAMP_RSRP, CLAMP_NOISE = 62995969, 115010


def burst_result(elements, sequence):
    corr_i = sum(d * i for d, (i, q) in zip(sequence, elements))
    corr_q = sum(d * q for d, (i, q) in zip(sequence, elements))
    energy = sum(i * i + q * q for i, q in elements)
    rsrp = (corr_i >> 7) ** 2 + (corr_q >> 7) ** 2
    noise = max((energy >> 7) - rsrp - (rsrp >> 7), 0)
    return rsrp, noise


def decibels(sinr):
    return 10 * math.log10(sinr / 256)


class SsbNoiseSets:
    """Noise and SINR at 21, 18 and 26 dB, and the SINR clamp on a clean burst.

    The bursts start at core cycle first_burst, and the cfg operations go
    after the host's own.
    """

    def __init__(self, scenario, first_burst):
        self.scenario = scenario
        cfg = scenario.cfg
        traffic = scenario.traffic
        noise_rng = random.Random(9302)
        self.sequence = sequence = sss_sequence(NID1, NID2)
        on = ssb_ctrl_word(NID1, NID2, ALPHA, 1)
        off = ssb_ctrl_word(NID1, NID2, ALPHA, 0)

        # BURSTS
        # Each set is 40 bursts of 127 REs back to back, 60 to 80 cycles from
        # the last RE of one burst to the first of the next. The enable is
        # cleared before each set, so that its first burst loads the averages.
        self.sets = []
        k = first_burst
        cfg.add(Write(SSB_CTRL, off), Write(SSB_COUNT, 0))
        for sinr_db in SETS:
            cfg.add(Write(SSB_CTRL, on, launch=k - 60))
            sigma = AMPLITUDE / math.sqrt(2 * 10 ** (sinr_db / 10))
            bursts = []
            for _ in range(BURSTS):
                elements = [(clip16(AMPLITUDE * d + noise_rng.gauss(0, sigma)), clip16(noise_rng.gauss(0, sigma)))
                            for d in sequence]
                t = traffic.burst(k, elements)
                bursts.append(elements)
                k = t + 1 + noise_rng.randint(60, 80)
            label = f"{sinr_db:.0f} dB"
            self.sets.append(dict(label=label, sinr_db=sinr_db, noise=2 * sigma ** 2, bursts=bursts, end=t))
            cfg.add(WaitCore(t + 50), Read(SSB_RSRP, label=f"{label} rsrp"), Read(SSB_NOISE, label=f"{label} noise"),
                    Read(SSB_SINR, label=f"{label} sinr"), Read(SSB_COUNT, label=f"{label} count"),
                    Write(SSB_CTRL, off), Write(SSB_COUNT, 0))
            k = t + SET_GAP

        # CLEAN BURST AT THE CLAMP
        # One burst with no noise on I and Q only on pairs of REs of opposite d,
        # so that CQ is 0 and the noise reads 115,010 against an RSRP of
        # 62,995,969. A restoring division of this pair without its overflow
        # check ends at 0xFFFD, where the SINR must clamp to 0xFFFF.
        plus = [n for n in range(127) if sequence[n] > 0]
        minus = [n for n in range(127) if sequence[n] < 0]
        clean = [(AMPLITUDE * d, 0) for d in sequence]
        for index, value in enumerate(CLAMP_Q):
            clean[plus[index]] = (clean[plus[index]][0], value)
            clean[minus[index]] = (clean[minus[index]][0], value)
        self.clean = clean
        cfg.add(Write(SSB_CTRL, on, launch=k - 60))
        t = traffic.burst(k, clean)
        cfg.add(WaitCore(t + 50), Read(SSB_RSRP, label="clean rsrp"), Read(SSB_NOISE, label="clean noise"),
                Read(SSB_SINR, label="clean sinr"), Read(SSB_COUNT, label="clean count"))

    # MODEL ANSWERS AGAINST THE FORMULAS
    def check(self):
        scenario = self.scenario
        value = scenario.cfg.value
        sequence = self.sequence
        figures = {}
        for entry in self.sets:
            label = entry["label"]
            rsrp_avg = noise_avg = None
            for elements in entry["bursts"]:
                rsrp, noise = burst_result(elements, sequence)
                if rsrp_avg is None:
                    rsrp_avg, noise_avg = rsrp, noise
                else:
                    rsrp_avg += (rsrp - rsrp_avg) >> ALPHA
                    noise_avg += (noise - noise_avg) >> ALPHA
            quotient = rsrp_avg * 256 // noise_avg
            sinr = min(quotient, 0xFFFF)
            got = (value(f"{label} rsrp"), value(f"{label} noise"), value(f"{label} sinr"))
            scenario.expect(got == (rsrp_avg, noise_avg, sinr),
                            f"{label}: model {got}, formula {(rsrp_avg, noise_avg, sinr)}")
            scenario.expect(value(f"{label} count") == BURSTS, f"{label}: SSB_COUNT 0x{value(f'{label} count'):06X}")

            # Physical figures: the RE noise power less 2/128, the signal less 2/127, and the SINR.
            # The noise also keeps A^2/16,520 of the signal, and the floor of CI >> 7 about A more
            # (11,800 here, 7% of the noise at 26 dB), so both are added to the noise expected.
            true_noise = entry["noise"] * 126 / 128
            residual = AMPLITUDE ** 2 / 16520 + AMPLITUDE * 127 / 128
            signal = (AMPLITUDE * 127 / 128) ** 2
            scenario.expect(abs(noise_avg / (true_noise + residual) - 1) <= NOISE_TOLERANCE,
                            f"{label}: SSB_NOISE {noise_avg}, RE noise {true_noise:.0f} after the 126/128")
            scenario.expect(abs(rsrp_avg / signal - 1) <= RSRP_TOLERANCE,
                            f"{label}: SSB_RSRP {rsrp_avg}, signal {signal:.0f}")
            if quotient <= 0xFFFF:
                scenario.expect(abs(decibels(sinr) - entry["sinr_db"]) <= SINR_TOLERANCE_DB,
                                f"{label}: SSB_SINR 0x{sinr:04X} ({decibels(sinr):.2f} dB)")
            else:
                # Above 24.08 dB the quotient needs more than 16 bits, with RSRP above
                # 2^23 and the noise below RSRP/256.
                scenario.expect(entry["sinr_db"] > decibels(0xFFFF) and sinr == 0xFFFF,
                                f"{label}: SSB_SINR 0x{sinr:04X}")
                scenario.expect(rsrp_avg >= 1 << 23 and noise_avg * 256 <= rsrp_avg, f"{label}: clamp case not reached")
            scenario.expect(entry["sinr_db"] < decibels(0xFFFF) or quotient > 0xFFFF, f"{label}: quotient {quotient}")
            figures[label] = dict(rsrp=rsrp_avg, noise=noise_avg, sinr=sinr, quotient=quotient, true_noise=true_noise)
            print(f"ssb_noise {label}: RSRP {rsrp_avg}, NOISE {noise_avg} against {true_noise + residual:.0f}, "
                  f"SINR 0x{sinr:04X} ({decibels(sinr):.2f} dB), quotient {quotient}, read at core cycle "
                  f"{next(read['core_cycle'] for read in scenario.cfg.reads if read['label'] == f'{label} noise')}")
        rsrp, noise = burst_result(self.clean, sequence)
        got = (value("clean rsrp"), value("clean noise"), value("clean sinr"))
        scenario.expect((rsrp, noise) == (CLAMP_RSRP, CLAMP_NOISE), f"clean burst: formula gives {rsrp} {noise}")
        scenario.expect(got == (rsrp, noise, 0xFFFF) and rsrp * 256 // noise > 0xFFFF, f"clean burst: model {got}")
        scenario.expect(value("clean count") == 1, "clean burst not counted")
        figures["clean"] = dict(rsrp=rsrp, noise=noise, sinr=got[2], quotient=rsrp * 256 // noise)
        print(f"ssb_noise clean burst: RSRP {rsrp}, NOISE {noise}, SINR 0x{got[2]:04X}, quotient {rsrp * 256 // noise}")
        return figures
