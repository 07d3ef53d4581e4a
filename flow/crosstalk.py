#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys
import time

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SESSIONS = [(mode, corner) for mode in MODES for corner in CORNERS]

# Miller factors: the neighbour switches against the victim (setup) or with it (hold).
# The wider pair holds where the neighbour's transition is sharper, or was not compared.
FACTORS_EVEN = (2.0, 0.0)
FACTORS_SHARP = (3.0, -1.0)
FACTORS_QUIET = (1.0, 1.0)

# Timer against extraction, per net, in fF.
CAP_TOLERANCE_FF = 0.01
CAP_TOLERANCE_SHARE = 1e-4

# A bound whose WNS moves by less than this, on a path with at least this much coupling, did
# not take effect. The rewritten SPEF alone moves slacks by about 1e-6 ns.
UNCHANGED_NS = 1e-4
COUPLED_FF = 1.0

WORST_COUNT = 20
SIGNOFF_ENDPOINTS = 100


class Refusal(Exception):
    pass


def refuse(message):
    raise Refusal(message)


def session_name(mode, corner):
    return f"{mode}_{corner}"


def nonempty(path):
    if not os.path.isfile(path):
        refuse(f"missing input {path}")
    if os.path.getsize(path) == 0:
        refuse(f"empty input {path}")
    return path


def tcl_word(text):
    if "\\" in text or "{" in text or "}" in text or "\n" in text:
        refuse(f"cannot quote {text!r} for the timer")
    return "{" + text + "}"


def read_text(path):
    with open(nonempty(path)) as handle:
        return handle.read()


# SIGN-OFF RUN FOLDER
def tcl_setting(text, name, path):
    """The value of 'set ::so::NAME ...' in a script that the sign-off wrote: a string or a list of strings."""
    match = re.search(r"^set ::so::" + name + r" (.*)$", text, re.M)
    if not match:
        refuse(f"{path} sets no ::so::{name}")
    value = match.group(1).strip()
    if value.startswith("[list"):
        return re.findall(r'"([^"]*)"', value)
    if value.startswith('"') and value.endswith('"'):
        return value[1:-1]
    refuse(f"{path}: cannot read ::so::{name} = {value}")


def read_signoff_slacks(path):
    """Endpoint slacks and worst figures of one timing session of the sign-off (sta.tsv)."""
    slacks = {"max": {}, "min": {}}
    worst = {}
    ended = False
    with open(nonempty(path)) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in slacks:
                    refuse(f"{path}: cannot read the line {line.strip()}")
                side, pin, value = fields[1], fields[5], float(fields[4])
                slacks[side][pin] = min(value, slacks[side].get(pin, math.inf))
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "nearest":
                clock, pin = fields[1].split(",", 1)
                worst.setdefault("reference", {})[clock] = pin
            elif fields[0] == "end":
                ended = True
    if not ended or "max" not in worst or "min" not in worst or not slacks["max"] or not slacks["min"]:
        refuse(f"{path} is incomplete: no end line, worst slack or endpoint slacks")
    return slacks, worst


def prepare(arguments, write=True):
    """Checks the run folder and writes the settings of each session; with write False, only checks."""
    run = arguments.run
    out = arguments.dir
    if write:
        os.makedirs(os.path.join(out, "inputs"), exist_ok=True)
    report = json.loads(read_text(os.path.join(run, "report.json")))
    figures = report.get("figures", {})

    # Layout, LEF files and extraction settings
    nonempty(os.path.join(run, "layout", "final.odb"))
    layout_def = nonempty(os.path.join(run, "layout", "final.def"))
    nonempty(os.path.join(run, "layout", "final.v"))
    export = os.path.join(run, "layout", "export.tcl")
    lefs = [nonempty(lef) for lef in tcl_setting(read_text(export), "lefs", export)]
    script = os.path.join(run, "parasitics", "slow_1p08V_125C.tcl")
    script_text = read_text(script)
    rules = nonempty(tcl_setting(script_text, "rules", script))
    cuts = tcl_setting(script_text, "cuts", script)
    if len(cuts) % 2 or not cuts:
        refuse(f"{script}: the cut resistances are not pairs of layer and ohms")
    log_text = read_text(os.path.join(run, "parasitics", "slow_1p08V_125C.log"))
    threshold = re.search(r"Coupling threshhold is ([0-9.]+) fF", log_text)
    if not threshold:
        refuse(f"{run}/parasitics/slow_1p08V_125C.log gives no coupling threshold")
    units = {}
    for corner in CORNERS:
        spef = os.path.join(run, "parasitics", f"{corner}.spef")
        with open(nonempty(spef)) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    units[corner] = float(line.split()[1])
                    break
                if line.startswith("*NAME_MAP"):
                    break
        if corner not in units:
            refuse(f"{spef} has no C_UNIT line")
    if write:
        with open(os.path.join(out, "inputs", "extract.tcl"), "w") as handle:
            handle.write(f"set odb {tcl_word(os.path.abspath(os.path.join(run, 'layout', 'final.odb')))}\n")
            handle.write(f"set rules {tcl_word(rules)}\n")
            handle.write(f"set cuts {{{' '.join(cuts)}}}\n")

    # Timing sessions
    signoff = {"run": run, "rules": rules, "cuts": cuts, "threshold_ff": float(threshold.group(1)),
               "units": units, "lefs": lefs, "def": layout_def, "sessions": {}}
    for mode, corner in SESSIONS:
        folder = os.path.join(run, "timing", mode, corner)
        sta = os.path.join(folder, "sta.tcl")
        text = read_text(sta)
        libs = [nonempty(lib) for lib in tcl_setting(text, "libs", sta)]
        sdcs = tcl_setting(text, "sdc", sta)
        root = tcl_setting(text, "root", sta)
        variables = tcl_setting(text, "vars", sta)
        expected = f"constraints/mandevilla_lqm_{mode}.sdc"
        if len(sdcs) != 1 or os.path.relpath(sdcs[0], root) != expected:
            refuse(f"{sta} timed {' '.join(sdcs)}, not {expected}")
        if os.path.realpath(tcl_setting(text, "spef", sta)) != os.path.realpath(os.path.join(run, "parasitics", f"{corner}.spef")):
            refuse(f"{sta} read other parasitics than {run}/parasitics/{corner}.spef")
        nonempty(os.path.join(folder, "setup.rpt"))
        nonempty(os.path.join(folder, "hold.rpt"))
        slacks, worst = read_signoff_slacks(os.path.join(folder, "sta.tsv"))
        for side, word in (("max", "setup"), ("min", "hold")):
            key = f"{word}_slack_{mode}_{corner}_ns"
            if key not in figures:
                refuse(f"{run}/report.json has no figure {key}")
            if abs(figures[key] - worst[side]) > 1e-6:
                refuse(f"{run}/report.json gives {key} = {figures[key]}, its sta.tsv {worst[side]}")
        name = session_name(mode, corner)
        ends = {}
        for side in ("max", "min"):
            ranked = sorted(slacks[side].items(), key=lambda item: (item[1], item[0]))
            ends[side] = [pin for pin, _ in ranked[:SIGNOFF_ENDPOINTS]]
        if write:
            for side in ("max", "min"):
                with open(os.path.join(out, "inputs", f"{name}.{side}_ends"), "w") as handle:
                    handle.write("".join(pin + "\n" for pin in ends[side]))
            with open(os.path.join(out, "inputs", f"{name}.tcl"), "w") as handle:
                handle.write(f"set lefs [list {' '.join(tcl_word(lef) for lef in lefs)}]\n")
                handle.write(f"set libs [list {' '.join(tcl_word(lib) for lib in libs)}]\n")
                handle.write(f"set layout_def {tcl_word(os.path.abspath(layout_def))}\n")
                handle.write(f"set sdc {tcl_word(expected)}\n")
                handle.write(f"set mode_vars [list {' '.join(tcl_word(word) for word in variables)}]\n")
                handle.write(f"set endpoints_max {tcl_word(os.path.abspath(os.path.join(out, 'inputs', name + '.max_ends')))}\n")
                handle.write(f"set endpoints_min {tcl_word(os.path.abspath(os.path.join(out, 'inputs', name + '.min_ends')))}\n")
        signoff["sessions"][name] = {
            "libs": libs, "worst": {"max": worst["max"], "min": worst["min"]},
            "tns": {side: sum(min(0.0, value) for value in slacks[side].values()) for side in ("max", "min")},
            "endpoints": {side: len(slacks[side]) for side in ("max", "min")},
            "reference": worst.get("reference", {}), "slacks": slacks, "worst_ends": ends}
    if write:
        with open(os.path.join(out, "inputs", "signoff.json"), "w") as handle:
            json.dump(signoff, handle)
        print(f"crosstalk: inputs of {run} are complete")
    return signoff


