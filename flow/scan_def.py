#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_\w*gcp")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CHAIN_CLOCKS = {"clk_core", "clk_cfg"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class TraceError(Exception):
    pass


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self.read(path)

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token in ("endmodule",):
                if current:
                    raise TraceError(f"{path}: statement without ';' before endmodule")
            else:
                current.append(token)
        if current:
            raise TraceError(f"{path}: text after the last statement")
        if not statements or statements[0][:1] != ["module"]:
            raise TraceError(f"{path}: no module header")
        if sum(1 for statement in statements if statement[:1] == ["module"]) != 1:
            raise TraceError(f"{path}: exactly one module expected")
        self.module = statements[0][1]

        connections = []
        for statement in statements[1:]:
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                names = self.declared_bits(statement)
                (self.inputs if keyword == "input" else self.outputs).update(names)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = self.split_assign(statement)
                self.alias[left] = right
            else:
                connections.append(self.instance(statement))

        for name, master, pins in connections:
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.canonical(net)
                if pin in OUTPUT_PINS:
                    if net in self.drivers:
                        raise TraceError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def declared_bits(statement):
        words = statement[1:]
        width = None
        if words[:1] == ["["]:
            high, low = int(words[1]), int(words[3])
            width = range(min(high, low), max(high, low) + 1)
            words = words[5:]
        names = [word for word in words if word != ","]
        if width is None:
            return set(names)
        return {f"{name}[{bit}]" for name in names for bit in width}

    def split_assign(self, statement):
        if "=" not in statement:
            raise TraceError(f"{self.path}: unreadable assign {' '.join(statement)}")
        split = statement.index("=")
        left, right = self.net_name(statement[1:split]), self.net_name(statement[split + 1:])
        if left is None or right is None:
            raise TraceError(f"{self.path}: unreadable assign {' '.join(statement)}")
        return left, right

    @staticmethod
    def net_name(tokens):
        if len(tokens) == 1 and not tokens[0][0].isdigit():
            return tokens[0]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{tokens[0]}[{tokens[2]}]"
        return None

    def instance(self, statement):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise TraceError(f"{self.path}: unreadable statement {' '.join(statement[:6])} ...")
        master, name = statement[0], statement[1].lstrip("\\")
        pins = {}
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise TraceError(f"{self.path}: unreadable pin list of {name}")
            pin = body[position + 1]
            depth, end = 0, position + 2
            while True:
                if body[end] in ("(", "{"):
                    depth += 1
                elif body[end] in (")", "}"):
                    depth -= 1
                if depth == 0:
                    break
                end += 1
            pins[pin] = self.net_name(body[position + 3:end])
            position = end + 1
        if name in self.instances:
            raise TraceError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, pins)
        return name, master, pins

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.canonical(net)


