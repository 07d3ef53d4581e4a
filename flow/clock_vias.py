#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4")
BUCKET = 4000            # index cell in DEF units
HALO = 700               # widest spacing that a new shape is checked against, in DEF units
ADJACENT_WITHIN = 0.311  # Via1 to Via4: SPACING 0.29 ADJACENTCUTS 3 WITHIN 0.311


class ViaError(Exception):
    pass


# TECHNOLOGY LEF
# Routing layers keep their width and spacing table, cut layers their spacing,
# vias their rectangles by layer.
def lef_statements(path):
    if not os.path.isfile(path):
        raise ViaError(f"LEF not found: {path}")
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                yield text


def read_tech(path):
    layers = {}
    order = []
    vias = {}
    lines = list(lef_statements(path))
    at = 0
    while at < len(lines):
        words = lines[at].rstrip(";").split()
        keyword = words[0].upper()
        if keyword in ("VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS"):
            name = words[1] if keyword in ("VIARULE", "SITE", "NONDEFAULTRULE") else words[0]
            while not re.match(r"END\s+" + re.escape(name) + r"$", lines[at]):
                at += 1
        elif words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layer = {"type": None, "width": None, "spacing": None, "table": None, "ndr": None}
            at += 1
            table = []
            while not re.match(r"END\s+" + re.escape(name) + r"$", lines[at]):
                fields = lines[at].rstrip(";").split()
                if fields[0] == "TYPE":
                    layer["type"] = fields[1]
                elif fields[0] == "WIDTH" and len(fields) == 2:
                    layer["width"] = float(fields[1])
                elif fields[0] == "SPACING" and len(fields) == 2:
                    layer["spacing"] = float(fields[1])
                elif fields[0] == "SPACINGTABLE":
                    while True:
                        at += 1
                        table.append(lines[at])
                        if lines[at].endswith(";"):
                            break
                at += 1
            if table:
                layer["table"] = parse_table(" ".join(table).rstrip(";").split(), name)
            layers[name] = layer
            order.append(name)
        elif keyword == "VIA" and len(words) >= 2:
            name = words[1]
            rects = defaultdict(list)
            current = None
            at += 1
            while not re.match(r"END\s+" + re.escape(name) + r"$", lines[at]):
                fields = lines[at].rstrip(";").split()
                if fields[0] == "LAYER":
                    current = fields[1]
                elif fields[0] == "RECT":
                    x1, y1, x2, y2 = (round(float(value) * 1000) for value in fields[1:5])
                    rects[current].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                at += 1
            vias[name] = dict(rects)
        at += 1
    tech = {"layers": layers, "order": order, "vias": {}}
    for name, rects in vias.items():
        tech["vias"][name] = via_shape(name, rects, tech)
    return tech


def parse_table(words, layer):
    # PARALLELRUNLENGTH l1 l2 ... WIDTH w s1 s2 ... WIDTH w s1 s2 ...
    if words[:1] != ["PARALLELRUNLENGTH"]:
        raise ViaError(f"{layer}: spacing table without PARALLELRUNLENGTH")
    at = 1
    lengths = []
    while words[at] != "WIDTH":
        lengths.append(float(words[at]))
        at += 1
    rows = []
    while at < len(words):
        if words[at] != "WIDTH":
            raise ViaError(f"{layer}: unparsed spacing table word {words[at]}")
        width = float(words[at + 1])
        values = [float(value) for value in words[at + 2:at + 2 + len(lengths)]]
        rows.append((width, values))
        at += 2 + len(lengths)
    return lengths, rows


def via_shape(name, rects, tech):
    layers = [layer for layer in tech["order"] if layer in rects]
    kinds = [tech["layers"][layer]["type"] for layer in layers]
    if kinds != ["ROUTING", "CUT", "ROUTING"]:
        raise ViaError(f"via {name} has layers {layers}, not routing, cut and routing")
    return {"name": name, "bottom": layers[0], "cut": layers[1], "top": layers[2], "rects": rects,
            "cuts": len(rects[layers[1]])}


def required_spacing(tech, layer, width_a, width_b, run):
    # Widths and run length in um. The wider shape picks the row.
    info = tech["layers"][layer]
    if info["table"] is None:
        return info["spacing"] or 0.0
    lengths, rows = info["table"]
    width = max(width_a, width_b)
    row = rows[0][1]
    for limit, values in rows:
        if width >= limit:
            row = values
    value = row[0]
    for limit, spacing in zip(lengths, row):
        if run >= limit:
            value = spacing
    return value


