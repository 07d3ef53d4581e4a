#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOP = "mandevilla_lqm"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# The tolerance is the larger of 10 ps and 2% of the arc. The 2% holds the
# difference between the two revisions of the cell Liberty (about 0.8% at the
# slow corner) and between the two extraction engines (about 0.4%), and 10 ps
# holds table interpolation on arcs near zero.
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.02

# Late arcs and requirements must not come out smaller in the model, early arcs
# must not come out larger.
LATE_KINDS = {"setup", "hold", "late", "max"}

# The block's leakage is held to the same share, with no floor.
LEAKAGE_SHARE = 0.02


BRACE = re.compile(r"[{}]")


class Refused(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Refused(f"{path} is missing or empty")
    return path


# LIBERTY
def blocks(text, keyword):
    """Yields (name, body, start, end) of every group 'keyword("name") { ... }' in text."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth = 1
        at = match.end()
        while depth:
            brace = BRACE.search(text, at)
            if brace is None:
                raise Refused(f"unbalanced braces after {keyword}({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            at = brace.end()
        yield match.group(1), text[match.end():at - 1], match.end(), at - 1


def read_model(path):
    text = need(path).read_text()
    templates = {}
    for name, body, _, _ in blocks(text, "lu_table_template"):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))
        indexes = dict(re.findall(r'index_(\d)\("([^"]*)"\)', body))
        templates[name] = {variables[n]: [float(v) for v in indexes[n].split(",")] for n in variables}
    cells = list(blocks(text, "cell"))
    if len(cells) != 1 or cells[0][0] != TOP:
        raise Refused(f"{path} holds no single cell {TOP}")

    pins = {}
    for name, body, _, _ in blocks(cells[0][1], "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        capacitance = re.search(r"\bcapacitance\s*:\s*([-\d.eE]+)", body)
        if direction is None or capacitance is None:
            raise Refused(f"{path}: pin {name} has no direction or capacitance")
        arcs = []
        for _, timing, _, _ in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r'related_pin\s*:\s*"(\w+)"', timing)
            axes = {}
            for template in re.findall(r"\w+\((\w+)\)\s*\{", timing):
                for variable, index in templates.get(template, {}).items():
                    axes.setdefault(variable, []).append(index)
            arcs.append({"type": kind.group(1) if kind else "combinational",
                         "related": related.group(1) if related else name, "axes": axes})
        pins[name] = {"direction": direction.group(1), "capacitance": float(capacitance.group(1)), "arcs": arcs}
    if not pins:
        raise Refused(f"{path} has no pins")
    return pins


def span(indexes):
    """The range that every table of the list covers, first to last index."""
    return max(index[0] for index in indexes), min(index[-1] for index in indexes)


def conditions(pins):
    """Per pin, the sharp and slow transition or the small and large load, from the model's own tables."""
    transitions = {}
    loads = {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            axes = arc["axes"]
            if "constrained_pin_transition" in axes:
                transitions.setdefault(name, []).extend(axes["constrained_pin_transition"])
            if "related_pin_transition" in axes:
                transitions.setdefault(arc["related"], []).extend(axes["related_pin_transition"])
            if "input_net_transition" in axes:
                transitions.setdefault(arc["related"], []).extend(axes["input_net_transition"])
            if "total_output_net_capacitance" in axes:
                loads.setdefault(name, []).extend(axes["total_output_net_capacitance"])
    clocks = {name for name, pin in pins.items() for arc in pin["arcs"] if arc["type"].endswith("clock_tree_path")}
    if not clocks:
        raise Refused("the model gives no clock pin an insertion")
    transitions = {name: span(indexes) for name, indexes in transitions.items()}
    # The load index counts the pin's own capacitance, which the timer adds to set_load.
    loads = {name: tuple(max(0.0, value - pins[name]["capacitance"]) for value in span(indexes))
             for name, indexes in loads.items()}
    missing = [name for name, pin in pins.items() if pin["direction"] == "output" and name not in loads]
    if missing:
        raise Refused(f"outputs without a load index: {', '.join(missing)}")
    return clocks, transitions, loads


def condition_script(clocks, transitions, loads):
    def ports(names):
        return "[named_ports {%s}]" % " ".join(sorted(names))

    def grouped(command, values):
        by_value = {}
        for name, value in values.items():
            by_value.setdefault(f"{value:.6f}", []).append(name)
        return [f"{command} {value} {ports(names)}" for value, names in sorted(by_value.items())]

    data = {name: ends for name, ends in transitions.items() if name not in clocks}
    lines = ["set conditions {}"]
    for clock_end, clock_label in ((0, "sharp"), (1, "slow")):
        for data_end, data_label in ((0, "sharp"), (1, "slow")):
            for load_end, load_label in ((0, "small"), (1, "large")):
                commands = grouped("set_input_transition", {name: transitions[name][clock_end] for name in clocks})
                commands += grouped("set_input_transition", {name: value[data_end] for name, value in data.items()})
                commands += grouped("set_load", {name: value[load_end] for name, value in loads.items()})
                label = f"clock-{clock_label}/data-{data_label}/load-{load_label}"
                lines.append("dict set conditions %s {\n  %s\n}" % (label, "\n  ".join(commands)))
    return "\n".join(lines) + "\n"


# NETLIST AND RUN
def wrapper(netlist):
    declarations = []
    with open(need(netlist)) as lines:
        for line in lines:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                declarations.append(match.groups())
            elif line.startswith("endmodule"):
                break
    if not declarations:
        raise Refused(f"{netlist} declares no port")
    names = [name for _, _, name in declarations]
    text = [f"module correlate_wrapper ({', '.join(names)});"]
    text += [f"  {direction} {bus or ''}{name};" for direction, bus, name in declarations]
    text.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    text.append("endmodule")
    return "\n".join(text) + "\n"


def signoff_liberty(run, corner):
    """The cell and SRAM Liberty that the sign-off timed this corner with."""
    script = need(run / "timing" / "func" / CORNERS[corner] / "sta.tcl").read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if match is None:
        raise Refused(f"no Liberty list in {run}/timing/func/{CORNERS[corner]}/sta.tcl")
    files = shlex.split(match.group(1))
    for file in files:
        need(file)
    return files


def cap_unit(spef):
    with open(need(spef)) as lines:
        for line in lines:
            if line.startswith("*C_UNIT") and len(line.split()) == 3:
                return line.split()[1:]
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    raise Refused(f"{spef} has no *C_UNIT line")


# SESSIONS
def run_session(layout, script, log, environment):
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(layout) + [script], env={**os.environ, **environment},
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise Refused(f"session failed (exit {status}), see {log}:\n" + "\n".join(tail))


def read_rows(path):
    rows = {}
    ended = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields == ["end"]:
            ended = True
            continue
        if fields[0] == "leakage" and len(fields) == 2:
            rows["leakage"] = float(fields[1])
            continue
        if fields[0] == "check" and len(fields) == 8:
            _, condition, kind, pin, edge, clock, slack, margin = fields
            rows[(condition, kind, pin, edge, clock)] = (float(slack), float(margin))
        elif fields[0] in ("output", "insertion") and len(fields) == 7:
            _, condition, kind, pin, edge, clock, value = fields
            rows[(condition, kind, pin, edge, clock)] = (float(value),)
        else:
            raise Refused(f"{path}:{number}: unparsed line {line!r}")
    if not ended or len(rows) < 2:
        raise Refused(f"{path} is cut short or has no figures")
    if "leakage" not in rows:
        raise Refused(f"{path} gives no leakage")
    return rows


def compare(model, flat):
    """Each model arc with its flat figure. Checks become the requirement at the pin."""
    arcs = []
    for key, figures in model.items():
        if key == "leakage" or key not in flat:
            continue
        if len(figures) == 2:
            slack, margin = figures
            model_value = margin
            flat_value = margin + slack - flat[key][0]
        else:
            model_value = figures[0]
            flat_value = flat[key][0]
        condition, kind, pin, _, clock = key
        optimism = flat_value - model_value if kind in LATE_KINDS else model_value - flat_value
        arcs.append({"key": key, "model": model_value, "flat": flat_value, "optimism": optimism,
                     "tolerance": max(TOLERANCE_NS, TOLERANCE_SHARE * abs(flat_value))})
    return arcs


def failing(arc):
    return arc["optimism"] > arc["tolerance"]


def worst(group):
    return max(group, key=lambda arc: arc["optimism"] - arc["tolerance"])


def describe(arc):
    condition, kind, pin, edge, clock = arc["key"]
    kind = {"max": "insertion max", "min": "insertion min"}.get(kind, kind)
    side = "optimistic" if arc["optimism"] > 0 else "pessimistic"
    text = (f"{pin} {edge} {kind} ({clock}, {condition}): model {arc['model']:.4f} ns, flat {arc['flat']:.4f} ns,"
            f" {abs(arc['optimism']):.4f} ns {side}, tolerance {arc['tolerance']:.4f} ns")
    return text


def read_resets(design):
    settings = json.loads(need(design).read_text())
    return {settings["reset"]["port"]} | {reset["port"] for reset in settings.get("more_resets", [])}


def correlate(corner, arguments, models, netlist, wrapper_file, resets, lines, faults):
    spef = arguments.run / "parasitics" / f"{CORNERS[corner]}.spef"
    liberty = signoff_liberty(arguments.run, corner)
    pins = read_model(models[corner])
    clocks, transitions, loads = conditions(pins)
    corner_dir = arguments.work / corner
    corner_dir.mkdir(exist_ok=True)
    condition_file = corner_dir / "conditions.tcl"
    condition_file.write_text(condition_script(clocks, transitions, loads))

    # The views' SPEF of the corner must carry the sign-off's scale.
    views_spef = arguments.views / f"{TOP}_{corner}.spef"
    views_unit = cap_unit(views_spef)
    signoff_unit = cap_unit(spef)
    if views_unit[1] != signoff_unit[1] or abs(float(views_unit[0]) - float(signoff_unit[0])) > 1e-9:
        faults.append(f"{corner}: {views_spef} has C_UNIT {' '.join(views_unit)},"
                      f" the sign-off's {spef} {' '.join(signoff_unit)}")

    script = str(Path(__file__).with_name("views_correlate.tcl"))
    common = {"LIBERTY": " ".join(liberty), "SDC": arguments.sdc, "DRIVERS_SDC": arguments.drivers_sdc,
              "CONDITIONS": str(condition_file), "THREADS": arguments.threads}
    run_session(arguments.layout, script, corner_dir / "model.log",
                {**common, "SIDE": "model", "MODEL_LIB": str(need(models[corner])),
                 "WRAPPER": str(wrapper_file), "OUT": str(corner_dir / "model.tsv")})
    run_session(arguments.layout, script, corner_dir / "flat.log",
                {**common, "SIDE": "flat", "NETLIST": str(netlist), "SPEF": str(need(spef)),
                 "OUT": str(corner_dir / "flat.tsv")})
    model = read_rows(corner_dir / "model.tsv")
    flat = read_rows(corner_dir / "flat.tsv")

    arcs = compare(model, flat)
    if not arcs:
        raise Refused(f"{corner}: no model arc has a flat figure")
    model_keys = set(model) - {"leakage"}
    flat_keys = set(flat) - {"leakage"}
    for label, other, keys in (("model arc", "no flat path", model_keys - flat_keys),
                               ("flat path", "no model arc", flat_keys - model_keys)):
        for item in sorted({key[1:] for key in keys}):
            faults.append(f"{corner}: {label} {' '.join(item)} has {other}")
    with open(corner_dir / "arcs.tsv", "w") as table:
        table.write("condition\tkind\tpin\tedge\tclock\tmodel_ns\tflat_ns\toptimism_ns\ttolerance_ns\n")
        for arc in arcs:
            table.write("\t".join(arc["key"]) + "".join(
                f"\t{arc[field]:.6f}" for field in ("model", "flat", "optimism", "tolerance")) + "\n")

    clock_span = [transitions[name] for name in sorted(clocks)]
    data_span = [value for name, value in transitions.items() if name not in clocks]
    load_span = list(loads.values())
    correction = re.search(r"/\* (Corrected by .*?) \*/", need(models[corner]).read_text()[:4000], re.S)
    lines += [
        "",
        f"{corner}: model {models[corner]}",
        f"  {correction.group(1) if correction else 'the model states no correction'}",
        f"  flat {netlist} with {spef}",
        f"  cell Liberty {liberty[0]}",
        f"  {len(arcs)} arcs at {len({arc['key'][0] for arc in arcs})} conditions:"
        f" clock transition {min(s[0] for s in clock_span):.3f} to {max(s[1] for s in clock_span):.3f} ns,"
        f" data transition {min(s[0] for s in data_span):.3f} to {max(s[1] for s in data_span):.3f} ns,"
        f" load beyond the pin {min(s[0] for s in load_span) * 1000:.1f} to {max(s[1] for s in load_span) * 1000:.1f} fF,"
        " and the constraints' drivers and loads",
        f"  {'kind':<14}{'arcs':>6}{'failing':>9}   worst arc",
    ]
    for kind in ("setup", "hold", "late", "early", "max", "min"):
        group = [arc for arc in arcs if arc["key"][1] == kind]
        if not group:
            continue
        failed = [arc for arc in group if failing(arc)]
        name = {"max": "insertion max", "min": "insertion min"}.get(kind, kind)
        lines.append(f"  {name:<14}{len(group):>6}{len(failed):>9}   {describe(worst(group))}")
        if failed:
            faults.append(f"{corner}: {len(failed)} {name} arcs optimistic beyond the tolerance,"
                          f" worst {describe(worst(group))}")
    lines.append(f"  worst arc: {describe(worst(arcs))}")

    # Reset setup arcs and the clock insertion, worst of each pin or clock
    reset_arcs = [arc for arc in arcs if arc["key"][1] == "setup" and arc["key"][2] in resets]
    if not reset_arcs:
        faults.append(f"{corner}: no reset setup arc was compared")
    lines.append("  reset setup arcs and clock insertion, worst of each:")
    for pin, clock in sorted({(arc["key"][2], arc["key"][4]) for arc in reset_arcs}):
        group = [arc for arc in reset_arcs if arc["key"][2] == pin and arc["key"][4] == clock]
        lines.append(f"    {describe(worst(group))}")
    for clock in sorted(clocks):
        for kind in ("min", "max"):
            group = [arc for arc in arcs if arc["key"][1] == kind and arc["key"][2] == clock]
            if not group:
                faults.append(f"{corner}: no {kind} insertion of {clock} was compared")
                continue
            lines.append(f"    {describe(worst(group))}")

    # Leakage
    if not model["leakage"] > 0.0:
        faults.append(f"{corner}: the model gives no leakage, flat {flat['leakage'] * 1e6:.3f} uW")
        return
    if not flat["leakage"] > 0.0:
        faults.append(f"{corner}: the flat netlist gives no leakage")
        return
    leakage_error = model["leakage"] / flat["leakage"] - 1.0
    lines.append(f"  leakage: model {model['leakage'] * 1e6:.3f} uW, flat {flat['leakage'] * 1e6:.3f} uW,"
                 f" {leakage_error * 100:+.2f}%, tolerance {LEAKAGE_SHARE * 100:.0f}%")
    if abs(leakage_error) > LEAKAGE_SHARE:
        faults.append(f"{corner}: leakage of the model {model['leakage'] * 1e6:.3f} uW, flat"
                      f" {flat['leakage'] * 1e6:.3f} uW, {leakage_error * 100:+.2f}% beyond the tolerance")


def check(arguments):
    arguments.work.mkdir(parents=True, exist_ok=True)
    models = {corner: arguments.views / f"{TOP}_{corner}.lib" for corner in CORNERS}
    for override in arguments.model:
        corner, _, file = override.partition("=")
        models[corner] = Path(file)

    lines = [f"views-correlate {arguments.name}", f"models: {arguments.views}", f"sign-off run: {arguments.run}"]
    faults = []
    try:
        resets = read_resets(arguments.design)
        netlist = need(arguments.run / "layout" / "final.v")
        wrapper_file = arguments.work / "correlate_wrapper.v"
        wrapper_file.write_text(wrapper(netlist))
        for corner in arguments.corners.split():
            if corner not in CORNERS:
                raise Refused(f"no corner {corner}")
            correlate(corner, arguments, models, netlist, wrapper_file, resets, lines, faults)
    except Refused as error:
        faults.append(str(error))

    lines += [""] + [f"fault: {fault}" for fault in faults]
    verdict = f"FAIL, {len(faults)} faults" if faults else "PASS"
    lines.append(f"views-correlate {arguments.name}: {verdict}")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def scale(arguments):
    """Writes a copy of a model with the rising clock-to-output tables of one pin scaled."""
    text = need(arguments.liberty).read_text()
    for name, body, start, end in blocks(text, "pin"):
        if name != arguments.pin:
            continue
        # The timer takes the later of the late and the early group for late
        # timing, so both are scaled.
        scaled = 0
        for _, timing, timing_start, timing_end in reversed(list(blocks(body, "timing"))):
            table = re.search(r"cell_rise\(\w+\)\s*\{\s*values\(([^;]*)\);", timing)
            if table is None or not re.search(r"timing_type\s*:\s*rising_edge", timing):
                continue
            values = re.sub(r"-?[\d.]+(?:[eE]-?\d+)?",
                            lambda number: f"{float(number.group()) * arguments.factor:.5f}", table.group(1))
            timing = timing[:table.start(1)] + values + timing[table.end(1):]
            body = body[:timing_start] + timing + body[timing_end:]
            scaled += 1
        if not scaled:
            break
        arguments.out.write_text(text[:start] + body + text[end:])
        print(f"views_correlate: wrote {arguments.out} with {scaled} cell_rise tables of {arguments.pin}"
              f" scaled by {arguments.factor}")
        return 0
    raise Refused(f"{arguments.liberty} has no rising clock-to-output table on {arguments.pin}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    check_parser = commands.add_parser("check")
    for option in ("--name", "--layout", "--sdc", "--drivers-sdc", "--threads"):
        check_parser.add_argument(option, required=True)
    for option in ("--run", "--views", "--work", "--report"):
        check_parser.add_argument(option, required=True, type=Path)
    check_parser.add_argument("--design", default="design.json")
    check_parser.add_argument("--corners", default="slow typ fast")
    check_parser.add_argument("--model", action="append", default=[], metavar="CORNER=FILE")

    scale_parser = commands.add_parser("scale")
    scale_parser.add_argument("--liberty", required=True, type=Path)
    scale_parser.add_argument("--pin", required=True)
    scale_parser.add_argument("--factor", required=True, type=float)
    scale_parser.add_argument("--out", required=True, type=Path)

    arguments = parser.parse_args()
    if arguments.command == "scale":
        try:
            return scale(arguments)
        except Refused as error:
            print(f"views_correlate: {error}")
            return 1
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
