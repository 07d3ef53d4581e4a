#!/usr/bin/env python3
import argparse
import heapq
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import em_limits  # noqa: E402

SUPPLY_V = 1.32                # fast corner, the highest supply
REACH_UM = 10.0
WORST_LISTED = 10
KINDS = ("clock trunk", "clock leaf", "scan", "data")
MODES = ("func", "shift")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{path} is missing or empty")
    return path


# LIBERTY
# Statements are split at braces and semicolons. Only the attributes below are kept:
# direction, the largest of the pin capacitances, clock pins, constant functions,
# scan inputs of test cells and whether a cell holds state.
def read_liberty(paths):
    cells = {}
    token = re.compile(r'"[^"]*"|[{};]|[^{};"]+')
    for path in paths:
        with open(need(path)) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        if not unit or unit.group(1).lower() != "pf":
            raise CheckError(f"{path}: capacitance unit is not 1 pF")
        stack = []
        statement = ""
        for match in token.finditer(text):
            piece = match.group(0)
            if piece == "{":
                head = re.match(r"\s*(\w+)\s*\((.*)\)\s*$", statement.replace("\\\n", " "), re.S)
                group = (head.group(1), head.group(2).strip().strip('"')) if head else ("?", "")
                stack.append(group)
                statement = ""
                kind, name = group
                if kind == "cell":
                    cells.setdefault(name, {"pins": {}, "sequential": False})
                elif kind in ("ff", "latch", "statetable") and len(stack) >= 2 and stack[-2][0] == "cell":
                    cells[stack[-2][1]]["sequential"] = True
                continue
            if piece == "}":
                if stack:
                    stack.pop()
                statement = ""
                continue
            if piece == ";":
                attribute = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*$", statement, re.S)
                statement = ""
                if attribute:
                    liberty_attribute(cells, stack, attribute.group(1), attribute.group(2).strip('"').strip())
                continue
            statement += piece
    return cells


def liberty_pins(stack):
    # Pin names of the innermost pin or bus group, with bus ranges expanded.
    cell = next((name for kind, name in stack if kind == "cell"), None)
    for kind, name in reversed(stack):
        if kind in ("pin", "bus"):
            names = []
            for one in name.split(","):
                one = one.strip().strip('"')
                ranged = re.match(r"(.*)\[(\d+):(\d+)\]$", one)
                if ranged:
                    low, high = sorted((int(ranged.group(2)), int(ranged.group(3))))
                    names += [f"{ranged.group(1)}[{bit}]" for bit in range(low, high + 1)]
                else:
                    names.append(one)
            return cell, kind, names
    return cell, None, []


def liberty_attribute(cells, stack, key, value):
    cell, kind, names = liberty_pins(stack)
    if cell is None or stack[-1][0] not in ("pin", "bus"):
        return
    pins = cells[cell]["pins"]
    if any(group == "test_cell" for group, _ in stack):
        if key == "signal_type" and value == "test_scan_in":
            for name in names:
                pins.setdefault(name, {})["scan_in"] = True
        return
    for name in names:
        pin = pins.setdefault(name, {})
        if key == "direction":
            pin["direction"] = value
        elif key in ("capacitance", "rise_capacitance", "fall_capacitance"):
            pin["cap"] = max(pin.get("cap", 0.0), float(value))
        elif key == "clock" and value == "true":
            pin["clock"] = True
        elif key == "function":
            pin["function"] = value


def bus_defaults(cells):
    # A bit of a bus takes the bus group's direction and capacitance where it has none.
    for cell in cells.values():
        pins = cell["pins"]
        for name, pin in pins.items():
            bus = re.match(r"(.*)\[\d+\]$", name)
            if bus and bus.group(1) in pins:
                for key in ("direction", "cap"):
                    if key not in pin and key in pins[bus.group(1)]:
                        pin[key] = pins[bus.group(1)][key]


# LEF
def lef_statements(path):
    with open(need(path)) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                yield text.rstrip(";").split()


