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
# With --def and --lef, each window that no run drew is given the share of
# its area under the macros placed in the DEF (each LEF MACRO of CLASS
# BLOCK), since the deck's draw may pass over windows that hold only macro
# abstracts.
#
#   ... RUN ... --def build/ifu/6_final.def --lef $PLATFORM_DIR/lef/fake*.lef
#
# A run folder without windows, a window that cannot be read or that falls
# off the grid, a window drawn twice in one run, or a DEF without a placed
# macro of those LEFs stops the script.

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


def macro_boxes(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"CLASS BLOCK", body):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                if size:
                    sizes[name] = (float(size.group(1)), float(size.group(2)))
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise WindowError(f"{def_path} has no UNITS")
    scale = float(units.group(1))
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(x) / scale, int(y) / scale
        boxes.append((x0, y0, x0 + w, y0 + h))
    if not boxes:
        raise WindowError(f"{def_path} places no macro of the LEFs given")
    return boxes


def macro_share(boxes, x0, y0, x1, y1):
    area = 0.0
    for bx0, by0, bx1, by1 in boxes:
        w = min(x1, bx1) - max(x0, bx0)
        h = min(y1, by1) - max(y0, by0)
        if w > 0 and h > 0:
            area += w * h
    return area / ((x1 - x0) * (y1 - y0))


def main():
    parser = argparse.ArgumentParser(description="DRC windows drawn by sign-off runs")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--def", dest="def_path", help="placed DEF, for the macros' share of each window")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    arguments = parser.parse_args()
    width, height = arguments.die
    boxes = macro_boxes(arguments.def_path, arguments.lef) if arguments.def_path else None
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
    shares = []
    for column, row in missing:
        x = column * width / arguments.columns
        y = row * height / arguments.rows
        x1, y1 = x + width / arguments.columns, y + height / arguments.rows
        share = ""
        if boxes is not None:
            shares.append(macro_share(boxes, x, y, x1, y1))
            share = f", {100 * shares[-1]:3.0f}% under macros"
        print(f"drc_windows: never drawn: column {column:2d} row {row:2d} "
              f"(x {x:7.2f} to {x1:7.2f} um, y {y:7.2f} to {y1:7.2f} um){share}")
    if boxes is not None:
        drawn = [macro_share(boxes, column * width / arguments.columns, row * height / arguments.rows,
                             (column + 1) * width / arguments.columns, (row + 1) * height / arguments.rows)
                 for column, row in covered]
        for label, values in (("never drawn", shares), ("drawn", drawn)):
            if values:
                print(f"drc_windows: {label}: {len(values)} windows, {sum(v >= 0.9 for v in values)} of them "
                      f"90% or more under macros, {sum(v < 0.1 for v in values)} under 10%")


if __name__ == "__main__":
    try:
        main()
    except WindowError as error:
        sys.exit(f"drc_windows: {error}")
