#!/usr/bin/env python3
"""Routed length by layer and via cuts of the clock trunk nets in a DEF."""
import argparse
import collections
import re
import sys


def trunk_nets(path, rule):
    nets = {}
    body = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            body.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(body)
                body = []
                if f"NONDEFAULTRULE {rule}" in text:
                    nets[text.split()[1]] = text
    return nets


def measure(text):
    lengths = collections.Counter()
    vias = collections.Counter()
    for segment in re.split(r"\+ ROUTED|NEW", text)[1:]:
        tokens = segment.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", segment)
        previous = None
        for x, y in points:
            if previous is not None:
                px, py = previous
                x = px if x == "*" else x
                y = py if y == "*" else y
                lengths[layer] += abs(int(x) - int(px)) + abs(int(y) - int(py))
            previous = (x, y) if x != "*" and y != "*" else previous
        after = segment.split(")")[-1].split()
        if after and re.match(r"Via\d|TopVia", after[0]):
            vias[after[0]] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--rule", default="clock_trunk")
    parser.add_argument("--dbu", type=int, default=1000)
    arguments = parser.parse_args()
    nets = trunk_nets(arguments.def_file, arguments.rule)
    if not nets:
        sys.exit(f"trunk_wires: no net with the rule {arguments.rule} in {arguments.def_file}")
    total = collections.Counter()
    cuts = collections.Counter()
    print(f"{'net':<32}{'length um':>10}  by layer")
    for name in sorted(nets):
        lengths, vias = measure(nets[name])
        total.update(lengths)
        cuts.update(vias)
        layers = " ".join(f"{layer} {value / arguments.dbu:.0f}" for layer, value in sorted(lengths.items()))
        print(f"{name:<32}{sum(lengths.values()) / arguments.dbu:>10.0f}  {layers}")
    print(f"{'all':<32}{sum(total.values()) / arguments.dbu:>10.0f}  "
          + " ".join(f"{layer} {value / arguments.dbu:.0f}" for layer, value in sorted(total.items())))
    double = sum(count for via, count in cuts.items() if "_DC" in via)
    print(f"vias: {sum(cuts.values())}, of them two-cut {double}: "
          + " ".join(f"{via} {count}" for via, count in sorted(cuts.items())))


if __name__ == "__main__":
    main()
