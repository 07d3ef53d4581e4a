import argparse
import collections
import hashlib
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "mandevilla_lqm"
TILE_UM = 100.0
LABEL_WORKERS = 4
NAME_PROPERTY = 1  # instance name, written by the GDS merge from the DEF

# Layers in stack order that a metal-only change may touch, and their purposes. Metal1 holds
# the cells' own pins and rails, and the TopMetal layers hold the grid, so they stay base layers.
METAL_LAYERS = ["Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
METAL_PURPOSES = ["drawing", "pin", "label", "text", "filler", "nofill"]
FIXED_LAYERS = ["Metal1", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
RANGE = f"{METAL_LAYERS[0]} to {METAL_LAYERS[-1]}"


def fail(message, status=2):
    print(f"mask-diff: FAIL {message}")
    sys.exit(status)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"cannot compare, no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot compare, {path} is not a readable layout: {error}")
    top = layout.cell(TOP)
    if top is None:
        fail(f"cannot compare, {path} has no cell {TOP}")
    return layout, top


def kit_layer_table():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        fail(f"cannot compare, no layer table {path}")
    names = {}
    for properties in ElementTree.parse(path).iter("properties"):
        name = properties.findtext("name")
        match = re.match(r"(\d+)/(\d+)$", (properties.findtext("source") or "").strip())
        if name and match:
            names[(int(match[1]), int(match[2]))] = name.strip()
    missing = [layer for layer in METAL_LAYERS + FIXED_LAYERS if f"{layer}.drawing" not in names.values()]
    if missing:
        fail(f"cannot compare, the layer table {path} has no {', '.join(missing)}")
    return path, names


def is_metal(name):
    layer, _, purpose = (name or "").partition(".")
    return layer in METAL_LAYERS and purpose in METAL_PURPOSES


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def flat_counts(layout, top):
    # Shapes of each cell times its placements under the top, so nothing is flattened here
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = placements[index]
        if count:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += count * instance.size()
    shapes = collections.Counter()
    labels = collections.Counter()
    for key, layer in layer_map(layout).items():
        for index, count in placements.items():
            container = layout.cell(index).shapes(layer)
            if container.is_empty():
                continue
            texts = sum(1 for _ in container.each(db.Shapes.STexts))
            shapes[key] += count * (container.size() - texts)
            labels[key] += count * texts
    return shapes, labels


def flat_labels(layout, top, key):
    index = layer_map(layout).get(key)
    if index is None:
        return collections.Counter()
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


def label_worker(base, base_top, revision, revision_top, keys, connection):
    changes = {}
    for key in keys:
        base_set = flat_labels(base, base_top, key)
        revision_set = flat_labels(revision, revision_top, key)
        changes[key] = sum((base_set - revision_set).values()) + sum((revision_set - base_set).values())
    connection.send(changes)
    connection.close()


def compare(base_path, revision_path, report_path, threads):
    if os.path.exists(report_path):
        os.remove(report_path)
    start = time.monotonic()

    # READ
    table_path, names = kit_layer_table()
    base, base_top = read_layout(base_path)
    revision, revision_top = read_layout(revision_path)
    if abs(base.dbu - revision.dbu) > 1e-9:
        fail(f"cannot compare, database units differ ({base.dbu} and {revision.dbu} um)")
    base_layers = layer_map(base)
    revision_layers = layer_map(revision)
    keys = sorted(set(base_layers) | set(revision_layers))

    # SHAPE COUNTS
    base_shapes, base_labels = flat_counts(base, base_top)
    revision_shapes, revision_labels = flat_counts(revision, revision_top)
    for path, shapes, labels in ((base_path, base_shapes, base_labels), (revision_path, revision_shapes, revision_labels)):
        if sum(shapes.values()) + sum(labels.values()) == 0:
            fail(f"cannot compare, no shapes were read under {TOP} in {path}")
    read_time = time.monotonic() - start

    # LABELS
    # Labels are compared flat, as string and position, in forked processes that start before
    # the XOR. The XOR holds the interpreter while it runs, so threads or a pool would wait.
    label_keys = sorted((key for key in keys if base_labels[key] or revision_labels[key]),
                        key=lambda key: -(base_labels[key] + revision_labels[key]))
    context = multiprocessing.get_context("fork")
    label_jobs = []
    for share in range(LABEL_WORKERS):
        if label_keys[share::LABEL_WORKERS]:
            receiver, sender = context.Pipe(duplex=False)
            process = context.Process(target=label_worker,
                                      args=(base, base_top, revision, revision_top, label_keys[share::LABEL_WORKERS], sender))
            process.start()
            sender.close()
            label_jobs.append((process, receiver))

    # FLAT XOR BY TILES
    # Every layer goes into one pass over the tiles. The results are clipped at the tile
    # edges and merged afterwards, so a polygon across an edge counts once.
    xor_start = time.monotonic()
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    results = {}
    script = []
    for number, key in enumerate(keys):
        for prefix, top, layers in (("base", base_top, base_layers), ("revision", revision_top, revision_layers)):
            if key in layers:
                processor.input(f"{prefix}{number}", top.begin_shapes_rec(layers[key]))
            else:
                processor.input(f"{prefix}{number}", db.Region())
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        script.append(f"_output(xor{number}, base{number} ^ revision{number}, true)")
    processor.queue("; ".join(script))
    processor.execute("mask-diff")
    xor_polygons = {key: results[key].merged().count() if not results[key].is_empty() else 0 for key in keys}
    xor_time = time.monotonic() - xor_start

    label_changes = collections.Counter()
    for process, receiver in label_jobs:
        try:
            label_changes.update(receiver.recv())
        except EOFError:
            fail("cannot compare, a label process stopped without a result")
        process.join()
    total_time = time.monotonic() - start

    # VERDICT
    rows = []
    metal_differ = []
    base_differ = []
    for key in keys:
        name = names.get(key)
        label = f"{name} {key[0]}/{key[1]}" if name else f"{key[0]}/{key[1]} (not in the kit's table)"
        metal = is_metal(name)
        difference = xor_polygons[key] + label_changes[key]
        if difference == 0:
            result = "same"
        elif metal:
            result = "differs"
            metal_differ.append((label, difference))
        else:
            result = "FAIL"
            base_differ.append((label, difference))
        rows.append([
            f"{key[0]}/{key[1]}", name or "-", "metal" if metal else "base",
            base_shapes[key], revision_shapes[key], xor_polygons[key],
            base_labels[key], revision_labels[key], label_changes[key], result,
        ])

    lines = []
    for label, difference in metal_differ:
        lines.append(f"mask-diff: metal layer {label} differs by {plural(difference, 'shape')}")
    lines.append(f"mask-diff: run time {total_time:.1f} s (read and count {read_time:.1f} s, XOR {xor_time:.1f} s "
                 f"in {threads} threads, labels beside it in {len(label_keys)} layers)")
    if base_differ:
        for label, difference in base_differ:
            lines.append(f"mask-diff: FAIL base layer {label} differs by {plural(difference, 'shape')}")
    elif metal_differ:
        listed = ", ".join(label for label, _ in metal_differ)
        verb = "differs" if len(metal_differ) == 1 else "differ"
        lines.append(f"mask-diff: {plural(len(metal_differ), 'layer')} {verb} ({listed}), none outside {RANGE}")
    else:
        lines.append(f"mask-diff: 0 layers differ, none outside {RANGE}")

    # REPORT
    metal_keys = collections.defaultdict(list)
    for key, name in sorted(names.items()):
        if is_metal(name):
            metal_keys[name.partition(".")[0]].append(f"{key[0]}/{key[1]} {name.partition('.')[2]}")
    header = ["layer", "name", "class", "base shapes", "revision shapes", "XOR polygons",
              "base labels", "revision labels", "labels changed", "result"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    with open(report_path, "w") as report:
        report.write(f"Mask comparison of {TOP}, written by flow/mask_diff.py\n\n")
        for title, path in (("Base", base_path), ("Revision", revision_path)):
            with open(path, "rb") as handle:
                digest = hashlib.file_digest(handle, "sha256").hexdigest()
            report.write(f"{title + ':':<13}{path} ({os.path.getsize(path)} bytes, sha256 {digest})\n")
        report.write(f"Layer table: {table_path}\n\n")
        report.write(f"The top cell is compared flat, layer by layer, by an XOR in {TILE_UM:g} um tiles with a database\n"
                     f"unit of {base.dbu} um. Shapes (boxes, paths and polygons) and labels are counted flat. A layer\n"
                     "differs when its XOR is not empty or a label was added, removed or moved.\n\n")
        report.write("RULE\n")
        report.write(f"A metal-only revision may change only the metal and via layers from {RANGE}, with the\n"
                     f"purposes {', '.join(METAL_PURPOSES)}:\n")
        for layer in METAL_LAYERS:
            report.write(f"  {layer:<10} {', '.join(metal_keys[layer])}\n")
        report.write("Every other layer/datatype is a base layer, and any difference on it fails the check. These\n"
                     f"are {', '.join(FIXED_LAYERS[:-1])} and {FIXED_LAYERS[-1]}, the layers below Metal1 (Activ, GatPoly,\n"
                     "Cont, nSD, pSD, NWell, ThickGateOx and the rest), MIM and other layers that are not metal or\n"
                     "via, the marker purposes of the metal layers (res, slit, noqrc and others), and every layer\n"
                     "that the kit's table does not name.\n\n")
        report.write("LAYERS\n")
        for row in [header] + rows:
            report.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        report.write("\n")
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if base_differ else 0)


def move(base_path, out_path, cell_name, distance):
    layout, top = read_layout(base_path)
    candidates = [instance for instance in top.each_inst()
                  if instance.cell.name == cell_name and instance.property(NAME_PROPERTY)]
    if not candidates:
        fail(f"no named instance of {cell_name} in {TOP} of {base_path}")
    chosen = min(candidates, key=lambda instance: str(instance.property(NAME_PROPERTY)))
    origin = chosen.dcplx_trans.disp
    chosen.transform(db.Trans(db.Vector(round(distance / layout.dbu), 0)))
    layout.write(out_path)
    print(f"mask-diff: moved {chosen.property(NAME_PROPERTY)} ({cell_name}) from ({origin.x:.3f}, {origin.y:.3f}) "
          f"by {distance:g} um in x into {out_path}")


def lef_via_rects(path, via, layer):
    # RECTs of one layer in one VIA of a LEF, in um about the via's origin
    if not os.path.isfile(path):
        fail(f"no LEF {path}")
    rects = []
    inside = current = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            head = words[0].upper()
            if head == "VIA" and len(words) >= 2 and inside is None:
                inside = words[1]
            elif inside is not None and head == "END" and words[1:2] == [inside]:
                inside = None
            elif inside == via and head == "LAYER":
                current = words[1]
            elif inside == via and head == "RECT" and current == layer:
                rects.append(db.DBox(*(float(word) for word in words[1:5])))
    if not rects:
        fail(f"no {layer} RECT in via {via} of {path}")
    return rects


def add_pad(base_path, out_path, tech_lef, via, layer, cut):
    _, names = kit_layer_table()
    keys = {name: key for key, name in names.items()}
    layout, top = read_layout(base_path)
    layers = layer_map(layout)
    for name in (layer, cut):
        if keys[f"{name}.drawing"] not in layers:
            fail(f"no {name}.drawing shapes in {base_path}")
    metal = layers[keys[f"{layer}.drawing"]]
    cut_layer = layers[keys[f"{cut}.drawing"]]
    pad = lef_via_rects(tech_lef, via, layer)

    # Single-cut via cells placed in the top cell, lowest left first
    single = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.child_cells() == 0 \
                and cell.shapes(cut_layer).size() == 1 and not cell.shapes(metal).is_empty():
            single.add(cell.cell_index())
    if not single:
        fail(f"no single-cut {cut} cell in {base_path}")
    places = sorted(((instance.dcplx_trans, instance.cell.name) for instance in top.each_inst()
                     if instance.cell_index in single and instance.size() == 1),
                    key=lambda place: (place[0].disp.x, place[0].disp.y, place[1]))

    # The first place where the pad reaches outside the flat Metal1 already there
    for placement, name in places:
        x, y = placement.disp.x, placement.disp.y
        shapes = db.Region()
        for box in pad:
            shapes.insert(db.Polygon(db.DPolygon(placement * box).to_itype(layout.dbu)))
        there = db.Region(top.begin_shapes_rec_touching(metal, shapes.bbox()))
        outside = shapes - there
        if not outside.is_empty():
            for polygon in shapes.each():
                top.shapes(metal).insert(polygon)
            layout.write(out_path)
            print(f"mask-diff: added the {layer} shape of {via} on the {name} at ({x:.3f}, {y:.3f}), "
                  f"{outside.area() * layout.dbu ** 2:.4f} um2 of it outside the {layer} there, into {out_path}")
            return
    fail(f"every {via} {layer} shape lies inside the {layer} already drawn in {base_path}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("base")
    compare_command.add_argument("revision")
    compare_command.add_argument("report")
    compare_command.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "8")))
    move_command = commands.add_parser("move")
    move_command.add_argument("base")
    move_command.add_argument("out")
    move_command.add_argument("--cell", required=True)
    move_command.add_argument("--distance", type=float, required=True, help="um in x")
    pad_command = commands.add_parser("pad")
    pad_command.add_argument("base")
    pad_command.add_argument("out")
    pad_command.add_argument("--tech-lef", required=True)
    pad_command.add_argument("--via", required=True, help="the via whose shape is drawn")
    pad_command.add_argument("--layer", default="Metal1")
    pad_command.add_argument("--cut", default="Via1")
    arguments = parser.parse_args()

    if arguments.command == "compare":
        compare(arguments.base, arguments.revision, arguments.report, arguments.threads)
    elif arguments.command == "pad":
        add_pad(arguments.base, arguments.out, arguments.tech_lef, arguments.via, arguments.layer, arguments.cut)
    else:
        move(arguments.base, arguments.out, arguments.cell, arguments.distance)


if __name__ == "__main__":
    main()
