# ----------------------------------------------------------------------------
# eco_margin.py : setup margin at every B0 insertion point
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CUT = re.compile(r"^eco margin: (\w+)\s+(\S+)\s+([\d.]+) um\s+([\d.]+) um\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
READ = re.compile(r"^eco margin: (\w+)\s+(\S+)\s+([\d.]+) um\s+(\S+)\s*$")
MISSING = re.compile(r"^eco margin: (\w+)\s+no (net|load) ")
HEADER = re.compile(r"^eco margin: (cut point|read point|\d+ points without)")


def read_margins(path):
    margins = {}
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.startswith("eco margin:") or HEADER.match(line):
                continue
            match = CUT.match(line)
            if match:
                margins[match.group(1)] = (match.group(2), match.group(7))
                continue
            match = READ.match(line)
            if match:
                margins[match.group(1)] = (match.group(2), match.group(4))
                continue
            match = MISSING.match(line)
            if match:
                margins[match.group(1)] = (None, "missing")
                continue
            raise SystemExit(f"eco_margin: FAIL unparsed line in {path}: {line}")
    return margins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--min-ps", type=float, required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("log")
    args = parser.parse_args()

    margins = read_margins(args.log)
    failed = []
    worst = None
    for point in args.points.split(","):
        spare, slack = margins.get(point, (None, "not reported"))
        try:
            value = float(slack)
        except ValueError:
            failed.append(f"{point} {slack}")
            continue
        if value < args.min_ps:
            failed.append(f"{point} {value:.1f} ps through {spare}")
        if worst is None or value < worst[1]:
            worst = (point, value)
    if failed:
        print(f"eco_margin: FAIL {len(failed)} of {len(args.points.split(','))} points under {args.min_ps:.0f} ps "
              f"or without a figure in {args.log}: {', '.join(failed)}")
        sys.exit(1)
    print(f"eco_margin: PASS {len(margins)} points, worst {worst[0]} {worst[1]:.1f} ps "
          f"(at least {args.min_ps:.0f} ps) in {args.log}")


if __name__ == "__main__":
    main()
