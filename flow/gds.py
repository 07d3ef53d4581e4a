import os
import re
import sys

import klayout.db as db

TOP = "mandevilla_lqm"
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

# The SRAM views hold a few empty placeholder cells of their own.
EMPTY_ALLOWED = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$"
)

PIN_DATATYPE = 2


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    in_def = os.environ["IN_DEF"]
    out_gds = os.environ["OUT_GDS"]

    # LEF AND GDS VIEWS
    # The LEF paths are given in full. Relative ones in the technology file
    # count from the DEF's folder, and a miss there only warns and drops vias.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef") for name in SRAMS]
    map_file = os.path.join(platform, "sg13g2.map")
    config.map_file = map_file
    config.macro_layout_files = [
        os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    ] + [os.path.join(kit, "sg13g2_sram", "gds", f"{name}.gds") for name in SRAMS]
    for path in config.lef_files + config.macro_layout_files + [map_file]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    options.lefdef_config = config

    # MERGE
    layout = db.Layout()
    layout.read(in_def, options)
    top = layout.cell(TOP)
    if top is None:
        fail(f"the DEF has no cell {TOP}")

    # CHECKS
    # Every cell under the top must come from a GDS view. An abstract leaks
    # through as obstruction shapes, and a missing view as an empty cell.
    obstruction_pairs = set()
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and "LEFOBS" in fields[1].split(","):
                obstruction_pairs.add((int(fields[2]), int(fields[3])))
    if not obstruction_pairs:
        fail("the layer map names no obstruction layer")
    obstruction_layers = [
        index
        for index in layout.layer_indexes()
        if (layout.get_info(index).layer, layout.get_info(index).datatype) in obstruction_pairs
    ]
    empty = []
    abstract = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            empty.append(cell.name)
        if any(not cell.shapes(layer).is_empty() for layer in obstruction_layers):
            abstract.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
    if abstract:
        fail(f"{len(abstract)} cells kept their LEF abstract: {' '.join(sorted(abstract)[:10])}")

    with open(in_def) as handle:
        match = re.search(r"^PINS (\d+) ;", handle.read(), re.MULTILINE)
    if match is None:
        fail("the DEF has no PINS section")
    ports = int(match.group(1))
    labels = set()
    pin_shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
            elif info.datatype == PIN_DATATYPE:
                pin_shapes += 1
    if len(labels) < ports or pin_shapes < ports:
        fail(f"{ports} ports, but {len(labels)} labels and {pin_shapes} pin shapes on the top")

    layout.write(out_gds)
    print(f"gds: {out_gds} with {len(top.called_cells())} cells, {ports} ports labelled")


if __name__ == "__main__":
    main()
