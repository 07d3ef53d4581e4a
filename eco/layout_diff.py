#!/usr/bin/env python3
import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS")
ROUTING = re.compile(r" \+ (ROUTED|FIXED|COVER|NOSHIELD) ")


def read_def(path):
    components = {}
    special = []
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            text = " ".join(line.split())
            if section is None:
                word = text.split(" ", 1)[0]
                if word in SECTIONS:
                    section = word
                continue
            if not entry and text == f"END {section}":
                section = None
                continue
            if section == "SPECIALNETS":
                special.append(text)
                continue
            entry.append(text)
            if text.endswith(";"):
                statement = " ".join(entry)
                entry = []
                name = statement.split()[1]
                if section == "COMPONENTS":
                    components[name] = statement
                else:
                    found = ROUTING.search(statement)
                    nets[name] = statement[found.start():] if found else ""
    if section is not None or entry:
        raise ValueError(f"{path}: section {section} does not end")
    if not components or not nets or not special:
        raise ValueError(f"{path}: no COMPONENTS, NETS or SPECIALNETS section")
    return components, special, nets


def main():
    parser = argparse.ArgumentParser(description="compare the cells, special nets and wires of two DEFs")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--touched", help="file of the net names whose pins the change edited")
    parser.add_argument("--report", help="file that gets the names of the nets whose wires changed")
    parser.add_argument("--prefix", default="layout_diff")
    arguments = parser.parse_args()
    say = lambda text: print(f"{arguments.prefix}: {text}")

    try:
        base_cells, base_special, base_nets = read_def(arguments.base)
        cells, special, nets = read_def(arguments.changed)
        touched = set()
        if arguments.touched:
            with open(arguments.touched) as handle:
                touched = {line.strip() for line in handle if line.strip()}
    except (OSError, ValueError, IndexError) as problem:
        say(f"FAIL: {problem}")
        return 1

    # CELLS
    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    changed = sorted(name for name in set(cells) & set(base_cells) if cells[name] != base_cells[name])
    say(f"{len(cells)} cells, {len(added)} added, {len(removed)} removed, {len(changed)} moved or changed against the base")
    for name in added[:5]:
        say(f"  added {cells[name]}")
    for name in removed[:5]:
        say(f"  removed {base_cells[name]}")
    for name in changed[:5]:
        say(f"  was {base_cells[name]}")
        say(f"  now {cells[name]}")

    # SPECIAL NETS
    special_same = special == base_special
    say(f"special nets {'unchanged' if special_same else 'CHANGED'} "
        f"({len(base_special)} lines in the base, {len(special)} now)")

    # WIRES
    rerouted = sorted(name for name in set(nets) | set(base_nets) if nets.get(name) != base_nets.get(name))
    by_change = [name for name in rerouted if name in touched]
    by_router = [name for name in rerouted if name not in touched]
    if arguments.touched:
        say(f"wires changed on {len(rerouted)} nets: {len(by_change)} that the change touched, "
            f"{len(by_router)} others moved by the router ({len(touched)} nets touched)")
    else:
        say(f"wires changed on {len(rerouted)} nets")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"Nets whose wires changed, {arguments.base} against {arguments.changed}\n")
            for title, names in (("touched by the change", by_change), ("moved by the router", by_router)):
                report.write(f"\n{title} ({len(names)})\n")
                report.writelines(f"  {name}\n" for name in names)

    if added or removed or changed or not special_same:
        say("FAIL: the layout differs from the base beyond its nets")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
