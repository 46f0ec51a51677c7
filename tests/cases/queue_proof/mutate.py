#!/usr/bin/env python3
"""Usage: mutate.py NETLIST [WORK]

Turns the NAND2 that drives the first entry flop of u_report into a NOR2, and passes only if
flow/b/queue_proof.py finds outputs that differ."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def report_module(text):
    instance = re.search(r"^\s*(\S+)\s+u_report\s*\(", text, re.M)
    if not instance:
        raise SystemExit("no u_report instance in the netlist")
    start = text.index(f"module {instance.group(1)} ")
    return start, text.index("endmodule", start)


def mutate(text):
    start, end = report_module(text)
    cells = list(CELL.finditer(text, start, end))
    drivers = {}
    for cell in cells:
        pins = {pin: net.strip() for pin, net in PIN.findall(cell.group(3))}
        if "Y" in pins:
            drivers[pins["Y"]] = cell

    entries = sorted((cell.group(2), dict(PIN.findall(cell.group(3)))["D"].strip())
                     for cell in cells if cell.group(2).startswith("\\entries[") and "dfrbpq" in cell.group(1))
    for flop, data in entries:
        driver = drivers.get(data)
        if driver and driver.group(1) == "sg13g2_nand2_1":
            mutant = text[:driver.start(1)] + "sg13g2_nor2_1" + text[driver.end(1):]
            return mutant, f"{driver.group(2)} (D of {flop}) sg13g2_nand2_1 -> sg13g2_nor2_1"
    raise SystemExit("no entry flop of u_report is driven by a sg13g2_nand2_1")


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    netlist = Path(sys.argv[1])
    work = Path(sys.argv[2]) if len(sys.argv) == 3 else ROOT / "build/flow_b/queue_proof/selftest"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    mutant, change = mutate(netlist.read_text())
    (work / netlist.name).write_text(mutant)
    print(f"mutant: {change}")

    proof = subprocess.run([sys.executable, str(ROOT / "flow/b/queue_proof.py"), str(work / netlist.name),
                            "--work", str(work / "proof")], capture_output=True, text=True)
    print(proof.stdout.strip())
    if proof.returncode and proof.stdout.startswith("QUEUE-PROOF FAIL outputs differ"):
        print("selftest passed: the check rejects the mutant")
        return 0
    print("selftest FAILED: the check did not find the mutant's difference")
    return 1


if __name__ == "__main__":
    sys.exit(main())
