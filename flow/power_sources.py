#!/usr/bin/env python3
import argparse
import re
import sys

# CHIP GRID
# The chip's TopMetal2 straps are assumed to run east to west at a 180 um pitch, a VDD strap
# and a VSS strap 90 um apart in each pitch (integration notes). Each crossing with one of
# our TopMetal1 straps of the same net is a feed point.
CHIP_PITCH_UM = 180.0
CHIP_OFFSET_UM = {"VDD": 45.0, "VSS": 135.0}


def strap_segments(def_path):
    units = None
    segments = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    try:
        handle = open(def_path)
    except OSError as error:
        sys.exit(f"power_sources: cannot read the DEF: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                if net not in segments or "TopMetal1" not in line or "STRIPE" not in line:
                    continue
                points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
                if len(points) != 2:
                    sys.exit(f"power_sources: cannot read strap line: {line.strip()}")
                (x1, y1), (x2, y2) = points
                if x1 != x2:
                    sys.exit(f"power_sources: TopMetal1 strap is not north-south: {line.strip()}")
                segments[net].append((float(x1), float(y1), float(y2)))
    if units is None:
        sys.exit("power_sources: no UNITS line in the DEF")
    for name, found in segments.items():
        if not found:
            sys.exit(f"power_sources: no TopMetal1 strap of {name} in the DEF")
    return units, segments


def power_table(def_path):
    units, segments = strap_segments(def_path)
    lines = ["[power]", "# Written by flow/power_sources.py from the routed DEF; rerun it when the grid changes."]
    for name in ("VDD", "VSS"):
        points = []
        for x, y_low, y_high in sorted(segments[name]):
            y = CHIP_OFFSET_UM[name]
            while y * units <= max(y_low, y_high):
                if y * units >= min(y_low, y_high):
                    points.append(f'["TopMetal1", {x / units:.2f}, {y:.2f}]')
                y += CHIP_PITCH_UM
        if not points:
            sys.exit(f"power_sources: no chip strap crosses the {name} straps")
        lines.append(f"sources.{name} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
    return lines


def table_lines(lines):
    return [line.rstrip() for line in lines if line.strip() and not line.lstrip().startswith("#")]


# The committed file is compared line by line with the one written from the DEF. Comments and
# blank lines are left out, so the file's own header may differ.
def check(def_path, committed_path, lines):
    try:
        with open(committed_path) as handle:
            committed = table_lines(handle.read().splitlines())
    except OSError as error:
        sys.exit(f"power_sources: cannot read the committed file: {error}")
    written = table_lines(lines)
    if not committed:
        sys.exit(f"power_sources: FAIL {committed_path} holds no table")
    for number, (old, new) in enumerate(zip(committed, written), start=1):
        if old != new:
            print(f"power_sources: FAIL {committed_path} differs from the straps of {def_path} at table line "
                  f"{number}: committed '{old.strip()}', written '{new.strip()}'")
            return 1
    if len(committed) != len(written):
        print(f"power_sources: FAIL {committed_path} has {len(committed)} table lines, the straps of {def_path} "
              f"give {len(written)}")
        return 1
    points = sum(1 for line in written if line.startswith("  ["))
    print(f"power_sources: PASS {committed_path} matches the straps of {def_path}, {points} feed points")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Print the [power] sources where the chip's TopMetal2 straps cross ours.")
    parser.add_argument("def_file")
    parser.add_argument("--check", metavar="TOML", help="compare with this committed file instead of printing")
    args = parser.parse_args()

    lines = power_table(args.def_file)
    if args.check:
        return check(args.def_file, args.check, lines)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
