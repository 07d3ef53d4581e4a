import random

from lqm_vectors import *
from loop_gain import direct_sweep

PASS_SAMPLES = 64
FIRST, LAST = 0, 39
PATH_LAG = 36
PATH_GAIN = 0.5
AMPLITUDE = 20000
NOISE = 2000
SWEEPS = 5
LAG_READS = 6   # PEAK_LAG reads between reads of the other results


class PeakHoldSweeps:
    """Five two-pass sweeps with the enable held at 1, appended to a host scenario.

    The host accepts every strobe, so that sample n is stream sample n, and
    calls start() from its cfg operations once its own sweeps are over. From
    the next stream sample on it hands its forward and donor samples to fwd()
    and don().
    """

    def __init__(self, scenario, falls, path_lag=PATH_LAG):
        self.scenario = scenario
        self.falls = falls
        self.path_lag = path_lag
        self.base = None
        self.rng = random.Random(9202)
        for addr in (PEAK_LAG, PEAK_MAG, PEAK_POWER, LOOP_GAIN, CORR_STATUS):
            scenario.watch(addr)

    def accept(self, n):
        return self.falls[n] + 1

    def fwd(self, g):
        return self.rng.randint(-AMPLITUDE, AMPLITUDE), self.rng.randint(-AMPLITUDE, AMPLITUDE)

    def don(self, g, history):
        lag = self.path_lag
        value = [PATH_GAIN * part for part in history[g - lag]] if g - lag >= self.base else [0.0, 0.0]
        return tuple(clip16(part + self.rng.uniform(-NOISE, NOISE)) for part in value)

    def active(self, g):
        return self.base is not None and g >= self.base

    # SAMPLE SCHEDULE
    # With the enable held, each sweep starts at the first sample whose
    # control edge follows the floor update E+97 of the sweep before. The
    # start sample only starts the sweep, and the first pass takes the next
    # one. The first sweep waits until its donor path reads samples of its own.
    def start(self):
        scenario = self.scenario
        cfg = scenario.cfg
        taps = scenario.taps
        passes = -(-(LAST - FIRST + 1) // taps)
        self.base = scenario.traffic.strobe_count
        self.begin = scenario.core_cycle
        self.held = {addr: scenario.model_reg(addr) for addr in (PEAK_LAG, PEAK_MAG, PEAK_POWER, LOOP_GAIN)}
        launch = max(scenario.core_cycle + 140, self.accept(self.base + self.path_lag) - 2)
        while not reachable(launch):
            launch += 1
        self.launch = launch
        start = next(n for n in range(self.base, len(self.falls)) if self.accept(n) >= launch + 1)
        self.sweeps = []
        for _ in range(SWEEPS):
            close = start + passes * PASS_SAMPLES + taps - 1
            dump_edge = self.accept(close) + 12
            self.sweeps.append(dict(start=start, close=close, dump_edge=dump_edge))
            start = next(n for n in range(close, len(self.falls)) if self.accept(n) + 1 > dump_edge + 97)

        # READS THROUGH FIVE SWEEPS
        # PEAK_LAG is read back to back with the enable held at 1, and the other
        # results every few reads, until the last sweep has completed.
        def results():
            return [Read(PEAK_MAG, label="hold mag"), Read(PEAK_POWER, label="hold power"),
                    Read(LOOP_GAIN, label="hold gain")]

        def batch():
            if scenario.model_reg(CORR_STATUS) >> 24 >= SWEEPS:
                cfg.insert_front(Read(PEAK_LAG, label="hold lag"), *results())
                return
            cfg.insert_front(*[Read(PEAK_LAG, label="hold lag") for _ in range(LAG_READS)], *results(), Call(batch))

        cfg.insert_front(Write(CORR_STATUS, 0), Write(PASS_LEN, PASS_SAMPLES), Write(WINDOW, window_word(FIRST, LAST)),
                         Write(CORR_CTRL, 1, launch=launch), Call(batch), Read(CORR_STATUS, label="hold status"))

    # MODEL ANSWERS
    def check(self):
        scenario = self.scenario
        cfg = scenario.cfg
        taps = scenario.taps
        sweeps = self.sweeps
        path_lag = self.path_lag
        history = scenario.watches[CORR_STATUS]
        predicted = [self.accept(sweep["start"]) + 1 for sweep in sweeps]
        observed = [edge for edge in starts(history) if edge > self.launch][:SWEEPS]
        scenario.expect(observed == predicted, f"held sweep starts {observed}, schedule {predicted}")
        samples = accepted_samples(scenario)
        loads = [sweep["dump_edge"] + 96 for sweep in sweeps]
        counts = [(edge, entry >> 24) for edge, entry in history if edge > self.launch]
        steps = [edge for (_, before), (edge, after) in zip(counts, counts[1:]) if after > before]
        scenario.expect(steps == [edge + 1 for edge in loads], f"sweep count steps at {steps}, not at E+97")

        # Each register loads the sweep's peak at E+96 and holds it to the next load
        for sweep in sweeps:
            _, peak, gain = direct_sweep(samples, sweep["start"] + 1, taps, PASS_SAMPLES, FIRST, LAST)
            sweep["results"] = dict(zip((PEAK_LAG, PEAK_MAG, PEAK_POWER, LOOP_GAIN), peak + (gain,)))
        for addr in (PEAK_LAG, PEAK_MAG, PEAK_POWER, LOOP_GAIN):
            watched = scenario.watches[addr]
            changes = [edge for edge, _ in watched if edge > self.begin]
            scenario.expect(all(edge in loads for edge in changes), f"0x{addr:02X} changes away from E+96: "
                            f"{changes}, loads {loads}")
            for sweep, load in zip(sweeps, loads):
                scenario.expect(history_before(watched, load + 1) == sweep["results"][addr],
                                f"0x{addr:02X} after the load at {load}")
            scenario.expect(history_before(watched, loads[0]) == self.held[addr],
                            f"0x{addr:02X} before the first load")

        # Physical figure: every PEAK_LAG read that follows the first load is the path's lag
        held_lag = self.held[PEAK_LAG]
        scenario.expect(held_lag != path_lag, f"the host leaves PEAK_LAG at the path's lag {path_lag}")
        reads = [read for read in cfg.reads if read["label"] == "hold lag"]
        held = [read["value"] for read in reads if read["core_cycle"] > loads[0] + 16]
        early = [read["value"] for read in reads if read["core_cycle"] < loads[0]]
        scenario.expect(held and all(lag == path_lag for lag in held), f"PEAK_LAG reads after the first sweep {held}")
        scenario.expect(early and all(lag == held_lag for lag in early),
                        f"PEAK_LAG reads before the first sweep {early}, host left {held_lag}")
        scenario.expect(all(sweep["results"][PEAK_LAG] == path_lag for sweep in sweeps), "a sweep missed the path")
        scenario.expect(cfg.value("hold status") >> 24 == SWEEPS, "sweep count at the end")
        gains = sorted({read["value"] for read in cfg.reads if read["label"] == "hold gain"} - {self.held[LOOP_GAIN]})
        print(f"peak_hold: sweeps start at samples {[sweep['start'] for sweep in sweeps]}, loads at {loads}, "
              f"{len(reads)} PEAK_LAG reads ({len(held)} after the first load, {len(early)} before it read "
              f"{held_lag}), loop gains {gains}")
        return dict(reads=len(reads), held=len(held), path=sum(lag == path_lag for lag in held), gains=gains,
                    loads=loads)
