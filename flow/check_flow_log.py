#!/usr/bin/env python3
"""Fail on flow logs that show an unconstrained endpoint, a constraint that matches nothing, an
illegal macro, an unconnected supply, a tool error, or that did not run to their end."""

import re
import sys
from pathlib import Path

FINDINGS = [
    (r"Warning: There (?:is|are) \d+ unconstrained endpoints?", "unconstrained endpoint"),
    (r"Warning: There (?:is|are) \d+ (?:input|output) ports? missing set_(?:input|output)_delay", "port without a delay"),
    (r"Warning: There (?:is|are) \d+ unclocked register/latch pins?", "unclocked register"),
    (r"Warning: There (?:is|are) \d+ combinational loops?", "combinational loop"),
    (r"\[WARNING STA-\d+\] .* not found\.", "constraint that matches nothing"),
    (r"\[WARNING STA-\d+\] no valid objects specified", "constraint that matches nothing"),
    (r"^CI-FAIL: ", "flow check"),
    (r"^UNCONNECTED SUPPLY ", "unconnected supply"),
    (r"\[(?:ERROR|CRITICAL) [A-Z]+-\d+\]", "tool error"),
    (r"^Error: ", "tool error"),
]

# What the last lines of a log must show for the step to count as finished.
ENDS = [r"^[A-Z]+-DONE$", r"^Elapsed time: "]


def check(path):
    problems = []
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        return [f"{path}: cannot read ({error.strerror})"]
    for number, line in enumerate(lines, 1):
        for pattern, kind in FINDINGS:
            if re.search(pattern, line):
                problems.append(f"{path}:{number}: {kind}: {line.strip()}")
    if not any(re.search(end, line) for line in lines for end in ENDS):
        problems.append(f"{path}: the step did not finish")
    return problems


def main():
    if len(sys.argv) < 2:
        print("usage: check_flow_log.py LOG...", file=sys.stderr)
        return 2
    problems = [problem for path in sys.argv[1:] for problem in check(path)]
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{len(sys.argv) - 1} logs, {len(problems)} findings")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