# CELL LEF
def read_macros(paths):
    macros = {}
    for path in paths:
        lines = list(lef_statements(path))
        at = 0
        while at < len(lines):
            words = lines[at].rstrip(";").split()
            if words[0] == "PROPERTYDEFINITIONS":
                while lines[at] != "END PROPERTYDEFINITIONS":
                    at += 1
            elif words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macro = {"size": None, "pins": defaultdict(list), "obs": []}
                at += 1
                pin = None
                layer = None
                in_obs = False
                while not re.match(r"END\s+" + re.escape(name) + r"$", lines[at]):
                    fields = lines[at].rstrip(";").split()
                    if fields[0] == "SIZE":
                        macro["size"] = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
                    elif fields[0] == "PIN":
                        pin = fields[1]
                        in_obs = False
                    elif fields[0] == "OBS":
                        in_obs = True
                        pin = None
                    elif fields[0] == "LAYER":
                        layer = fields[1]
                    elif fields[0] == "RECT":
                        box = [round(float(value) * 1000) for value in fields[1:5]]
                        rect = (layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                        if in_obs:
                            macro["obs"].append(rect)
                        elif pin is not None:
                            macro["pins"][pin].append(rect)
                    elif fields[0] == "POLYGON":
                        raise ViaError(f"{path}: {name} has a polygon, which is not read")
                    elif fields[0] == "END" and len(fields) == 2 and fields[1] == pin:
                        pin = None
                    at += 1
                macros[name] = macro
            at += 1
    return macros


def place_rect(rect, x, y, orient, width, height):
    # A rectangle of a master, placed with its lower left corner at (x, y).
    x1, y1, x2, y2 = rect
    def point(px, py):
        if orient == "N":
            return x + px, y + py
        if orient == "S":
            return x + width - px, y + height - py
        if orient == "FN":
            return x + width - px, y + py
        if orient == "FS":
            return x + px, y + height - py
        if orient == "E":
            return x + height - py, y + px
        if orient == "W":
            return x + py, y + width - px
        if orient == "FE":
            return x + py, y + px
        if orient == "FW":
            return x + height - py, y + width - px
        raise ViaError(f"unknown orientation {orient}")
    ax, ay = point(x1, y1)
    bx, by = point(x2, y2)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def turn_rect(rect, orient):
    # A pin shape about its own placement point.
    x1, y1, x2, y2 = rect
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x),
            "W": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orient]
    ax, ay = turn(x1, y1)
    bx, by = turn(x2, y2)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# DEF
def def_statements(handle, end):
    statement = []
    for line in handle:
        if line.startswith(end):
            return
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    raise ViaError(f"DEF ends before {end}")


