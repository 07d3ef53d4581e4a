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
    with open(def_path) as handle:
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


def main():
    parser = argparse.ArgumentParser(
        description="Print the [power] sources where the chip's TopMetal2 straps cross ours.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    units, segments = strap_segments(args.def_file)
    print("# Written by flow/power_sources.py from the routed DEF; rerun it when the grid changes.")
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
        print(f"sources.{name} = [")
        for point in points:
            print(f"  {point},")
        print("]")


if __name__ == "__main__":
    main()