def read_tech_lef(path):
    layers = {}
    order = []
    shapes = {}
    layer = via = None
    via_layer = None
    skip = None
    for words in lef_statements(path):
        head = words[0].upper()
        if skip is not None:
            if head == "END" and words[1:2] == [skip]:
                skip = None
            continue
        if layer is None and via is None:
            if head in ("VIARULE", "SITE", "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "MACRO") and len(words) >= 2:
                skip = words[1] if head != "PROPERTYDEFINITIONS" else words[0]
            elif head == "LAYER" and len(words) == 2:
                layer = words[1]
                layers[layer] = {"type": None, "width": None}
                order.append(layer)
            elif head == "VIA" and len(words) >= 2:
                via = words[1]
                shapes[via] = {}
            continue
        if layer is not None:
            if head == "END" and words[1:] == [layer]:
                layer = None
            elif head == "TYPE":
                layers[layer]["type"] = words[1]
            elif head == "WIDTH" and len(words) == 2 and layers[layer]["width"] is None:
                layers[layer]["width"] = float(words[1])
            continue
        if head == "END" and words[1:] == [via]:
            via = None
        elif head == "LAYER":
            via_layer = words[1]
            shapes[via].setdefault(via_layer, 0)
        elif head in ("RECT", "POLYGON"):
            shapes[via][via_layer] += 1
    tech = {"layers": layers, "order": order, "vias": {}}
    for name, rects in shapes.items():
        cut = [one for one in rects if layers.get(one, {}).get("type") == "CUT"]
        tech["vias"][name] = via_definition(list(rects), rects[cut[0]] if cut else 0, tech)
    return tech


def read_macros(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        layer = None
        properties = False
        for words in lef_statements(path):
            head = words[0].upper()
            if properties or head == "PROPERTYDEFINITIONS":
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if head == "MACRO" and len(words) == 2:
                    macro = words[1]
                    macros[macro] = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
                continue
            if pin is None:
                if head == "END" and words[1:] == [macro]:
                    macro = None
                elif head == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif head == "ORIGIN":
                    macros[macro]["origin"] = (float(words[1]), float(words[2]))
                elif head == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                continue
            if head == "END" and words[1:] == [pin]:
                pin = None
            elif head == "DIRECTION":
                macros[macro]["pins"][pin]["direction"] = words[1]
            elif head == "USE":
                macros[macro]["pins"][pin]["use"] = words[1]
            elif head == "LAYER":
                layer = words[1]
            elif head in ("RECT", "POLYGON"):
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                macros[macro]["pins"][pin]["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return macros


# DEF
def transform(orient, width, height):
    # LEF coordinates (after the origin) to offsets from the placement point.
    table = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in table:
        raise CheckError(f"unknown orientation {orient}")
    return table[orient]


def def_statements(lines, end):
    statement = []
    for line in lines:
        if line.startswith(end):
            return
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path, tech):
    design = {"units": None, "ndr": {}, "vias": {}, "components": {}, "pins": {}, "nets": {}}
    with open(need(path)) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "VIAS":
                for statement in def_statements(lines, "END VIAS"):
                    read_def_via(statement.split(), design, tech)
            elif words[0] == "NONDEFAULTRULES":
                for statement in def_statements(lines, "END NONDEFAULTRULES"):
                    tokens = statement.split()
                    rule = design["ndr"].setdefault(tokens[1], {})
                    for at, word in enumerate(tokens):
                        if word == "LAYER" and tokens[at + 2] == "WIDTH":
                            rule[tokens[at + 1]] = int(tokens[at + 3])
            elif words[0] == "COMPONENTS":
                for statement in def_statements(lines, "END COMPONENTS"):
                    tokens = statement.split()
                    placed = [at for at, word in enumerate(tokens) if word in ("PLACED", "FIXED", "COVER")]
                    if placed:
                        at = placed[0]
                        design["components"][plain(tokens[1])] = (
                            tokens[2], int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
            elif words[0] == "PINS":
                for statement in def_statements(lines, "END PINS"):
                    read_def_pin(statement.split(), design)
            elif words[0] == "NETS":
                for statement in def_statements(lines, "END NETS"):
                    read_def_net(statement.split(), design, tech)
    if design["units"] is None:
        raise CheckError(f"{path}: no UNITS line")
    if not design["nets"]:
        raise CheckError(f"{path}: no NETS section")
    return design


def via_definition(layers, cuts, tech):
    # Layers are put in stack order, so a via reads as bottom, cut and top.
    order = [layer for layer in tech["order"] if layer in layers]
    kinds = [tech["layers"][layer]["type"] for layer in order]
    if kinds != ["ROUTING", "CUT", "ROUTING"]:
        raise CheckError(f"via with layers {layers} is not routing, cut and routing")
    if cuts < 1:
        raise CheckError(f"via with layers {layers} has no cut")
    return {"bottom": order[0], "cut": order[1], "top": order[2], "cuts": cuts}


def read_def_via(tokens, design, tech):
    name = tokens[1]
    rows = columns = 1
    layers = []
    rects = {}
    for at, word in enumerate(tokens):
        if word == "LAYERS":
            layers = tokens[at + 1:at + 4]
        elif word == "ROWCOL":
            rows, columns = int(tokens[at + 1]), int(tokens[at + 2])
        elif word in ("RECT", "POLYGON") and tokens[at - 1] == "+":
            rects[tokens[at + 1]] = rects.get(tokens[at + 1], 0) + 1
    if layers:
        design["vias"][name] = via_definition(layers, rows * columns, tech)
    else:
        cut = [layer for layer in rects if tech["layers"].get(layer, {}).get("type") == "CUT"]
        design["vias"][name] = via_definition(list(rects), rects[cut[0]] if cut else 0, tech)


def find_via(name, design, tech):
    if name in design["vias"]:
        return design["vias"][name]
    if name in tech["vias"]:
        return tech["vias"][name]
    raise CheckError(f"via {name} is defined in neither the DEF nor the technology LEF")


def read_def_pin(tokens, design):
    name = plain(tokens[1])
    pin = {"net": None, "direction": None, "rects": [], "at": None}
    for at, word in enumerate(tokens):
        if word == "NET":
            pin["net"] = plain(tokens[at + 1])
        elif word == "DIRECTION":
            pin["direction"] = tokens[at + 1]
        elif word == "LAYER":
            numbers = [int(tokens[at + offset]) for offset in (3, 4, 7, 8)]
            pin["rects"].append((tokens[at + 1], *numbers))
        elif word in ("PLACED", "FIXED", "COVER") and tokens[at + 1] == "(":
            pin["at"] = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
    design["pins"][name] = pin


def read_def_net(tokens, design, tech):
    name = plain(tokens[1])
    net = {"name": name, "pins": [], "use": "SIGNAL", "rule": None, "wires": [], "vias": []}
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        close = tokens.index(")", at)
        owner, pin = tokens[at + 1], tokens[at + 2]
        net["pins"].append(("PIN", plain(pin)) if owner == "PIN" else (plain(owner), plain(pin)))
        at = close + 1
    while at < len(tokens):
        if tokens[at] == "+" and at + 1 < len(tokens):
            key = tokens[at + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                at = read_wiring(tokens, at + 2, net, design, tech)
                continue
            if key == "USE":
                net["use"] = tokens[at + 2]
            elif key == "NONDEFAULTRULE":
                net["rule"] = tokens[at + 2]
            at += 2
            continue
        at += 1
    design["nets"][name] = net


def read_wiring(tokens, at, net, design, tech):
    # Paths of "layer [TAPER] point point ..." or "layer point via", up to the next "+" or ";".
    # Patches (RECT) carry no current and are left out.
    layer = None
    taper = False
    last = None
    while at < len(tokens):
        word = tokens[at]
        if word in ("+", ";"):
            return at
        if word == "NEW" or layer is None:
            if word == "NEW":
                at += 1
            layer, taper, last = tokens[at], False, None
        elif word == "TAPER":
            taper = True
        elif word == "MASK":
            at += 1
        elif word in ("TAPERRULE", "STYLE"):
            raise CheckError(f"{word} in the wiring of {net['name']} is not read")
        elif word == "RECT":
            at = tokens.index(")", at)
        elif word == "VIRTUAL":
            at = tokens.index(")", at)
            last = (int(tokens[at - 2]), int(tokens[at - 1]))
        elif word == "(":
            close = tokens.index(")", at)
            x = last[0] if tokens[at + 1] == "*" else int(tokens[at + 1])
            y = last[1] if tokens[at + 2] == "*" else int(tokens[at + 2])
            if last is not None:
                net["wires"].append((layer, last[0], last[1], x, y, taper))
            last = (x, y)
            at = close
        else:
            if last is None:
                raise CheckError(f"via {word} without a point")
            via = find_via(word, design, tech)
            if layer not in (via["bottom"], via["top"]):
                raise CheckError(f"via {word} placed from {layer}")
            net["vias"].append((last[0], last[1], word))
            layer = via["top"] if layer == via["bottom"] else via["bottom"]
        at += 1
    return at


# SPEF
def read_spef(path):
    units = {"PF": 1.0, "FF": 1e-3}
    scale = None
    names = {}
    totals = {}
    in_map = False
    with open(need(path)) as handle:
        for line in handle:
            if not line.startswith("*"):
                in_map = False
                continue
            words = line.split()
            if words[0] == "*C_UNIT":
                if words[2].upper() not in units:
                    raise CheckError(f"{path}: unknown C_UNIT {words[2]}")
                scale = float(words[1]) * units[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                in_map = True
            elif in_map and len(words) == 2 and re.match(r"^\*\d+$", words[0]):
                names[words[0]] = plain(words[1])
            elif words[0] == "*D_NET":
                in_map = False
                if scale is None:
                    raise CheckError(f"{path}: *D_NET before *C_UNIT")
                name = names.get(words[1], plain(words[1]))
                totals[name] = float(words[2]) * scale
            elif words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                in_map = False
    if not totals:
        raise CheckError(f"{path}: no *D_NET")
    return totals


# WORKLOAD ACTIVITY
def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
    # Only the activity lines are read. The file ends with the commands that apply them.
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line")
            rates[plain(match.group(1))] = float(match.group(2))
    if not rates:
        raise CheckError(f"{path}: no activity")
    return rates


# TIMING SESSION
def read_timing(path, mode):
    table = {"clocks": {}, "loads": {}, "drivers": {}}
    ended = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "mode":
                if fields[1:] != [mode]:
                    raise CheckError(f"{path}: a table of mode {fields[1:]} where {mode} was expected")
            elif kind == "clock" and len(fields) == 3:
                table["clocks"][fields[1]] = float(fields[2])
            elif kind == "load" and len(fields) == 3:
                table["loads"][plain(fields[1])] = float(fields[2])
            elif kind == "driver" and len(fields) == 7:
                pin, net = plain(fields[1]), plain(fields[2])
                table["drivers"][pin] = {
                    "net": net, "slew": min(float(fields[3]), float(fields[4])),
                    "clocks": [] if fields[5] == "-" else fields[5].split(","),
                    "domains": [] if fields[6] == "-" else fields[6].split(","),
                }
            elif kind == "relaxed" and len(fields) == 4 and plain(fields[1]) in table["drivers"]:
                table["drivers"][plain(fields[1])]["slew"] = min(float(fields[2]), float(fields[3]))
            elif kind == "end" and len(fields) == 2:
                ended = True
            else:
                raise CheckError(f"{path}:{number}: unparsed line")
    if not ended:
        raise CheckError(f"{path}: the timing session did not finish")
    if not table["clocks"] or not table["drivers"]:
        raise CheckError(f"{path}: no clocks or no drivers")
    return table


# PIN SHAPES
def pin_rects(owner, pin, design, macros, dbu):
    if owner == "PIN":
        port = design["pins"].get(pin)
        if port is None or port["at"] is None or not port["rects"]:
            raise CheckError(f"port {pin} has no placed shape in the DEF")
        x, y, orient = port["at"]
        turn = transform(orient, 0, 0)
        rects = []
        for layer, x1, y1, x2, y2 in port["rects"]:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs, ys = [x + one[0] for one in corners], [y + one[1] for one in corners]
            rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return rects
    if owner not in design["components"]:
        raise CheckError(f"instance {owner} is not placed in the DEF")
    master, x, y, orient = design["components"][owner]
    if master not in macros or pin not in macros[master]["pins"]:
        raise CheckError(f"{master} pin {pin} is not in the cell LEFs")
    macro = macros[master]
    width, height = (round(side * dbu) for side in macro["size"])
    turn = transform(orient, width, height)
    origin_x, origin_y = macro["origin"]
    rects = []
    for layer, x1, y1, x2, y2 in macro["pins"][pin]["shapes"]:
        corners = [turn(round((x1 + origin_x) * dbu), round((y1 + origin_y) * dbu)),
                   turn(round((x2 + origin_x) * dbu), round((y2 + origin_y) * dbu))]
        xs, ys = [x + one[0] for one in corners], [y + one[1] for one in corners]
        rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not rects:
        raise CheckError(f"{master} pin {pin} has no shape in the cell LEFs")
    return rects


# WIRE GRAPH
# Nodes are (layer, x, y) in DEF units. Wires on one track are merged and cut at every
# via, wire end, crossing and pin contact, so a node with three or more connections is a
# branch. Dangling stubs are removed first because they carry no current.
def wire_graph(net, design, tech, pins):
    dbu = design["units"]
    rule = design["ndr"].get(net["rule"], {}) if net["rule"] else {}
    tracks = {}
    points = {}
    for layer, x1, y1, x2, y2, taper in net["wires"]:
        if layer not in tech["layers"] or tech["layers"][layer]["width"] is None:
            raise CheckError(f"wire on unknown layer {layer}")
        width = tech["layers"][layer]["width"] * dbu if taper or layer not in rule else rule[layer]
        points.setdefault(layer, set()).update({(x1, y1), (x2, y2)})
        if (x1, y1) == (x2, y2):
            continue
        if y1 == y2:
            tracks.setdefault((layer, "h", y1), []).append((min(x1, x2), max(x1, x2), width))
        elif x1 == x2:
            tracks.setdefault((layer, "v", x1), []).append((min(y1, y2), max(y1, y2), width))
        else:
            raise CheckError(f"wire {layer} ({x1} {y1}) ({x2} {y2}) is not Manhattan")
    via_edges = []
    for x, y, name in net["vias"]:
        via = find_via(name, design, tech)
        points.setdefault(via["bottom"], set()).add((x, y))
        points.setdefault(via["top"], set()).add((x, y))
        via_edges.append(((via["bottom"], x, y), (via["top"], x, y), via["cut"], via["cuts"]))

    # pin contacts along wires that cross a pin shape without a point in it
    contacts = {}
    for pin_id, rects in pins:
        for layer, rx1, ry1, rx2, ry2 in rects:
            for (track_layer, direction, at), spans in tracks.items():
                if track_layer != layer:
                    continue
                for low, high, width in spans:
                    half = width / 2
                    if direction == "h" and ry1 - half <= at <= ry2 + half and low <= rx2 and high >= rx1:
                        node = (layer, (max(low, rx1) + min(high, rx2)) // 2, at)
                    elif direction == "v" and rx1 - half <= at <= rx2 + half and low <= ry2 and high >= ry1:
                        node = (layer, at, (max(low, ry1) + min(high, ry2)) // 2)
                    else:
                        continue
                    points[layer].add(node[1:])
                    contacts.setdefault(node, set()).add(pin_id)

    # crossings of wires on one layer
    by_layer = {}
    for key, spans in tracks.items():
        by_layer.setdefault(key[0], {"h": [], "v": []})[key[1]].append((key[2], spans))
    for layer, sides in by_layer.items():
        for y, across in sides["h"]:
            for x, down in sides["v"]:
                crossed = any(low <= x <= high for low, high, _ in across)
                if crossed and any(low <= y <= high for low, high, _ in down):
                    points[layer].add((x, y))

    edges = []
    for (layer, direction, at), spans in tracks.items():
        if direction == "h":
            cuts = {x for x, y in points[layer] if y == at}
        else:
            cuts = {y for x, y in points[layer] if x == at}
        cuts = sorted(value for value in cuts if any(low <= value <= high for low, high, _ in spans))
        for low, high in zip(cuts, cuts[1:]):
            middle = (low + high) / 2
            widths = [width for start, end, width in spans if start <= middle <= end]
            if not widths:
                continue
            if direction == "h":
                ends = (layer, low, at), (layer, high, at)
            else:
                ends = (layer, at, low), (layer, at, high)
            edges.append((*ends, "wire", layer, max(widths) / dbu, (high - low) / dbu))
    for bottom, top, cut, count in via_edges:
        edges.append((bottom, top, "via", cut, count, 0.0))

    nodes = {node for edge in edges for node in edge[:2]}
    for pin_id, rects in pins:
        for layer, rx1, ry1, rx2, ry2 in rects:
            for node in nodes:
                if node[0] == layer and rx1 <= node[1] <= rx2 and ry1 <= node[2] <= ry2:
                    contacts.setdefault(node, set()).add(pin_id)
    return prune(edges, contacts), contacts


def prune(edges, contacts):
    edges = list(dict.fromkeys(edges))
    while True:
        degree = {}
        for edge in edges:
            for node in edge[:2]:
                degree[node] = degree.get(node, 0) + 1
        stubs = {node for node, count in degree.items() if count == 1 and node not in contacts}
        if not stubs:
            return edges
        edges = [edge for edge in edges if edge[0] not in stubs and edge[1] not in stubs]


def near_driver(edges, contacts, driver_id, sink_ids):
    # Elements within REACH_UM of the driver along the wires, or up to the first branch
    # where that is nearer. Elements that touch the driver's pin are always taken.
    links = {}
    for edge in edges:
        links.setdefault(edge[0], []).append((edge[1], edge[5]))
        links.setdefault(edge[1], []).append((edge[0], edge[5]))
    sources = {node for node, owners in contacts.items() if driver_id in owners and node in links}
    if not sources:
        return None, "driver pin touches no wire or via"
    distance = {node: 0.0 for node in sources}
    queue = [(0.0, node) for node in sources]
    while queue:
        reach, node = heapq.heappop(queue)
        if reach > distance[node]:
            continue
        for other, length in links[node]:
            if reach + length < distance.get(other, math.inf):
                distance[other] = reach + length
                heapq.heappush(queue, (reach + length, other))
    reached = {pin for node in distance for pin in contacts.get(node, ())}
    missing = [pin for pin in sink_ids if pin not in reached]
    if missing:
        return None, f"{len(missing)} load pins not reached by the wires from the driver (first {missing[0]})"
    branch = min((distance[node] for node in distance
                  if len(links[node]) + len(contacts.get(node, ())) >= 3), default=math.inf)
    limit = min(REACH_UM, branch)
    chosen = []
    for edge in edges:
        near = min(distance.get(edge[0], math.inf), distance.get(edge[1], math.inf))
        if near < limit or edge[0] in sources or edge[1] in sources:
            chosen.append(edge)
    return (chosen, branch), None


# NETS
def liberty_pin(cells, master, pin):
    cell = cells.get(master)
    if cell is None:
        raise CheckError(f"cell {master} is not in the Liberty")
    found = cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
    if found is None:
        raise CheckError(f"{master} pin {pin} is not in the Liberty")
    return found


def is_output(owner, pin, design, cells):
    if owner == "PIN":
        return design["pins"].get(pin, {}).get("direction") == "INPUT"
    master = design["components"][owner][0]
    return liberty_pin(cells, master, pin).get("direction") == "output"


def constant_nets(design, cells, drivers):
    # Nets held by tie cells, and by logic whose every input is such a net.
    constant = set()
    inputs = {}
    for name, net in design["nets"].items():
        for owner, pin in net["pins"]:
            if owner != "PIN" and (owner, pin) != drivers.get(name):
                inputs.setdefault(owner, {})[pin] = name
    changed = True
    while changed:
        changed = False
        for name, driver in drivers.items():
            if name in constant or driver[0] == "PIN":
                continue
            master = design["components"][driver[0]][0]
            cell = cells[master]
            if liberty_pin(cells, master, driver[1]).get("function") in ("0", "1", "1'b0", "1'b1"):
                constant.add(name)
                changed = True
                continue
            if cell["sequential"]:
                continue
            pins = [pin for pin, entry in cell["pins"].items() if entry.get("direction") == "input"]
            held = inputs.get(driver[0], {})
            if pins and all(held.get(pin) in constant for pin in pins):
                constant.add(name)
                changed = True
    return constant


def scan_nets(design, cells, drivers):
    # scan_in ports forward through buffers and inverters, and the nets into scan inputs
    # and scan_out ports back through buffers, inverters and delay cells to their flop.
    def single(owner):
        if owner == "PIN":
            return None
        master = design["components"][owner][0]
        cell = cells[master]
        ins = [pin for pin, entry in cell["pins"].items() if entry.get("direction") == "input"]
        outs = [pin for pin, entry in cell["pins"].items() if entry.get("direction") == "output"]
        if cell["sequential"] or len(ins) != 1 or len(outs) != 1:
            return None
        return ins[0], outs[0]

    net_of = {}
    for name, net in design["nets"].items():
        for owner, pin in net["pins"]:
            net_of[(owner, pin)] = name
    found = set()
    pending = []
    for name, net in design["nets"].items():
        for owner, pin in net["pins"]:
            if owner == "PIN" and re.match(r"scan_(in|out)\[\d+\]$", pin):
                pending.append((name, "forward" if pin.startswith("scan_in") else "back"))
            elif owner != "PIN" and (owner, pin) != drivers.get(name):
                master = design["components"][owner][0]
                if liberty_pin(cells, master, pin).get("scan_in"):
                    pending.append((name, "back"))
    while pending:
        name, way = pending.pop()
        if (name, way) in found:
            continue
        found.add((name, way))
        if way == "back":
            driver = drivers.get(name)
            through = single(driver[0]) if driver else None
            if through and (driver[0], through[0]) in net_of:
                pending.append((net_of[(driver[0], through[0])], "back"))
        else:
            for owner, pin in design["nets"][name]["pins"]:
                through = single(owner) if (owner, pin) != drivers.get(name) else None
                if through and pin == through[0] and (owner, through[1]) in net_of:
                    pending.append((net_of[(owner, through[1])], "forward"))
    return {name for name, _ in found}


# CURRENTS
def currents(cap_pf, rate, t_p_ns):
    charge = cap_pf * 1e-12 * SUPPLY_V
    average = charge * rate / 2 * 1e3
    peak = 2 * charge / (t_p_ns * 1e-9) * 1e3
    rms = math.sqrt(rate * 4 / 3 * charge ** 2 / (t_p_ns * 1e-9)) * 1e3
    return average, rms, peak


def judge(element, flow, t_p_ns, limits):
    kind, layer, size = element[2], element[3], element[4]
    average, rms, peak = flow
    if kind == "wire":
        bounds = (limits.dc_ma(layer, size), limits.rms_ma(layer, size), limits.peak_ma(layer, size, t_p_ns))
        area = None
    else:
        bounds = (limits.cut_ma(layer, size), limits.cut_rms_ma(layer, size), limits.cut_peak_ma(layer, size, t_p_ns))
        by_area = limits.cut_ma(layer, size, "per_area")
        area = average / by_area
    ratios = (average / bounds[0], rms / bounds[1], peak / bounds[2])
    worst = max(range(3), key=lambda at: ratios[at])
    return ratios[worst], ("avg", "rms", "peak")[worst], area, flow[worst], bounds[worst]


def dc_rms_ratio(element, rms, limits):
    kind, layer, size = element[2], element[3], element[4]
    if kind == "wire":
        return rms / limits.rms_dc_ma(layer, size)
    return rms / limits.cut_rms_dc_ma(layer, size)


def describe(element):
    if element[2] == "wire":
        return f"{element[3]} {element[4]:.2f} um"
    return f"{element[3]} {element[4]} cut" + ("s" if element[4] > 1 else "")


def analyse(args, limits):
    run = args.run
    inputs = [os.path.join(run, name) for name in
              ("layout/final.def", "parasitics/slow_1p08V_125C.spef", "activity/activity.tcl")]
    for path in inputs + args.timing + args.liberty + args.cell_lef:
        need(path)
    tech = read_tech_lef(args.tech_lef)
    cells = read_liberty(args.liberty)
    bus_defaults(cells)
    macros = read_macros(args.cell_lef)
    design = read_def(inputs[0], tech)
    spef = read_spef(inputs[1])
    activity = read_activity(inputs[2])
    timing = {mode: read_timing(path, mode) for mode, path in zip(MODES, args.timing)}
    dbu = design["units"]

    drivers, problems = {}, []
    for name, net in design["nets"].items():
        found = [(owner, pin) for owner, pin in net["pins"] if is_output(owner, pin, design, cells)]
        if len(found) != 1:
            problems.append(f"{name}: {len(found)} drivers in the DEF")
            continue
        drivers[name] = found[0]
    constant = constant_nets(design, cells, drivers)
    scan = scan_nets(design, cells, drivers)

    results, skipped = [], {"constant": [], "unloaded": []}
    for name, net in design["nets"].items():
        if name not in drivers:
            continue
        owner, pin = drivers[name]
        loads = [one for one in net["pins"] if one != (owner, pin)]
        if not loads:
            skipped["unloaded"].append(name)
            continue
        if name in constant:
            skipped["constant"].append(name)
            continue
        driver_pin = pin if owner == "PIN" else f"{owner}/{pin}"
        records = {mode: timing[mode]["drivers"].get(driver_pin) for mode in MODES}
        issues = [f"{name}: driver {driver_pin} is not on this net in the {mode} timing session"
                  for mode in MODES if records[mode] is None or records[mode]["net"] != name]
        if name not in spef or spef[name] <= 0.0:
            issues.append(f"{name}: no capacitance in the SPEF")
        if not net["wires"] and not net["vias"]:
            issues.append(f"{name}: not routed in the DEF")
        if issues:
            problems += issues
            continue

        cell = "PIN" if owner == "PIN" else design["components"][owner][0]
        load_cap = 0.0
        for load_owner, load_pin in loads:
            if load_owner == "PIN":
                load_cap += max(timing[mode]["loads"].get(load_pin, 0.0) for mode in MODES)
            else:
                entry = liberty_pin(cells, design["components"][load_owner][0], load_pin)
                if "cap" not in entry:
                    problems.append(f"{name}: {load_owner}/{load_pin} has no capacitance in the Liberty")
                load_cap += entry.get("cap", 0.0)
        cap = spef[name] + load_cap

        pins = [("driver", pin_rects(owner, pin, design, macros, dbu))]
        pins += [(f"{one[0]}/{one[1]}", pin_rects(*one, design, macros, dbu)) for one in loads]
        edges, contacts = wire_graph(net, design, tech, pins)
        near, error = near_driver(edges, contacts, "driver", [pin_id for pin_id, _ in pins[1:]])
        if error:
            problems.append(f"{name}: {error}")
            continue
        elements, branch = near

        clock = any(records[mode]["clocks"] for mode in MODES)
        if clock:
            leaf = any(load[0] != "PIN" and liberty_pin(cells, design["components"][load[0]][0], load[1]).get("clock")
                       for load in loads)
            kind = "clock leaf" if leaf else "clock trunk"
        else:
            kind = "scan" if name in scan else "data"

        best = None
        apart = {"via": None, "wire": None}
        for mode in MODES:
            table = timing[mode]
            periods = table["clocks"]
            record = records[mode]
            if clock:
                rate = max(2.0e9 / periods[one] for one in record["clocks"]) if record["clocks"] else 0.0
                basis = "clock " + "/".join(record["clocks"]) if record["clocks"] else "no clock in this mode"
            elif mode == "shift":
                rate = 1.0e9 / min(periods.values())
                basis = "shift bound"
            else:
                key = pin if owner == "PIN" else f"{owner}.{pin}"
                if key in activity:
                    rate, basis = activity[key], "workload"
                else:
                    domains = [one for one in record["domains"] if one in periods] or list(periods)
                    fastest = min(domains, key=lambda one: periods[one])
                    rate, basis = 1.0e9 / periods[fastest], f"bound {fastest}"
            slew = record["slew"]
            if slew <= 0.0:
                if owner != "PIN":
                    problems.append(f"{name}: no slew at {driver_pin} in {mode}")
                    continue
                slew = min(one["slew"] for one in table["drivers"].values() if one["slew"] > 0.0)
                basis += ", ideal port slew replaced by the mode's sharpest"
            flow = currents(cap, rate, slew)
            judged = [(judge(element, flow, slew, limits), element) for element in elements]
            (ratio, binding, *_), element = max(judged, key=lambda one: one[0][0])
            vias = [one for one in judged if one[1][2] == "via"]
            for type_name in apart:
                typed = [one for one in judged if one[1][2] == type_name]
                if typed:
                    top = max(typed, key=lambda one: one[0][0])
                    if apart[type_name] is None or top[0][0] > apart[type_name]["judged"][0]:
                        apart[type_name] = {"judged": top[0], "element": top[1], "mode": mode}
            dc_rms = max(dc_rms_ratio(one, flow[1], limits) for one in elements)
            outcome = {"mode": mode, "rate": rate, "basis": basis, "slew": slew, "flow": flow, "ratio": ratio,
                       "binding": binding, "element": element, "dc_rms": dc_rms,
                       "via": max(vias, key=lambda one: one[0][0]) if vias else None}
            if best is None or outcome["ratio"] > best["ratio"]:
                best = outcome
        if best is None:
            continue
        results.append({"net": name, "kind": kind, "driver": driver_pin if owner != "PIN" else pin,
                        "cell": cell, "cap": cap, "wire_cap": spef[name], "branch": branch,
                        "elements": len(elements), "apart": apart, **best})
    return results, skipped, problems


# REPORT
def table(rows, header):
    widths = [max(len(str(row[at])) for row in [header] + rows) for at in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def report(args, limits, results, skipped):
    run = args.run.rstrip("/")
    by_kind = {kind: sorted((one for one in results if one["kind"] == kind), key=lambda one: -one["ratio"])
               for kind in KINDS}
    ports = sorted({one["driver"] for one in results if "ideal port slew" in one["basis"]})
    lines = [
        f"WIRES AND VIAS NEAR DRIVERS ({args.name}, {run})",
        "",
        f"Read from {run}: layout/final.def, parasitics/slow_1p08V_125C.spef and activity/activity.tcl, and",
        "fast-corner timing sessions on layout/final.def with parasitics/fast_1p32V_m40C.spef under each",
        "mode's SDC.",
        "",
        "- Charge: the net's total capacitance in the slow SPEF (coupling counted to ground as written), plus",
        "  each load pin's largest Liberty capacitance over the three corners and the SDC's port loads,",
        f"  times {SUPPLY_V} V (the fast corner's supply).",
        "- t_p: the driver's sharper slew at the fast corner. Liberty measures slew from 20 to 80 %, so t_p is",
        "  shorter than the full ramp and the peak and RMS currents are overstated.",
        "- Rates: a clock net switches twice a period of its clock with every clock gate open. A data or scan net",
        "  takes the workload's rate at its driver in func (one transition a cycle of the driver's clock where",
        "  none is recorded) and one transition a shift cycle in shift. The worse mode is kept.",
        f"- Every wire and via within {REACH_UM:g} um of the driver pin along the route, or up to the first branch",
        "  where that is nearer, is taken to carry the whole net's current.",
        "- Currents: I_avg = C V rate / 2 each way, I_peak = 2 C V / t_p, I_rms = sqrt(rate 4/3 (C V)^2 / t_p).",
        f"- Not judged: {len(skipped['constant'])} nets held constant by tie cells and the logic behind them, "
        f"{len(skipped['unloaded'])} nets without a load.",
    ]
    if ports:
        lines.append(f"- Input ports with no driving cell in the SDC ({', '.join(ports)}) take the mode's sharpest")
        lines.append("  driver slew.")
    lines += ["", *limits.lines(), ""]

    lines.append(f"Nets checked ({run})")
    rows = []
    for kind in KINDS:
        nets = by_kind[kind]
        worst = nets[0] if nets else None
        rows.append((kind, len(nets), sum(one["ratio"] > 1.0 for one in nets),
                     f"{worst['ratio']:.2f}" if worst else "-", worst["net"] if worst else "-"))
    lines += table(rows, ("kind", "nets", "above 1.0", "worst", "worst net"))

    lines += ["", f"RMS against the DC limit at 125 C, the strictest reading, not judged ({run})"]
    rows = []
    for kind in KINDS:
        nets = by_kind[kind]
        worst = max(nets, key=lambda one: one["dc_rms"]) if nets else None
        rows.append((kind, sum(one["dc_rms"] > 1.0 for one in nets),
                     f"{worst['dc_rms']:.2f}" if worst else "-", worst["net"] if worst else "-"))
    lines += table(rows, ("kind", "above 1.0", "worst", "worst net"))

    header = ("net", "driver", "cell", "element", "mode", "C fF", "rate /s", "t_p ps",
              "I_avg mA", "I_rms mA", "I_peak mA", "ratio", "binds")
    for kind in KINDS:
        lines += ["", f"Worst {kind} nets ({run})"]
        rows = [(one["net"], one["driver"], one["cell"], describe(one["element"]), one["mode"],
                 f"{one['cap'] * 1e3:.1f}", f"{one['rate']:.3g}", f"{one['slew'] * 1e3:.1f}",
                 f"{one['flow'][0]:.4f}", f"{one['flow'][1]:.3f}", f"{one['flow'][2]:.2f}",
                 f"{one['ratio']:.2f}", one["binding"]) for one in by_kind[kind][:WORST_LISTED]]
        lines += table(rows, header)

    lines += ["", f"Worst via of each kind ({run}), judged per cut. The per-area reading compares each",
              "direction's average current with the LEF figure times the cut area, and is not judged."]
    rows = []
    area_worst = None
    for kind in KINDS:
        vias = [one for one in by_kind[kind] if one["via"]]
        if not vias:
            rows.append((kind, "-", "-", "-", "-", "-", "-"))
            continue
        one = max(vias, key=lambda item: item["via"][0][0])
        (ratio, binding, area, *_), element = one["via"]
        rows.append((kind, one["net"], one["driver"], describe(element), one["mode"],
                     f"{ratio:.2f} {binding}", f"{area:.2f}"))
        best_area = max(vias, key=lambda item: item["via"][0][2])
        if area_worst is None or best_area["via"][0][2] > area_worst["via"][0][2]:
            area_worst = best_area
    lines += table(rows, ("kind", "net", "driver", "via", "mode", "per cut", "per area"))
    if area_worst:
        (ratio, _, area, *_), element = area_worst["via"]
        lines.append(f"Worst via under the per-area reading: {area_worst['net']} ({describe(element)}), "
                     f"{area:.2f} per area against {ratio:.2f} per cut.")

    # CLOCK VIAS AND WIRES
    for type_name, title, size in (("via", "vias", "cuts"), ("wire", "wires", "width um")):
        lines += ["", f"Worst clock {title} ({run}), each net's worst {type_name} near its driver in the worse mode,",
                  "with the current and the bound of the reading that binds"]
        rows = [apart_row(one, type_name) for one in clock_apart(results, type_name)[:WORST_LISTED]]
        header = ("net", "kind", "cell", "layer", size, "mode", "binds", "I mA", "bound mA", "ratio")
        lines += table(rows, header) if rows else [f"no {type_name} near a clock driver"]
    return lines


def clock_apart(results, type_name):
    found = [one for one in results if one["kind"].startswith("clock") and one["apart"][type_name]]
    return sorted(found, key=lambda one: -one["apart"][type_name]["judged"][0])


def apart_row(one, type_name):
    picked = one["apart"][type_name]
    ratio, binding, _, current, bound = picked["judged"]
    element = picked["element"]
    size = element[4] if type_name == "via" else f"{element[4]:.2f}"
    return (one["net"], one["kind"], one["cell"], element[3], size, picked["mode"], binding,
            f"{current:.3f}", f"{bound:.3f}", f"{ratio:.2f}")


def clock_lines(results):
    # The worst clock via and the worst clock wire apart, so that a change to either shows
    lines = []
    for type_name in ("via", "wire"):
        found = clock_apart(results, type_name)
        if not found:
            lines.append(f"em_wires: worst clock {type_name} none near a clock driver")
            continue
        net, kind, cell, layer, size, mode, binding, current, bound, ratio = apart_row(found[0], type_name)
        size = f"{size} cut" + ("s" if size != 1 else "") if type_name == "via" else f"{size} um"
        lines.append(f"em_wires: worst clock {type_name} {net} ({kind}, {cell}) {layer} {size}, {mode}, "
                     f"I_{binding} {current} mA against {bound} mA, ratio {ratio}")
    return lines


def verdict(results, run):
    failed = [one for one in results if one["ratio"] > 1.0]
    empty = [kind for kind in KINDS if not any(one["kind"] == kind for one in results)]
    lines = []
    if empty:
        lines.append(f"em_wires: FAIL no {' and no '.join(empty)} nets found in {run}")
    if failed:
        worst = max(failed, key=lambda one: one["ratio"])
        counts = ", ".join(f"{sum(one['kind'] == kind for one in failed)} {kind}" for kind in KINDS)
        lines.append(f"em_wires: FAIL {len(failed)} nets above 1.0 in {run} ({counts}); worst {worst['kind']} "
                     f"{worst['net']} ratio {worst['ratio']:.2f} ({worst['binding']}, {describe(worst['element'])})")
    if not lines:
        worst = max(results, key=lambda one: one["ratio"])
        lines.append(f"em_wires: PASS {len(results)} nets in {run}; worst {worst['kind']} {worst['net']} "
                     f"ratio {worst['ratio']:.2f}")
    return lines


def write_table(path, results):
    with open(path, "w") as handle:
        handle.write("\t".join(("net", "kind", "driver", "cell", "cap_pf", "wire_cap_pf", "mode", "basis", "rate",
                                "t_p_ns", "i_avg_ma", "i_rms_ma", "i_peak_ma", "ratio", "binds", "element",
                                "elements", "branch_um")) + "\n")
        for one in sorted(results, key=lambda item: -item["ratio"]):
            handle.write("\t".join(str(value) for value in (
                one["net"], one["kind"], one["driver"], one["cell"], f"{one['cap']:.6g}", f"{one['wire_cap']:.6g}",
                one["mode"], one["basis"], f"{one['rate']:.6g}", f"{one['slew']:.6g}", f"{one['flow'][0]:.6g}",
                f"{one['flow'][1]:.6g}", f"{one['flow'][2]:.6g}", f"{one['ratio']:.4f}", one["binding"],
                describe(one["element"]), one["elements"], f"{one['branch']:.3f}")) + "\n")


# BAD INPUT
def drop_net(source, target, net):
    # Copies a SPEF without one net's *D_NET section.
    names = {}
    dropped = False
    skipping = False
    with open(need(source)) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if len(words) == 2 and re.match(r"^\*\d+$", words[0]):
                names[words[0]] = plain(words[1])
            if words[:1] == ["*D_NET"]:
                skipping = names.get(words[1], plain(words[1])) == net
                dropped = dropped or skipping
            if not skipping:
                out.write(line)
            if skipping and words[:1] == ["*END"]:
                skipping = False
    if not dropped:
        raise CheckError(f"{source}: no *D_NET for {net}")


def main(argv):
    parser = argparse.ArgumentParser(prog="em_wires.py")
    parser.add_argument("--drop-net", nargs=3, metavar=("SPEF", "OUT", "NET"))
    parser.add_argument("--run")
    parser.add_argument("--name")
    parser.add_argument("--timing", nargs=2, metavar=("FUNC_TSV", "SHIFT_TSV"))
    parser.add_argument("--tech-lef")
    parser.add_argument("--cell-lef", nargs="+")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--section")
    parser.add_argument("--table")
    args = parser.parse_args(argv[1:])
    try:
        if args.drop_net:
            drop_net(*args.drop_net)
            return 0
        if None in (args.run, args.name, args.timing, args.tech_lef, args.cell_lef, args.liberty, args.section,
                    args.table):
            parser.error("--run, --name, --timing, --tech-lef, --cell-lef, --liberty, --section and --table "
                         "are needed")
        limits = em_limits.load(args.tech_lef)
        results, skipped, problems = analyse(args, limits)
    except (CheckError, em_limits.LimitError, OSError, ValueError, KeyError, IndexError) as error:
        known = isinstance(error, (CheckError, em_limits.LimitError, OSError))
        message = f"em_wires: FAIL {args.run or ''}: {error if known else repr(error)}"
        if args.section:
            with open(args.section, "w") as handle:
                handle.write(message + "\n")
        print(message)
        return 1

    run = args.run.rstrip("/")
    lines = report(args, limits, results, skipped)
    unmatched = []
    if problems:
        plural = "s" if len(problems) > 1 else ""
        unmatched = [f"em_wires: FAIL {len(problems)} driven net{plural} not matched in {run}:"]
        unmatched += [f"  {problem}" for problem in problems[:20]]
    outcome = unmatched + clock_lines(results) + verdict(results, run)
    write_table(args.table, results)
    with open(args.section, "w") as handle:
        handle.write("\n".join(lines + [""] + outcome) + "\n")

    clocks = [one for one in results if one["kind"].startswith("clock")]
    print("\n".join(unmatched + clock_lines(results)))
    if clocks:
        top = max(clocks, key=lambda one: one["ratio"])
        print(f"em_wires: worst clock net {top['net']} ratio {top['ratio']:.4f}")
    print("\n".join(verdict(results, run)))
    return 1 if any(line.startswith("em_wires: FAIL") for line in outcome) else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
