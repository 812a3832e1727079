#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# line_space_cases.py : writes the bad and the clean input of the M4 line-end
# spacing check (checks/line_space.py)
# ----------------------------------------------------------------------------
#   python3 tests/cases/line_space_cases.py BAD.gds CLEAN.gds
#
# Both streams hold M4 (40/0, and 40/251 for a pin) on the database unit of
# the flow's streams, 0.25 nm, with wires 24 nm tall on tracks 48 nm apart.
# The bad one holds BAD_GAPS horizontal gaps under 40 nm, each on a track of
# its own: facing line ends, a line end facing a wide shape, line ends
# offset so that they face over 4 nm and over 1 nm only, a stepped line end
# whose 2 nm edge alone is close, a notch inside one shape, a line end
# facing a pin shape, and a gap of 39.75 nm. The clean one holds the same
# kinds of shapes 40 nm apart or more, shapes that meet only diagonally,
# and wires on neighbouring tracks 24 nm apart.

import sys

import klayout.db as db

BAD_GAPS = 8


def draw(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("line_space_case")
    layers = {0: layout.layer(40, 0), 251: layout.layer(40, 251)}
    for row, items in enumerate(shapes):
        lift = row * 480  # 480 nm between cases
        for datatype, points in items:
            polygon = db.Polygon([db.Point(int(round(4 * x)), int(round(4 * (y + lift)))) for x, y in points])
            top.shapes(layers[datatype]).insert(polygon)
    layout.write(path)


def box(x1, y1, x2, y2, datatype=0):
    return datatype, [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]


BAD = [
    [box(0, 0, 200, 24), box(230, 0, 430, 24)],                       # line ends 30 nm apart
    [box(0, 0, 200, 24), box(225, -24, 425, 48)],                     # a line end 25 nm from a wide shape
    [box(0, 0, 200, 24), box(230, 20, 430, 44)],                      # facing over 4 nm only
    [box(0, 0, 200, 24), box(235, 23, 435, 47)],                      # facing over 1 nm only
    [(0, [(0, 0), (210, 0), (210, 2), (200, 2), (200, 24), (0, 24)]),  # a 2 nm edge of a stepped line
     box(240, 0, 440, 24)],                                           # end 30 nm off, the rest 40 nm
    [(0, [(0, 0), (430, 0), (430, 24), (230, 24), (230, 20), (200, 20), (200, 24), (0, 24)])],  # notch
    [box(0, 0, 200, 24), box(236, 0, 276, 24, 251)],                  # a line end 36 nm from a pin shape
    [box(0, 0, 200, 24), box(239.75, 0, 440, 24)],                    # 39.75 nm
]

CLEAN = [
    [box(0, 0, 200, 24), box(240, 0, 440, 24)],                       # line ends 40 nm apart
    [box(0, 0, 200, 24), box(240, -24, 440, 48)],                     # 40 nm from a wide shape
    [box(0, 0, 200, 24), box(210, 24, 410, 48)],                      # meeting diagonally only
    [box(0, 0, 200, 24), box(0, 48, 200, 72), box(100, 96, 300, 120)],  # neighbouring tracks
    [(0, [(0, 0), (480, 0), (480, 24), (240, 24), (240, 20), (200, 20), (200, 24), (0, 24)])],  # 40 nm notch
    [box(0, 0, 200, 24), box(240, 0, 280, 24, 251)],                  # 40 nm from a pin shape
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: line_space_cases.py BAD.gds CLEAN.gds")
    draw(sys.argv[1], BAD)
    draw(sys.argv[2], CLEAN)
    print(f"line_space_cases: {sys.argv[1]} with {BAD_GAPS} gaps under 40 nm, {sys.argv[2]} with none")


if __name__ == "__main__":
    main()
