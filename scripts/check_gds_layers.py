#!/usr/bin/env python3
# ==============================================================================
# check_gds_layers.py
# No shape on M8, M9, V7 or V8 in a GDS
# ==============================================================================
#
# Usage: check_gds_layers.py GDS [--tech LYT]. The layer numbers come from the
# LEF/DEF layer map of the kit's KLayout technology, by default
# $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt, which is the map that the flow
# streams the GDS with. Every datatype of those layer numbers counts (drawing,
# pin and label).

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

CHECK = "GDS_LAYERS"
REMOVED = ("M8", "M9", "V7", "V8")


def fail(message):
    print(f"{CHECK} FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Layer map
# ------------------------------------------------------------------------------

def read_layer_map(tech_path):
    """Layer numbers by base name, and the metal and via stack from the bottom."""
    try:
        root = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {tech_path}: {error}")

    numbers = {}
    for entry in root.iterfind("./reader-options/lefdef/layer-map"):
        for name, layer in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/\d+\s*'", entry.text or ""):
            numbers.setdefault(name.split(".")[0], set()).add(int(layer))

    # The connectivity lists the stack as lower metal, via, upper metal
    stack = []
    for connection in root.iterfind("./connectivity/connection"):
        for name in (connection.text or "").split(","):
            name = name.strip()
            if re.fullmatch(r"[MV]\d+", name) and name in numbers and name not in stack:
                stack.append(name)

    missing = [name for name in REMOVED if name not in numbers]
    if missing:
        fail(f"{tech_path} maps no GDS layer for {', '.join(missing)}")
    if not stack:
        fail(f"{tech_path} gives no metal stack")
    return numbers, stack


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--tech", default=os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyt"))
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        fail(f"{arguments.gds} does not exist")
    if not os.path.isfile(arguments.tech):
        fail(f"layer map {arguments.tech} does not exist (set FLOW_HOME or --tech)")
    numbers, stack = read_layer_map(arguments.tech)

    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    top_cells = layout.top_cells()
    if not top_cells:
        fail(f"{arguments.gds} has no top cell")
    name = os.path.basename(arguments.gds)

    # Shapes are counted through every instance of the top cells. A cell that
    # no top cell places counts as well, once for each of its own shapes.
    removed_numbers = {number for layer in REMOVED for number in numbers[layer]}
    used = set()
    placed = {}
    defined = {}
    owners = {}
    for index in layout.layer_indexes():
        number = layout.get_info(index).layer
        if any(not top.bbox_per_layer(index).empty() for top in top_cells):
            used.add(number)
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                used.add(number)
                defined[number] = defined.get(number, 0) + count
                if number in removed_numbers:
                    owners.setdefault(number, set()).add(cell.name)
        if number not in removed_numbers:
            continue
        for top in top_cells:
            shapes = kdb.RecursiveShapeIterator(layout, top, index)
            shapes.shape_flags = kdb.Shapes.SAll
            while not shapes.at_end():
                placed[number] = placed.get(number, 0) + 1
                shapes.next()

    if not any(number in used for layer in stack for number in numbers[layer]):
        fail(f"{name}: no shape on any layer of the stack, nothing measured")

    highest = "none"
    for layer in reversed(stack):
        if any(number in used for number in numbers[layer]):
            highest = layer
            break

    found = []
    for layer in REMOVED:
        for number in sorted(numbers[layer]):
            count = max(placed.get(number, 0), defined.get(number, 0))
            if count:
                cells = sorted(owners.get(number, ()))
                listed = ", ".join(cells[:5]) + (" and more" if len(cells) > 5 else "")
                found.append(f"{layer} (GDS {number}) {count} shapes in {listed}")

    layers = ", ".join(f"{layer} ({'/'.join(str(n) for n in sorted(numbers[layer]))})" for layer in REMOVED)
    if found:
        fail(f"{name}: {'; '.join(found)}; limit 0 shapes on {layers}; highest layer with shapes {highest}")
    print(f"{CHECK} PASS {name}: 0 shapes on {layers} (limit 0); highest layer with shapes {highest}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # pylint: disable=broad-except
        fail(f"{type(error).__name__}: {error}")
