#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crosstalk  # noqa: E402

MODE = "func"
SESSIONS = [crosstalk.session_name(MODE, corner) for corner in crosstalk.CORNERS]

# Capacitance scale of each corner's extraction, as the sign-off writes its SPEFs
UNITS = {"slow_1p08V_125C": 1.12, "typ_1p20V_25C": 1.0, "fast_1p32V_m40C": 0.88}
ROLES = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}

SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
SRAM_CORNERS = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C",
                "fast_1p32V_m40C": "fast_1p32V_m55C"}


def cut_resistances(tech_lef):
    """Resistance of each cut layer, in ohms, from the technology LEF."""
    cuts = []
    layer = kind = None
    for line in crosstalk.read_text(tech_lef).splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "LAYER" and len(fields) == 2:
            layer, kind = fields[1], None
        elif fields[0] == "TYPE" and layer:
            kind = fields[1].rstrip(";")
        elif fields[0] == "RESISTANCE" and layer and kind == "CUT":
            cuts += [layer, fields[1].rstrip(";")]
            layer = None
        elif fields[0] == "END" and len(fields) == 2 and fields[1] == layer:
            layer = None
    if not cuts:
        crosstalk.refuse(f"{tech_lef} gives no cut resistance")
    return cuts


def inputs(arguments):
    """Writes the extraction and timing settings of the routed database for the bound steps."""
    out = arguments.dir
    os.makedirs(os.path.join(out, "inputs"), exist_ok=True)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    layout_def = crosstalk.nonempty(arguments.layout + ".def")
    rules = crosstalk.nonempty(os.path.join(kit, "libs.tech", "librelane", "openrcx", "IHP_rcx_patterns.rules"))
    lefs = [crosstalk.nonempty(os.path.join(platform, "lef", name)) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    lefs += [crosstalk.nonempty(os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", f"{macro}.lef")) for macro in SRAMS]
    cuts = cut_resistances(os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))

    with open(os.path.join(out, "inputs", "extract.tcl"), "w") as handle:
        handle.write(f"set lefs [list {' '.join(crosstalk.tcl_word(lef) for lef in lefs)}]\n")
        handle.write(f"set layout_def {crosstalk.tcl_word(os.path.abspath(layout_def))}\n")
        handle.write(f"set rules {crosstalk.tcl_word(rules)}\n")
        handle.write(f"set cuts {{{' '.join(cuts)}}}\n")
    for corner in crosstalk.CORNERS:
        libs = [crosstalk.nonempty(os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib"))]
        libs += [crosstalk.nonempty(os.path.join(kit, "libs.ref", "sg13g2_sram", "lib", f"{macro}_{SRAM_CORNERS[corner]}.lib"))
                 for macro in SRAMS]
        variables = ["SIGNOFF_CORNER", corner, "SIGNOFF_ROLE", ROLES[corner], "SIGNOFF_MODE", MODE]
        with open(os.path.join(out, "inputs", f"{crosstalk.session_name(MODE, corner)}.tcl"), "w") as handle:
            handle.write(f"set lefs [list {' '.join(crosstalk.tcl_word(lef) for lef in lefs)}]\n")
            handle.write(f"set libs [list {' '.join(crosstalk.tcl_word(lib) for lib in libs)}]\n")
            handle.write(f"set layout_def {crosstalk.tcl_word(os.path.abspath(layout_def))}\n")
            handle.write(f"set sdc {crosstalk.tcl_word(f'constraints/mandevilla_lqm_{MODE}.sdc')}\n")
            handle.write(f"set mode_vars [list {' '.join(crosstalk.tcl_word(word) for word in variables)}]\n")
    with open(os.path.join(out, "inputs", "signoff.json"), "w") as handle:
        json.dump({"layout": os.path.abspath(layout_def), "units": UNITS, "cuts": cuts, "rules": rules}, handle)
    print(f"si_repair: inputs of {layout_def} written to {out}")


def corners(arguments):
    out = arguments.dir
    started = time.time()
    spef = crosstalk.Spef(os.path.join(out, "parasitics.spef"))
    if spef.unit != 1.0:
        crosstalk.refuse(f"{spef.path} is written with C_UNIT {spef.unit}, not 1")
    for corner in crosstalk.CORNERS:
        spef.write(os.path.join(out, f"nominal_{corner}.spef"), UNITS[corner])
    coupling = sum(value for net in spef.nets for _, _, value in net["coupling"])
    # Each net's coupling and total wire capacitance at C_UNIT 1, in fF, for the round's choice of
    # nets to space (flow/si_repair.tcl). Nets under 1 fF of coupling are left out.
    rows = []
    for net in spef.nets:
        coupled = sum(value for _, _, value in net["coupling"]) * 1000.0
        if coupled >= 1.0:
            rows.append((net["name"], coupled, net["total"] * 1000.0))
    if not rows:
        crosstalk.refuse(f"{spef.path} has no net with 1 fF of coupling")
    with open(os.path.join(out, "coupled_nets.tsv"), "w") as handle:
        handle.write("net\tcoupling_ff\ttotal_ff\n")
        for name, coupled, total in sorted(rows):
            handle.write(f"{name}\t{coupled:.3f}\t{total:.3f}\n")
    print(f"si_repair: {len(spef.nets)} nets, {coupling * 1000:.1f} fF coupled, "
          f"{time.time() - started:.1f} s")


def factors(arguments):
    options = argparse.Namespace(dir=arguments.dir, reasons=arguments.reasons, step=arguments.step,
                                 sessions=",".join(SESSIONS), unscaled=False)
    crosstalk.factors(options)


def summary(arguments):
    """Nominal and bound WNS of each session, from the timer's summaries."""
    lines = [f"Crosstalk bounds of {arguments.label} (folder {arguments.dir}), mode {MODE}, WNS and TNS in ns",
             "", f"  {'session':24} {'step':8} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9}"]
    for name in SESSIONS:
        figures = crosstalk.read_summary(os.path.join(arguments.dir, name, "bound_summary.tsv"))
        for step in ("nominal", "bound"):
            values = []
            for side in ("max", "min"):
                for kind in ("wns", "tns"):
                    key = (step, kind, side)
                    if key not in figures:
                        crosstalk.refuse(f"{arguments.dir}/{name}/bound_summary.tsv has no {' '.join(key)} line")
                    values.append(float(figures[key]))
            lines.append(f"  {name:24} {step:8} {values[0]:10.3f} {values[1]:10.3f} {values[2]:9.3f} {values[3]:9.3f}")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("inputs")
    step.add_argument("--layout", required=True, help="database and DEF without their suffix")
    step.add_argument("--dir", required=True)
    step = commands.add_parser("corners")
    step.add_argument("--dir", required=True)
    step = commands.add_parser("factors")
    step.add_argument("--dir", required=True)
    step.add_argument("--reasons", required=True)
    step.add_argument("--step", choices=["first", "final"], required=True)
    step = commands.add_parser("summary")
    step.add_argument("--dir", required=True)
    step.add_argument("--label", required=True)
    step.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        {"inputs": inputs, "corners": corners, "factors": factors, "summary": summary}[options.command](options)
    except crosstalk.Refusal as refusal:
        print(f"si_repair: FAIL {refusal}", file=sys.stderr)
        sys.exit(2)
