#!/usr/bin/env python3
import re
import sys

# The sign-off's frozen table holds the clock tree, pins, outline and TopMetal1. Two more
# things must not change in an ECO and are checked here from the two DEFs: each SRAM's place
# and orientation, and every supply shape on Metal5 (the straps over the SRAMs and their vias).
SRAM_MASTER = re.compile(r"RM_IHPSG13_\w+")
SUPPLY_NETS = ("VDD", "VSS")
STRAP_LAYER = "Metal5"


def read_def(path):
    srams = {}
    straps = {net: [] for net in SUPPLY_NETS}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "SPECIALNETS"):
                section = word
                continue
            if word == "END" and section and line.split()[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if found and SRAM_MASTER.fullmatch(found.group(2)):
                    name, master, status, x, y, orient = found.groups()
                    srams[name] = (master, status, int(x), int(y), orient)
            elif section == "SPECIALNETS":
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                if net in straps and STRAP_LAYER in line.split():
                    straps[net].append(" ".join(line.split()).removeprefix("+ ROUTED ").removeprefix("NEW "))
    return srams, straps


def main(argv):
    if len(argv) != 3:
        print("usage: check_frozen.py BASE_DEF ECO_DEF", file=sys.stderr)
        return 2
    try:
        base_srams, base_straps = read_def(argv[1])
        eco_srams, eco_straps = read_def(argv[2])
    except (OSError, IndexError) as error:
        print(f"check_frozen: FAIL: {error}")
        return 1

    failed = False
    if len(base_srams) != 6:
        print(f"check_frozen: FAIL: {len(base_srams)} SRAMs in the base DEF, 6 expected")
        failed = True
    for name in sorted(set(base_srams) | set(eco_srams)):
        if base_srams.get(name) != eco_srams.get(name):
            print(f"check_frozen: FAIL: SRAM {name}: {base_srams.get(name)} in the base, {eco_srams.get(name)} after the ECO")
            failed = True
    for net in SUPPLY_NETS:
        if not base_straps[net]:
            print(f"check_frozen: FAIL: no {STRAP_LAYER} shape of {net} in the base DEF")
            failed = True
        lost = sorted(set(base_straps[net]) - set(eco_straps[net]))
        added = sorted(set(eco_straps[net]) - set(base_straps[net]))
        for shape in lost[:5]:
            print(f"check_frozen: FAIL: {net} {STRAP_LAYER} shape gone: {shape}")
        for shape in added[:5]:
            print(f"check_frozen: FAIL: {net} {STRAP_LAYER} shape added: {shape}")
        if lost or added or len(base_straps[net]) != len(eco_straps[net]):
            failed = True
        print(f"{net} {STRAP_LAYER} shapes: {len(base_straps[net])} in the base, {len(eco_straps[net])} after the ECO")
    print(f"SRAMs: {len(base_srams)} in the base, {len(eco_srams)} after the ECO")
    print("check_frozen: FAIL" if failed else "check_frozen: PASS, SRAMs and Metal5 supply shapes unchanged")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
