#!/usr/bin/env python3
"""Split the sign-off power table by kind of cell: registers, clock tree by level and size,
clock gates, SRAMs, hold cells, spare cells and other logic."""
import argparse
import collections
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def kind_of(instance, cell):
    if instance.startswith("spare_"):
        return "spare cell"
    if cell.startswith("RM_IHPSG13_"):
        return "sram"
    if re.match(r"sg13g2_(s?df|dll|dlh)", cell):
        return "register"
    if "gcp" in cell:
        return "clock gate"
    if instance.startswith("clkbuf_"):
        level = "leaf" if instance.startswith("clkbuf_leaf_") else "upper"
        return f"clock {level} {cell.removeprefix('sg13g2_')}"
    if re.match(r"hold\d+$", instance) or cell.startswith("sg13g2_dlygate"):
        return "hold cell"
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", cell):
        return "fill, tie, antenna"
    return "logic"


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"power_split: {path} does not start with the columns {' '.join(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"power_split: {path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                sys.exit(f"power_split: {path}:{number}: a power field is not a number")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        sys.exit(f"power_split: {path} holds no instance")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--label", default="", help="name of the run, printed in the title")
    arguments = parser.parse_args()

    count = collections.Counter()
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for instance, cell, internal, switching, leakage, total in read_table(arguments.table):
        kind = kind_of(instance, cell)
        count[kind] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            power[kind][index] += value

    grand = sum(values[3] for values in power.values())
    order = ["register", "clock gate", "sram", "hold cell", "spare cell", "logic", "fill, tie, antenna"]
    clock = sorted(kind for kind in power if kind.startswith("clock ") and kind != "clock gate")
    unlisted = set(power) - set(order) - set(clock)
    if unlisted:
        sys.exit(f"power_split: no line for the kinds {sorted(unlisted)}")
    title = f"power split{' of ' + arguments.label if arguments.label else ''}"
    print(title)
    print(f"{'kind':<24}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>10}{'total mW':>11}{'share':>8}")
    tree = [0, 0.0, 0.0, 0.0, 0.0]
    for kind in order[:1] + clock + order[1:]:
        if kind not in power:
            continue
        internal, switching, leakage, total = (value * 1e3 for value in power[kind])
        print(f"{kind:<24}{count[kind]:>8}{internal:>11.3f}{switching:>11.3f}{leakage:>10.4f}{total:>11.3f}"
              f"{100 * total / (grand * 1e3):>7.1f}%")
        if kind in clock:
            tree[0] += count[kind]
            for index in range(4):
                tree[index + 1] += power[kind][index] * 1e3
    print(f"{'clock tree, all':<24}{tree[0]:>8}{tree[1]:>11.3f}{tree[2]:>11.3f}{tree[3]:>10.4f}{tree[4]:>11.3f}"
          f"{100 * tree[4] / (grand * 1e3):>7.1f}%")
    print(f"{'total':<24}{sum(count.values()):>8}{'':>32}{grand * 1e3:>11.3f}")


if __name__ == "__main__":
    main()
