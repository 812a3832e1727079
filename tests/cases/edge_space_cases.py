#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# edge_space_cases.py : writes the bad and the clean input of the M2 and M3
# spacing check by edge lengths (checks/edge_space.py)
# ----------------------------------------------------------------------------
#   python3 tests/cases/edge_space_cases.py BAD.gds CLEAN.gds
#
# Both streams hold M2 (20/0) and M3 (30/0) on the flow's database unit,
# 0.25 nm, with wires 18 nm wide. The bad one breaks each of the four rules
# once on each layer (BAD_PAIRS pairs): long sides 17 nm apart (S.1, 18 nm),
# a line end 22 nm from a long side (S.2, 25 nm), two 30 nm edges 26 nm
# apart (S.3, 27 nm) and line ends 28 nm apart (S.4-5, 31 nm). Run on this
# stream, the four rule lines of the platform's deck for each layer mark the
# S.3 pair alone: each other marker touches an edge of a length class that
# its line leaves out. The clean one holds the same shapes at the rules'
# spacings.

import sys

import klayout.db as db

BAD_PAIRS = 8


def boxes(spacing_s1, spacing_s2, spacing_s3, spacing_s45):
    return [
        (0, 0, 400, 18), (0, 18 + spacing_s1, 400, 36 + spacing_s1),         # S.1
        (0, 200, 200, 218), (200 + spacing_s2, 150, 260 + spacing_s2, 300),  # S.2
        (0, 400, 30, 430), (30 + spacing_s3, 400, 60 + spacing_s3, 430),     # S.3
        (0, 600, 200, 618), (200 + spacing_s45, 600, 400 + spacing_s45, 618),  # S.4-5
    ]


def draw(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("edge_space_case")
    for number, turn in ((20, False), (30, True)):
        layer = layout.layer(number, 0)
        for x1, y1, x2, y2 in shapes:
            box = db.Box(int(round(4 * x1)), int(round(4 * y1)), int(round(4 * x2)), int(round(4 * y2)))
            # M3 runs upright: its case is the M2 case turned by 90 degrees
            top.shapes(layer).insert(box.transformed(db.Trans(db.Trans.R90)) if turn else box)
    layout.write(path)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: edge_space_cases.py BAD.gds CLEAN.gds")
    draw(sys.argv[1], boxes(17, 22, 26, 28))
    draw(sys.argv[2], boxes(18, 25, 27, 31))
    print(f"edge_space_cases: {sys.argv[1]} with {BAD_PAIRS} pairs under their rule, {sys.argv[2]} with none")


if __name__ == "__main__":
    main()
