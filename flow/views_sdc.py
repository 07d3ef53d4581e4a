#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOP = "mandevilla_lqm"
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
ROLES = {"slow": "slow", "typ": "typical", "fast": "fast"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
TOLERANCE_NS = 0.001
SESSION_SCRIPT = Path(__file__).with_name("views_sdc.tcl")

# Plain SDC: the commands a timer takes from a constraints file, and the
# object queries that may stand inside them.
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
    "set_wire_load_model",
}
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports",
}

# Absolute paths under these folders name the machine that built the views.
MACHINE_PATH = re.compile(rb"(?<![\w.\]\\$/-])/(?:opt|work|var|tmp|home|root|usr|etc|mnt|srv|scratch|nfs|proj)(?=/|\b)[^\s\"'{}()\[\];,]*")


class Refused(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Refused(f"{path} is missing or empty")
    return path


# PLAIN SDC
def commands(text):
    """Yields (line number, command text) of every command, continuation lines joined."""
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        yield start, pending


def plain_faults(text, label):
    """Everything in an SDC text that a timer without Tcl procedures or variables could not read."""
    faults = []

    def scan(command, at, nested):
        """Checks one command from position at; returns the position after it."""
        word = re.match(r"\s*([^\s\[\]{}\"$;]+)", command[at:])
        if word is None:
            faults.append("a command without a name")
            return len(command)
        name = word.group(1)
        allowed = SDC_QUERIES if nested else SDC_COMMANDS
        if name not in allowed:
            faults.append(f"{name} is not a plain SDC {'query' if nested else 'command'}")
        position = at + word.end()
        quoted = False
        while position < len(command):
            char = command[position]
            if char == "\\":
                position += 2
                continue
            if char == "{" and not quoted and command[position - 1] in " \t" and command.startswith("{*}", position):
                faults.append("argument expansion {*}")
                position += 3
                continue
            if char == "{" and not quoted and command[position - 1] in " \t":
                depth = 0
                while position < len(command):
                    if command[position] == "\\":
                        position += 2
                        continue
                    depth += {"{": 1, "}": -1}.get(command[position], 0)
                    position += 1
                    if depth == 0:
                        break
                if depth:
                    faults.append("unbalanced braces")
                continue
            if char == '"':
                quoted = not quoted
            elif char == "$":
                variable = re.match(r"\$(::)?[\w:]+", command[position:])
                faults.append(f"variable {variable.group() if variable else '$'}")
            elif char == "[":
                position = scan(command, position + 1, True)
                continue
            elif char == "]":
                if nested:
                    return position + 1
                faults.append("unbalanced brackets")
            elif char == ";" and not quoted:
                faults.append("more than one command on a line")
            position += 1
        if nested:
            faults.append("unbalanced brackets")
        return position

    found = {}
    for number, command in commands(text):
        faults = []
        scan(command, 0, False)
        for fault in faults:
            found.setdefault(fault, []).append(number)
    return [f"{label}: {fault} (line{'s' if len(set(numbers)) > 1 else ''} {', '.join(str(number) for number in dict.fromkeys(numbers))})"
            for fault, numbers in found.items()]


# SESSIONS
def run_session(command, script, log, environment):
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(command) + [str(script)], env={**os.environ, **environment},
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise Refused(f"session failed (exit {status}), see {log}:\n" + "\n".join(tail))


def read_facts(path):
    facts = {"variables": {}, "clocks": {}, "uncertainty": {}, "ports": {}, "slacks": {}, "worst": {},
             "helper": []}
    ended = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        try:
            read_fact(facts, line.split("\t"))
        except ValueError:
            raise Refused(f"{path}:{number}: unparsed line {line!r}") from None
        ended = ended or line == "end"
    if not ended or not facts["clocks"] or not facts["slacks"] or len(facts["worst"]) != 2:
        raise Refused(f"{path} is cut short or has no clocks, slacks or worst slacks")
    return facts


def read_fact(facts, fields):
    kind = fields[0]
    if kind == "end" and len(fields) == 1:
        return
    if kind == "variable" and len(fields) >= 2:
        facts["variables"][fields[1]] = fields[2:]
    elif kind == "clock" and len(fields) == 3:
        facts["clocks"][fields[1]] = float(fields[2])
    elif kind == "uncertainty" and len(fields) == 4:
        facts["uncertainty"][(fields[1], fields[2])] = float(fields[3])
    elif kind == "design_port" and len(fields) == 3:
        facts["ports"][fields[1]] = fields[2]
    elif kind == "slack" and len(fields) == 4:
        facts["slacks"][fields[1]] = (slack_value(fields[2]), slack_value(fields[3]))
    elif kind == "worst" and len(fields) == 3:
        facts["worst"][fields[1]] = float(fields[2])
    elif kind == "helper" and len(fields) == 2:
        facts["helper"].append(fields[1])
    else:
        raise ValueError(kind)


def slack_value(text):
    """A slack in ns; the timer gives INF where no path is constrained."""
    if text.upper() in ("INF", "-INF"):
        return float(text.lower())
    return float(text)


# REWRITE
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_list(names, design_ports):
    """Port names, with every whole bus given as name[*]."""
    buses = {}
    for name in design_ports:
        match = re.fullmatch(r"(\w+)\[\d+\]", name)
        if match:
            buses.setdefault(match.group(1), set()).add(name)
    chosen = set(names)
    words = []
    for bus, bits in buses.items():
        if bits <= chosen:
            words.append(f"{bus}[*]")
            chosen -= bits
    words += list(chosen)
    return "[get_ports {%s}]" % " ".join(sorted(words, key=natural))


def variable_text(name, words, design_ports):
    """The SDC text that stands for one variable of the sign-off SDC, and whether it is expanded with {*}."""
    kinds = {word.split(":", 1)[0] for word in words}
    if words and kinds == {"Port"}:
        return port_list([word.split(":", 1)[1] for word in words], design_ports), False
    values = [word.split(":", 1)[1] for word in words]
    if len(words) == 4 and [word.split(":", 1)[0] for word in words] == ["word", "word", "word", "Pin"] \
            and values[0] == "-clock" and values[2] == "-reference_pin":
        return f"-clock {values[1]} -reference_pin [get_pins {{{values[3]}}}]", True
    if len(words) == 2 and values[0] == "-clock":
        raise Refused(f"{name} is '{' '.join(values)}', a port budget without a reference register")
    raise Refused(f"{name} holds {' '.join(words)}, which the rewrite does not know")


def rewrite(text, source, corner, facts):
    """The sign-off SDC with its helper, variables and port budgets written out as plain SDC."""
    replacements = {}
    for name, words in facts["variables"].items():
        replacements[name] = variable_text(name, words, facts["ports"])
    references = {name: value for name, (value, expanded) in replacements.items() if expanded}

    lines = [f"# Written by flow/views_sdc.py from {source} for the {corner} corner."]
    budget_note = False
    for line in text.splitlines():
        stripped = line.strip()
        if re.match(r"source\s", stripped):
            continue
        setting = re.match(r"set\s+(\w+)\s", stripped)
        if setting:
            name = setting.group(1)
            if name not in replacements:
                raise Refused(f"{source}: the session gives no value for {name}")
            if name in references and not budget_note:
                lines += [
                    "# Each port budget counts from the clock arrival at one register of its clock, the one",
                    f"# nearest the mean arrival of that clock's registers at the {corner} corner of the sign-off.",
                ]
                budget_note = True
            continue
        if not stripped.startswith("#"):
            def expand(match):
                name = match.group(2)
                if name not in replacements:
                    raise Refused(f"{source}: {match.group()} has no value from the session")
                value, expanded = replacements[name]
                if expanded != bool(match.group(1)):
                    raise Refused(f"{source}: {match.group()} is used {'without' if expanded else 'with'} {{*}}")
                return value
            line = re.sub(r"(\{\*\})?\$(\w+)", expand, line)
        lines.append(line)

    # A section heading left above its own removed lines loses the blank line after it.
    kept = []
    for line in lines:
        if not line.strip() and kept and kept[-1].startswith("#") and kept[-1].strip("# ").isupper():
            continue
        if not line.strip() and kept and not kept[-1].strip():
            continue
        kept.append(line)
    return "\n".join(kept).rstrip("\n") + "\n"


def installed(variable):
    if not os.environ.get(variable):
        raise Refused(f"{variable} is not set")
    return Path(os.environ[variable])


def lefs():
    """The LEF files that the sign-off reads the layout with."""
    kit = installed("PDK_ROOT") / "ihp-sg13g2" / "libs.ref"
    platform = installed("FLOW_HOME") / "platforms" / "ihp-sg13g2" / "lef"
    return [need(platform / "sg13g2_tech.lef"), need(platform / "sg13g2_stdcell.lef"),
            need(kit / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
            need(platform / "RM_IHPSG13_1P_256x48_c2_bm_bist.lef")]


def liberty(corner):
    """The cell and SRAM Liberty that the sign-off times a corner with."""
    kit = installed("PDK_ROOT") / "ihp-sg13g2" / "libs.ref"
    platform = installed("FLOW_HOME") / "platforms" / "ihp-sg13g2" / "lib"
    return [need(platform / f"sg13g2_stdcell_{CORNERS[corner]}.lib"),
            need(kit / "sg13g2_sram" / "lib" / f"RM_IHPSG13_1P_256x32_c2_bm_bist_{SRAM_CORNERS[corner]}.lib"),
            need(platform / f"RM_IHPSG13_1P_256x48_c2_bm_bist_{SRAM_CORNERS[corner]}.lib")]


def scaled_spef(nominal, out, scale):
    with open(need(nominal)) as source, open(out, "w") as target:
        for line in source:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or float(fields[1]) != 1.0:
                    raise Refused(f"{nominal}: {line.strip()} is not a unit of 1")
                target.write(f"*C_UNIT {scale} {fields[2]}\n")
                break
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                raise Refused(f"{nominal} has no *C_UNIT line")
            target.write(line)
        else:
            raise Refused(f"{nominal} has no *C_UNIT line")
        for block in iter(lambda: source.read(1 << 20), ""):
            target.write(block)


def spef(arguments):
    """The views' SPEF of every corner, from one extraction of the layout as the sign-off extracts it."""
    arguments.work.mkdir(parents=True, exist_ok=True)
    nominal = arguments.work / "nominal.spef"
    run_session(arguments.tool, Path(__file__).with_name("views_sdc_extract.tcl"), arguments.work / "extract.log",
                {"DEF": str(need(arguments.layout)), "LEFS": " ".join(str(file) for file in lefs()),
                 "OUT_SPEF": str(nominal), "THREADS": str(arguments.jobs)})
    for item in arguments.scale:
        corner, scale = item.split("=")
        out = arguments.out / f"{TOP}_{corner}.spef"
        scaled_spef(nominal, out, scale)
        print(f"views_sdc: wrote {out} with C_UNIT {scale}")
    return 0


def write(arguments):
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    scales = dict(item.split("=") for item in arguments.scale)
    corners = arguments.corners.split()

    # One extraction of the finished layout, scaled for each corner.
    layout = {"DEF": str(need(arguments.layout)), "LEFS": " ".join(str(file) for file in lefs())}
    nominal = work / "nominal.spef"
    run_session(arguments.tool, Path(__file__).with_name("views_sdc_extract.tcl"), work / "extract.log",
                {**layout, "OUT_SPEF": str(nominal), "THREADS": str(arguments.jobs)})
    for corner in corners:
        if corner not in scales:
            raise Refused(f"no capacitance scale for {corner}")
        scaled_spef(nominal, work / f"{corner}.spef", scales[corner])

    sessions = []
    for mode in MODES:
        for corner in corners:
            sessions.append((mode, corner, {
                **layout, "SIDE": "signoff", "LIBERTY": " ".join(str(file) for file in liberty(corner)),
                "SPEF": str(work / f"{corner}.spef"),
                "SDC": arguments.sdc_pattern.format(mode=mode), "ROOT": os.getcwd(),
                "MODE_VARS": f"SIGNOFF_CORNER {CORNERS[corner]} SIGNOFF_ROLE {ROLES[corner]} SIGNOFF_MODE {mode}",
                "OUT": str(work / f"{mode}_{corner}.tsv"), "WRITTEN": str(work / f"{mode}_{corner}.written.sdc")}))
    with ThreadPoolExecutor(arguments.jobs) as pool:
        for result in [pool.submit(run_session, arguments.tool, SESSION_SCRIPT, work / f"{mode}_{corner}.log", env)
                       for mode, corner, env in sessions]:
            result.result()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for mode, corner, _ in sessions:
        source = arguments.sdc_pattern.format(mode=mode)
        facts = read_facts(work / f"{mode}_{corner}.tsv")
        text = rewrite(need(source).read_text(), source, corner, facts)
        name = f"{TOP}_{mode}_{corner}.sdc"
        faults = plain_faults(text, name)
        if faults:
            raise Refused("the rewritten SDC is not plain:\n" + "\n".join(faults))
        (arguments.out / name).write_text(text)
        pins = {name: words[-1].split(":", 1)[1] for name, words in facts["variables"].items()
                if words and words[-1].startswith("Pin:")}
        print(f"views_sdc: wrote {arguments.out / name}, reference registers {', '.join(sorted(pins.values()))}")
    for file in [nominal] + [work / f"{corner}.spef" for corner in corners]:
        file.unlink()
    return 0


# CHECK
def signoff_session(run, mode, corner):
    """The Liberty, parasitics, constraints and variables of one timing session of the sign-off."""
    script = need(run / "timing" / mode / CORNERS[corner] / "sta.tcl")
    text = script.read_text()

    def setting(name):
        match = re.search(r"^set ::so::%s (.*)$" % name, text, re.M)
        if match is None:
            raise Refused(f"{script} sets no ::so::{name}")
        value = match.group(1).strip()
        if value.startswith("[list"):
            return re.findall(r'"([^"]*)"', value)
        if value.startswith('"') and value.endswith('"'):
            return value[1:-1]
        raise Refused(f"{script}: cannot read ::so::{name} = {value}")

    # Files of the run are named where the run was made, which a copy of it moves.
    made = Path(setting("here")).parents[2]

    def here(file):
        return run / Path(file).relative_to(made) if Path(file).is_relative_to(made) else Path(file)

    libraries = [str(need(here(file))) for file in setting("libs")]
    spef = here(setting("spef"))
    if spef.resolve() != (run / "parasitics" / f"{CORNERS[corner]}.spef").resolve():
        raise Refused(f"{script} read other parasitics than {run}/parasitics/{CORNERS[corner]}.spef")
    constraints = setting("sdc")
    expected = f"constraints/{TOP}_{mode}.sdc"
    if len(constraints) != 1 or os.path.relpath(constraints[0], setting("root")) != expected:
        raise Refused(f"{script} timed {' '.join(constraints)}, not {expected}")
    nearest = {}
    for line in need(run / "timing" / mode / CORNERS[corner] / "sta.tsv").read_text().splitlines():
        if line.startswith("nearest\t"):
            clock, pin = line.split("\t", 1)[1].split(",", 1)
            nearest[clock] = pin
    return {"libs": libraries, "spef": str(need(spef)), "sdc": expected, "vars": " ".join(setting("vars")),
            "nearest": nearest}


def written_lines(path):
    """The constraints as the timer wrote them back, one command a line, port budgets without their reference."""
    joined = []
    pending = ""
    for line in need(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        if line.endswith("\\"):
            pending += line[:-1].strip() + " "
            continue
        joined.append(re.sub(r"\s+", " ", pending + line.strip()))
        pending = ""
    return sorted(re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line) for line in joined)


def compare(mode, corner, signoff, delivered, session, references, lines, faults):
    label = f"{corner} {mode}"
    differences = []
    for clock, period in signoff["clocks"].items():
        if clock not in delivered["clocks"]:
            faults.append(f"{label}: clock {clock} is missing from the delivered SDC")
            continue
        differences.append((abs(delivered["clocks"][clock] - period), f"period of {clock}"))
    for clock in delivered["clocks"].keys() - signoff["clocks"].keys():
        faults.append(f"{label}: the delivered SDC has a clock {clock} that the sign-off SDC has not")
    for key in signoff["uncertainty"].keys() | delivered["uncertainty"].keys():
        if key not in signoff["uncertainty"] or key not in delivered["uncertainty"]:
            faults.append(f"{label}: {key[1]} uncertainty of {key[0]} is set on one side only")
            continue
        differences.append((abs(delivered["uncertainty"][key] - signoff["uncertainty"][key]),
                            f"{key[1]} uncertainty of {key[0]}"))
    if not signoff["uncertainty"]:
        faults.append(f"{label}: the sign-off SDC sets no clock uncertainty")

    for port, (setup, hold) in sorted(signoff["slacks"].items()):
        if port not in delivered["slacks"]:
            faults.append(f"{label}: port {port} has no slack from the delivered side")
            continue
        for side, reference, value in (("setup", setup, delivered["slacks"][port][0]),
                                       ("hold", hold, delivered["slacks"][port][1])):
            if reference == value:
                difference = 0.0
            elif float("inf") in (abs(reference), abs(value)):
                difference = float("inf")
            else:
                difference = abs(value - reference)
            differences.append((difference, f"{side} slack of {port} ({reference:.6f} and {value:.6f} ns)"))
    for side in ("max", "min"):
        differences.append((abs(delivered["worst"][side] - signoff["worst"][side]),
                            f"worst {'setup' if side == 'max' else 'hold'} slack of the block"))

    beyond = [item for item in differences if item[0] > TOLERANCE_NS]
    worst = max(differences, key=lambda item: item[0])
    if beyond:
        faults.append(f"{label}: {len(beyond)} figures differ by more than {TOLERANCE_NS * 1000:.0f} ps,"
                      f" worst {worst[0] * 1000:.3f} ps on the {worst[1]}")

    # The constraints as the timer holds them, apart from the reference registers.
    only_signoff = [line for line in session["signoff_sdc"] if line not in session["delivered_sdc"]]
    only_delivered = [line for line in session["delivered_sdc"] if line not in session["signoff_sdc"]]
    if only_signoff or only_delivered:
        first = (only_signoff or only_delivered)[0]
        faults.append(f"{label}: the timer holds {len(only_signoff)} constraints of the sign-off SDC that the"
                      f" delivered one lacks and {len(only_delivered)} of its own, first: {first[:160]}")

    for item in delivered["helper"]:
        faults.append(f"{label}: the delivered SDC loaded the sign-off helper ({item} is defined)")
    if delivered["variables"]:
        faults.append(f"{label}: the delivered SDC sets the Tcl variables {', '.join(sorted(delivered['variables']))}")

    ports = len(signoff["slacks"])
    taken = {words[1].split(":", 1)[1]: words[3].split(":", 1)[1] for words in signoff["variables"].values()
             if len(words) == 4 and words[3].startswith("Pin:")}
    on = worst[1] if worst[0] > 0 else "none"
    lines.append(f"{label:<12}{ports:>6}{len(signoff['clocks']):>8}{worst[0] * 1000:>12.3f}   {on}")
    for clock, pin in sorted(references.items()):
        notes = [f"the sign-off's session {'the same' if session['nearest'].get(clock) == pin else session['nearest'].get(clock, 'none')}",
                 f"this session's helper {'the same' if taken.get(clock) == pin else taken.get(clock, 'none')}"]
        lines.append(f"{'':<12}{clock} reference {pin}, {', '.join(notes)}")


def delivered_references(text):
    found = {}
    for clock, pin in re.findall(r"-clock (\w+) -reference_pin \[get_pins \{([^}]*)\}\]", text):
        found.setdefault(clock, set()).add(pin)
    return {clock: " ".join(sorted(pins)) for clock, pins in found.items()}


def check(arguments):
    arguments.work.mkdir(parents=True, exist_ok=True)
    overrides = dict(item.split("=", 1) for item in arguments.delivered)
    lines = [f"views-sdc {arguments.name}", f"views: {arguments.views}", f"sign-off run: {arguments.run}", ""]
    faults = []
    try:
        netlist = need(arguments.run / "layout" / "final.v")
        sessions = []
        jobs = []
        for mode in arguments.modes.split():
            for corner in arguments.corners.split():
                if mode not in MODES or corner not in CORNERS:
                    raise Refused(f"no mode {mode} or corner {corner}")
                key = f"{mode}_{corner}"
                session = signoff_session(arguments.run, mode, corner)
                session.update(mode=mode, corner=corner, folder=arguments.work / key,
                               delivered=need(overrides.get(key, arguments.views / f"{TOP}_{mode}_{corner}.sdc")))
                session["folder"].mkdir(exist_ok=True)
                sessions.append(session)
                common = {"LIBERTY": " ".join(session["libs"]), "NETLIST": str(netlist), "SPEF": session["spef"],
                          "ROOT": os.getcwd(), "MODE_VARS": session["vars"]}
                for side, sdc in (("signoff", session["sdc"]), ("delivered", str(session["delivered"]))):
                    folder = session["folder"]
                    jobs.append((folder / f"{side}.log", {**common, "SIDE": side, "SDC": sdc,
                                                          "OUT": str(folder / f"{side}.tsv"),
                                                          "WRITTEN": str(folder / f"{side}.written.sdc")}))
        with ThreadPoolExecutor(arguments.jobs) as pool:
            results = [pool.submit(run_session, arguments.sta, SESSION_SCRIPT, log, env) for log, env in jobs]
            for result in results:
                result.result()

        lines.append(f"{'session':<12}{'ports':>6}{'clocks':>8}{'worst (ps)':>12}   on")
        for session in sessions:
            text = session["delivered"].read_text()
            faults += [f"{session['corner']} {session['mode']}: {fault}"
                       for fault in plain_faults(text, session["delivered"].name)]
            folder = session["folder"]
            session["signoff_sdc"] = written_lines(folder / "signoff.written.sdc")
            session["delivered_sdc"] = written_lines(folder / "delivered.written.sdc")
            compare(session["mode"], session["corner"], read_facts(folder / "signoff.tsv"),
                    read_facts(folder / "delivered.tsv"), session, delivered_references(text), lines, faults)
    except Refused as error:
        faults.append(str(error))

    lines += [""] + [f"fault: {fault}" for fault in faults]
    verdict = f"FAIL, {len(faults)} faults" if faults else "PASS"
    lines.append(f"views-sdc {arguments.name}: {verdict}")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


# MACHINE PATHS
def paths(arguments):
    """Every file handed off in a views folder must name no path of the machine that built it."""
    literal = {os.getcwd(), str(Path("build").resolve())}
    for variable in ("PDK_ROOT", "FLOW_HOME", "HOME"):
        if len(os.environ.get(variable, "")) > 3:
            literal.add(os.environ[variable].rstrip("/"))
    pattern = re.compile(b"|".join([MACHINE_PATH.pattern] + [re.escape(item.encode()) for item in sorted(literal)]))
    lines = [f"views-paths {arguments.views}", ""]
    faults = []
    files = sorted(path for path in arguments.views.iterdir() if path.is_file()) if arguments.views.is_dir() else []
    if not files:
        faults.append(f"{arguments.views} holds no file")
    for path in files:
        hits = []
        offset = 0
        tail = b""
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                data = tail + block
                for match in pattern.finditer(data):
                    if match.end() > len(tail):
                        hits.append((offset - len(tail) + match.start(), match.group().decode(errors="replace")))
                tail = data[-256:]
                offset += len(block)
        size = path.stat().st_size
        if size == 0:
            faults.append(f"{path.name} is empty")
        if hits:
            names = sorted({text for _, text in hits})
            faults.append(f"{path.name} names {len(hits)} machine path{'s' if len(hits) > 1 else ''},"
                          f" first {hits[0][1]} at byte {hits[0][0]}"
                          + (f" (also {', '.join(names[:3])})" if len(names) > 1 else ""))
        lines.append(f"{path.name:<36}{size:>12} bytes{len(hits):>8} machine paths")
    lines += [""] + [f"fault: {fault}" for fault in faults]
    lines.append(f"views-paths {arguments.views}: {'FAIL, %d faults' % len(faults) if faults else 'PASS'}")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    subcommands = parser.add_subparsers(dest="command", required=True)

    write_parser = subcommands.add_parser("write")
    write_parser.add_argument("--def", dest="layout", required=True, type=Path)
    write_parser.add_argument("--out", required=True, type=Path)
    write_parser.add_argument("--work", required=True, type=Path)
    write_parser.add_argument("--tool", required=True)
    write_parser.add_argument("--jobs", type=int, default=4)
    write_parser.add_argument("--corners", default="slow typ fast")
    write_parser.add_argument("--scale", action="append", default=[], metavar="CORNER=FACTOR")
    write_parser.add_argument("--sdc-pattern", default=f"constraints/{TOP}_{{mode}}.sdc")

    check_parser = subcommands.add_parser("check")
    check_parser.add_argument("--name", required=True)
    check_parser.add_argument("--sta", required=True)
    for option in ("--views", "--run", "--work", "--report"):
        check_parser.add_argument(option, required=True, type=Path)
    check_parser.add_argument("--jobs", type=int, default=4)
    check_parser.add_argument("--modes", default=" ".join(MODES))
    check_parser.add_argument("--corners", default="slow typ fast")
    check_parser.add_argument("--delivered", action="append", default=[], metavar="MODE_CORNER=FILE")

    spef_parser = subcommands.add_parser("spef")
    spef_parser.add_argument("--def", dest="layout", required=True, type=Path)
    spef_parser.add_argument("--out", required=True, type=Path)
    spef_parser.add_argument("--work", required=True, type=Path)
    spef_parser.add_argument("--tool", required=True)
    spef_parser.add_argument("--jobs", type=int, default=4)
    spef_parser.add_argument("--scale", action="append", required=True, metavar="CORNER=FACTOR")

    paths_parser = subcommands.add_parser("paths")
    paths_parser.add_argument("--views", required=True, type=Path)
    paths_parser.add_argument("--report", required=True, type=Path)

    arguments = parser.parse_args()
    try:
        return {"write": write, "spef": spef, "check": check, "paths": paths}[arguments.command](arguments)
    except Refused as error:
        print(f"views_sdc: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
