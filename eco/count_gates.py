#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# count_gates.py : spare gates used by each B0 change
# ----------------------------------------------------------------------------

import argparse
import sys

KNOWN = {"gate", "flop", "sink", "freed", "open", "end", "net", "routed", "drc", "window", "timing", "design", "verify", "start",
         "left", "keep-out"}


class ReportError(Exception):
    pass


def count(path):
    """Gates and flops of each change, checked against its end line."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    used = {}
    ends = {}
    instances = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in KNOWN:
            raise ReportError(f"{path}:{number}: line not understood: {line.strip()[:60]}")
        if words[0] in ("gate", "flop"):
            if len(words) < 8:
                raise ReportError(f"{path}:{number}: {words[0]} line too short")
            change, instance = words[1], words[3]
            if instance in instances:
                raise ReportError(f"{path}:{number}: {instance} is used twice, also at line {instances[instance]}")
            instances[instance] = number
            if not instance.startswith("spare_"):
                raise ReportError(f"{path}:{number}: {instance} is not a spare cell")
            used.setdefault(change, {"gate": 0, "flop": 0})[words[0]] += 1
        elif words[0] == "end":
            if len(words) != 6 or words[2] != "gates" or words[4] != "flops":
                raise ReportError(f"{path}:{number}: end line not understood")
            ends[words[1]] = (int(words[3]), int(words[5]))
    if not ends:
        raise ReportError(f"{path}: no change in the report")
    for change, (gates, flops) in ends.items():
        found = used.get(change, {"gate": 0, "flop": 0})
        if (found["gate"], found["flop"]) != (gates, flops):
            raise ReportError(f"{path}: change {change} lists {found['gate']} gates and {found['flop']} flops, "
                              f"its end line {gates} and {flops}")
    for change in used:
        if change not in ends:
            raise ReportError(f"{path}: change {change} has no end line")
    return {change: (gates, flops) for change, (gates, flops) in ends.items()}


def main():
    parser = argparse.ArgumentParser(description="spare gates of each B0 change against the limit")
    parser.add_argument("report", help="ECO report of flow/eco_b0.tcl")
    parser.add_argument("--limit", type=int, required=True, help="most spare cells that one change may use")
    arguments = parser.parse_args()
    try:
        changes = count(arguments.report)
    except ReportError as error:
        sys.exit(f"count_gates: {error}")
    failed = False
    for change, (gates, flops) in sorted(changes.items()):
        total = gates + flops
        verdict = "pass" if total <= arguments.limit else "FAIL"
        failed |= total > arguments.limit
        print(f"count_gates: {change:10} {gates:3d} gates + {flops:d} flops = {total:3d} of {arguments.limit}  {verdict}")
    if failed:
        sys.exit("count_gates: a change uses more spare cells than the limit")


if __name__ == "__main__":
    main()
