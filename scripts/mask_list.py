#!/usr/bin/env python3
# Mask list between two layouts

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TILE_SIZE = 20.0

Side = collections.namedtuple("Side", "layout top contents")
Content = collections.namedtuple("Content", "index polygons texts")


class InputError(Exception):
    pass


def read_layer_map(path):
    # Name drawing layers by their mask alone and other purposes as MASK.purpose
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if source is None:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "")
        words = label.split()
        if not words:
            continue
        purpose = "_".join(words[1:]).lower()
        name = words[0] if purpose in ("", "drawing") else f"{words[0]}.{purpose}"
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def read_layout(path, top_name, role):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise InputError(f"cannot read the {role} layout {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise InputError(f"the {role} layout {path} has no cell {top_name}")
    return Side(layout, top, layer_contents(layout, top))


def layer_contents(layout, top):
    # Count the flat shapes of every layer under the top cell
    contents = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        polygons = db.Region(top.begin_shapes_rec(index)).count()
        texts = db.Texts(top.begin_shapes_rec(index)).count()
        if polygons or texts:
            contents[(info.layer, info.datatype)] = Content(index, polygons, texts)
    return contents


def shape_input(side, key):
    if key not in side.contents:
        return db.Region()
    return side.top.begin_shapes_rec(side.contents[key].index)


def polygon_xor(before, after, key, threads):
    # Run the flat XOR in tiles so that every thread gets its share
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = before.layout.dbu
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    processor.input("before", shape_input(before, key))
    processor.input("after", shape_input(after, key))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, before ^ after)")
    processor.execute(f"XOR of {key[0]}/{key[1]}")

    # Join the pieces that the tile borders cut
    difference.merge()
    return difference.area() * processor.dbu ** 2, difference.count()


def text_xor(before, after, key):
    # Compare labels by string and position, since the polygon XOR does not see them
    labels = []
    for side in (before, after):
        found = collections.Counter()
        if key in side.contents and side.contents[key].texts:
            for text in db.Texts(side.top.begin_shapes_rec(side.contents[key].index)).each():
                found[(text.string, text.x, text.y)] += 1
        labels.append(found)
    return sum((labels[0] - labels[1]).values()) + sum((labels[1] - labels[0]).values())


def write_report(path, header, rows, footer):
    columns = ("layer", "layer/datatype", "shapes before", "shapes after", "XOR area (um2)",
               "XOR polygons", "labels changed", "verdict")
    widths = [max(len(str(row[column])) for row in [columns] + rows) for column in range(len(columns))]
    with open(path, "w") as report:
        report.write("\n".join(header) + "\n\n")
        for row in [columns] + rows:
            cells = [str(cell).ljust(width) for cell, width in zip(row, widths)]
            report.write("  ".join(cells).rstrip() + "\n")
        report.write("\n" + "\n".join(footer) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare two layouts layer by layer and list the changed masks.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", required=True, help="comma-separated layer names that may change")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.threads < 1:
        parser.error("--threads must be at least 1")
    header = [f"Mask list of {arguments.after} against {arguments.before}, top cell {arguments.top}"]
    started = time.time()

    # Read the layer names
    try:
        names = read_layer_map(arguments.layer_map)
        if not names:
            raise InputError("it names no layer")
    except Exception as error:
        message = f"FAIL cannot read the layer map {arguments.layer_map}: {error}"
        print(message)
        write_report(arguments.report, header, [], [message])
        return 1
    allowed = [name for name in arguments.allowed.split(",") if name]
    unknown = [name for name in allowed if name not in names.values()]
    if not allowed or unknown:
        parser.error(f"--allowed names no layer of the map: {' '.join(unknown) or '(empty)'}")
    header.append(f"Allowed to change: {' '.join(allowed)}")
    print(f"mask_list: {len(names)} layers in {arguments.layer_map}, allowed {' '.join(allowed)}")

    # Read both layouts
    try:
        print(f"mask_list: reading {arguments.before}", flush=True)
        before = read_layout(arguments.before, arguments.top, "before")
        print(f"mask_list: reading {arguments.after}", flush=True)
        after = read_layout(arguments.after, arguments.top, "after")
        if before.layout.dbu != after.layout.dbu:
            raise InputError(f"database units differ ({before.layout.dbu} and {after.layout.dbu} um)")
    except InputError as error:
        message = f"FAIL {error}"
        print(message)
        write_report(arguments.report, header, [], [message])
        return 1

    # Take every layer that holds shapes in either layout
    order = list(names)
    keys = sorted(set(before.contents) | set(after.contents),
                  key=lambda key: (order.index(key) if key in names else len(order), key))
    print(f"mask_list: {len(keys)} layers hold shapes, read in {time.time() - started:.0f} s", flush=True)

    # Compare each layer
    rows, failures, changed = [], [], []
    for key in keys:
        layer_started = time.time()
        number = f"{key[0]}/{key[1]}"
        name = names.get(key, number)
        title = name if name == number else f"{name} {number}"
        shapes = [side.contents[key].polygons + side.contents[key].texts if key in side.contents else 0
                  for side in (before, after)]
        area, polygons = polygon_xor(before, after, key, arguments.threads)
        labels = text_xor(before, after, key)

        if key not in after.contents or key not in before.contents:
            verdict = "present only " + ("before" if key in before.contents else "after")
            failures.append(f"FAIL {title} {verdict}")
        elif polygons == 0 and labels == 0:
            verdict = "same"
        elif name in allowed:
            verdict = "changed"
        else:
            verdict = "changed OUTSIDE the allowed set"
            failures.append(f"FAIL {title} {verdict} "
                            f"(XOR {area:.4f} um2 in {polygons} polygons, {labels} labels)")
        if verdict != "same":
            changed.append(name)

        rows.append((name, number, shapes[0], shapes[1], f"{area:.4f}", polygons, labels, verdict))
        print(f"mask_list: {title} {verdict}, XOR {area:.4f} um2 in {polygons} polygons, "
              f"{labels} labels ({time.time() - layer_started:.1f} s)", flush=True)

    # Report the verdict
    mask_list = f"mask list: {' '.join(changed) or 'none'}"
    result = f"mask_list: {'FAIL' if failures else 'PASS'}, {len(changed)} of {len(keys)} layers changed, " \
             f"{len(failures)} failing ({time.time() - started:.0f} s)"
    for line in failures + [mask_list, result]:
        print(line)
    write_report(arguments.report, header, rows, failures + [mask_list, result])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
