#!/usr/bin/env python3
"""Run one release step and measure its time and peak resident memory."""

import argparse
import collections
import os
import signal
import subprocess
import sys
import time


def session_rss(session):
    """Resident memory in bytes of every process in one session, by program name."""
    page = os.sysconf("SC_PAGE_SIZE")
    by_program = collections.Counter()
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
        except OSError:
            continue

        # The name in parentheses may hold spaces, so split after its closing parenthesis.
        name = stat[stat.index("(") + 1:stat.rindex(")")]
        fields = stat[stat.rindex(")") + 2:].split()
        if int(fields[3]) != session:
            continue
        by_program[name] += int(fields[21]) * page
    return by_program


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True, help="table that each step appends its row to")
    parser.add_argument("--timeout-min", type=float, required=True)
    parser.add_argument("--interval", type=float, default=1.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    # A session of its own, so that children that lose their parent are still counted and stopped.
    start = time.monotonic()
    child = subprocess.Popen(command, start_new_session=True)
    peak_total = 0
    peak_programs = collections.Counter()
    timed_out = False
    while child.poll() is None:
        programs = session_rss(child.pid)
        peak_total = max(peak_total, sum(programs.values()))
        for name, rss in programs.items():
            peak_programs[name] = max(peak_programs[name], rss)
        if time.monotonic() - start > args.timeout_min * 60:
            timed_out = True
            os.killpg(child.pid, signal.SIGTERM)
            time.sleep(10)
            os.killpg(child.pid, signal.SIGKILL)
            break
        time.sleep(args.interval)
    status = child.wait()

    # Nothing of a failed step may outlive it.
    if status != 0 or timed_out:
        try:
            os.killpg(child.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    minutes = (time.monotonic() - start) / 60
    if timed_out:
        outcome = f"timed out after {args.timeout_min:g} min"
    elif status < 0:
        outcome = f"killed by signal {-status}"
    elif status > 0:
        outcome = f"exit {status}"
    else:
        outcome = "pass"
    largest = ", ".join(f"{name} {rss / 2**30:.1f}" for name, rss in peak_programs.most_common(3))
    row = f"{args.name}\t{outcome}\t{minutes:.1f}\t{peak_total / 2**30:.1f}\t{largest}"
    with open(args.log, "a") as handle:
        handle.write(row + "\n")
    print(f"STEP {row}", flush=True)
    sys.exit(0 if outcome == "pass" else 1)


if __name__ == "__main__":
    main()
