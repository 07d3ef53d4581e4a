import csv
import json
import math
import sys

# Port delays count from the mean clock arrival at the registers, and any
# register of a clock may sit behind a port, so every register clock pin must
# lie within BOUND_NS of its clock's mean arrival, at every corner. A pin's
# arrival is the middle of its early and late arrival. The SRAM clock pins
# are left out of the table, as they are left out of the mean.
BOUND_NS = 0.3
CORNERS = ("slow", "fast")
COLUMNS = ("clock", "pin", "corner", "early_ns", "late_ns")


def read_table(path):
    arrivals = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if tuple(reader.fieldnames or ()) != COLUMNS:
            raise ValueError(f"{path}: header is {reader.fieldnames}, expected {list(COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            if None in row or any(row[column] in (None, "") for column in COLUMNS):
                raise ValueError(f"{path}:{line}: incomplete row")
            early = float(row["early_ns"])
            late = float(row["late_ns"])
            if not (math.isfinite(early) and math.isfinite(late)) or late < early:
                raise ValueError(f"{path}:{line}: bad arrivals {early} and {late}")
            key = (row["clock"], row["corner"])
            pins = arrivals.setdefault(key, {})
            if row["pin"] in pins:
                raise ValueError(f"{path}:{line}: {row['pin']} listed twice at {row['corner']}")
            pins[row["pin"]] = (early + late) / 2.0
    return arrivals


def main(argv):
    if len(argv) != 3:
        print("usage: check_skew.py LATENCY_TSV DESIGN_JSON", file=sys.stderr)
        return 2
    try:
        arrivals = read_table(argv[1])
        with open(argv[2]) as handle:
            clocks = [clock["port"] for clock in json.load(handle)["clocks"]]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_skew: FAIL: {error}", file=sys.stderr)
        return 1

    failed = False
    print(f"{'clock':<10} {'corner':<6} {'registers':>9} {'mean_ns':>8} {'spread_ns':>9} {'worst_ns':>8}  worst pin")
    for clock in clocks:
        for corner in CORNERS:
            pins = arrivals.get((clock, corner))
            if not pins:
                print(f"check_skew: FAIL: no arrivals of {clock} at the {corner} corner")
                failed = True
                continue
            mean = sum(pins.values()) / len(pins)
            spread = max(pins.values()) - min(pins.values())
            worst_pin = max(pins, key=lambda pin: abs(pins[pin] - mean))
            worst = pins[worst_pin] - mean
            print(f"{clock:<10} {corner:<6} {len(pins):>9} {mean:>8.3f} {spread:>9.3f} {worst:>+8.3f}  {worst_pin}")
            outside = [pin for pin, time in pins.items() if abs(time - mean) > BOUND_NS]
            if outside:
                print(f"check_skew: FAIL: {len(outside)} registers of {clock} lie over {BOUND_NS} ns from the mean at {corner}")
                failed = True
    unknown = sorted({clock for clock, corner in arrivals} - set(clocks))
    if unknown:
        print(f"check_skew: FAIL: clocks {unknown} are not in the design")
        failed = True
    print("check_skew: FAIL" if failed else f"check_skew: PASS, every register within {BOUND_NS} ns of its clock's mean")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
