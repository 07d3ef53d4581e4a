#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets.

Usage: check_floorplan.py [PLACED.def] [--netlist SYNTH.v] [--move-pin PORT DX_UM]

The DEF and netlist may also come from IN_DEF and NETLIST.

The outline's utilization is taken from the synthesized netlist with every
flop counted as its scan version, over the placed core, because placement
adds buffers that the outline was not sized for. --move-pin shifts one pin
along its edge before checking. Moving a south pin past its neighbour must
make the pin order check fail.

With OUTLINE=compact the derivative is held to its own settings in
flow/floorplan.tcl and to its locked die goal, and its outline, bank fences
and SSB region are checked as well.
"""

import argparse
import math
import os
import re
import sys
import tomllib
from pathlib import Path

FLOW = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEFS = [
    KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
    KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]

UTILIZATION = (51.0, 53.0)
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
CHANNEL_UM = 60.0
GUARD_DENSITY = 0.55
PORT_REGISTER_UM = 50.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHAINS = 8
CHAIN_SPREAD = 0.10

SOUTH_ORDER = [
    ("dfe_tap_i", 16), ("dfe_tap_q", 16), ("dfe_tap_valid", 0),
    ("dfe_fwd_i", 16), ("dfe_fwd_q", 16),
    ("dfe_dec_valid", 0),
    ("dfe_don_i", 16), ("dfe_don_q", 16),
    ("dfe_sss_i", 16), ("dfe_sss_q", 16), ("dfe_sss_valid", 0), ("dfe_sss_first", 0),
    ("dfe_atten", 6),
]
NORTH_ORDER = [
    ("clk_cfg", 0), ("rst_cfg_n", 0), ("cfg_req", 0), ("cfg_we", 0), ("cfg_addr", 8),
    ("cfg_wdata", 32), ("cfg_ack", 0), ("cfg_rdata", 32),
    ("clk_core", 0), ("rst_core_n", 0), ("scan_mode", 0), ("scan_en", 0),
    ("scan_in", 8), ("scan_out", 8),
]
COLUMNS = {
    "refbuf": ("west", "RM_IHPSG13_1P_256x32_c2_bm_bist"),
    "profile": ("east", "RM_IHPSG13_1P_256x48_c2_bm_bist"),
}
SCAN_EQUIVALENT = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
ANY_FLOP = re.compile(r"^sg13g2_s?df")
SPARE_PREFIX = "spare_"
TIE_CELL = re.compile(r"^sg13g2_tie")
SPARE_FLOP_PINS = ("CLK", "D", "SCD", "SCE", "RESET_B")
OUTLINES = ("base", "compact")
COMPACT_LIMITS = FLOW.parent / "signoff" / "mandevilla_lqm_compact.limits.toml"
UTILIZATION_TOLERANCE = 1.0
GUARD_REPAIR_ROOM = 0.03


def expand(order):
    names = []
    for name, width in order:
        names += [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]
    return names


def plain(name):
    return name.replace("\\", "")


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


# DEF

def statements(text, section):
    match = re.search(rf"^{section}\b[^;]*;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def points(words):
    found = []
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words) and words[index + 1] != "*":
            try:
                found.append((float(words[index + 1]), float(words[index + 2])))
            except ValueError:
                pass
    return found


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = rows

    components = {}
    for words in statements(text, "COMPONENTS") or []:
        name, master = plain(words[1]), words[2]
        status = next((w for w in words if w in ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED")), "UNPLACED")
        place = points(words)
        orient = None
        if place:
            index = words.index(")", words.index("("))
            orient = words[index + 1]
        components[name] = {"master": master, "status": status,
                            "xy": (place[0][0] / units, place[0][1] / units) if place else None,
                            "orient": orient}
    design["components"] = components

    pins = {}
    for words in statements(text, "PINS") or []:
        name = words[1]
        entry = pins.setdefault(name, {"layers": [], "shapes": [], "direction": None, "place": None, "use": None})
        for index, word in enumerate(words):
            if word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                entry["layers"].append(words[index + 1])
                box = points(words[index:index + 10])[:2]
                entry["shapes"].append(box)
            elif word in ("FIXED", "PLACED"):
                entry["place"] = points(words[index:index + 5])[0]
        pins[name] = entry
    design["pins"] = pins

    blockages = []
    for words in statements(text, "BLOCKAGES") or []:
        if words[1] == "PLACEMENT":
            box = points(words)
            blockages.append([v / units for v in (*box[0], *box[1])])
    design["blockages"] = blockages

    regions = {}
    for words in statements(text, "REGIONS") or []:
        corners = points(words)
        boxes = [[v / units for v in (*corners[i], *corners[i + 1])] for i in range(0, len(corners), 2)]
        regions[words[1]] = {"boxes": boxes, "fence": "FENCE" in words}
    design["regions"] = regions

    groups = {}
    for words in statements(text, "GROUPS") or []:
        members = []
        region = None
        for index, word in enumerate(words[2:], start=2):
            if word == "+":
                if words[index + 1] == "REGION":
                    region = words[index + 2]
                break
            members.append(plain(word))
        groups[words[1]] = {"members": members, "region": region}
    design["groups"] = groups

    nets = {}
    signal_layers = set()
    for words in statements(text, "NETS") or []:
        members = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            members.append((plain(words[index + 1]), words[index + 2]))
            index += 4
        nets[plain(words[1])] = members
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                signal_layers.add(words[position + 1])
    design["nets"] = nets
    design["signal_layers"] = signal_layers

    supply_layers = set()
    for words in statements(text, "SPECIALNETS") or []:
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                supply_layers.add(words[position + 1])
    design["supply_layers"] = supply_layers
    return design


# CHECKS

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        ok = bool(ok)
        self.passed += ok
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


def cell_box(component, macros):
    width, height = macros[component["master"]]["size"]
    x, y = component["xy"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def pin_center(pin, units):
    x, y = pin["place"]
    (x1, y1), (x2, y2) = pin["shapes"][0]
    return ((x + (x1 + x2) / 2) / units, (y + (y1 + y2) / 2) / units)


def settings():
    place = (FLOW / "place.tcl").read_text()
    pdn = (FLOW / "pdn.tcl").read_text()
    found = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", place)
    return found.groups() if found else None, pdn


def floorplan_settings(outline):
    """Numeric settings of flow/floorplan.tcl, in script order, for one outline."""
    values = {}
    depth = 0
    selected = True
    for line in (FLOW / "floorplan.tcl").read_text().splitlines():
        code = line.split(";#")[0].strip()
        if not code or code.startswith("#"):
            continue
        branch = re.match(r'^if \{\$outline eq "(\w+)"\} \{$', code)
        if depth == 0 and branch:
            depth = 1
            selected = branch.group(1) == outline
            continue
        if depth == 1 and code == "} else {":
            selected = not selected
            continue
        setting = re.match(r"^set (\w+) (-?[0-9.]+)$", code)
        if setting and (depth == 0 or (depth == 1 and selected)):
            values[setting.group(1)] = float(setting.group(2))
        depth += code.count("{") - code.count("}")
        if depth == 0:
            selected = True
    return values


def setting(values, name):
    if name not in values:
        raise ValueError(f"flow/floorplan.tcl sets no {name}")
    return values[name]


def die_goal():
    limits = tomllib.loads(COMPACT_LIMITS.read_text())
    goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1:
        raise ValueError(f"{COMPACT_LIMITS.name} has {len(goals)} die_area_um2 goals")
    return float(goals[0])


def snap_down(value, pitch, origin):
    return origin + math.floor((value - origin) / pitch + 1e-6) * pitch


def netlist_area(path, macros):
    std_area = 0.0
    macro_area = 0.0
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", open(path).read(), re.M):
        master = SCAN_EQUIVALENT.get(match.group(1), match.group(1))
        width, height = macros[master]["size"]
        if macros[master]["class"] == "BLOCK":
            macro_area += width * height
        else:
            std_area += width * height
    return std_area, macro_area


def run(def_path, netlist, move_pin, outline):
    macros = read_lef(LEFS)
    design = read_def(def_path)
    report = Report()

    # Targets
    values = floorplan_settings(outline)
    compact = outline == "compact"
    if compact:
        target = 100.0 * setting(values, "utilization")
        utilization_range = (target - UTILIZATION_TOLERANCE, target + UTILIZATION_TOLERANCE)
        channel = setting(values, "channel")
        # Placement's repairs add buffers to the guard group after the floorplan sized it.
        guard_limit = setting(values, "guard_density") + GUARD_REPAIR_ROOM
        row_height = setting(values, "row_height")
        site_width = setting(values, "site_width")
    else:
        utilization_range, channel, guard_limit = UTILIZATION, CHANNEL_UM, GUARD_DENSITY

    units = design["units"]
    components = design["components"]
    pins = design["pins"]

    if move_pin:
        port, shift = move_pin
        x, y = pins[port]["place"]
        pins[port]["place"] = (x + float(shift) * units, y)
        print(f"note: {port} moved by {shift} um")

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    report.check("masters", not unknown, f"{len(unknown)} masters without a LEF view {unknown[:5]}")
    if unknown:
        return report

    # Outline
    if not design["rows"]:
        report.check("rows", False, "no ROW statements")
        return report
    row_boxes = []
    for site, x, y, count, _, step, _ in design["rows"]:
        x, y, count, step = float(x) / units, float(y) / units, int(count), float(step) / units
        row_boxes.append((x, y, x + count * step, y + 3.78))
    core = [min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes)]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    std_area, macro_area = netlist_area(netlist, macros)
    utilization = 100.0 * (std_area + macro_area) / (core_width * core_height)
    placed_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in components.values())
    placed = 100.0 * placed_area / (core_width * core_height)
    report.check("utilization", utilization_range[0] <= utilization <= utilization_range[1] and macro_area > 0,
                 f"{utilization:.2f}% of the {core_width:.2f} x {core_height:.2f} um core from the netlist with scan "
                 f"(std cells {std_area:.0f} um2, SRAMs {macro_area:.0f} um2), {placed:.2f}% as placed")
    aspect = core_width / core_height
    report.check("aspect", abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE, f"width over height {aspect:.4f}")

    # The derivative's outline is fixed by rows and sites, below its die goal.
    if compact:
        rows, sites = int(setting(values, "rows")), int(setting(values, "sites"))
        margin_x, margin_y = setting(values, "margin_x"), setting(values, "margin_y")
        die = design["die"]
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        wanted_core = [margin_x, margin_y, margin_x + sites * site_width, margin_y + rows * row_height]
        wanted_die = [0.0, 0.0, wanted_core[2] + margin_x, wanted_core[3] + margin_y]
        ok = all(abs(found - wanted) < 0.005 for found, wanted in zip(core + die, wanted_core + wanted_die))
        report.check("outline", ok, f"core {core_width:.2f} x {core_height:.2f} um at ({core[0]:.2f}, {core[1]:.2f}), "
                     f"die {die_width:.2f} x {die_height:.2f} um, for {rows} rows by {sites} sites "
                     f"and margins of {margin_x:.2f} and {margin_y:.2f} um")
        die_area = die_width * die_height
        goal = die_goal()
        report.check("die area", die_area <= goal, f"{die_area:,.0f} um2 against the locked goal of at most {goal:,.0f} um2")

    unplaced = [n for n, c in components.items() if c["xy"] is None or c["status"] == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    if unplaced:
        return report

    # SRAM columns
    banks = {}
    for unit, (side, master) in COLUMNS.items():
        inset = setting(values, "sram_inset")
        if side == "east" and "profile_inset" in values:
            inset = values["profile_inset"]
        errors = []
        previous_top = None
        for bank in range(3):
            name = f"u_{unit}.g_bank[{bank}].u_bank.u_mem"
            component = components.get(name)
            if component is None or component["master"] != master:
                errors.append(f"{name} missing or not {master}")
                continue
            box = cell_box(component, macros)
            banks[(unit, bank)] = box
            if component["orient"] != "N":
                errors.append(f"{name} is {component['orient']}, not R0")
            edge = box[0] - core[0] if side == "west" else core[2] - box[2]
            if abs(edge - inset) > 0.01:
                errors.append(f"{name} is {edge:.2f} um from the {side} core edge, not {inset:.2f}")
            if previous_top is not None and abs(box[1] - previous_top - channel) > 0.01:
                errors.append(f"channel under {name} is {box[1] - previous_top:.2f} um")
            previous_top = box[3]
        if previous_top is not None and abs(previous_top - core[3]) > 0.01:
            errors.append(f"bank 2 top is {core[3] - previous_top:.2f} um below the core")
        report.check(f"column {unit}", not errors,
                     "; ".join(errors) or f"three {master} {inset:.0f} um in from the {side} edge, R0, {channel:.0f} um channels")

    # Keep-outs
    halo = setting(values, "sram_halo")
    pin_halo = setting(values, "sram_pin_halo")
    profile_extra = values.get("profile_corridor_extra", 0.0)
    # North of a bank lies the channel of the bank above, which holds that bank's fence, or the core edge.
    # The profile column's inner corridor may be wider than the halo.
    keepouts = []
    for (unit, bank), box in banks.items():
        west = halo + (profile_extra if unit == "profile" else 0.0)
        keepouts.append((f"halo of {unit} bank {bank}", [box[0] - west, box[1] - pin_halo, box[2] + halo, box[3] + pin_halo], None))
        if bank > 0:
            below = banks.get((unit, bank - 1))
            if below:
                channel = [min(box[0], below[0]) - halo, below[3], max(box[2], below[2]) + halo, box[1]]
                keepouts.append((f"channel under {unit} bank {bank}", channel, f"u_{unit}.g_bank[{bank}].u_bank."))
    # A bank's fence may also hold buffers and tie cells wired to that bank, and
    # spare cells as its members.
    fence_of = {}
    for group, entry in design["groups"].items():
        for member in entry["members"]:
            fence_of[member] = group
    intruders = []
    blocked = []
    for name, component in components.items():
        if macros[component["master"]]["class"] == "BLOCK":
            continue
        box = cell_box(component, macros)
        for label, keepout, owner in keepouts:
            if not overlaps(box, keepout) or (owner and name.startswith(owner)):
                continue
            if owner and (re.match(r"^sg13g2_(buf_|inv_|tie)", component["master"]) or name.startswith(SPARE_PREFIX)):
                unit, bank = re.match(r"u_(\w+)\.g_bank\[(\d)\]", owner).groups()
                if fence_of.get(name) == f"{unit}_bank{bank}":
                    continue
            intruders.append(f"{name} in {label}")
        for blockage in design["blockages"]:
            if overlaps(box, blockage):
                blocked.append(name)
    report.check("keep-outs", not intruders, f"{len(intruders)} cells in SRAM halos or foreign channels {intruders[:3]}")
    report.check("blockages", not blocked, f"{len(blocked)} cells on placement blockages {blocked[:3]}")

    # Bank fences
    # The lowest fence of each column may stand foot_rows lower, and those rows
    # stay free of cells for the wires that turn under the bank.
    if compact:
        fence_rows = int(setting(values, "bank_fence_rows"))
        foot_rows = int(values.get("foot_rows", 0))
        errors = []
        foot_cells = []
        for (unit, bank), box in sorted(banks.items()):
            name = f"{unit}_bank{bank}"
            region = design["regions"].get(name)
            group = design["groups"].get(name)
            if not region or not group or group["region"] != name:
                errors.append(f"no fence {name}")
                continue
            fence = region["boxes"][0]
            top = snap_down(box[1] - pin_halo, row_height, core[1]) - (foot_rows * row_height if bank == 0 else 0.0)
            if not region["fence"]:
                errors.append(f"{name} is not a fence")
            if abs(fence[3] - fence[1] - fence_rows * row_height) > 0.01:
                errors.append(f"{name} is {(fence[3] - fence[1]) / row_height:.2f} rows tall")
            if abs(fence[3] - top) > 0.01:
                errors.append(f"{name} ends at {fence[3]:.2f} um, not {top:.2f}")
            if fence[0] < box[0] - 0.01 or fence[2] > box[2] + 0.01:
                errors.append(f"{name} reaches past its bank")
            if bank == 0:
                strip = [box[0], fence[3], box[2], box[1]]
                foot_cells += [n for n, c in components.items()
                               if macros[c["master"]]["class"] != "BLOCK" and overlaps(cell_box(c, macros), strip)]
        report.check("bank fences", not errors, "; ".join(errors[:4]) or
                     f"six fences of {fence_rows} rows under their banks, the lowest {foot_rows} rows lower")
        report.check("foot rows", not foot_cells,
                     f"{len(foot_cells)} cells between the lowest fences and their banks {foot_cells[:3]}")

    # Pins
    south, north = expand(SOUTH_ORDER), expand(NORTH_ORDER)
    die = design["die"]
    signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(south + north) ^ set(signal_pins))
    report.check("pin list", not missing, f"{len(missing)} ports differ from the pin plan {missing[:4]}")
    centers = {n: pin_center(p, units) for n, p in signal_pins.items() if p["place"]}
    sides = []
    for name, (x, y) in centers.items():
        if abs(x - die[0]) < 1.0 or abs(x - die[2]) < 1.0:
            sides.append(f"{name} on the {'west' if x < die[2] / 2 else 'east'} edge")
        elif name in south and abs(y - die[1]) > 1.0:
            sides.append(f"{name} not on the south edge")
        elif name in north and abs(y - die[3]) > 1.0:
            sides.append(f"{name} not on the north edge")
    report.check("pin sides", not sides, f"{len(sides)} pins off their edge {sides[:3]}")
    disorder = []
    for edge, names in (("south", south), ("north", north)):
        xs = [centers[n][0] for n in names if n in centers]
        for index in range(1, len(xs)):
            if xs[index] <= xs[index - 1]:
                disorder.append(f"{names[index]} not east of {names[index - 1]} on the {edge} edge")
    west_ux = banks[("refbuf", 0)][2] if ("refbuf", 0) in banks else die[0]
    east_lx = banks[("profile", 0)][0] if ("profile", 0) in banks else die[2]
    for name in north:
        if name in centers and not west_ux < centers[name][0] < east_lx:
            disorder.append(f"{name} outside the span between the SRAM columns")
    report.check("pin order", not disorder, f"{len(disorder)} order faults {disorder[:3]}")
    pin_layers = sorted({layer for p in signal_pins.values() for layer in p["layers"]} - set(SIGNAL_LAYERS))
    report.check("pin layers", not pin_layers, f"signal pins on {sorted({l for p in signal_pins.values() for l in p['layers']})}")

    # Layers
    layer_range, pdn_text = settings()
    ok = layer_range is not None and all(layer in SIGNAL_LAYERS for layer in layer_range)
    report.check("routing settings", ok, f"set_routing_layers -signal {'-'.join(layer_range) if layer_range else 'not found'}")
    grid_ok = "-pins TopMetal1" in pdn_text and "TopMetal2" not in re.sub(r"#.*", "", pdn_text)
    report.check("grid settings", grid_ok, "supply pins on TopMetal1, no TopMetal2 in the grid script")
    supply_pin_layers = {l for p in pins.values() if p["use"] in ("POWER", "GROUND") for l in p["layers"]}
    layers_ok = (design["supply_layers"] <= set(SIGNAL_LAYERS + [SUPPLY_LAYER]) and SUPPLY_LAYER in design["supply_layers"]
                 and supply_pin_layers == {SUPPLY_LAYER} and design["signal_layers"] <= set(SIGNAL_LAYERS))
    report.check("layers", layers_ok, f"supply wires {sorted(design['supply_layers'])}, supply pins {sorted(supply_pin_layers)}, "
                 f"signal wires {sorted(design['signal_layers'])}")

    # Netlist views
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net

    def direction(comp, pin):
        if comp == "PIN":
            return "OUTPUT" if pins.get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return macros[components[comp]["master"]]["pins"].get(pin, "INPUT")

    def driver(net):
        for comp, pin in design["nets"].get(net, []):
            if direction(comp, pin) == "OUTPUT":
                return comp, pin
        return None

    def is_buffer(comp):
        return re.match(r"^sg13g2_(buf|inv)_", components[comp]["master"]) is not None

    def single_input(comp):
        inputs = [p for p, d in macros[components[comp]["master"]]["pins"].items() if d == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    clock_of = {}

    def clock(comp):
        net = net_of.get((comp, "CLK"))
        for _ in range(40):
            if net is None:
                return None
            if net in clock_of:
                return clock_of[net]
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                clock_of[net] = source[1]
                return source[1]
            master = components[source[0]]["master"]
            if "gcp" in master:
                net = net_of.get((source[0], "CLK"))
            elif single_input(source[0]):
                net = net_of.get((source[0], single_input(source[0])))
            else:
                return None
        return None

    # Scan
    flops = [n for n, c in components.items() if ANY_FLOP.match(c["master"])]
    plain_flops = [n for n in flops if not SCAN_FLOP.match(components[n]["master"])]
    report.check("scan flops", flops and not plain_flops, f"{len(flops)} flops, {len(plain_flops)} without scan {plain_flops[:3]}")

    chains = []
    errors = []
    for index in range(CHAINS):
        net = design["nets"] and next((n for n, m in design["nets"].items() if ("PIN", f"scan_in[{index}]") in m), None)
        chain = []
        seen = set()
        end = f"scan_out[{index}]"
        while net is not None and len(chain) <= len(flops):
            members = design["nets"][net]
            if ("PIN", end) in members:
                break
            scan_loads = [c for c, p in members if p == "SCD" and c != "PIN"]
            buffers = [c for c, p in members if c != "PIN" and is_buffer(c) and direction(c, p) == "INPUT"]
            if len(scan_loads) == 1 and scan_loads[0] not in seen:
                flop = scan_loads[0]
                chain.append(flop)
                seen.add(flop)
                net = net_of.get((flop, "Q"))
                continue
            onward = None
            for buffer in buffers:
                outputs = [p for p, d in macros[components[buffer]["master"]]["pins"].items() if d == "OUTPUT"]
                out_net = net_of.get((buffer, outputs[0])) if outputs else None
                if out_net and (("PIN", end) in design["nets"][out_net] or (not chain and any(p == "SCD" for _, p in design["nets"][out_net]))):
                    onward = out_net
            if onward is None:
                errors.append(f"chain {index} breaks after {len(chain)} flops at net {net}")
                chain = None
                break
            net = onward
        if net is None and chain is not None:
            errors.append(f"chain {index} has no start or end")
            chain = None
        chains.append(chain)
    stitched = [c for c in chains if c]
    in_chains = [f for c in stitched for f in c]
    if len(set(in_chains)) != len(in_chains):
        errors.append("a flop is in two chains")
    # A spare flop stays off the chains. It is known by its name, and every
    # input of it must come from a tie cell.
    def tied(comp):
        for pin in SPARE_FLOP_PINS:
            source = driver(net_of.get((comp, pin), ""))
            if source is None or source[0] == "PIN" or not TIE_CELL.match(components[source[0]]["master"]):
                return False
        return True

    spares = {f for f in flops if f.startswith(SPARE_PREFIX) and f not in in_chains and tied(f)}
    left_out = set(flops) - set(in_chains) - spares
    if left_out:
        errors.append(f"{len(left_out)} flops in no chain, first {sorted(left_out)[0]}")
    domains = []
    for index, chain in enumerate(chains):
        if not chain:
            continue
        clocks = {clock(f) for f in chain}
        domains.append(f"{index}:{'/'.join(sorted(str(c) for c in clocks))}:{len(chain)}")
        wanted = "clk_cfg" if index == CHAINS - 1 else "clk_core"
        if clocks != {wanted}:
            errors.append(f"chain {index} is clocked by {sorted(str(c) for c in clocks)}")
        last = chain[-1]
        source = driver(net_of.get((last, "D"), ""))
        kind = None
        if source is None or source[0] == "PIN" or re.match(r"^sg13g2_tie", components[source[0]]["master"]):
            kind = "port or constant"
        elif ANY_FLOP.match(components[source[0]]["master"]) and clock(source[0]) != clock(last):
            kind = "other clock"
        if kind:
            errors.append(f"chain {index} ends on {last}, fed from a {kind}")
    core_lengths = [len(c) for c in chains[:CHAINS - 1] if c]
    if core_lengths and max(core_lengths) > (1 + CHAIN_SPREAD) * min(core_lengths):
        errors.append(f"clk_core chains range from {min(core_lengths)} to {max(core_lengths)} flops")
    report.check("scan chains", len(stitched) == CHAINS and not errors,
                 f"{len(stitched)} chains {' '.join(domains)}, {len(in_chains)} flops on them, "
                 f"{len(spares)} tied spare flops ({SPARE_PREFIX}*) on none; " + "; ".join(errors[:4]))

    # Guard region
    guard = design["groups"].get("guard")
    region = design["regions"].get(guard["region"]) if guard else None
    if not guard or not region:
        report.check("guard region", False, "no guard group with a region")
    else:
        area = sum(macros[components[m]["master"]]["size"][0] * macros[components[m]["master"]]["size"][1]
                   for m in guard["members"] if m in components)
        box = region["boxes"][0]
        density = area / sum((b[2] - b[0]) * (b[3] - b[1]) for b in region["boxes"])
        state = [n for n in components if n.startswith("u_backoff.atten_state")]
        outside = [n for n in state if n not in guard["members"]]
        corner = abs(box[0] - core[0]) < 0.01 and box[1] - core[1] < PORT_REGISTER_UM
        report.check("guard region", density <= guard_limit and state and not outside and corner and region["fence"],
                     f"{density * 100:.1f}% dense, {len(state)} atten_state registers ({len(outside)} outside), "
                     f"south-west corner {corner}, fence {region['fence']}")

    # SSB region
    # The derivative's SSB unit takes the east side of the core, from the profile
    # column's inner corridor to the east edge, over its pins and by the south edge.
    if compact:
        ssb = design["groups"].get("ssb")
        region = design["regions"].get(ssb["region"]) if ssb and ssb["region"] else None
        ends = ("dfe_sss_i[0]", "dfe_sss_first")
        lowest = banks.get(("profile", 0))
        if not region or not all(end in centers for end in ends) or not lowest:
            report.check("ssb region", False, "no ssb group with a region, no SSS pins or no lowest profile bank")
        else:
            box = region["boxes"][0]
            sss_lx, sss_ux = centers[ends[0]][0], centers[ends[1]][0]
            corridor_edge = lowest[0] - halo - profile_extra
            east = abs(box[2] - core[2]) < 0.01 and abs(box[0] - corridor_edge) < 0.01
            covers = box[0] <= sss_lx and sss_ux <= box[2]
            low = box[1] - core[1] < PORT_REGISTER_UM
            report.check("ssb region", covers and east and low and ssb["members"],
                         f"{box[0]:.1f} to {box[2]:.1f} um (corridor edge {corridor_edge:.1f}, core edge {core[2]:.1f}) "
                         f"over the SSS pins at {sss_lx:.1f} to {sss_ux:.1f} um, from {box[1] - core[1]:.1f} um above "
                         f"the south core edge, {len(ssb['members'])} cells")

    # Port registers
    far = []
    unregistered = []
    for name, pin in signal_pins.items():
        if not (name.startswith("dfe_") or name.startswith("cfg_")) or not pin["place"]:
            continue
        px, py = centers[name]
        registers = []
        frontier = [n for n, m in design["nets"].items() if ("PIN", name) in m]
        for _ in range(4):
            next_frontier = []
            for net in frontier:
                if pin["direction"] == "INPUT":
                    for comp, cpin in design["nets"][net]:
                        if comp == "PIN":
                            continue
                        if ANY_FLOP.match(components[comp]["master"]) and cpin == "D":
                            registers.append(comp)
                        elif is_buffer(comp):
                            outputs = [p for p, d in macros[components[comp]["master"]]["pins"].items() if d == "OUTPUT"]
                            next_frontier += [net_of[(comp, outputs[0])]] if (comp, outputs[0]) in net_of else []
                else:
                    source = driver(net)
                    if source and source[0] != "PIN":
                        if ANY_FLOP.match(components[source[0]]["master"]):
                            registers.append(source[0])
                        elif is_buffer(source[0]):
                            next_frontier += [net_of[(source[0], single_input(source[0]))]]
            frontier = next_frontier
        if not registers:
            unregistered.append(name)
        for register in registers:
            box = cell_box(components[register], macros)
            distance = abs((box[0] + box[2]) / 2 - px) + abs((box[1] + box[3]) / 2 - py)
            if distance > PORT_REGISTER_UM:
                far.append((distance, name, register))
    far.sort(reverse=True)
    report.check("port registers", not far and not unregistered,
                 f"{len(far)} registers beyond {PORT_REGISTER_UM:.0f} um of their pin"
                 f"{' (worst ' + f'{far[0][0]:.0f} um, {far[0][1]})' if far else ''}, "
                 f"{len(unregistered)} ports without a register behind buffers {unregistered[:3]}")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", nargs="?", default=os.environ.get("IN_DEF"))
    parser.add_argument("--netlist", default=os.environ.get("NETLIST"))
    parser.add_argument("--move-pin", nargs=2, metavar=("PORT", "DX_UM"))
    args = parser.parse_args()
    if not args.def_file or not args.netlist:
        parser.error("a placed DEF (argument or IN_DEF) and the synthesized netlist (--netlist or NETLIST) are needed")
    outline = os.environ.get("OUTLINE") or "base"
    if outline not in OUTLINES:
        parser.error(f"OUTLINE is '{outline}', not base or compact")
    try:
        report = run(args.def_file, args.netlist, args.move_pin, outline)
    except Exception as error:
        print(f"FAIL check_floorplan: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