def generated_via(name, words, tech):
    # A via of the DEF's VIAS section, by via rule or by rectangles.
    rects = defaultdict(list)
    if "VIARULE" in words:
        value = lambda key, count: [int(item) for item in words[words.index(key) + 1:words.index(key) + 1 + count]]
        cut_x, cut_y = value("CUTSIZE", 2)
        bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        space_x, space_y = value("CUTSPACING", 2)
        enclosure = value("ENCLOSURE", 4)
        rows, columns = value("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        origin = value("ORIGIN", 2) if "ORIGIN" in words else (0, 0)
        offset = value("OFFSET", 4) if "OFFSET" in words else (0, 0, 0, 0)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        left, low = -width // 2 + origin[0], -height // 2 + origin[1]
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut_x + space_x)
                y = low + row * (cut_y + space_y)
                rects[cut].append((x, y, x + cut_x, y + cut_y))
        rects[bottom].append((left - enclosure[0] + offset[0], low - enclosure[1] + offset[1],
                              left + width + enclosure[0] + offset[0], low + height + enclosure[1] + offset[1]))
        rects[top].append((left - enclosure[2] + offset[2], low - enclosure[3] + offset[3],
                           left + width + enclosure[2] + offset[2], low + height + enclosure[3] + offset[3]))
    else:
        for at, word in enumerate(words):
            if word == "RECT" and words[at - 1] == "+":
                layer = words[at + 1]
                x1, y1, x2, y2 = (int(item) for item in (words[at + 3], words[at + 4], words[at + 7], words[at + 8]))
                rects[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return via_shape(name, dict(rects), tech)


def route_items(text):
    # Splits "+ ROUTED ... NEW ..." into its paths, each a list of tokens.
    text = re.sub(r"\(\s*", "( ", re.sub(r"\s*\)", " )", text))
    tokens = text.split()
    paths = []
    current = None
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and at > 0 and tokens[at - 1] == "+":
            current = []
            paths.append(current)
        elif token == "NEW" and current is not None:
            current = []
            paths.append(current)
        elif token == "+" and current is not None and at + 1 < len(tokens) and tokens[at + 1] in (
                "USE", "SHAPE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "ORIGINAL", "PATTERN"):
            if tokens[at + 1] == "SHAPE":
                at += 3
                continue
            current = None
        elif token == ";":
            current = None
        elif current is not None:
            current.append(token)
        at += 1
    return paths


def path_shapes(tokens, width_of, tech, vias, special):
    # Rectangles of one path, and the vias with their points.
    layer = tokens[0]
    at = 1
    width = None
    if special:
        width = int(tokens[1])
        at = 2
    shapes = []
    placed = []
    last = None
    last_was_point = False
    while at < len(tokens):
        token = tokens[at]
        if token == "(":
            end = tokens.index(")", at)
            values = tokens[at + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            if last is not None and last_was_point:
                shapes.append((layer, *segment(last, point, width if special else width_of(layer), special)))
            last = point
            last_was_point = True
            at = end + 1
            continue
        if token in ("TAPER", "VIRTUAL"):
            at += 1
            continue
        if token in ("MASK", "TAPERRULE", "STYLE"):
            at += 2
            continue
        if token == "RECT":
            values = [int(item) for item in tokens[at + 2:at + 6]]
            shapes.append((layer, last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
            at += 7
            last_was_point = False
            continue
        via = vias.get(token) or tech["vias"].get(token)
        if via is None:
            raise ViaError(f"via {token} is defined in neither the DEF nor the technology LEF")
        for via_layer, rects in via["rects"].items():
            for x1, y1, x2, y2 in rects:
                shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
        placed.append((last[0], last[1], token))
        layer = via["top"] if layer == via["bottom"] else via["bottom"]
        last_was_point = True
        at += 1
    return shapes, placed


def segment(start, end, width, special):
    half = width // 2
    x1, y1, e1 = start
    x2, y2, e2 = end
    if special:
        e1 = 0 if e1 is None else e1
        e2 = 0 if e2 is None else e2
    else:
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
    if (x1, y1) > (x2, y2):
        x1, y1, e1, x2, y2, e2 = x2, y2, e2, x1, y1, e1
    if y1 == y2:
        return x1 - e1, y1 - half, x2 + e2, y2 + half
    if x1 == x2:
        return x1 - half, y1 - e1, x2 + half, y2 + e2
    raise ViaError(f"wire ({x1} {y1}) ({x2} {y2}) is not Manhattan")


def read_def(path, tech, macros):
    if not os.path.isfile(path):
        raise ViaError(f"DEF not found: {path}")
    design = {"units": None, "vias": {}, "ndr": {}, "components": {}, "pins": [], "nets": {}, "special": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
                if design["units"] != 1000:
                    raise ViaError(f"{path}: {design['units']} DEF units a micron, 1000 expected")
            elif words[0] == "VIAS":
                for statement in def_statements(handle, "END VIAS"):
                    tokens = statement.replace(";", " ").split()
                    design["vias"][tokens[1]] = generated_via(tokens[1], tokens, tech)
            elif words[0] == "NONDEFAULTRULES":
                for statement in def_statements(handle, "END NONDEFAULTRULES"):
                    tokens = statement.split()
                    rule = {}
                    for at, token in enumerate(tokens):
                        if token == "LAYER" and tokens[at - 1] == "+":
                            layer = tokens[at + 1]
                            if "SPACING" in tokens[at:at + 6]:
                                rule[layer] = int(tokens[at + 1 + tokens[at + 1:].index("SPACING") + 1]) / 1000
                    design["ndr"][tokens[1]] = rule
            elif words[0] == "COMPONENTS":
                for statement in def_statements(handle, "END COMPONENTS"):
                    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
                    name, master = tokens[1], tokens[2]
                    for at, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "COVER"):
                            x, y, orient = int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
                            if master not in macros:
                                raise ViaError(f"master {master} of {name} is in no LEF")
                            design["components"][name] = (master, x, y, orient)
                            break
            elif words[0] == "PINS":
                for statement in def_statements(handle, "END PINS"):
                    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
                    net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
                    rects = []
                    place = None
                    for at, token in enumerate(tokens):
                        if token == "LAYER":
                            values = [tokens[at + 3], tokens[at + 4], tokens[at + 7], tokens[at + 8]]
                            rects.append((tokens[at + 1], *(int(value) for value in values)))
                        elif token in ("PLACED", "FIXED", "COVER"):
                            place = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                            for layer, x1, y1, x2, y2 in rects:
                                box = turn_rect((x1, y1, x2, y2), place[2])
                                design["pins"].append((layer, box[0] + place[0], box[1] + place[1],
                                                       box[2] + place[0], box[3] + place[1], net))
                            rects = []
            elif words[0] == "SPECIALNETS":
                for statement in def_statements(handle, "END SPECIALNETS"):
                    name = statement.split()[1]
                    for tokens in route_items(statement):
                        shapes, _ = path_shapes(tokens, None, tech, design["vias"], True)
                        design["special"].extend(shape + (name,) for shape in shapes)
            elif words[0] == "NETS":
                for statement in def_statements(handle, "END NETS"):
                    read_net(statement, design, tech)
    if design["units"] is None:
        raise ViaError(f"{path}: no UNITS line")
    if not design["nets"]:
        raise ViaError(f"{path}: no nets were read")
    return design


def read_net(statement, design, tech):
    head = statement.split("+", 1)[0]
    name = head.split()[1]
    connections = [(owner, pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    use = re.search(r"\+\s*USE\s+(\S+)", statement)
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
    net = {"name": name, "pins": connections, "use": use.group(1) if use else "SIGNAL",
           "rule": rule.group(1) if rule else None, "shapes": [], "vias": []}
    width_of = lambda layer: round(tech["layers"][layer]["width"] * 1000)
    for tokens in route_items(statement):
        shapes, placed = path_shapes(tokens, width_of, tech, design["vias"], False)
        net["shapes"].extend(shapes)
        net["vias"].extend(placed)
    design["nets"][name] = net


# SHAPE INDEX
class Index:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, layer, x1, y1, x2, y2, owner):
        item = (x1, y1, x2, y2, owner)
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                self.cells[(layer, bx, by)].append(item)

    def remove(self, layer, x1, y1, x2, y2, owner):
        item = (x1, y1, x2, y2, owner)
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                self.cells[(layer, bx, by)].remove(item)

    def near(self, layer, x1, y1, x2, y2):
        found = set()
        for bx in range((x1 - HALO) // BUCKET, (x2 + HALO) // BUCKET + 1):
            for by in range((y1 - HALO) // BUCKET, (y2 + HALO) // BUCKET + 1):
                found.update(self.cells.get((layer, bx, by), ()))
        return found


class Layout:
    def __init__(self, design, tech, macros, wanted):
        self.design = design
        self.tech = tech
        self.macros = macros
        self.index = Index()
        self.cells = defaultdict(list)
        self.loaded = set()
        self.pin_net = {}
        for net in design["nets"].values():
            for owner, pin in net["pins"]:
                self.pin_net[(owner, pin)] = net["name"]
        for name, (master, x, y, orient) in design["components"].items():
            width, height = macros[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            for bx in range(x // BUCKET - 1, (x + width) // BUCKET + 1):
                for by in range(y // BUCKET - 1, (y + height) // BUCKET + 1):
                    if (bx, by) in wanted:
                        self.cells[(bx, by)].append(name)
        for net in design["nets"].values():
            for layer, x1, y1, x2, y2 in net["shapes"]:
                if self.wanted(wanted, x1, y1, x2, y2):
                    self.index.add(layer, x1, y1, x2, y2, ("net", net["name"]))
        for layer, x1, y1, x2, y2, name in design["special"]:
            if self.wanted(wanted, x1, y1, x2, y2):
                self.index.add(layer, x1, y1, x2, y2, ("net", name))
        for layer, x1, y1, x2, y2, name in design["pins"]:
            self.index.add(layer, x1, y1, x2, y2, ("net", name))

    @staticmethod
    def wanted(wanted, x1, y1, x2, y2):
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                if (bx, by) in wanted:
                    return True
        return False

    def load_cells(self, x1, y1, x2, y2):
        for bx in range((x1 - HALO) // BUCKET, (x2 + HALO) // BUCKET + 1):
            for by in range((y1 - HALO) // BUCKET, (y2 + HALO) // BUCKET + 1):
                for name in self.cells.get((bx, by), ()):
                    if name in self.loaded:
                        continue
                    self.loaded.add(name)
                    master, x, y, orient = self.design["components"][name]
                    macro = self.macros[master]
                    width, height = macro["size"]
                    for pin, rects in macro["pins"].items():
                        net = self.pin_net.get((name, pin))
                        if net is None and pin in ("VDD", "VSS"):
                            net = pin
                        owner = ("net", net) if net else ("pin", f"{name}/{pin}")
                        for layer, *rect in rects:
                            self.index.add(layer, *place_rect(rect, x, y, orient, width, height), owner)
                    for layer, *rect in macro["obs"]:
                        self.index.add(layer, *place_rect(rect, x, y, orient, width, height), ("obs", name))

    def near(self, layer, rect):
        self.load_cells(*rect)
        return self.index.near(layer, *rect)


# GEOMETRY
def gap(a, b):
    # Distance between two rectangles and their parallel run length, in DEF units.
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    if dx and dy:
        return (dx * dx + dy * dy) ** 0.5, -1
    if dx:
        return dx, min(a[3], b[3]) - max(a[1], b[1])
    if dy:
        return dy, min(a[2], b[2]) - max(a[0], b[0])
    return 0, 0


def gap_region(a, b):
    # The space between two rectangles that do not touch, or None where it has no area.
    xs = sorted((a[0], a[2], b[0], b[2]))
    ys = sorted((a[1], a[3], b[1], b[3]))
    region = (xs[1], ys[1], xs[2], ys[2])
    if region[0] >= region[2] or region[1] >= region[3]:
        return None
    return region


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def width(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1]) / 1000


def uncovered(rect, covers):
    # True where part of rect lies outside every rectangle of covers.
    xs = sorted({rect[0], rect[2]} | {value for box in covers for value in (box[0], box[2]) if rect[0] < value < rect[2]})
    ys = sorted({rect[1], rect[3]} | {value for box in covers for value in (box[1], box[3]) if rect[1] < value < rect[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(box[0] <= cx <= box[2] and box[1] <= cy <= box[3] for box in covers):
                return True
    return False


def added_area(rect, covers):
    xs = sorted({rect[0], rect[2]} | {value for box in covers for value in (box[0], box[2]) if rect[0] < value < rect[2]})
    ys = sorted({rect[1], rect[3]} | {value for box in covers for value in (box[1], box[3]) if rect[1] < value < rect[3]})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(box[0] <= cx <= box[2] and box[1] <= cy <= box[3] for box in covers):
                area += (x2 - x1) * (y2 - y1)
    return area


def describe(owner):
    kind, name = owner
    return {"net": f"net {name}", "pin": f"unconnected pin {name}", "obs": f"obstruction of {name}"}[kind]


# CHECK OF ONE CANDIDATE
def check(layout, net, x, y, old, new, keep_metal1):
    tech = layout.tech
    ndr = layout.design["ndr"].get(net["rule"], {}) if net["rule"] else {}
    own = ("net", net["name"])
    old_rects = {(layer, x + r[0], y + r[1], x + r[2], y + r[3]) for layer, rects in old["rects"].items() for r in rects}
    cut = new["cut"]
    new_cuts = [(x + r[0], y + r[1], x + r[2], y + r[3]) for r in new["rects"][cut]]
    old_cut = [(x + r[0], y + r[1], x + r[2], y + r[3]) for r in old["rects"][cut]][0]
    for layer in (new["bottom"], new["top"]):
        for r in new["rects"][layer]:
            rect = (x + r[0], y + r[1], x + r[2], y + r[3])
            nearby = layout.near(layer, rect)
            # A shape that lies inside the net's own metal adds no edge, so it can make no notch.
            inside = not uncovered(rect, [other[:4] for other in nearby if other[4] == own and (
                layer, *other[:4]) not in old_rects])
            for other in nearby:
                box = other[:4]
                if (layer, *box) in old_rects and other[4] == own:
                    continue
                distance, run = gap(rect, box)
                if other[4] == own:
                    if distance == 0 or inside:
                        continue
                    spacing = required_spacing(tech, layer, width(rect), width(box), max(run, 0) / 1000)
                    if distance < spacing * 1000:
                        between = gap_region(rect, box)
                        own_shapes = [item[:4] for item in nearby if item[4] == own] + [rect]
                        if between and uncovered(between, own_shapes):
                            return f"{layer} notch {distance / 1000:.3f} < {spacing:.3f} um with its own net"
                    continue
                if distance == 0 and (overlaps(rect, box) or run > 0):
                    return f"{layer} short with {describe(other[4])}"
                spacing = required_spacing(tech, layer, width(rect), width(box), max(run, 0) / 1000)
                # The tree's non-default spacing is kept on the routing layers only. On Metal1 the
                # cells' own pins and rails stand inside it.
                if layer != "Metal1":
                    spacing = max(spacing, ndr.get(layer, 0.0))
                if distance < spacing * 1000:
                    return f"{layer} spacing {distance / 1000:.3f} < {spacing:.3f} um to {describe(other[4])}"
            if keep_metal1 is not None and layer == "Metal1":
                covers = [other[:4] for other in keep_metal1.near("Metal1", *rect)]
                if uncovered(rect, covers):
                    return "Metal1 outside the pin and the base's Metal1"
    spacing = tech["layers"][cut]["spacing"] * 1000
    for rect in new_cuts:
        if rect == old_cut:
            continue
        for other in layout.near(cut, rect):
            box = other[:4]
            if box == old_cut and other[4] == own:
                continue
            distance, _ = gap(rect, box)
            if distance < ADJACENT_WITHIN * 1000:
                what = "short" if distance == 0 else f"spacing {distance / 1000:.3f} um"
                return f"{cut} cut {what} to {describe(other[4])}, {spacing / 1000:.2f} um and {ADJACENT_WITHIN} um asked"
    neighbours = [other for other in layout.near(cut, old_cut)
                  if other[:4] != old_cut and gap(old_cut, other[:4])[0] < ADJACENT_WITHIN * 1000]
    if len(neighbours) >= 2:
        return f"{cut} cut would have three adjacent cuts within {ADJACENT_WITHIN} um"
    return None


# PLAN
def candidates(tech):
    double = defaultdict(list)
    for name, via in tech["vias"].items():
        if via["cut"] in CUT_LAYERS and via["cuts"] == 2:
            double[via["cut"]].append(via)
    for cut in CUT_LAYERS:
        if not double[cut]:
            raise ViaError(f"the technology LEF has no two-cut via on {cut}")
    return double


def clock_nets(design):
    nets = {name for name, net in design["nets"].items() if net["use"] == "CLOCK"}
    if not nets:
        raise ViaError("no net of the layout is a clock net")
    for name, (master, *_) in design["components"].items():
        if re.match(r"sg13g2_(s)?lgcp_", master):
            gated = [net for net, info in design["nets"].items() if (name, "GCLK") in info["pins"]]
            if gated and gated[0] not in nets:
                raise ViaError(f"the output {gated[0]} of clock gate {name} is not a clock net")
    return nets


def via_counts(design, tech, names):
    counts = defaultdict(lambda: [0, 0])
    for name in names:
        net = design["nets"][name]
        for x, y, via_name in net["vias"]:
            via = design["vias"].get(via_name) or tech["vias"][via_name]
            counts[via["cut"]][0 if via["cuts"] == 1 else 1] += 1
    return counts


def plan(args):
    tech = read_tech(args.tech_lef)
    macros = read_macros(args.cell_lef)
    design = read_def(args.def_in, tech, macros)
    clocks = clock_nets(design)
    double = candidates(tech)

    singles = []
    for name in sorted(clocks):
        net = design["nets"][name]
        for x, y, via_name in net["vias"]:
            via = design["vias"].get(via_name) or tech["vias"][via_name]
            if via["cut"] in CUT_LAYERS and via["cuts"] == 1:
                singles.append((net, x, y, via))
    wanted = {(x // BUCKET + dx, y // BUCKET + dy) for _, x, y, _ in singles for dx in (-1, 0, 1) for dy in (-1, 0, 1)}
    layout = Layout(design, tech, macros, wanted)
    keep_metal1 = None
    if args.keep_metal1:
        base = read_def(args.keep_metal1, tech, macros)
        keep_metal1 = Index()
        for net in base["nets"].values():
            for layer, x1, y1, x2, y2 in net["shapes"]:
                if layer == "Metal1" and Layout.wanted(wanted, x1, y1, x2, y2):
                    keep_metal1.add(layer, x1, y1, x2, y2, ("net", net["name"]))
        for name in design["components"]:
            master, x, y, orient = design["components"][name]
            macro = macros[master]
            for pin, rects in macro["pins"].items():
                for layer, *rect in rects:
                    if layer == "Metal1":
                        box = place_rect(rect, x, y, orient, *macro["size"])
                        if Layout.wanted(wanted, *box):
                            keep_metal1.add(layer, *box, ("pin", f"{name}/{pin}"))

    def ranked(net, x, y, via):
        # Candidates with the least metal outside the net's own shapes come first.
        own = ("net", net["name"])
        tried = []
        for new in double[via["cut"]]:
            area = 0
            for layer in (new["bottom"], new["top"]):
                for r in new["rects"][layer]:
                    rect = (x + r[0], y + r[1], x + r[2], y + r[3])
                    covers = [other[:4] for other in layout.near(layer, rect) if other[4] == own]
                    area += added_area(rect, covers)
            tried.append((area, new["name"], new))
        return [new for _, _, new in sorted(tried, key=lambda item: item[:2])]

    def place(net, x, y, new, remove=False):
        for layer, rects in new["rects"].items():
            for r in rects:
                box = (layer, x + r[0], y + r[1], x + r[2], y + r[3], ("net", net["name"]))
                (layout.index.remove if remove else layout.index.add)(*box)

    def first_fit(net, x, y, via):
        causes = []
        for new in ranked(net, x, y, via):
            cause = check(layout, net, x, y, via, new, keep_metal1)
            if cause is None:
                place(net, x, y, new)
                return (new, len(causes) + 1), causes
            causes.append(cause)
        return None, causes

    chosen = {}
    refused = []
    for net, x, y, via in singles:
        new, causes = first_fit(net, x, y, via)
        if new:
            chosen[(net["name"], x, y, via["cut"])] = (net, via, new)
        else:
            refused.append((net, x, y, via, causes))

    # A via refused for the new via of its own net next to it is tried again with each
    # candidate of that neighbour, so that a stack at a driver's pin can take two cuts on
    # every level.
    kept = []
    for net, x, y, via, causes in refused:
        done = None
        if any("its own net" in cause for cause in causes):
            neighbours = [key for key in chosen if key[0] == net["name"] and abs(key[1] - x) <= 2000
                          and abs(key[2] - y) <= 2000]
            for key in neighbours:
                other_net, other_via, other_new = chosen[key]
                place(other_net, key[1], key[2], other_new[0], remove=True)
                for trial in ranked(other_net, key[1], key[2], other_via):
                    if check(layout, other_net, key[1], key[2], other_via, trial, keep_metal1) is not None:
                        continue
                    place(other_net, key[1], key[2], trial)
                    done, _ = first_fit(net, x, y, via)
                    if done:
                        chosen[key] = (other_net, other_via, (trial, 0))
                        break
                    place(other_net, key[1], key[2], trial, remove=True)
                if done:
                    break
                place(other_net, key[1], key[2], other_new[0])
        if done:
            chosen[(net["name"], x, y, via["cut"])] = (net, via, (done[0], 0))
        else:
            kept.append((net["name"], via["cut"], x, y, via["name"], causes[0], len(causes)))
    # The rank is the place of the chosen via among the candidates, 0 where it was chosen
    # together with a neighbour.
    replaced = [(name, cut, x, y, via["name"], new["name"], rank)
                for (name, x, y, cut), (_, via, (new, rank)) in chosen.items()]

    # Where routing after the base put a single cut in place of a base two-cut Via1 of the same
    # net and another via is taken now, the base via's Metal1 is put back as a patch, so that
    # Metal1 stays the base's.
    if args.keep_metal1:
        for net, x, y, via in singles:
            if via["cut"] != "Via1" or net["name"] not in base["nets"]:
                continue
            taken = chosen.get((net["name"], x, y, "Via1"))
            for base_x, base_y, base_name in base["nets"][net["name"]]["vias"]:
                base_via = base["vias"].get(base_name) or tech["vias"][base_name]
                if (base_x, base_y) == (x, y) and base_via["cut"] == "Via1" and base_via["cuts"] > 1 and (
                        taken is None or taken[2][0]["name"] != base_name):
                    replaced.append((net["name"], "Metal1", x, y, base_name, "patch", 0))
        # Where that routing moved a base two-cut Via1 of a clock net elsewhere, its Metal1 is
        # put back too: on a gate's output pin its enclosure reaches past the pin.
        for name in sorted(clocks):
            if name not in base["nets"]:
                continue
            present = {(x, y) for x, y, via_name in design["nets"][name]["vias"]
                       if (design["vias"].get(via_name) or tech["vias"][via_name])["cut"] == "Via1"}
            for base_x, base_y, base_name in base["nets"][name]["vias"]:
                base_via = base["vias"].get(base_name) or tech["vias"][base_name]
                if base_via["cut"] == "Via1" and base_via["cuts"] > 1 and (base_x, base_y) not in present:
                    replaced.append((name, "Metal1", base_x, base_y, base_name, "patch", 0))

    with open(args.plan, "w") as handle:
        handle.write(f"# written by flow/clock_vias.py from {args.def_in}\n")
        handle.write("net\tcut\tx\ty\told\tnew\trank\n")
        for row in replaced:
            handle.write("\t".join(str(item) for item in row) + "\n")
    with open(args.kept, "w") as handle:
        handle.write(f"# written by flow/clock_vias.py from {args.def_in}\n")
        handle.write("net\tcut\tx\ty\tvia\tcause of the first candidate\tcandidates refused\n")
        for row in kept:
            handle.write("\t".join(str(item) for item in row) + "\n")
    patches = sum(1 for row in replaced if row[5] == "patch")
    print(f"clock_vias: {len(singles)} single-cut vias on {len(clocks)} clock nets, "
          f"{len(replaced) - patches} to take two cuts, {len(kept)} kept, {patches} base Metal1 patches")
    return 0


# REPORT
def report(args):
    tech = read_tech(args.tech_lef)
    macros = read_macros(args.cell_lef)
    before = read_def(args.def_in, tech, macros)
    after = read_def(args.def_out, tech, macros)
    clocks = clock_nets(before)
    if clock_nets(after) != clocks:
        raise ViaError("the clock nets differ between the stage's input and output")
    planned = [row for row in read_rows(args.plan) if row[5] != "patch"]
    kept = read_rows(args.kept)

    # every planned via must be in the output and no other via may change
    changed = 0
    for name in clocks:
        old = sorted(before["nets"][name]["vias"])
        new = sorted(after["nets"][name]["vias"])
        if len(old) != len(new):
            raise ViaError(f"{name}: {len(old)} vias before the stage and {len(new)} after")
        if [row[:2] for row in old] != [row[:2] for row in new]:
            raise ViaError(f"{name}: the vias moved")
        changed += sum(1 for a, b in zip(old, new) if a[2] != b[2])
        if before["nets"][name]["shapes"] and not after["nets"][name]["shapes"]:
            raise ViaError(f"{name}: the net lost its wires")
    if changed != len(planned):
        raise ViaError(f"{len(planned)} vias were planned and {changed} changed")
    for row in planned:
        net = after["nets"][row[0]]
        if (int(row[2]), int(row[3]), row[5]) not in net["vias"]:
            raise ViaError(f"{row[0]}: no {row[5]} at ({row[2]} {row[3]}) in the output")
    signals = [name for name, net in after["nets"].items() if net["use"] not in ("CLOCK", "POWER", "GROUND")]
    for name in signals:
        if sorted(before["nets"][name]["vias"]) != sorted(after["nets"][name]["vias"]):
            raise ViaError(f"signal net {name} changed")

    clock_before = via_counts(before, tech, clocks)
    clock_after = via_counts(after, tech, clocks)
    signal_before = via_counts(before, tech, signals)
    signal_after = via_counts(after, tech, signals)
    causes = defaultdict(int)
    for row in kept:
        rule = re.sub(r" (to|with) .*", "", re.sub(r"[0-9.]+ < [0-9.]+ um", "", row[5])).replace("  ", " ").strip()
        causes[(row[1], rule)] += 1

    lines = [f"Clock vias of {args.label}, {len(clocks)} clock nets", "",
             f"{'layer':<6} {'one cut':>9} {'two cuts':>9} {'one cut':>9} {'two cuts':>9} {'kept single':>12}",
             f"{'':<6} {'before':>9} {'before':>9} {'after':>9} {'after':>9}"]
    for cut in CUT_LAYERS:
        single = sum(1 for row in kept if row[1] == cut)
        lines.append(f"{cut:<6} {clock_before[cut][0]:>9} {clock_before[cut][1]:>9} {clock_after[cut][0]:>9} "
                     f"{clock_after[cut][1]:>9} {single:>12}")
    total = lambda counts, index: sum(counts[cut][index] for cut in CUT_LAYERS)
    lines.append(f"{'all':<6} {total(clock_before, 0):>9} {total(clock_before, 1):>9} {total(clock_after, 0):>9} "
                 f"{total(clock_after, 1):>9} {len(kept):>12}")
    lines += ["", "Vias kept single, by cause of the first candidate"]
    for (cut, rule), count in sorted(causes.items()):
        lines.append(f"  {cut:<6} {count:>6}  {rule}")
    if not causes:
        lines.append("  none")
    share = lambda counts: 100.0 * total(counts, 1) / max(1, total(counts, 0) + total(counts, 1))
    lines += ["", f"Signal nets: {share(signal_before):.2f}% of {total(signal_before, 0) + total(signal_before, 1)} vias "
              f"multi-cut before, {share(signal_after):.2f}% after"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def read_rows(path):
    if not os.path.isfile(path):
        raise ViaError(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = None
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise ViaError(f"{path}: unparsed line {line.strip()!r}")
            rows.append(fields)
    if header is None:
        raise ViaError(f"{path} has no header")
    return rows


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    for step in ("plan", "report"):
        one = sub.add_parser(step)
        one.add_argument("--def-in", required=True)
        one.add_argument("--tech-lef", required=True)
        one.add_argument("--cell-lef", nargs="+", required=True)
        one.add_argument("--plan", required=True)
        one.add_argument("--kept", required=True)
    sub.choices["plan"].add_argument("--keep-metal1", help="base DEF whose Metal1 a via may not leave")
    sub.choices["report"].add_argument("--def-out", required=True)
    sub.choices["report"].add_argument("--label", required=True)
    sub.choices["report"].add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return plan(args) if args.step == "plan" else report(args)
    except ViaError as error:
        print(f"clock_vias: FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