# SPEF
class Spef:
    """The nets of one SPEF: ground and coupling capacitances by node, in the file's units."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = []
        self.pin_net = {}
        self.unit = None
        section = "header"
        net = None
        with open(nonempty(path)) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    fields = line.split()
                    name = re.sub(r"\\(.)", r"\1", self.names.get(fields[1], fields[1]))
                    net = {"id": fields[1], "name": name, "total": float(fields[2]),
                           "conn": [], "ground": [], "coupling": [], "res": []}
                    self.nets.append(net)
                    section = "net"
                    continue
                if section in ("header", "map"):
                    if line.startswith("*C_UNIT"):
                        self.unit = float(line.split()[1])
                    if line.startswith("*NAME_MAP"):
                        section = "map"
                    elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                        key, value = line.split(None, 1)
                        self.names[key] = value.strip()
                    self.header.append(line)
                    continue
                if line.startswith("*CONN"):
                    section = "conn"
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    section = "between"
                elif section == "conn" and line.strip():
                    net["conn"].append(line)
                    fields = line.split()
                    self.pin_net[fields[1]] = net["name"]
                elif section == "cap" and line.strip():
                    fields = line.split()
                    if len(fields) == 3:
                        net["ground"].append((fields[1], float(fields[2])))
                    elif len(fields) == 4:
                        net["coupling"].append((fields[1], fields[2], float(fields[3])))
                    else:
                        refuse(f"{path}: cannot read the capacitance line {line.strip()}")
                elif section == "res" and line.strip():
                    net["res"].append(line)
                elif line.strip() and section != "between":
                    refuse(f"{path}: cannot read the line {line.strip()}")
        if self.unit is None or not self.nets:
            refuse(f"{path} has no C_UNIT or no net")
        self.by_name = {net["name"]: net for net in self.nets}

    def net_of(self, node):
        if node in self.pin_net:
            return self.pin_net[node]
        prefix = node.split(":", 1)[0]
        name = re.sub(r"\\(.)", r"\1", self.names.get(prefix, ""))
        if name in self.by_name:
            return name
        refuse(f"{self.path}: no net holds the node {node}")

    def resolve(self):
        """Puts each coupling as (own node, other net, value), whichever order the file wrote its nodes in."""
        for net in self.nets:
            resolved = []
            for first, second, value in net["coupling"]:
                if self.net_of(first) == net["name"]:
                    resolved.append((first, self.net_of(second), value))
                elif self.net_of(second) == net["name"]:
                    resolved.append((second, self.net_of(first), value))
                else:
                    refuse(f"{self.path}: the coupling {first} {second} in {net['name']} touches no node of it")
            net["resolved"] = resolved

    def couplings(self):
        """{victim: {aggressor: capacitance}} in the file's units, from each victim's own section."""
        if "resolved" not in self.nets[0]:
            self.resolve()
        pairs = collections.defaultdict(lambda: collections.defaultdict(float))
        for net in self.nets:
            for node, aggressor, value in net["resolved"]:
                if value != 0.0:
                    pairs[net["name"]][aggressor] += value
        return pairs

    def write(self, path, unit, node_caps=None):
        """Writes the nets with the given ground capacitance per node, or as read."""
        with open(path, "w") as out:
            for line in self.header:
                out.write(f"*C_UNIT {unit:g} PF\n" if line.startswith("*C_UNIT") else line)
            for index, net in enumerate(self.nets):
                caps = node_caps[index] if node_caps is not None else None
                total = sum(caps.values()) if caps is not None else net["total"]
                out.write(f"\n*D_NET {net['id']} {total:.9g}\n*CONN\n")
                out.writelines(net["conn"])
                out.write("*CAP\n")
                number = 1
                if caps is None:
                    for node, value in net["ground"]:
                        out.write(f"{number} {node} {value:.9g}\n")
                        number += 1
                    for node, other, value in net["coupling"]:
                        out.write(f"{number} {node} {other} {value:.9g}\n")
                        number += 1
                else:
                    for node, value in caps.items():
                        out.write(f"{number} {node} {value:.9g}\n")
                        number += 1
                out.write("*RES\n")
                out.writelines(net["res"])
                out.write("*END\n")


def corners(arguments):
    out = arguments.dir
    signoff = json.loads(read_text(os.path.join(out, "inputs", "signoff.json")))
    started = time.time()
    ours = Spef(os.path.join(out, "parasitics.spef"))
    if ours.unit != 1.0:
        refuse(f"{ours.path} is written with C_UNIT {ours.unit}, not 1")
    theirs = Spef(os.path.join(signoff["run"], "parasitics", "typ_1p20V_25C.spef"))
    if theirs.unit != 1.0:
        refuse(f"{theirs.path} is written with C_UNIT {theirs.unit}, not 1")

    # Against the sign-off's own extraction
    missing = sorted(set(theirs.by_name) ^ set(ours.by_name))
    if missing:
        refuse(f"the extraction and {theirs.path} differ in {len(missing)} nets, first {missing[0]}")
    worst_total = max((abs(net["total"] - theirs.by_name[net["name"]]["total"]), net["name"]) for net in ours.nets)
    pairs = ours.couplings()
    entries = [value for net in ours.nets for _, _, value in net["coupling"] if value != 0.0]
    small = [value for value in entries if value * 1000.0 < signoff["threshold_ff"]]
    pair_values = [value for victim in pairs.values() for value in victim.values()]
    small_pairs = [value for value in pair_values if value * 1000.0 < signoff["threshold_ff"]]
    their_coupling = sum(value for net in theirs.nets for _, _, value in net["coupling"])
    our_coupling = sum(entries)
    summary = {
        "nets": len(ours.nets), "coupling_entries": len(entries), "coupling_pairs": len(pair_values),
        "wire_pf": sum(net["total"] for net in ours.nets),
        "ground_pf": sum(value for net in ours.nets for _, value in net["ground"]),
        "coupling_pf": our_coupling, "signoff_coupling_pf": their_coupling,
        "worst_total_difference_pf": worst_total[0], "worst_total_net": worst_total[1],
        "entries_below_threshold": len(small), "entries_below_threshold_pf": sum(small),
        "pairs_below_threshold": len(small_pairs), "pairs_below_threshold_pf": sum(small_pairs),
        "threshold_ff": signoff["threshold_ff"], "seconds": 0.0}
    if worst_total[0] > 1e-9 or abs(our_coupling - their_coupling) > 1e-6:
        refuse(f"the extraction differs from {theirs.path}: net {worst_total[1]} by {worst_total[0] * 1000:.4f} fF, "
               f"coupling {our_coupling:.6f} against {their_coupling:.6f} pF")

    for corner in CORNERS:
        ours.write(os.path.join(out, f"nominal_{corner}.spef"), signoff["units"][corner])
    summary["seconds"] = time.time() - started
    with open(os.path.join(out, "extraction.json"), "w") as handle:
        json.dump(summary, handle)
    print(f"crosstalk: {len(ours.nets)} nets, {len(pair_values)} coupled pairs, "
          f"{our_coupling:.3f} of {summary['wire_pf']:.3f} pF coupled, as in {theirs.path}")


# TIMER DUMPS
def timer_value(text):
    if text in ("INF", "-INF", ""):
        return None
    return float(text)


def read_pins(path):
    """Per pin: net, direction, clock, logic value, slews (ns) and slacks (ns)."""
    pins = {}
    with open(nonempty(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["pin", "net", "direction"]:
            refuse(f"{path} does not start with the pin columns")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                refuse(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            for key in ("slew_max_rise", "slew_max_fall", "slew_min_rise", "slew_min_fall",
                        "arrival_max", "arrival_min", "slack_max", "slack_min"):
                row[key] = timer_value(row[key])
            pins[row["pin"]] = row
    if not pins:
        refuse(f"{path} holds no pin")
    return pins


def read_nets(path):
    nets = {}
    with open(nonempty(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["net", "pin_ff", "wire_max_ff", "wire_min_ff"]:
            refuse(f"{path} does not start with the net columns")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                refuse(f"{path}:{number}: {len(fields)} fields, not 4")
            nets[fields[0]] = tuple(float(field) for field in fields[1:])
    if not nets:
        refuse(f"{path} holds no net")
    return nets


def read_summary(path):
    """Lines of LABEL... VALUE from a timing session, keyed by the labels."""
    summary = {}
    with open(nonempty(path)) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            summary[tuple(fields[:-1])] = fields[-1]
    if ("end",) not in summary:
        refuse(f"{path} is incomplete: no end line")
    return summary


def read_paths(path):
    with open(nonempty(path)) as handle:
        text = handle.read()
    try:
        checks = json.loads(text)["checks"]
    except (ValueError, KeyError):
        refuse(f"{path} is no path report")
    return checks


def net_slews(pins):
    """Per net: the slowest transition on any of its pins, and the sharpest, over the pins that the timer times."""
    slowest = {}
    sharpest = {}
    timed = set()
    for row in pins.values():
        if row["arrival_max"] is None or row["logic"] in ("0", "1"):
            continue
        values = [row[key] for key in ("slew_max_rise", "slew_max_fall", "slew_min_rise", "slew_min_fall")
                  if row[key] is not None]
        if not values:
            continue
        net = row["net"]
        timed.add(net)
        slowest[net] = max(slowest.get(net, 0.0), max(values))
        sharpest[net] = min(sharpest.get(net, math.inf), min(values))
    return slowest, sharpest, timed


def net_logic(pins):
    values = collections.defaultdict(set)
    for row in pins.values():
        values[row["net"]].add(row["logic"])
    return values


# REASONS
def read_reasons(path, mode):
    """Entries of the committed list that apply in this mode: (line, pattern, kind, reason)."""
    entries = []
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        text = line.split("#", 1)[0].strip() if line.lstrip().startswith("#") else line.strip()
        if not text:
            continue
        fields = text.split(None, 3)
        if len(fields) < 4 or fields[0] not in MODES + ["all"] or fields[2] not in ("constant", "static"):
            refuse(f"{path}:{number}: not 'MODE NET KIND REASON' with a mode of {' '.join(MODES)} or all, "
                   "and a kind of constant or static")
        if fields[0] in (mode, "all"):
            entries.append((number, fields[1], fields[2], fields[3]))
    return entries


def quiet_nets(entries, path, nets, logic, mode):
    quiet = {}
    for number, pattern, kind, reason in entries:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        matched = [net for net in nets if expression.match(net)]
        if not matched:
            refuse(f"{path}:{number}: {pattern} matches no net")
        for net in matched:
            if kind == "constant" and not logic[net] <= {"0", "1"}:
                refuse(f"{path}:{number}: {net} is listed as constant, but the timer finds it switching in {mode}")
            quiet[net] = (number, kind, reason)
    return quiet


# BOUND PARASITICS
def factors(arguments):
    out = arguments.dir
    signoff = json.loads(read_text(os.path.join(out, "inputs", "signoff.json")))
    started = time.time()
    spef = Spef(os.path.join(out, "parasitics.spef"))
    pairs = spef.couplings()
    wanted = arguments.sessions.split(",") if arguments.sessions else [session_name(*session) for session in SESSIONS]
    for mode, corner in SESSIONS:
        name = session_name(mode, corner)
        if name not in wanted:
            continue
        folder = os.path.join(out, name)
        pins = read_pins(os.path.join(folder, "nominal_pins.tsv"))
        slowest, sharpest, timed = net_slews(pins)
        logic = net_logic(pins)
        # The final pass takes the slower victim and the sharper neighbour of the nominal run and
        # the first bound, since the bound's own parasitics move the slews that chose its factors.
        if arguments.step == "final":
            first_slowest, first_sharpest, first_timed = net_slews(read_pins(os.path.join(folder, "first_pins.tsv")))
            timed &= first_timed
            for net in timed:
                slowest[net] = max(slowest[net], first_slowest[net])
                sharpest[net] = min(sharpest[net], first_sharpest[net])
        entries = read_reasons(arguments.reasons, mode)
        quiet = quiet_nets(entries, arguments.reasons, spef.by_name, logic, mode)

        # Factor of each coupling, by victim and aggressor
        counts = collections.Counter()
        chosen = {}
        for victim, aggressors in pairs.items():
            for aggressor, value in aggressors.items():
                if arguments.unscaled:
                    pair = FACTORS_QUIET
                    kind = "quiet"
                elif aggressor == victim:
                    pair = FACTORS_QUIET
                    kind = "self"
                elif aggressor in quiet:
                    pair = FACTORS_QUIET
                    kind = "quiet"
                elif victim in timed and aggressor in timed:
                    even = sharpest[aggressor] >= slowest[victim]
                    pair = FACTORS_EVEN if even else FACTORS_SHARP
                    kind = "even" if even else "sharper"
                else:
                    pair = FACTORS_SHARP
                    kind = "unchecked"
                chosen[(victim, aggressor)] = pair
                counts[kind] += 1
                counts[kind + "_pf"] += value

        # Ground capacitance per node on each side
        setup_caps = []
        hold_caps = []
        spread = clipped = 0
        clipped_pf = 0.0
        worst_clip = (0.0, "")
        clipped_nets = {}
        expected = []
        for net in spef.nets:
            base = collections.defaultdict(float)
            for node, value in net["ground"]:
                base[node] += value
            setup = dict(base)
            hold = dict(base)
            for node, aggressor, value in net["resolved"]:
                if value == 0.0:
                    continue
                late, early = chosen[(net["name"], aggressor)]
                setup[node] = setup.get(node, 0.0) + late * value
                hold[node] = hold.get(node, 0.0) + early * value
            # A node's capacitance can go below zero at -1. The net keeps its total where that total
            # is positive, taken from its other nodes, and is held at zero where it is not.
            if min(hold.values(), default=0.0) < 0.0:
                total = sum(hold.values())
                positive = sum(value for value in hold.values() if value > 0.0)
                if total > 0.0:
                    hold = {node: (value * total / positive if value > 0.0 else 0.0) for node, value in hold.items()}
                    spread += 1
                else:
                    hold = {node: 0.0 for node in hold}
                    clipped += 1
                    clipped_pf += -total
                    clipped_nets[net["name"]] = -total * signoff["units"][corner] * 1000
                    worst_clip = max(worst_clip, (-total, net["name"]))
            setup_caps.append(setup)
            hold_caps.append(hold)
            expected.append((net["name"], sum(setup.values()), sum(hold.values())))
        unit = signoff["units"][corner]
        suffix = "_first" if arguments.step == "first" else ""
        spef.write(os.path.join(folder, f"setup{suffix}.spef"), unit, setup_caps)
        spef.write(os.path.join(folder, f"hold{suffix}.spef"), unit, hold_caps)
        if arguments.step == "first":
            print(f"crosstalk: {name}: first pass, {counts['even']} pairs at 2 and 0")
            continue
        for stale in ("setup_first.spef", "hold_first.spef"):
            if os.path.exists(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))
        with open(os.path.join(folder, "expected_nets.tsv"), "w") as table:
            table.write("net\tsetup_ff\thold_ff\n")
            for net, setup, hold in expected:
                table.write(f"{net}\t{setup * unit * 1000:.6f}\t{hold * unit * 1000:.6f}\n")
        with open(os.path.join(folder, "factors.json"), "w") as handle:
            json.dump({"counts": counts, "spread": spread, "clipped": clipped, "clipped_ff": clipped_pf * unit * 1000,
                       "worst_clip_ff": worst_clip[0] * unit * 1000, "worst_clip_net": worst_clip[1],
                       "quiet": {net: list(value) for net, value in quiet.items()}, "clipped_nets": clipped_nets,
                       "factors": {f"{victim}\t{aggressor}": pair for (victim, aggressor), pair in chosen.items()
                                   if pair != FACTORS_SHARP}}, handle)
        print(f"crosstalk: {name}: {counts['even']} pairs at 2 and 0, {counts['sharper']} sharper and "
              f"{counts['unchecked']} unchecked at 3 and -1, {counts['quiet']} quiet at 1; "
              f"{spread} nets spread, {clipped} held at zero on the hold side")
    with open(os.path.join(out, f"factors_{arguments.step}.txt"), "w") as handle:
        handle.write(f"{time.time() - started:.1f}\n")



# REPORT
def path_points(check, part):
    return [point for point in check.get(part, []) if point.get("pin")]


def path_nets(check, part):
    """Nets driven along one part of a path, in order, with the driving pin's cell."""
    nets = []
    for point in path_points(check, part):
        if "capacitance" in point and point.get("net"):
            nets.append((point["net"], point.get("cell", ""), point["pin"]))
    return nets


