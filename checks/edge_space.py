#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# edge_space.py : M2 and M3 spacing by the lengths of the facing edges, over
#                 the whole die
# ----------------------------------------------------------------------------
# The kit's rules M2.S.1 to M2.S.5 (and M3's alike) ask a spacing that
# follows the lengths of the two facing edges: 18 nm when both are longer
# than 36 nm, 25 nm when one is, 27 nm when both are 24 to 36 nm, 31 nm
# when both are 24 nm or shorter. A pair of one edge under 24 nm and one of
# 24 to 36 nm falls in none of the four; it is held to 27 nm here, the rule
# of the longer edge. The sign-off deck drops each of its markers that
# touches an edge of the other class, and a marker between two facing edges
# touches the edges that meet them, so it misses gaps at short edges. This
# check measures every pair of facing edges (projection metric, the edges
# of the merged metal) closer than 31 nm, inside one shape too, and holds
# each to the rule of its two edge lengths. Corner-to-corner spacing
# (M2.S.6) is the deck's and is not measured here.
#
#   python3 checks/edge_space.py --gds build/ifu/6_final.gds --top ifu \
#     --layer M2=20 --layer M3=30 --report build/checks/edge_space.txt
#
# Each pair under its rule is a marker: the rule, its centre, its spacing and
# the two edge lengths. Any marker fails the check (exit 1). A stream that
# cannot be read, a missing top cell or a layer without metal stops it
# (exit 2). --limit N lists only the first N markers of each rule, and the
# counts stay whole.

import argparse
import collections
import sys

import klayout.db as db

LONG_NM = 36.0
SHORT_NM = 24.0
WIDEST_NM = 31.0


class CannotRun(Exception):
    pass


def rule_of(first_nm, second_nm):
    """(rule, spacing in nm) for two facing edges of these lengths."""
    long_first, long_second = first_nm > LONG_NM, second_nm > LONG_NM
    if long_first and long_second:
        return "S.1", 18.0
    if long_first or long_second:
        return "S.2", 25.0
    if first_nm <= SHORT_NM and second_nm <= SHORT_NM:
        return "S.4-5", 31.0
    return "S.3", 27.0


def measure(metal, dbu):
    """Markers (rule, centre x, y in um, spacing and edge lengths in nm) of
    every facing pair under the rule of its edge lengths."""
    reach = int(round(WIDEST_NM / 1000.0 / dbu))
    pairs = metal.merged().space_check(reach, whole_edges=True, metrics=db.Region.Projection)
    found = []
    for pair in pairs.each():
        first, second = pair.first.length() * dbu * 1000, pair.second.length() * dbu * 1000
        spacing = pair.distance() * dbu * 1000
        rule, needed = rule_of(first, second)
        if spacing < needed - 1e-6:
            x, y = facing_centre(pair.first, pair.second)
            found.append((rule, x * dbu, y * dbu, spacing, first, second))
    return sorted(set(found))


def facing_centre(first, second):
    """The centre of the part of the two parallel edges that faces the
    other (their whole lengths reach further)."""
    if first.dx() == 0:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
        return (first.p1.x + second.p1.x) / 2, (low + high) / 2
    low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
    high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
    return (low + high) / 2, (first.p1.y + second.p1.y) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top")
    parser.add_argument("--layer", action="append", required=True, metavar="NAME=GDS",
                        help="a layer to measure, drawn and pin datatypes (0 and 251)")
    parser.add_argument("--limit", type=int, default=0, help="markers listed for each rule, 0 for all")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    lines = []
    try:
        layout = db.Layout()
        try:
            layout.read(arguments.gds)
        except RuntimeError as error:
            raise CannotRun(f"cannot read {arguments.gds}: {error}")
        top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
        if top is None:
            raise CannotRun(f"{arguments.gds} has no cell {arguments.top}")
        total = 0
        for item in arguments.layer:
            name, _, number = item.partition("=")
            metal = db.Region()
            for datatype in (0, 251):
                index = layout.find_layer(int(number), datatype)
                if index is not None:
                    metal.insert(db.Region(top.begin_shapes_rec(index)))
            if metal.is_empty():
                raise CannotRun(f"{arguments.gds} has no shape on {name} ({number})")
            found = measure(metal, layout.dbu)
            counts = collections.Counter(rule for rule, *_ in found)
            shown = collections.Counter()
            lines.append(f"# {name}: {metal.count()} shapes, {len(found)} pairs under their rule"
                         + "".join(f", {name}.{rule} {counts[rule]}" for rule in sorted(counts)))
            for rule, x, y, spacing, first, second in sorted(found, key=lambda item: (item[0], item[2], item[1])):
                shown[rule] += 1
                if arguments.limit and shown[rule] > arguments.limit:
                    continue
                lines.append(f"pair {name}.{rule} at {x:.4f} {y:.4f} um spacing {spacing:.2f} nm "
                             f"edges {first:.2f} {second:.2f} nm")
            total += len(found)
    except CannotRun as error:
        print(f"edge_space: cannot run: {error}")
        return 2
    lines.append(f"EDGE_SPACE {'FAIL' if total else 'PASS'}: {total} pairs of facing edges under their rule "
                 f"on {' '.join(item.partition('=')[0] for item in arguments.layer)} of {arguments.gds}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if total else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is no verdict
        print(f"edge_space: cannot run: {error!r}")
        sys.exit(2)
