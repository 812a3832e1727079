#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py : which DRC windows of the die the sign-off runs have drawn
# ----------------------------------------------------------------------------
# The drc check of the sign-off command runs the deck on a sample of the
# die's windows, and --seed draws another sample. Each drawn window is left
# in the run's drc folder as windowN.gds. This script places each of them on
# the die's grid of windows, from the median centre of its layers' extents
# (the die boundary layer left out), and lists for each run the windows it
# drew and its markers, and for all runs together the windows that none
# drew. It reads the runs' folders only and judges nothing: the status and
# the judged markers are the command's own (report.json).
#
#   $PYTHON_EXE flow/drc_windows.py --columns 21 --rows 14 --die 208.224 131.76 RUN ...
#
# A run folder without windows, a window that cannot be read or that falls
# off the grid, or a window drawn twice in one run stops the script.

import argparse
import glob
import json
import os
import re
import statistics
import sys

import klayout.db as db

BOUNDARY = 235


class WindowError(Exception):
    pass


def window_tile(path, columns, rows, width, height):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise WindowError(f"cannot read {path}: {error}")
    top = layout.top_cell()
    if top is None:
        raise WindowError(f"{path} has no top cell")
    xs, ys = [], []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        xs.append((box.left + box.right) / 2)
        ys.append((box.bottom + box.top) / 2)
    if not xs:
        raise WindowError(f"{path} holds no shape off the boundary layer")
    column = int(statistics.median(xs) // (width / columns))
    row = int(statistics.median(ys) // (height / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        raise WindowError(f"{path} lies off the grid at column {column}, row {row}")
    return column, row


def run_windows(folder, columns, rows, width, height):
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not paths:
        raise WindowError(f"{folder} has no drawn window (drc/window*.gds)")
    tiles = {}
    for path in sorted(paths, key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1))):
        tile = window_tile(path, columns, rows, width, height)
        if tile in tiles.values():
            raise WindowError(f"{path} lies on window {tile}, which {folder} drew already")
        tiles[os.path.basename(path)] = tile
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            check = json.load(handle)["checks"]["drc"]
        markers = check["figures"]["drc_violations"]["value"]
        status = check["status"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise WindowError(f"{folder} has no drc result in report.json: {error}")
    return set(tiles.values()), markers, status


def main():
    parser = argparse.ArgumentParser(description="DRC windows drawn by sign-off runs")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    arguments = parser.parse_args()
    width, height = arguments.die
    covered = set()
    for folder in arguments.runs:
        tiles, markers, status = run_windows(folder, arguments.columns, arguments.rows, width, height)
        new = tiles - covered
        covered |= tiles
        print(f"drc_windows: {folder}: drc {status}, {markers} judged markers, {len(tiles)} windows, "
              f"{len(new)} not drawn before")
    total = arguments.columns * arguments.rows
    missing = sorted((column, row) for column in range(arguments.columns) for row in range(arguments.rows)
                     if (column, row) not in covered)
    print(f"drc_windows: {len(covered)} of {total} windows drawn by {len(arguments.runs)} runs, "
          f"{len(missing)} never drawn")
    for column, row in missing:
        x = column * width / arguments.columns
        y = row * height / arguments.rows
        print(f"drc_windows: never drawn: column {column:2d} row {row:2d} "
              f"(x {x:7.2f} to {x + width / arguments.columns:7.2f} um, y {y:7.2f} to {y + height / arguments.rows:7.2f} um)")


if __name__ == "__main__":
    try:
        main()
    except WindowError as error:
        sys.exit(f"drc_windows: {error}")
