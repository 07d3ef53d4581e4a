import csv
import math
import sys

# Port budgets count from the mean clock arrival at the registers, so every port register
# must lie within BOUND_NS of its clock's mean at both corners. The SRAM clocks may lead their
# interface registers, which gives their read data more time, but must not lag by more than
# the same bound.
BOUND_NS = 0.3
CORNERS = ("slow", "fast")
KINDS = ("register", "port", "sram")
COLUMNS = ("clock", "pin", "kind", "corner", "early_ns", "late_ns")


def read_table(path):
    arrivals = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if tuple(reader.fieldnames or ()) != COLUMNS:
            raise ValueError(f"{path}: header is {reader.fieldnames}, expected {list(COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            if None in row or any(row[column] in (None, "") for column in COLUMNS):
                raise ValueError(f"{path}:{line}: incomplete row")
            if row["kind"] not in KINDS or row["corner"] not in CORNERS:
                raise ValueError(f"{path}:{line}: unknown kind or corner")
            early = float(row["early_ns"])
            late = float(row["late_ns"])
            if not (math.isfinite(early) and math.isfinite(late)) or late < early:
                raise ValueError(f"{path}:{line}: bad arrivals {early} and {late}")
            key = (row["clock"], row["corner"])
            pins = arrivals.setdefault(key, {})
            if row["pin"] in pins:
                raise ValueError(f"{path}:{line}: {row['pin']} listed twice at {row['corner']}")
            pins[row["pin"]] = (row["kind"], (early + late) / 2.0)
    return arrivals


def main(argv):
    if len(argv) != 2:
        print("usage: check_clock.py ARRIVALS_TSV", file=sys.stderr)
        return 2
    try:
        arrivals = read_table(argv[1])
    except (OSError, ValueError) as error:
        print(f"check_clock: FAIL: {error}")
        return 1
    if not arrivals:
        print("check_clock: FAIL: no arrivals in the table")
        return 1

    failed = False
    print(f"{'clock':<9} {'corner':<6} {'kind':<8} {'pins':>5} {'insertion_ns':>12} {'min_ns':>7} "
          f"{'max_ns':>7} {'worst_vs_mean':>13}  worst pin")
    for (clock, corner), pins in sorted(arrivals.items()):
        flops = [time for kind, time in pins.values() if kind != "sram"]
        if not flops:
            print(f"check_clock: FAIL: {clock} at {corner} reaches no register")
            failed = True
            continue
        mean = sum(flops) / len(flops)
        for kind in KINDS:
            chosen = {pin: time for pin, (pin_kind, time) in pins.items() if pin_kind == kind}
            if not chosen:
                if kind == "port":
                    print(f"check_clock: FAIL: {clock} at {corner} has no port register")
                    failed = True
                continue
            worst_pin = max(chosen, key=lambda pin: abs(chosen[pin] - mean))
            average = sum(chosen.values()) / len(chosen)
            print(f"{clock:<9} {corner:<6} {kind:<8} {len(chosen):>5} {average:>12.3f} "
                  f"{min(chosen.values()):>7.3f} {max(chosen.values()):>7.3f} "
                  f"{chosen[worst_pin] - mean:>+13.3f}  {worst_pin}")
            if kind == "port":
                outside = [pin for pin, time in chosen.items() if abs(time - mean) > BOUND_NS]
            elif kind == "sram":
                outside = [pin for pin, time in chosen.items() if time - mean > BOUND_NS]
            else:
                outside = []
            if outside:
                print(f"check_clock: FAIL: {len(outside)} {kind} clock pins of {clock} at {corner} "
                      f"lie outside the {BOUND_NS} ns bound, first {outside[0]}")
                failed = True
    print("check_clock: FAIL" if failed else
          f"check_clock: PASS, port registers within {BOUND_NS} ns of the mean, no SRAM later than that")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
