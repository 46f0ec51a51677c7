#!/usr/bin/env python3
"""Hold endpoints with negative slack in any mode and corner of a sign-off run."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="the --out folder of a signoff run")
    args = parser.parse_args()

    tables = sorted(Path(args.signoff_out).glob("timing/*/*/sta.tsv"))
    if not tables:
        print(f"eco_endpoints.py: no timing tables under {args.signoff_out}", file=sys.stderr)
        return 1
    pins = set()
    for table in tables:
        for number, line in enumerate(table.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            if len(fields) < 6:
                print(f"eco_endpoints.py: {table}:{number}: cannot read '{line}'", file=sys.stderr)
                return 1
            if float(fields[4]) < 0:
                pins.add(fields[5])
    for pin in sorted(pins):
        print(pin)
    print(f"eco_endpoints.py: {len(pins)} hold endpoints from {len(tables)} tables", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
