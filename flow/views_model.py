#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOP = "mandevilla_lqm"
STEP = "flow/views_model.py"

# The timer's leakage unit prefixes, in watts.
POWER_PREFIXES = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}

BRACE = re.compile(r"[{}]")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class Refused(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Refused(f"{path} is missing or empty")
    return path


# LIBERTY GROUPS
def groups(text, keyword, start=0, end=None):
    """Yields (name, body start, body end) of every group 'keyword(name) { ... }' within text[start:end]."""
    end = len(text) if end is None else end
    pattern = re.compile(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword)
    at = start
    while True:
        match = pattern.search(text, at, end)
        if match is None:
            return
        depth = 1
        close = match.end()
        while depth:
            brace = BRACE.search(text, close, end)
            if brace is None:
                raise Refused(f"unbalanced braces after {keyword}({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            close = brace.end()
        yield match.group(1), match.end(), close - 1
        at = close


def attribute(text, name, start, end):
    match = re.compile(r"\b%s\s*:\s*\"?([^\";]+)\"?\s*;" % name).search(text, start, end)
    return match.group(1).strip() if match else None


def templates(text):
    found = {}
    for name, start, end in groups(text, "lu_table_template"):
        body = text[start:end]
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))
        indexes = {number: [float(value) for value in values.split(",")]
                   for number, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        found[name] = {"variables": variables, "indexes": indexes}
    return found


def table(text, start, end, kind):
    """The template name and the position of the values of table kind (cell_rise, rise_constraint, ...)."""
    match = re.compile(r"\b%s\((\w+)\)\s*\{\s*values\(([^;]*)\)\s*;" % kind).search(text, start, end)
    if match is None:
        return None
    return match.group(1), match.start(2), match.end(2)


def rows(values):
    return [[float(number) for number in NUMBER.findall(row)] for row in re.findall(r'"([^"]*)"', values)]


def number(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def values_text(table_rows):
    return ",\\\n ".join('"%s"' % ",".join(number(value) for value in row) for row in table_rows)


def interpolate(axis, values, point):
    """Linear in the table, and extended along the end segments beyond it, as the timer reads a table."""
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and point > axis[segment + 1]:
        segment += 1
    low, high = axis[segment], axis[segment + 1]
    share = (point - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


def cell_span(text):
    cells = list(groups(text, "cell"))
    if len(cells) != 1 or cells[0][0] != TOP:
        raise Refused(f"the model holds no single cell {TOP}")
    return cells[0][1], cells[0][2]


def pin_span(text, cell, name):
    found = [(start, end) for pin, start, end in groups(text, "pin", *cell) if pin == name]
    if len(found) != 1:
        raise Refused(f"the model has {len(found)} pins named {name}")
    return found[0]


def timing_groups(text, pin):
    for _, start, end in groups(text, "timing", *pin):
        yield start, end, attribute(text, "timing_type", start, end), attribute(text, "related_pin", start, end)


# RESET SETUP ARCS
def insertion(text, cell, library, clock, edge):
    """The axis and values of the clock pin's maximum insertion for one edge."""
    clock_pin = pin_span(text, cell, clock)
    for start, end, kind, _ in timing_groups(text, clock_pin):
        if kind != "max_clock_tree_path":
            continue
        found = table(text, start, end, f"cell_{edge}")
        if found is None:
            break
        template, values_start, values_end = found
        if template not in library or library[template]["variables"].get("1") != "input_net_transition":
            raise Refused(f"the {edge} insertion of {clock} is not a table of input_net_transition")
        values = rows(text[values_start:values_end])
        if len(values) != 1 or len(values[0]) != len(library[template]["indexes"]["1"]):
            raise Refused(f"the {edge} insertion of {clock} does not match its template {template}")
        return library[template]["indexes"]["1"], values[0]
    raise Refused(f"the model gives {clock} no maximum {edge} insertion")


def correct_resets(text, resets, source_text):
    """Adds to each reset setup table the capturing clock's maximum insertion at the clock transition of its row."""
    cell = cell_span(text)
    library = templates(text)
    source_cell = cell_span(source_text)
    source_library = templates(source_text)
    edits = []
    lines = []
    for reset in resets:
        pin = pin_span(text, cell, reset)
        corrected = 0
        for start, end, kind, clock in timing_groups(text, pin):
            if kind not in ("setup_rising", "setup_falling"):
                continue
            if clock is None:
                raise Refused(f"a setup arc of {reset} has no related pin")
            edge = "rise" if kind == "setup_rising" else "fall"
            axis, latency = insertion(source_text, source_cell, source_library, clock, edge)
            added = []
            for constraint in ("rise_constraint", "fall_constraint"):
                found = table(text, start, end, constraint)
                if found is None:
                    continue
                template, values_start, values_end = found
                variables = library.get(template, {}).get("variables", {})
                indexes = library.get(template, {}).get("indexes", {})
                related = [number for number, name in variables.items() if name == "related_pin_transition"]
                if len(related) != 1:
                    raise Refused(f"the {constraint} of {reset} ({clock}) has no related_pin_transition axis")
                values = rows(text[values_start:values_end])
                raise_by = [interpolate(axis, latency, point) for point in indexes[related[0]]]
                if related[0] == "1":
                    if len(values) != len(raise_by):
                        raise Refused(f"the {constraint} of {reset} ({clock}) does not match its template {template}")
                    values = [[value + raise_by[row] for value in line] for row, line in enumerate(values)]
                else:
                    if any(len(line) != len(raise_by) for line in values):
                        raise Refused(f"the {constraint} of {reset} ({clock}) does not match its template {template}")
                    values = [[value + raise_by[column] for column, value in enumerate(line)] for line in values]
                edits.append((values_start, values_end, values_text(values)))
                added.extend(raise_by)
            if not added:
                raise Refused(f"the setup arc of {reset} ({clock}) has no constraint table")
            if max(added) <= 0.0:
                raise Refused(f"the correction of {reset} ({clock}) changed nothing: the insertion of {clock} is 0")
            corrected += 1
            lines.append(f"{reset} {kind} ({clock}): raised by {min(added):.4f} to {max(added):.4f} ns,"
                         f" the {edge} maximum insertion of {clock}")
        if corrected == 0:
            raise Refused(f"{reset} has no setup arc to correct")
    return edits, lines


# LEAKAGE
def read_leakage(path):
    fields = need(path).read_text().split()
    if len(fields) != 2 or fields[0] != "leakage":
        raise Refused(f"{path} holds no 'leakage WATTS' line")
    try:
        watts = float(fields[1])
    except ValueError:
        raise Refused(f"{path}: {fields[1]!r} is not a number") from None
    if not watts > 0.0:
        raise Refused(f"{path}: leakage {watts} W is not positive")
    return watts


def leakage_edit(text, watts):
    cell = cell_span(text)
    for _, start, end in groups(text, "pin", *cell):
        cell = (cell[0], min(cell[1], start))
        break
    if attribute(text, "cell_leakage_power", *cell) is not None:
        raise Refused("the model already gives the cell a leakage")
    unit = attribute(text, "leakage_power_unit", 0, len(text))
    match = re.fullmatch(r"(1|10|100)\s*(\w+)", unit or "")
    if match is None or match.group(2) not in POWER_PREFIXES:
        raise Refused(f"the model's leakage_power_unit {unit!r} is not read")
    scale = int(match.group(1)) * POWER_PREFIXES[match.group(2)]
    area = re.compile(r"\n(\s*)area\s*:[^;]*;").search(text, *cell)
    if area is None:
        raise Refused(f"the cell {TOP} has no area line")
    value = watts / scale
    text_line = f"\n{area.group(1)}cell_leakage_power : {value:.1f};"
    return (area.end(), area.end(), text_line), f"cell_leakage_power {value:.1f} x {unit} ({watts * 1e6:.3f} uW)"


def correct(arguments):
    text = need(arguments.written).read_text()
    source = need(arguments.insertion_from).read_text() if arguments.insertion_from else text
    design = json.loads(need(arguments.design).read_text())
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]

    edits, lines = correct_resets(text, resets, source)
    edit, line = leakage_edit(text, read_leakage(arguments.leakage))
    edits.append(edit)
    lines.append(line)

    first = text.find("\n") + 1
    note = ("/* Corrected by flow/views_model.py (make views): the setup arcs of "
            f"{' and '.join(resets)} carry the maximum insertion of their capturing clock"
            f"{' from ' + arguments.insertion_from.name if arguments.insertion_from else ''},"
            " and cell_leakage_power is the block's leakage at this corner. */\n")
    edits.append((first, first, note))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    arguments.out.write_text(text)
    for line in lines:
        print(f"views_model: {line}")
    print(f"views_model: wrote {arguments.out}")
    return 0


# BAD INPUTS
def bad(arguments):
    """Writes a copy of a written model that the correction must refuse."""
    text = need(arguments.written).read_text()
    cell = cell_span(text)
    pin = pin_span(text, cell, arguments.pin)
    edits = []
    for start, end, kind, _ in timing_groups(text, pin):
        if arguments.case == "no-setup" and kind in ("setup_rising", "setup_falling"):
            opening = text.rfind("timing", 0, start)
            edits.append((opening, end + 1, ""))
        elif arguments.case == "zero-insertion" and kind == "max_clock_tree_path":
            for edge in ("cell_rise", "cell_fall"):
                found = table(text, start, end, edge)
                if found:
                    edits.append((found[1], found[2], values_text([[0.0 for _ in row]
                                                                   for row in rows(text[found[1]:found[2]])])))
    if not edits:
        raise Refused(f"{arguments.written}: nothing of {arguments.pin} to change for {arguments.case}")
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    arguments.out.write_text(text)
    print(f"views_model: wrote {arguments.out}, {arguments.case} on {arguments.pin}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    correct_parser = commands.add_parser("correct")
    correct_parser.add_argument("--written", required=True, type=Path)
    correct_parser.add_argument("--leakage", required=True, type=Path)
    correct_parser.add_argument("--design", default="design.json", type=Path)
    correct_parser.add_argument("--insertion-from", type=Path)
    correct_parser.add_argument("--out", required=True, type=Path)

    bad_parser = commands.add_parser("bad")
    bad_parser.add_argument("--written", required=True, type=Path)
    bad_parser.add_argument("--case", required=True, choices=("no-setup", "zero-insertion"))
    bad_parser.add_argument("--pin", required=True)
    bad_parser.add_argument("--out", required=True, type=Path)

    arguments = parser.parse_args()
    try:
        return correct(arguments) if arguments.command == "correct" else bad(arguments)
    except Refused as error:
        print(f"views_model: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