# TRACE
# A shift path may pass through hold and repair buffers and delay cells, so each step searches
# from a net through repeaters for the next scan data pin or scan output.
def next_in_chain(netlist, net, chain):
    found = []
    pending = [(netlist.canonical(net), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs:
            if net.startswith("scan_out["):
                found.append(("port", net, inversions))
        for port, target in netlist.alias.items():
            if port in netlist.outputs and netlist.canonical(target) == net and port.startswith("scan_out["):
                found.append(("port", port, inversions))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.instances[instance][0]
            if pin == "SCD" and SCAN_FLOP.match(master):
                found.append(("flop", instance, inversions))
            elif pin == "A" and REPEATER.match(master):
                output = "Y" if INVERTER.match(master) else "X"
                following = netlist.pin_net(instance, output)
                if following is not None:
                    pending.append((following, inversions + (1 if INVERTER.match(master) else 0)))
    if len(found) != 1:
        raise TraceError(f"chain {chain} branches or stops at net {net} ({len(found)} next pins)")
    kind, name, inversions = found[0]
    if inversions % 2:
        raise TraceError(f"chain {chain} inverts the shifted data before {name}")
    return kind, name


def source_port(netlist, net, ports, memo):
    path = []
    inversions = 0
    for _ in range(64):
        if net is None:
            return None
        if net in memo:
            port, later = memo[net]
            result = None if port is None else (port, inversions + later)
            break
        path.append((net, inversions))
        if net in ports:
            result = (net, inversions)
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            result = None
            break
        instance = driver[0]
        master = netlist.instances[instance][0]
        if CLOCK_GATE.match(master):
            net = netlist.pin_net(instance, "CLK")
        elif REPEATER.match(master):
            net = netlist.pin_net(instance, "A")
            inversions += 1 if INVERTER.match(master) else 0
        else:
            result = None
            break
    else:
        result = None
    for visited, before in path:
        memo[visited] = (None, 0) if result is None else (result[0], result[1] - before)
    return result


def trace_chains(netlist):
    chains = []
    clock_memo, enable_memo = {}, {}
    index = 0
    while f"scan_in[{index}]" in netlist.inputs:
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_out not in netlist.outputs:
            raise TraceError(f"{port_in} has no {port_out}")
        flops = []
        net = port_in
        while True:
            kind, name = next_in_chain(netlist, net, index)
            if kind == "port":
                if name != port_out:
                    raise TraceError(f"chain {index} ends at {name}")
                break
            flops.append(name)
            if len(flops) > 20000:
                raise TraceError(f"chain {index} does not end")
            net = netlist.pin_net(name, "Q")

        if not flops:
            raise TraceError(f"chain {index} holds no flop")
        clock = None
        for flop in flops:
            source = source_port(netlist, netlist.pin_net(flop, "CLK"), CHAIN_CLOCKS, clock_memo)
            if source is None or source[1] % 2:
                raise TraceError(f"{flop} in chain {index} is not clocked by the rising edge of a chain clock")
            if clock not in (None, source[0]):
                raise TraceError(f"chain {index} mixes {clock} and {source[0]} at {flop}")
            clock = source[0]
            # Repair may put a pair of inverters on the enable's tree, so only the parity counts.
            enable = source_port(netlist, netlist.pin_net(flop, "SCE"), {"scan_en"}, enable_memo)
            if enable is None or enable[0] != "scan_en":
                raise TraceError(f"the scan enable of {flop} in chain {index} does not come from scan_en")
            if enable[1] % 2:
                raise TraceError(f"the scan enable of {flop} in chain {index} is scan_en inverted")
        chains.append({"index": index, "clock": clock, "flops": flops})
        index += 1
    if not chains:
        raise TraceError(f"{netlist.path} has no scan_in[0]")
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        raise TraceError("a flop is reached from two scan inputs")
    return chains


# LAYOUT CROSS-CHECK
# A chip-level tool matches the description against the layout's components and pins, so each
# flop must be a component of that master and each scan port a pin.
def def_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def check_layout(path, chains, netlist):
    components, pins = {}, set()
    section = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section and words[0] == "-":
                if section == "COMPONENTS":
                    components[words[1]] = words[2]
                else:
                    pins.add(words[1])
    if not components or not pins:
        raise TraceError(f"{path}: no COMPONENTS or PINS section")
    for chain in chains:
        for port in (f"scan_in[{chain['index']}]", f"scan_out[{chain['index']}]"):
            if port not in pins:
                raise TraceError(f"{path}: no pin {port}")
        for flop in chain["flops"]:
            master = netlist.instances[flop][0]
            if components.get(def_name(flop)) != master:
                raise TraceError(f"{path}: no component {def_name(flop)} of {master}")


# DESCRIPTION
def write_description(out, chains, design, netlist_path):
    longest = {}
    for chain in chains:
        longest[chain["clock"]] = max(longest.get(chain["clock"], 0), len(chain["flops"]))
    lines = [
        f"# Written by flow/scan_def.py from {netlist_path}",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {design} ;",
        "",
        f"SCANCHAINS {len(chains)} ;",
    ]
    for chain in chains:
        index = chain["index"]
        lines.append(f"  - chain{index}")
        lines.append(f"    + PARTITION {chain['clock']} MAXBITS {longest[chain['clock']]}")
        lines.append(f"    + START PIN scan_in[{index}]")
        lines.append("    + ORDERED")
        for flop in chain["flops"]:
            lines.append(f"      {def_name(flop)} ( IN SCD ) ( OUT Q )")
        lines.append(f"    + STOP PIN scan_out[{index}] ;")
    lines.append("END SCANCHAINS")
    lines.append("")
    lines.append("END DESIGN")
    with open(out, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", help="layout DEF whose components and pins the description must name")
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist)
        chains = trace_chains(netlist)
        if arguments.layout:
            check_layout(arguments.layout, chains, netlist)
        write_description(arguments.out, chains, netlist.module, arguments.netlist)
    except (TraceError, OSError, KeyError, IndexError, ValueError) as problem:
        print(f"scan_def: {problem}", file=sys.stderr)
        return 1
    for chain in chains:
        print(f"scan_def: chain {chain['index']} on {chain['clock']}, {len(chain['flops'])} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
