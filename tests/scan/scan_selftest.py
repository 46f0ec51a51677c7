#!/usr/bin/env python3
"""Usage: scan_selftest.py --netlist NETLIST --work DIR"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

import scan_chain

HERE = Path(__file__).resolve().parent
BROKEN_CHAIN = 3
CHAIN_LINE = re.compile(r"^chain (\d+)\s+length\s+(\d+)\s+checked\s+(\d+)\s+mismatches\s+(\d+)")


def shift(netlist, work, *options):
    command = [sys.executable, str(HERE / "scan_sim.py"), "--netlist", str(netlist), "--work", str(work)]
    result = subprocess.run(command + list(options), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    lines = result.stdout.splitlines()
    for line in lines:
        print(f"  {line}")
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    selftest = work / "selftest"
    selftest.mkdir(parents=True, exist_ok=True)
    broken = work / f"broken_chain{BROKEN_CHAIN}.v"
    reference = selftest / "reference.json"
    findings = []

    # REFERENCE TRACE AND BROKEN COPY
    try:
        netlist = scan_chain.Netlist(args.netlist)
        if not scan_chain.trace(netlist, reference):
            raise scan_chain.NetlistError("the intact netlist does not trace")
        traced = json.loads(reference.read_text())
        flop, position = scan_chain.break_chain(netlist, traced, BROKEN_CHAIN, broken)
    except (scan_chain.NetlistError, OSError, ValueError) as error:
        print(f"scan_selftest.py: {error}")
        print("SCAN SELFTEST FAIL")
        return 1

    # TRACE OF THE BROKEN COPY
    # The cut must stop the trace of that chain, and of no other.
    print(f"shift of {broken}, chains traced from it")
    code, lines = shift(broken, selftest)
    errors = [line for line in lines if line.startswith("trace error:")]
    cut = [line for line in errors if f"chain {BROKEN_CHAIN}:" in line]
    if code == 0 or lines[-1:] != ["SCAN SHIFT FAIL"]:
        findings.append("the broken copy was not failed")
    if len(errors) != 1 or len(cut) != 1:
        findings.append(f"expected one trace error on chain {BROKEN_CHAIN}, found {len(errors)}")

    # SHIFT OF THE BROKEN COPY
    # With the lengths of the intact netlist the bench runs, and must see the cut itself.
    print(f"shift of {broken}, chains from {reference}")
    code, lines = shift(broken, selftest, "--lengths", str(reference))
    counts = {int(m.group(1)): int(m.group(4)) for m in map(CHAIN_LINE.match, lines) if m}
    if code == 0 or lines[-1:] != ["SCAN SHIFT FAIL"]:
        findings.append("the shift of the broken copy was not failed")
    if sorted(counts) != list(range(scan_chain.CHAINS)):
        findings.append("the bench did not report every chain")
    elif counts[BROKEN_CHAIN] == 0:
        findings.append(f"no mismatch on chain {BROKEN_CHAIN}")
    elif any(counts[chain] for chain in counts if chain != BROKEN_CHAIN):
        findings.append("mismatches on intact chains")

    print(f"broken: chain {BROKEN_CHAIN} at position {position} ({flop})")
    for finding in findings:
        print(f"selftest: {finding}")
    if findings:
        print("SCAN SELFTEST FAIL")
        return 1
    print(f"selftest: the trace stops at the cut and the shift shows {counts[BROKEN_CHAIN]} mismatches "
          f"on chain {BROKEN_CHAIN} only")
    print("SCAN SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
