#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py
# Windows and markers of one DRC draw of the sign-off command
# ==============================================================================
"""List the windows that one sign-off DRC draw checked, and its markers.

The sign-off command cuts the final GDS into windows and runs the deck on a
sample of them. Its DRC folder keeps one GDS per drawn window
(windowN.gds) and the markers of all windows (violations.txt: rule and
box in um). Each window's extent is read here as the extent of its via
shapes (V1 to V6, GDS 21, 25, 35, 45, 55 and 65, datatype 0), which lie
only inside the window; the M1 rails and the straps reach beyond it in one
direction, and a window over an SRAM has no V1. Markers are
counted by rule and by window, a marker falling in the window whose extent
holds its centre.

Usage: drc_windows.py DRC_FOLDER [--extent-layers 21/0,25/0,...]

Exits 1 if the folder holds no window or no marker list, or if a window has
no shape on the extent layers.
"""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db


def window_extent(path, layers):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.Box()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box += region.bbox()
    if box.empty():
        return None
    return box.to_dtype(layout.dbu)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--extent-layers", default="21/0,25/0,35/0,45/0,55/0,65/0")
    args = parser.parse_args()

    layers = [tuple(int(x) for x in item.split("/")) for item in args.extent_layers.split(",")]
    paths = sorted(glob.glob(os.path.join(args.folder, "window*.gds")),
                   key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1)))
    markers_file = os.path.join(args.folder, "violations.txt")
    if not paths:
        sys.exit(f"drc_windows: no window GDS in {args.folder}")
    if not os.path.isfile(markers_file):
        sys.exit(f"drc_windows: no {markers_file}")

    windows = []
    for path in paths:
        box = window_extent(path, layers)
        if box is None:
            sys.exit(f"drc_windows: {path} has no shape on {args.extent_layers}")
        windows.append((os.path.basename(path)[:-4], box))

    by_rule = collections.Counter()
    by_window = collections.Counter()
    outside = 0
    with open(markers_file) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"drc_windows: {markers_file}:{number}: unparsed line: {line.rstrip()}")
            rule = fields[0]
            x1, y1, x2, y2 = (float(v) for v in fields[1:])
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            by_rule[rule] += 1
            for name, box in windows:
                if box.left <= cx <= box.right and box.bottom <= cy <= box.top:
                    by_window[name] += 1
                    break
            else:
                outside += 1

    print(f"windows {len(windows)}, markers {sum(by_rule.values())}, "
          f"outside every window {outside}")
    print("window     x from   x to  y from   y to  markers")
    for name, box in windows:
        print(f"{name:9s} {box.left:7.1f} {box.right:6.1f} {box.bottom:7.1f} {box.top:6.1f} "
              f"{by_window[name]:8d}")
    print("rule                     markers")
    for rule, count in sorted(by_rule.items()):
        print(f"{rule:24s} {count:8d}")


if __name__ == "__main__":
    main()