def instances_of(netlist):
    names = set()
    with open(nonempty(netlist)) as handle:
        for line in handle:
            match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(", line)
            if match:
                names.add(match.group(2).lstrip("\\"))
    if not names:
        refuse(f"{netlist} holds no instance")
    return names


def small_cell(cell):
    return re.search(r"_[12]$", cell) is not None


class Revision:
    def __init__(self, arguments):
        self.arguments = arguments
        self.dir = arguments.dir
        self.signoff = json.loads(read_text(os.path.join(self.dir, "inputs", "signoff.json")))
        self.run = self.signoff["run"]
        self.extraction = json.loads(read_text(os.path.join(self.dir, "extraction.json")))
        self.spef = Spef(os.path.join(self.dir, "parasitics.spef"))
        self.pairs = self.spef.couplings()
        self.sessions = self.selected_sessions()
        self.lines = []
        self.failures = []

    def selected_sessions(self):
        wanted = self.arguments.sessions.split(",") if self.arguments.sessions else None
        chosen = [(mode, corner) for mode, corner in SESSIONS if wanted is None or session_name(mode, corner) in wanted]
        if not chosen:
            refuse(f"no session named {self.arguments.sessions}")
        return chosen

    def out(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)

    def factor_of(self, table, victim, aggressor, side):
        pair = table.get(f"{victim}\t{aggressor}", FACTORS_SHARP)
        return pair[0] if side == "max" else pair[1]

    def added(self, table, net, side, unit):
        """Capacitance that the bound adds to a net on one side, over the nominal, in fF."""
        total = 0.0
        for aggressor, value in self.pairs.get(net, {}).items():
            total += (self.factor_of(table, net, aggressor, side) - 1.0) * value
        return total * unit * 1000.0

    def top_aggressors(self, table, net, side, unit, count=3):
        ranked = sorted(self.pairs.get(net, {}).items(), key=lambda item: -item[1])[:count]
        return ", ".join(f"{aggressor} {value * unit * 1000:.1f} fF x{self.factor_of(table, net, aggressor, side):g}"
                         for aggressor, value in ranked)


def share_table(revision, pin_caps, unit, names, count):
    rows = []
    for net in names:
        coupling = sum(revision.pairs.get(net, {}).values()) * unit * 1000.0
        wire = revision.spef.by_name[net]["total"] * unit * 1000.0
        total = wire + pin_caps.get(net, 0.0)
        if total <= 0.0:
            continue
        rows.append((coupling / total, net, coupling, total))
    rows.sort(key=lambda row: (-row[0], row[1]))
    return rows[:count]


def report(arguments):
    revision = Revision(arguments)
    again = prepare(argparse.Namespace(run=revision.run, dir=revision.dir), write=False)
    for name, session in again["sessions"].items():
        if session["worst"] != revision.signoff["sessions"][name]["worst"]:
            refuse(f"{revision.run} has changed since its inputs were read: rerun the analysis")
    out = revision.out
    run = revision.run
    signoff = revision.signoff
    extraction = revision.extraction
    base_instances = instances_of(os.path.join(arguments.base, "layout", "final.v"))
    reasons_path = arguments.reasons
    times = {}

    # EXTRACTION
    log = read_text(os.path.join(revision.dir, "extract.log"))
    took = re.search(r"crosstalk: extraction took ([0-9.]+) s", log)
    if not took:
        refuse(f"{revision.dir}/extract.log does not say how long the extraction took")
    times["extraction (one, written at three corners)"] = float(took.group(1))
    times["SPEF check and corner copies"] = extraction["seconds"]
    for step in ("first", "final"):
        spent = read_text(os.path.join(revision.dir, f"factors_{step}.txt")).strip()
        times[f"bound parasitics, {step} pass, all sessions"] = float(spent)

    out(f"Crosstalk bounds of {arguments.name}")
    out("=" * (20 + len(arguments.name)))
    out()
    out(f"Every figure below is read from the sign-off run folder {run} or computed from its layout")
    out(f"({run}/layout/final.odb), which was extracted afresh into {revision.dir}.")
    out()
    out("Extraction")
    out("----------")
    out(f"Rules {signoff['rules']}, cut resistances {' '.join(signoff['cuts'])} ohm, as in")
    out(f"{run}/parasitics/slow_1p08V_125C.tcl, with -coupling_threshold 0. One extraction is written at")
    out("C_UNIT " + ", ".join(f"{signoff['units'][corner]:g} ({corner})" for corner in CORNERS) + f", as the sign-off's three SPEFs are.")
    out()
    out(f"- nets: {extraction['nets']}, coupled pairs (each side counted): {extraction['coupling_pairs']}")
    out(f"- wire capacitance {extraction['wire_pf'] * 1000:.1f} fF at C_UNIT 1, of which coupling "
        f"{extraction['coupling_pf'] * 1000:.1f} fF ({extraction['coupling_pf'] / extraction['wire_pf']:.1%}), counted on each net that it couples")
    out(f"- the sign-off's extraction ({run}/parasitics/typ_1p20V_25C.spef): coupling {extraction['signoff_coupling_pf'] * 1000:.1f} fF, "
        f"largest difference of a net's total {extraction['worst_total_difference_pf'] * 1000:.4f} fF")
    out(f"- its log names a {extraction['threshold_ff']:g} fF threshold, yet {extraction['entries_below_threshold']} coupling entries "
        f"({extraction['entries_below_threshold_pf'] * 1000:.1f} fF) and {extraction['pairs_below_threshold']} pairs of nets "
        f"({extraction['pairs_below_threshold_pf'] * 1000:.1f} fF) below it are kept as couplings in both, so no lumped share is left to scale")
    out()

    session_data = {}
    for mode, corner in revision.sessions:
        name = session_name(mode, corner)
        folder = os.path.join(revision.dir, name)
        data = {
            "nominal": read_summary(os.path.join(folder, "nominal_summary.tsv")),
            "bound": read_summary(os.path.join(folder, "bound_summary.tsv")),
            "first": read_summary(os.path.join(folder, "first_summary.tsv")),
            "pins": read_pins(os.path.join(folder, "nominal_pins.tsv")),
            "bound_pins": read_pins(os.path.join(folder, "bound_pins.tsv")),
            "nets": read_nets(os.path.join(folder, "nominal_nets.tsv")),
            "bound_nets": read_nets(os.path.join(folder, "bound_nets.tsv")),
            "factors": json.loads(read_text(os.path.join(folder, "factors.json"))),
            "paths": {side: read_paths(os.path.join(folder, f"nominal_paths_{side}.json")) for side in ("max", "min")},
            "bound_paths": {side: read_paths(os.path.join(folder, f"bound_paths_{side}.json")) for side in ("max", "min")},
            "unit": signoff["units"][corner],
        }
        expected = {}
        with open(nonempty(os.path.join(folder, "expected_nets.tsv"))) as table:
            table.readline()
            for line in table:
                net, setup, hold = line.rstrip("\n").split("\t")
                expected[net] = (float(setup), float(hold))
        data["expected"] = expected
        session_data[name] = data
        times[f"timing session {name}, nominal"] = float(data["nominal"][("seconds",)])
        times[f"timing session {name}, nominal and first bound"] = float(data["first"][("seconds",)])
        times[f"timing session {name}, nominal and bound"] = float(data["bound"][("seconds",)])

    # CAPACITANCE IN THE TIMER
    out("Capacitance in the timer")
    out("------------------------")
    out(f"Each net's wire capacitance in the timer against its SPEF total (factor 1) and against the totals that the")
    out(f"bound parasitics were written with. A net passes within {CAP_TOLERANCE_FF} fF or {CAP_TOLERANCE_SHARE:.0e} of its value.")
    out()
    out(f"{'session':24} {'nominal':>18} {'setup bound':>18} {'hold bound':>18}")
    for mode, corner in revision.sessions:
        name = session_name(mode, corner)
        data = session_data[name]
        unit = data["unit"]
        cells = []
        for label, timer, index, reference in (
                ("nominal", data["nets"], 1, lambda net: revision.spef.by_name[net]["total"] * unit * 1000.0),
                ("setup", data["bound_nets"], 1, lambda net: data["expected"][net][0]),
                ("hold", data["bound_nets"], 2, lambda net: data["expected"][net][1])):
            worst = (0.0, "")
            wrong = 0
            for net, values in timer.items():
                if net in revision.spef.by_name:
                    value = reference(net)
                elif net in ("VDD", "VSS") or values[index] == 0.0:
                    continue
                else:
                    value = 0.0
                difference = abs(values[index] - value)
                if difference > CAP_TOLERANCE_FF and difference > CAP_TOLERANCE_SHARE * abs(value):
                    wrong += 1
                    if wrong == 1:
                        revision.fail(f"{name}: the timer holds {values[index]:.4f} fF on {net} in the {label} "
                                      f"parasitics, the extraction {value:.4f} fF")
                worst = max(worst, (difference, net))
            missing = [net for net in revision.spef.by_name if net not in timer]
            if missing:
                revision.fail(f"{name}: the timer lacks {len(missing)} nets of the SPEF, first {missing[0]}")
            cells.append(f"{worst[0]:.4f} fF, {wrong} off")
        out(f"{name:24} {cells[0]:>18} {cells[1]:>18} {cells[2]:>18}")
        unannotated = data["nominal"].get(("unannotated",), "").split()
        for pin in unannotated:
            row = data["pins"].get(pin)
            if row and sum(1 for other in data["pins"].values() if other["net"] == row["net"]) > 1:
                revision.fail(f"{name}: the driver {pin} has loads but no parasitics")
    out()
    out(f"The timer reports {len(unannotated)} drivers without parasitics in {run}'s layout. Each drives no load")
    out("(unused spare cells and one floating buffer output), which was checked pin by pin.")
    out()

    # COUPLING SHARE
    first = session_name("func", "typ_1p20V_25C") if ("func", "typ_1p20V_25C") in revision.sessions \
        else session_name(*revision.sessions[0])
    data = session_data[first]
    unit = data["unit"]
    pin_caps = {net: values[0] for net, values in data["nets"].items()}
    timed_pins = collections.defaultdict(int)
    clock_nets = set()
    for row in data["pins"].values():
        timed_pins[row["net"]] += 1
        if row["clock"] == "1" and row["direction"] == "output":
            clock_nets.add(row["net"])
    out("Coupling share")
    out("--------------")
    out(f"Coupling over the net's wire and pin capacitance, from the {first} session, on nets with a driver, a")
    out("load and at least 5 fF of wire.")
    out()
    signal = [net for net in revision.spef.by_name if timed_pins[net] >= 2 and net not in clock_nets
              and revision.spef.by_name[net]["total"] * unit * 1000.0 >= 5.0]
    clocks = [net for net in sorted(clock_nets & set(revision.spef.by_name))
              if revision.spef.by_name[net]["total"] * unit * 1000.0 >= 5.0]
    for title, names in (("Nets, worst 20", signal), ("Clock nets, worst 20", clocks)):
        out(title)
        out()
        out(f"  {'share':>6} {'coupling fF':>11} {'total fF':>9}  net (largest neighbour)")
        for share, net, coupling, total in share_table(revision, pin_caps, unit, names, WORST_COUNT):
            neighbours = sorted(revision.pairs.get(net, {}).items(), key=lambda item: -item[1])
            largest = f"{neighbours[0][0]} {neighbours[0][1] * unit * 1000:.1f} fF" if neighbours else "none"
            out(f"  {share:6.1%} {coupling:11.2f} {total:9.2f}  {net} ({largest})")
        out()
    out(f"Critical paths of the sign-off's worst {SIGNOFF_ENDPOINTS} setup and {SIGNOFF_ENDPOINTS} hold endpoints")
    out(f"({run}/timing/MODE/CORNER/sta.tsv), data path nets only, in each session:")
    out()
    out(f"  {'session':24} {'side':5} {'paths':>5} {'share':>6} {'worst path share':>16}  endpoint")
    for mode, corner in revision.sessions:
        name = session_name(mode, corner)
        data = session_data[name]
        unit = data["unit"]
        for side, word in (("max", "setup"), ("min", "hold")):
            wanted = set(signoff["sessions"][name]["worst_ends"][side])
            coupled = totals = 0.0
            worst = (0.0, "")
            found = set()
            for check in data["paths"][side]:
                if check["endpoint"] not in wanted:
                    continue
                found.add(check["endpoint"])
                path_coupling = path_total = 0.0
                for net, _, _ in path_nets(check, "source_path"):
                    if net not in revision.spef.by_name:
                        continue
                    path_coupling += sum(revision.pairs.get(net, {}).values()) * unit * 1000.0
                    path_total += revision.spef.by_name[net]["total"] * unit * 1000.0 + data["nets"].get(net, (0.0,))[0]
                coupled += path_coupling
                totals += path_total
                if path_total > 0:
                    worst = max(worst, (path_coupling / path_total, check["endpoint"]))
            if len(found) < len(wanted):
                revision.fail(f"{name}: the timer found paths to {len(found)} of the sign-off's {len(wanted)} worst {word} endpoints")
            out(f"  {name:24} {word:5} {len(found):5} {coupled / totals if totals else 0.0:6.1%} {worst[0]:16.1%}  {worst[1]}")
    out()

    # FACTORS
    out("Factors")
    out("-------")
    out("Setup counts a coupling twice and hold not at all where the neighbour's sharpest transition (least slew on")
    out("any of its pins, in that session's nominal run) is no sharper than the victim's slowest (greatest slew on")
    out("any of its pins). A sharper neighbour, or a net that the timer does not time there, takes 3 and -1. A neighbour")
    out(f"in the committed list ({reasons_path}) takes 1 on both sides. Pairs of nets:")
    out()
    out(f"  {'session':24} {'2 and 0':>8} {'3 and -1':>9} {'of them unchecked':>17} {'1 (listed)':>10} {'spread':>7} {'held at 0':>9} {'left, fF':>9}")
    for mode, corner in revision.sessions:
        name = session_name(mode, corner)
        factors_data = session_data[name]["factors"]
        counts = factors_data["counts"]
        out(f"  {name:24} {counts.get('even', 0):8} {counts.get('sharper', 0) + counts.get('unchecked', 0):9} "
            f"{counts.get('unchecked', 0):17} {counts.get('quiet', 0):10} {factors_data['spread']:7} {factors_data['clipped']:9} "
            f"{factors_data['clipped_ff']:9.1f}")
    out()
    out("The factors are chosen twice. The first pass compares the nominal run's slews. The final pass compares")
    out("the slower victim and the sharper neighbour of the nominal run and the first bound, since the bound's own")
    out("parasitics move the slews. Setup and hold WNS of each bound, in ns:")
    out()
    out(f"  {'session':24} {'first setup':>11} {'final setup':>11} {'first hold':>10} {'final hold':>10}")
    for mode, corner in revision.sessions:
        name = session_name(mode, corner)
        data = session_data[name]
        out(f"  {name:24} {float(data['first'][('first', 'wns', 'max')]):11.3f} {float(data['bound'][('bound', 'wns', 'max')]):11.3f} "
            f"{float(data['first'][('first', 'wns', 'min')]):10.3f} {float(data['bound'][('bound', 'wns', 'min')]):10.3f}")
    out()
    out("A hold factor of -1 can take a node's capacitance below zero. Such a net keeps its total, taken from its other")
    out("nodes in proportion (spread), and a net whose total would fall below zero is held at zero wire capacitance")
    out("(held at 0). The capacitance that this leaves in the hold bound is the last column, and the hold bound is")
    out("optimistic by that much at most: the largest on one net is given under Approximations.")
    out()

    # TIMING
    out("Timing")
    out("------")
    out(f"WNS and TNS in ns. Sign-off figures are from {run}/timing/MODE/CORNER/sta.tsv (TNS summed over its")
    out("endpoints). Nominal is this extraction at factor 1 in the router's timer. The bound reads the setup factors")
    out("as late parasitics and the hold factors as early ones in one session, so the launch clock and data of a setup")
    out("check take the setup factors and its capture clock the hold factors, and the reverse for hold. Common clock")
    out("pins get the difference back as the timer's reconvergence credit, pin by pin.")
    out()
    for side, word in (("max", "Setup"), ("min", "Hold")):
        out(f"  {word:24} {'sign-off WNS':>12} {'nominal':>9} {'bound':>9} {'sign-off TNS':>12} {'nominal':>9} {'bound':>9}")
        for mode, corner in revision.sessions:
            name = session_name(mode, corner)
            data = session_data[name]
            theirs = signoff["sessions"][name]
            nominal_wns = float(data["bound"][("nominal", "wns", side)])
            bound_wns = float(data["bound"][("bound", "wns", side)])
            out(f"  {name:24} {theirs['worst'][side]:12.3f} {nominal_wns:9.3f} {bound_wns:9.3f} "
                f"{theirs['tns'][side]:12.3f} {float(data['bound'][('nominal', 'tns', side)]):9.3f} "
                f"{float(data['bound'][('bound', 'tns', side)]):9.3f}")
            first_wns = float(data["nominal"][("nominal", "wns", side)])
            if abs(first_wns - nominal_wns) > 1e-6:
                revision.fail(f"{name}: the two nominal runs differ ({first_wns} and {nominal_wns} ns)")
        out()

    out("Nominal against the sign-off")
    out()
    out(f"  {'session':24} {'WNS setup':>9} {'WNS hold':>9} {'worst 100, registers':>21} {'worst 100, ports':>17}  port budget reference")
    for mode, corner in revision.sessions:
        name = session_name(mode, corner)
        data = session_data[name]
        theirs = signoff["sessions"][name]
        differences = {"register": 0.0, "port": 0.0}
        for side in ("max", "min"):
            for pin in theirs["worst_ends"][side]:
                row = data["pins"].get(pin)
                if row is None or row["slack_" + side] is None:
                    revision.fail(f"{name}: the timer has no slack at the sign-off's endpoint {pin}")
                    continue
                kind = "register" if "/" in pin else "port"
                differences[kind] = max(differences[kind], abs(row["slack_" + side] - theirs["slacks"][side][pin]))
        ours = {clock: data["nominal"].get(("reference", clock), "") for clock in ("clk_core", "clk_cfg")}
        same = all(ours[clock] == theirs["reference"].get(clock) for clock in ours)
        setup = float(data["nominal"][("nominal", "wns", "max")]) - theirs["worst"]["max"]
        hold = float(data["nominal"][("nominal", "wns", "min")]) - theirs["worst"]["min"]
        out(f"  {name:24} {setup:+9.3f} {hold:+9.3f} {differences['register']:21.3f} {differences['port']:17.3f}  "
            + ("same register" if same else f"clk_core {ours['clk_core']} (sign-off {theirs['reference'].get('clk_core')})"))
    out()
    out("Differences are nominal minus sign-off, and the largest difference of an endpoint's slack, in ns. The SDC")
    out("takes its port budgets from the register nearest the mean clock arrival, and the helper that finds it picks")
    out("that register by its own rules in each timer, so port paths move where the two differ.")
    out()

    # WORST PATHS AND FAILURES
    out("Worst paths of each bound")
    out("-------------------------")
    out("Slack at the bound, the nominal slack of the same endpoint, and the data path's coupling share.")
    out()
    failing = []
    for mode, corner in revision.sessions:
        name = session_name(mode, corner)
        data = session_data[name]
        unit = data["unit"]
        table = data["factors"]["factors"]
        for side, word in (("max", "setup"), ("min", "hold")):
            checks = sorted(data["bound_paths"][side], key=lambda check: (check["slack"], check["endpoint"]))
            if not checks:
                refuse(f"{revision.dir}/{name}/bound_paths_{side}.json holds no path")
            out(f"  {name} {word}")
            # The bound must move the endpoint slack of the worst coupled path in the list, read from
            # the pin tables (the paths' own slacks are rounded to 1 ps). The worst setup path of a
            # layout can be an SRAM output's short net with no coupling, whose slack no bound moves.
            effect_checked = False
            for index, check in enumerate(checks):
                bound = check["slack"] * 1e9
                row = data["pins"].get(check["endpoint"])
                nominal = row["slack_" + side] if row else None
                coupling = sum(sum(revision.pairs.get(net, {}).values()) for net, _, _ in path_nets(check, "source_path"))
                total = sum(revision.spef.by_name[net]["total"] for net, _, _ in path_nets(check, "source_path")
                            if net in revision.spef.by_name)
                if index < 5:
                    out(f"    {bound:8.3f} {nominal if nominal is not None else float('nan'):8.3f} "
                        f"{coupling / total if total else 0.0:6.1%}  {check['endpoint']} from {check['startpoint']}")
                bound_row = data["bound_pins"].get(check["endpoint"])
                bound_slack = bound_row["slack_" + side] if bound_row else None
                if (not effect_checked and nominal is not None and bound_slack is not None
                        and coupling * unit * 1000.0 >= COUPLED_FF):
                    effect_checked = True
                    if abs(bound_slack - nominal) < UNCHANGED_NS:
                        revision.fail(f"{name}: the {word} bound did not take effect, its slack is {bound_slack:.6f} ns as at "
                                      f"factor 1, on a path to {check['endpoint']} with {coupling * unit * 1000:.1f} fF of coupling")
                if bound < 0:
                    failing.append((name, side, check, unit, table, data))
            out()

    out("Failing paths")
    out("-------------")
    if not failing:
        out("No bound has a negative slack.")
        out()
    eco_lines = []
    listed = {"max": 0, "min": 0}
    unlisted = {"max": 0, "min": 0}
    eco_listed = {"max": 0, "min": 0}
    eco_unlisted = {"max": 0, "min": 0}
    seen = set()
    for name, side, check, unit, table, data in sorted(failing, key=lambda item: (item[2]["slack"], item[0])):
        key = (side, check["endpoint"])
        instances = {point["pin"].rsplit("/", 1)[0] for part in ("source_path", "source_clock_path", "target_clock_path")
                     for point in path_points(check, part) if "/" in point["pin"]}
        eco = sorted(instance for instance in instances if instance not in base_instances or instance.startswith("spare_"))
        word = "setup" if side == "max" else "hold"
        if key in seen:
            continue
        seen.add(key)
        late, early = ("source_path", "source_clock_path"), ("target_clock_path",)
        if side == "min":
            late, early = early, late
        ranked = []
        for parts, part_side in ((late, "max"), (early, "min")):
            for part in parts:
                for net, cell, pin in path_nets(check, part):
                    if net in revision.spef.by_name:
                        ranked.append((abs(revision.added(table, net, part_side, unit)), net, cell, part, part_side))
        ranked.sort(key=lambda item: (-item[0], item[1]))
        lines = [f"  {name} {word} {check['slack'] * 1e9:.3f} ns: {check['endpoint']} from {check['startpoint']}"]
        for change, net, cell, part, part_side in ranked[:3]:
            coupling = sum(revision.pairs[net].values()) * unit * 1000.0
            lines.append(f"    {net} ({cell}, {part.replace('_', ' ')}): coupling {coupling:.1f} fF, bound adds "
                         f"{revision.added(table, net, part_side, unit):+.1f} fF; {revision.top_aggressors(table, net, part_side, unit)}")
        if ranked:
            change, net, cell, part, part_side = ranked[0]
            if "clock" in part:
                fix = f"double spacing or a shield on the clock net {net} by a non-default rule, clock trunks first"
            elif side == "min":
                fix = f"double spacing or a shield on {net} by a non-default rule, so that its neighbours cannot speed it up"
            elif small_cell(cell):
                fix = f"a stronger driver than {cell} on {net}, or double spacing on it"
            else:
                fix = f"double spacing or a shield on {net} by a non-default rule, or a reroute away from its largest neighbour"
            if side == "min":
                fix += f"; else a hold delay of {-check['slack'] * 1e9:.2f} ns or more before {check['endpoint']}"
            if eco and arguments.name.endswith("-metal"):
                fix = (f"double spacing or a shield on {net} by a non-default rule, or a reroute away from its largest "
                       "neighbour, since this revision may change metal only")
            elif eco:
                fix += ", where a new or resized cell counts against the placement ECO's 400"
            lines.append(f"    proposed fix: {fix}")
        if eco:
            if eco_listed[side] < 20:
                eco_lines.extend(lines + [f"    cells that the base lacks or leaves unused: {' '.join(eco[:6])}"])
                eco_listed[side] += 1
            else:
                eco_unlisted[side] += 1
        elif listed[side] < 20:
            for line in lines:
                out(line)
            listed[side] += 1
        else:
            unlisted[side] += 1
    endpoints = collections.Counter()
    for name, side, check, unit, table, data in failing:
        endpoints[(name, side)] += 1
    for (name, side), count in sorted(endpoints.items()):
        data = session_data[name]
        negative = sum(1 for pin in signoff["sessions"][name]["slacks"][side]
                       if pin in data["bound_pins"] and data["bound_pins"][pin]["slack_" + side] is not None
                       and data["bound_pins"][pin]["slack_" + side] < 0)
        word = "setup" if side == "max" else "hold"
        revision.fail(f"{name}: {negative} endpoints fail the {word} bound, worst "
                      f"{float(data['bound'][('bound', 'wns', side)]):.3f} ns, and none is explained by the list")
    if failing:
        if unlisted["max"] or unlisted["min"]:
            out(f"  ... and {unlisted['max']} more setup and {unlisted['min']} more hold endpoints, not shown")
        out()
        out("Each failing endpoint is shown once, at its worst session, with the three nets whose capacitance the bound")
        out("changes most and their largest neighbours. No path is shown not to be real: the neighbours named switch in")
        owner = "its own flow" if arguments.name.endswith("-compact") else "the base"
        out(f"the mode shown, and the committed list names none of them. The fixes are proposals for {owner}.")
        out()
    out("Step-of-two logic")
    out("-----------------")
    if arguments.name == "mandevilla_lqm":
        out("The base has no step-of-two logic.")
    elif arguments.name.endswith("-compact"):
        out("The derivative is synthesized and laid out from the patched RTL, so the step-of-two logic is its own")
        out("and every fix is made in its own flow.")
    elif eco_lines:
        out("Failing paths through cells that the base lacks or spare cells that this revision connects. These have")
        out("no fix in the base and are fixed in this revision's own stage or listed.")
        out()
        for line in eco_lines:
            out(line)
        if eco_unlisted["max"] or eco_unlisted["min"]:
            out(f"  ... and {eco_unlisted['max']} more setup and {eco_unlisted['min']} more hold endpoints, not shown")
    else:
        out("No failing path passes a cell that the base lacks or a spare cell that this revision connects.")
    out()

    # APPROXIMATIONS
    out("Approximations")
    out("--------------")
    flips = collections.Counter()
    for mode, corner in revision.sessions:
        name = session_name(mode, corner)
        data = session_data[name]
        unit = data["unit"]
        table = data["factors"]["factors"]
        pins = data["bound_pins"]
        slowest = {"max": collections.defaultdict(float), "min": collections.defaultdict(float)}
        sharpest = collections.defaultdict(lambda: math.inf)
        for row in pins.values():
            if row["arrival_max"] is None or row["logic"] in ("0", "1"):
                continue
            for side in ("max", "min"):
                values = [row[f"slew_{side}_{edge}"] for edge in ("rise", "fall") if row[f"slew_{side}_{edge}"] is not None]
                if values:
                    slowest[side][row["net"]] = max(slowest[side][row["net"]], max(values))
            values = [row[f"slew_min_{edge}"] for edge in ("rise", "fall") if row[f"slew_min_{edge}"] is not None]
            if values:
                sharpest[row["net"]] = min(sharpest[row["net"]], min(values))
        for side in ("max", "min"):
            for check in sorted(data["bound_paths"][side], key=lambda check: check["slack"])[:5]:
                for part in ("source_path", "source_clock_path", "target_clock_path"):
                    for net, _, _ in path_nets(check, part):
                        for aggressor, value in revision.pairs.get(net, {}).items():
                            if table.get(f"{net}\t{aggressor}") != list(FACTORS_EVEN):
                                continue
                            if sharpest[aggressor] < slowest[side][net]:
                                flips[(name, side, "pairs")] += 1
                                flips[(name, side, "ff")] += value * unit * 1000.0
    out("- The final factors rest on the slews of the nominal run and the first bound. On the nets of the five worst")
    out("  paths of each bound, the final bound's own slews (victim on that side, neighbour at its sharpest) would")
    out("  still move these couplings from 2 and 0 to 3 and -1:")
    for mode, corner in revision.sessions:
        name = session_name(mode, corner)
        out(f"  {name}: setup {flips[(name, 'max', 'pairs')]} pairs, {flips[(name, 'max', 'ff')]:.1f} fF; "
            f"hold {flips[(name, 'min', 'pairs')]} pairs, {flips[(name, 'min', 'ff')]:.1f} fF")
    out("  Each fF so moved adds up to 1 fF of load on that net's driver, so these figures size the error.")
    worst_clip = max((session_data[session_name(mode, corner)]["factors"]["worst_clip_ff"],
                      session_data[session_name(mode, corner)]["factors"]["worst_clip_net"]) for mode, corner in revision.sessions)
    out(f"- Nets held at zero wire capacitance on the hold side keep up to {worst_clip[0]:.1f} fF that -1 would remove")
    out(f"  (on {worst_clip[1]}), and their pin capacitance stays whole. On the early nets of the five worst hold")
    out("  paths of each session (launch clock and data) they keep:")
    for mode, corner in revision.sessions:
        name = session_name(mode, corner)
        data = session_data[name]
        kept = {}
        for check in sorted(data["bound_paths"]["min"], key=lambda check: check["slack"])[:5]:
            for part in ("source_path", "source_clock_path"):
                for net, _, _ in path_nets(check, part):
                    if net in data["factors"]["clipped_nets"]:
                        kept[net] = data["factors"]["clipped_nets"][net]
        largest = max(kept.items(), key=lambda item: item[1]) if kept else ("none", 0.0)
        out(f"  {name}: {sum(kept.values()):.1f} fF on {len(kept)} nets, most {largest[1]:.1f} fF on {largest[0]}")
    out("- Every neighbour is taken to switch at the worst moment. Timing windows are not used, so the bounds are")
    out("  pessimistic where windows do not overlap. Noise glitches on quiet nets are not analysed.")
    out("- The factors 3 and -1 are the limits for a neighbour whose edge ends before the victim's midpoint. The")
    out("  timer reduces each net to its driver's load model, so the factor acts on the whole net at once.")
    out()

    out("Run times")
    out("---------")
    out(f"At {os.environ.get('THREADS', '?')} threads on this machine:")
    out()
    for label, seconds in times.items():
        out(f"- {label}: {seconds:.1f} s")
    out()

    verdict = "PASS" if not revision.failures else "FAIL"
    summary = [f"crosstalk: {verdict} {arguments.name} ({run})"]
    for failure in revision.failures:
        summary.append(f"crosstalk: FAIL {failure}")
    text = "\n".join(summary) + "\n\n" + "\n".join(revision.lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(summary[0])
    return 1 if revision.failures else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--run", required=True)
    step.add_argument("--dir", required=True)
    step = commands.add_parser("corners")
    step.add_argument("--dir", required=True)
    step = commands.add_parser("factors")
    step.add_argument("--dir", required=True)
    step.add_argument("--reasons", required=True)
    step.add_argument("--step", choices=["first", "final"], required=True)
    step.add_argument("--sessions", default="")
    step.add_argument("--unscaled", action="store_true", help="every factor 1, a bad input for the checks")
    step = commands.add_parser("report")
    step.add_argument("--dir", required=True)
    step.add_argument("--name", required=True)
    step.add_argument("--base", required=True)
    step.add_argument("--reasons", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--sessions", default="")
    options = parser.parse_args()
    try:
        status = {"prepare": prepare, "corners": corners, "factors": factors, "report": report}[options.command](options)
        sys.exit(status if isinstance(status, int) else 0)
    except Refusal as refusal:
        print(f"crosstalk: FAIL {refusal}", file=sys.stderr)
        sys.exit(2)
