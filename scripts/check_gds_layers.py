#!/usr/bin/env python3
# ==============================================================================
# check_gds_layers.py
# No shape above M7 in a GDS
# ==============================================================================
#
# Usage: check_gds_layers.py GDS [--tech LYT] [--deck LYDRC] [--report FILE].
# The layer numbers come from the LEF/DEF layer map of the kit's KLayout
# technology, by default $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt, which is
# the map that the flow streams the GDS with. That map has no Pad layer, which
# is taken from the inputs of the kit's DRC deck. Every datatype of those layer
# numbers counts (drawing, pin and label).

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

CHECK = "GDS_LAYERS"
ABOVE_M7 = ("V7", "M8", "V8", "M9", "V9", "Pad")
KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")


def fail(message):
    print(f"{CHECK} FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Layer map
# ------------------------------------------------------------------------------

def read_layer_map(tech_path, deck_path=os.path.join(KIT, "drc", "asap7.lydrc")):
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

    # Layers that the map leaves out, as the deck reads them
    try:
        with open(deck_path, encoding="utf-8") as stream:
            deck = stream.read()
    except OSError as error:
        fail(f"cannot read the DRC deck {deck_path}: {error}")
    for name in ABOVE_M7:
        if name not in numbers:
            for layer in re.findall(rf"^\s*{name.lower()}\s*=\s*input\(\s*(\d+)\s*,\s*\d+\s*\)", deck, re.M):
                numbers.setdefault(name, set()).add(int(layer))
    if "Pad" in numbers:
        stack.append("Pad")

    missing = [name for name in ABOVE_M7 if name not in numbers]
    if missing:
        fail(f"{tech_path} and the DRC deck give no GDS layer for {', '.join(missing)}")
    if not stack:
        fail(f"{tech_path} gives no metal stack")
    return numbers, stack


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--tech", default=os.path.join(KIT, "KLayout", "asap7.lyt"))
    parser.add_argument("--deck", default=os.path.join(KIT, "drc", "asap7.lydrc"))
    parser.add_argument("--report")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        fail(f"{arguments.gds} does not exist")
    if not os.path.isfile(arguments.tech):
        fail(f"layer map {arguments.tech} does not exist (set FLOW_HOME or --tech)")
    if not os.path.isfile(arguments.deck):
        fail(f"DRC deck {arguments.deck} does not exist (set FLOW_HOME or --deck)")
    numbers, stack = read_layer_map(arguments.tech, arguments.deck)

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
    removed_numbers = {number for layer in ABOVE_M7 for number in numbers[layer]}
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
    rows = []
    for layer in ABOVE_M7:
        layer_count = 0
        for number in sorted(numbers[layer]):
            count = max(placed.get(number, 0), defined.get(number, 0))
            layer_count += count
            if count:
                cells = sorted(owners.get(number, ()))
                listed = ", ".join(cells[:5]) + (" and more" if len(cells) > 5 else "")
                found.append(f"{layer} (GDS {number}) {count} shapes in {listed}")
        gds_layers = "/".join(str(number) for number in sorted(numbers[layer]))
        placed_count = sum(placed.get(number, 0) for number in numbers[layer])
        defined_count = sum(defined.get(number, 0) for number in numbers[layer])
        rows.append(f"{layer:<6} {gds_layers:>9} {placed_count:>8} {defined_count:>8} {0:>6}  "
                    f"{'pass' if layer_count == 0 else 'FAIL'}")

    if arguments.report:
        write_report(arguments, name, rows, highest, found)

    layers = ", ".join(f"{layer} ({'/'.join(str(n) for n in sorted(numbers[layer]))})" for layer in ABOVE_M7)
    if found:
        fail(f"{name}: {'; '.join(found)}; limit 0 shapes on {layers}; highest layer with shapes {highest}")
    print(f"{CHECK} PASS {name}: 0 shapes on {layers} (limit 0); highest layer with shapes {highest}")


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def shown_path(path):
    """A path inside the working folder, written relative to it."""
    full = os.path.abspath(path)
    return os.path.relpath(full) if full.startswith(os.getcwd() + os.sep) else path


def kit_path(path):
    """A path inside the installed flow, written from $FLOW_HOME."""
    home = os.environ.get("FLOW_HOME", "")
    if home and os.path.abspath(path).startswith(os.path.abspath(home) + os.sep):
        return "$FLOW_HOME" + os.path.abspath(path)[len(os.path.abspath(home)):]
    return path


def write_report(arguments, name, rows, highest, found):
    """Layer table of the check, written before its verdict."""
    title = os.path.basename(arguments.report)
    lines = [
        "# " + "=" * 78,
        f"# {title}",
        "# Generated by scripts/check_gds_layers.py",
        "# " + "=" * 78,
        "",
        f"GDS       {shown_path(arguments.gds)}",
        f"Layers    {kit_path(arguments.tech)} (Pad from {kit_path(arguments.deck)})",
        "",
        "Shapes on each layer above M7, over every datatype of its GDS layer. Placed",
        "counts each shape once for every placement of its cell under the top cell,",
        "defined once in the cell that holds it.",
        "",
        f"{'Layer':<6} {'GDS layer':>9} {'Placed':>8} {'Defined':>8} {'Limit':>6}  Result",
        *rows,
        "",
        f"Highest layer with shapes  {highest}",
        f"Result    {'FAIL' if found else 'pass'}",
    ]
    with open(arguments.report, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"report written to {arguments.report} ({name})")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # pylint: disable=broad-except
        fail(f"{type(error).__name__}: {error}")
