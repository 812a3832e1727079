#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grid_table.py : reStructuredText grid table from a JSON list of rows
# ----------------------------------------------------------------------------
# Writes the table of section 5 of doc/design_review.rst from
# doc/tables/review_closing.json, each row a list of five cells:
#
#   python3 doc/tables/grid_table.py doc/tables/review_closing.json
#
# The table in the document is this script's output, pasted in whole.

import json
import sys
import textwrap

WIDTHS = [4, 8, 36, 36, 32]
HEADER = ["No.", "Severity", "Failing case", "Fix, or reason for none", "Covered by"]


def rule(character="-"):
    return "+" + "+".join(character * (width + 2) for width in WIDTHS) + "+"


def row(cells):
    if len(cells) != len(WIDTHS):
        sys.exit(f"grid_table: a row has {len(cells)} cells, not {len(WIDTHS)}: {cells[:1]}")
    wrapped = [textwrap.wrap(cell, width, break_on_hyphens=False, break_long_words=False) or [""]
               for cell, width in zip(cells, WIDTHS)]
    for lines, width in zip(wrapped, WIDTHS):
        for line in lines:
            if len(line) > width:
                sys.exit(f"grid_table: a word is wider than its column: {line}")
    height = max(len(lines) for lines in wrapped)
    return ["| " + " | ".join((lines[index] if index < len(lines) else "").ljust(width)
                              for lines, width in zip(wrapped, WIDTHS)) + " |" for index in range(height)]


def main():
    with open(sys.argv[1]) as handle:
        rows = json.load(handle)
    out = [rule(), *row(HEADER), rule("=")]
    for cells in rows:
        out += row(cells) + [rule()]
    print("\n".join(out))


if __name__ == "__main__":
    main()
