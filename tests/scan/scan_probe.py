#!/usr/bin/env python3
import argparse
import re
import sys

from chain_report import ReportError, read_report

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"}


class DescriptionError(Exception):
    pass


# SCAN DEF READER
# Only what the delivered description uses is accepted: chains of one ORDERED segment between
# a scan input pin and a scan output pin. Anything else is refused, not skipped.
def tokens_of(path):
    with open(path) as source:
        for number, line in enumerate(source, 1):
            for word in line.split("#", 1)[0].split():
                yield number, word


def read_description(path):
    tokens = list(tokens_of(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise DescriptionError(f"{path}: ends early" + (f", '{expected}' expected" if expected else ""))
        number, word = tokens[position]
        if expected is not None and word != expected:
            raise DescriptionError(f"{path}:{number}: '{word}' where '{expected}' was due")
        position += 1
        return word

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def line():
        return tokens[min(position, len(tokens) - 1)][0]

    design = None
    while peek() in HEADER_STATEMENTS:
        keyword = take()
        value = take()
        take(";")
        if keyword == "DESIGN":
            design = value
    take("SCANCHAINS")
    declared = int(take())
    take(";")

    chains = []
    while peek() == "-":
        take("-")
        chain = {"name": take(), "partition": None, "start": None, "stop": None, "flops": [], "line": line()}
        while peek() == "+":
            take("+")
            keyword = take()
            if keyword == "PARTITION":
                chain["partition"] = take()
                if peek() == "MAXBITS":
                    take()
                    chain["maxbits"] = int(take())
            elif keyword == "START":
                take("PIN")
                chain["start"] = take()
            elif keyword == "STOP":
                take("PIN")
                chain["stop"] = take()
            elif keyword == "ORDERED":
                if chain["flops"]:
                    raise DescriptionError(f"{path}:{line()}: {chain['name']} has a second ORDERED segment")
                while peek() not in ("+", ";", None):
                    flop = take()
                    pins = {}
                    while peek() == "(":
                        take("(")
                        direction = take()
                        if direction not in ("IN", "OUT"):
                            raise DescriptionError(f"{path}:{line()}: '{direction}' where IN or OUT was due")
                        pins[direction] = take()
                        take(")")
                    if set(pins) != {"IN", "OUT"}:
                        raise DescriptionError(f"{path}:{line()}: {flop} lacks its IN or OUT pin")
                    chain["flops"].append((flop, pins["IN"], pins["OUT"]))
            else:
                raise DescriptionError(f"{path}:{line()}: '{keyword}' is not read by this bench")
        take(";")
        chains.append(chain)
    take("END")
    take("SCANCHAINS")
    if position < len(tokens):
        take("END")
        take("DESIGN")
    if position < len(tokens):
        raise DescriptionError(f"{path}:{line()}: text after END DESIGN")

    if len(chains) != declared:
        raise DescriptionError(f"{path}: SCANCHAINS {declared} declared, {len(chains)} given")
    seen = set()
    by_port = {}
    for chain in chains:
        if None in (chain["partition"], chain["start"], chain["stop"]) or not chain["flops"]:
            raise DescriptionError(f"{path}:{chain['line']}: {chain['name']} lacks a partition, a pin or flops")
        start = re.fullmatch(r"scan_in\[(\d+)\]", chain["start"])
        if not start or chain["stop"] != f"scan_out[{start[1]}]":
            raise DescriptionError(f"{path}:{chain['line']}: {chain['name']} runs from {chain['start']} to {chain['stop']}")
        if int(start[1]) in by_port:
            raise DescriptionError(f"{path}: two chains start at {chain['start']}")
        by_port[int(start[1])] = chain
        for flop, _, _ in chain["flops"]:
            if flop in seen:
                raise DescriptionError(f"{path}: {flop} is listed twice")
            seen.add(flop)
    if sorted(by_port) != list(range(len(chains))):
        raise DescriptionError(f"{path}: scan ports {sorted(by_port)} are not numbered from 0")
    return design, [by_port[index] for index in range(len(chains))]


def netlist_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def reference(name):
    plain = netlist_name(name)
    return plain if IDENTIFIER.fullmatch(plain) else f"\\{plain} "


# STATE PROBE
# The bench reads every listed flop's output through the hierarchy, in the described order.
def write_probe(out, chains, source, bench, instance):
    longest = max(len(chain["flops"]) for chain in chains)
    lines = [
        f"// Written by tests/scan/scan_probe.py from {source}",
        "module scan_chain_states;",
        "",
        f"  localparam int CHAINS  = {len(chains)};",
        f"  localparam int LONGEST = {longest};",
        "",
        "  int    length [CHAINS];",
        "  string name [CHAINS][LONGEST];",
        "  wire [LONGEST-1:0] state [CHAINS];",
        "",
    ]
    for index, chain in enumerate(chains):
        for position, (flop, _, output) in enumerate(chain["flops"]):
            lines.append(f"  assign state[{index}][{position}] = {bench}.{instance}.{reference(flop)}.{output};")
    lines.append("")
    lines.append("  initial begin")
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {len(chain['flops'])};")
    for index, chain in enumerate(chains):
        for position, (flop, _, _) in enumerate(chain["flops"]):
            lines.append(f'    name[{index}][{position}] = "{netlist_name(flop)}";')
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(out, "w") as target:
        target.write("\n".join(lines) + "\n")


# STITCHING REPORT
def compare_report(path, chains):
    try:
        reported = read_report(path)
    except ReportError as problem:
        raise DescriptionError(problem)
    for index, (stitched, chain) in enumerate(zip(reported, chains)):
        described = [netlist_name(flop) for flop, _, _ in chain["flops"]]
        if stitched["clock"] != chain["partition"]:
            raise DescriptionError(f"chain {index} is on {stitched['clock']} in {path} and in partition {chain['partition']}")
        for position, (expected, given) in enumerate(zip(stitched["flops"], described)):
            if expected != given:
                raise DescriptionError(f"chain {index} position {position} is {given}, the stitching report has {expected}")
        if len(stitched["flops"]) != len(described):
            raise DescriptionError(f"chain {index} has {len(described)} flops, the stitching report {len(stitched['flops'])}")
    if len(reported) != len(chains):
        raise DescriptionError(f"{path} gives {len(reported)} chains, the description {len(chains)}")


# BAD INPUT
def swap_flops(path, out, chain_index, first, second):
    _, chains = read_description(path)
    flops = chains[chain_index]["flops"]
    names = [flops[first][0], flops[second][0]]
    with open(path) as source:
        lines = source.read().split("\n")
    rows = [number for number, text in enumerate(lines) if text.split()[:1] in ([names[0]], [names[1]])]
    if len(rows) != 2:
        raise DescriptionError(f"{path}: {names} are not on two lines of their own")
    lines[rows[0]], lines[rows[1]] = lines[rows[1]], lines[rows[0]]
    with open(out, "w") as target:
        target.write("\n".join(lines))
    print(f"scan_probe: swapped positions {first} and {second} of chain {chain_index}, "
          f"{netlist_name(names[0])} and {netlist_name(names[1])}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    probe = commands.add_parser("probe", help="write the bench's probe of the described flops")
    probe.add_argument("description")
    probe.add_argument("--out", required=True)
    probe.add_argument("--report", help="stitching report that the description must follow")
    probe.add_argument("--bench", default="scan_shift_tb")
    probe.add_argument("--instance", default="dut")

    swap = commands.add_parser("swap", help="copy the description with two flops of one chain swapped")
    swap.add_argument("description")
    swap.add_argument("--out", required=True)
    swap.add_argument("--chain", type=int, required=True)
    swap.add_argument("--positions", type=int, nargs=2, required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "probe":
            design, chains = read_description(arguments.description)
            if arguments.report:
                compare_report(arguments.report, chains)
            write_probe(arguments.out, chains, arguments.description, arguments.bench, arguments.instance)
            print(f"scan_probe: {design}, {len(chains)} chains, "
                  f"{sum(len(chain['flops']) for chain in chains)} flops", file=sys.stderr)
        else:
            swap_flops(arguments.description, arguments.out, arguments.chain, *arguments.positions)
    except (DescriptionError, OSError, ValueError, IndexError) as problem:
        print(f"scan_probe: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
