#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_cfg"]

HEADER = re.compile(r"chain (\d+)  (\S+)  (\d+) flops  (\d+) um")
FLOP = re.compile(r"  (\S+)")


class ReportError(Exception):
    pass


def read_report(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            header = HEADER.fullmatch(line)
            flop = FLOP.fullmatch(line)
            if header:
                index, clock, count = int(header[1]), header[2], int(header[3])
                if index != len(chains):
                    raise ReportError(f"{path}:{number}: chain {index} where chain {len(chains)} was due")
                chains.append({"clock": clock, "count": count, "flops": []})
            elif flop and chains:
                chains[-1]["flops"].append(flop[1].replace("\\", ""))
            else:
                raise ReportError(f"{path}:{number}: unreadable line '{line}'")

    if len(chains) != CHAINS:
        raise ReportError(f"{path}: {len(chains)} chains, {CHAINS} expected")
    seen = set()
    for index, chain in enumerate(chains):
        if chain["clock"] != CHAIN_CLOCKS[index]:
            raise ReportError(f"{path}: chain {index} is on {chain['clock']}, {CHAIN_CLOCKS[index]} expected")
        if chain["count"] != len(chain["flops"]) or chain["count"] == 0:
            raise ReportError(f"{path}: chain {index} claims {chain['count']} flops and lists {len(chain['flops'])}")
        for name in chain["flops"]:
            if name in seen:
                raise ReportError(f"{path}: {name} is listed twice")
            seen.add(name)
    return chains


# NETLIST EDITS
def instance_pattern(name):
    return re.compile(r"(\\" + re.escape(name) + r" \s*\((?:[^;]*?))\.SCD\(([^()]*?)\)", re.S)


def swap_scan_inputs(netlist, first, second):
    found = {}
    for name in (first, second):
        matches = list(instance_pattern(name).finditer(netlist))
        if len(matches) != 1:
            raise ReportError(f"{name} has {len(matches)} scan inputs in the netlist, 1 expected")
        found[name] = matches[0]

    # Edit the later instance first so that the earlier match offsets stay valid.
    edits = sorted([(found[first], found[second][2]), (found[second], found[first][2])],
                   key=lambda edit: edit[0].start(), reverse=True)
    for match, net in edits:
        netlist = netlist[:match.start(2)] + net + netlist[match.end(2):]
    return netlist


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    swap = commands.add_parser("swap", help="copy the netlist with the scan inputs of two flops swapped")
    swap.add_argument("report")
    swap.add_argument("netlist")
    swap.add_argument("output")
    swap.add_argument("--first", nargs=2, type=int, metavar=("CHAIN", "POSITION"), required=True)
    swap.add_argument("--second", nargs=2, type=int, metavar=("CHAIN", "POSITION"), required=True)

    arguments = parser.parse_args()
    try:
        chains = read_report(arguments.report)
        names = [chains[chain]["flops"][position] for chain, position in (arguments.first, arguments.second)]
        with open(arguments.netlist) as source:
            netlist = source.read()
        with open(arguments.output, "w") as target:
            target.write(swap_scan_inputs(netlist, *names))
        print(f"swapped the scan inputs of {names[0]} and {names[1]}", file=sys.stderr)
    except (ReportError, IndexError, OSError) as problem:
        print(f"chain_report: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
