#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py : global route overflow drawn over the macros
# ----------------------------------------------------------------------------
# usage: congestion_map.py DEF CONGESTION_REPORT PNG [WIDTH]
import re
import sys

from placement_map import BACKGROUND, MACRO, write_png

SIZES = {"fakeram_256x128": (16.72, 84.0), "fakeram7_64x28": (14.63, 6.0),
         "fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0)}


def main():
    def_path, report_path, png_path = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 640
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    pixels = [[c for _ in range(width) for c in BACKGROUND] for _ in range(height)]

    def paint(x0, y0, x1, y1, color):
        for y in range(max(0, int(y0)), min(height, int(y1) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x0)), min(width, int(x1) + 1)):
                row[3 * x:3 * x + 3] = color

    # macros
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (fake\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    for name, master, x, y, orient in pattern.findall(components):
        w, h = SIZES[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        x0 = (int(x) - die[0]) * scale
        y0 = (int(y) - die[1]) * scale
        paint(x0, y0, x0 + w * units * scale, y0 + h * units * scale, MACRO)

    # overflow, summed in squares of 2 um, yellow to red
    report = open(report_path).read()
    entry = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    bins = {}
    total = 0
    for kind, overflow, x0, y0, x1, y1 in entry.findall(report):
        key = (int(float(x0) // 2), int(float(y0) // 2))
        bins[key] = bins.get(key, 0) + int(overflow)
        total += int(overflow)
    for (bx, by), overflow in bins.items():
        level = min(1.0, overflow / 8.0)
        color = (255, int(230 * (1.0 - level)), 0)
        x0 = bx * 2 * units * scale
        y0 = by * 2 * units * scale
        paint(x0, y0, x0 + 2 * units * scale, y0 + 2 * units * scale, color)

    write_png(png_path, width, height, pixels)
    print(f"{png_path}: {width} x {height}, overflow {total} in {len(bins)} squares of 2 um")


if __name__ == "__main__":
    main()
