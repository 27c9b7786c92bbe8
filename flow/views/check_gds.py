#!/usr/bin/env python3
# ==============================================================================
# check_gds.py
# GDS view against the GDS that sign-off judged
# ==============================================================================

import argparse
import hashlib
import os
import sys

import klayout.db as kdb

ROUTER_VIA = "VIA9Pad_ROUTER"


def fail(message):
    print(f"GDS_VIEW FAIL {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 24), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("judged")
    parser.add_argument("--design", required=True)
    arguments = parser.parse_args()

    for path in (arguments.view, arguments.judged):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    # Same bytes as the judged file
    if digest(arguments.view) != digest(arguments.judged):
        fail(f"{arguments.view} differs from {arguments.judged}")

    # One top cell named after the block, and no cell for the router's via
    layout = kdb.Layout()
    layout.read(arguments.view)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.design]:
        fail(f"{arguments.view} has top cells {tops}, not {arguments.design} alone")
    cells = {cell.name for cell in layout.each_cell()}
    if any(ROUTER_VIA in name for name in cells):
        fail(f"{arguments.view} has a cell for {ROUTER_VIA}")

    box = layout.top_cell().dbbox()
    print(f"GDS_VIEW PASS {os.path.basename(arguments.view)}: same as {arguments.judged}, "
          f"top cell {arguments.design} of {box.width():.3f} x {box.height():.3f} um, {len(cells)} cells")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # pylint: disable=broad-except
        fail(f"{type(error).__name__}: {error}")
