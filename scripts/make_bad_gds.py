#!/usr/bin/env python3
# ==============================================================================
# make_bad_gds.py
# GDS copy with one rectangle on M8
# ==============================================================================
#
# Usage: make_bad_gds.py GDS OUTPUT [--tech LYT]. The rectangle goes into the
# cell of the top cell's first instance, so the check has to find it through
# the hierarchy. A GDS without instances gets it in the top cell.

import argparse
import os
import sys

import klayout.db as kdb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_gds_layers import read_layer_map  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--tech", default=os.path.join(
    os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyt"))
arguments = parser.parse_args()

numbers, _ = read_layer_map(arguments.tech)
layout = kdb.Layout()
layout.read(arguments.gds)
top = layout.top_cell()

target = top
for instance in top.each_inst():
    target = instance.cell
    break

m8 = layout.layer(min(numbers["M8"]), 0)
box = target.bbox()
if box.empty():
    box = kdb.Box(0, 0, 400, 400)
target.shapes(m8).insert(kdb.Box(box.left, box.bottom, box.left + box.width() // 2, box.bottom + box.height() // 2))

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
layout.write(arguments.output)
print(f"make_bad_gds: one M8 rectangle in cell {target.name}, written to {arguments.output}")
