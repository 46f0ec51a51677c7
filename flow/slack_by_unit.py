#!/usr/bin/env python3
"""Worst setup slack for each pair of units, from the path summary that flow/report_slack.tcl writes."""

import re
import sys


def unit(pin):
    return pin.split("/")[0] if "/" in pin else "(port)"


def main():
    if len(sys.argv) != 2:
        print("usage: slack_by_unit.py SLACK_LOG", file=sys.stderr)
        return 2
    try:
        lines = open(sys.argv[1]).read().splitlines()
        start = lines.index("WORST PATHS")
    except (OSError, ValueError):
        print(f"slack_by_unit: no path summary in {sys.argv[1]}", file=sys.stderr)
        return 1

    worst = {}
    for line in lines[start + 1:]:
        found = re.match(r"^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?\d+\.\d+)$", line.strip())
        if not found:
            if line.startswith("Startpoint:"):
                break
            continue
        source, sink, slack = found.group(1), found.group(2), float(found.group(3))
        if sink.endswith("/SCD"):
            continue  # the same path as to D until the chains are stitched
        key = (unit(source), unit(sink))
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, source, sink)

    print(f"{'from':14} {'to':14} {'worst ns':>9}  worst path")
    for key, (slack, source, sink) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{key[0]:14} {key[1]:14} {slack:9.3f}  {source} -> {sink}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
