#!/usr/bin/env python3
"""Proves that u_report in a synthesized kranji_npd_b netlist behaves as rtl/npd_report_b.sv from
reset, and prints one line, QUEUE-PROOF PASS or QUEUE-PROOF FAIL."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NETLIST = ROOT / "build/flow_b/results/ihp-sg13g2/kranji_npd_b/base/1_2_yosys.v"
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


class Failure(Exception):
    pass


def run(command, log, timeout, env=None):
    started = time.monotonic()
    try:
        with open(log, "w") as out:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                                  timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
    except OSError as error:
        raise Failure(f"cannot run {command[0]}: {error.strerror}")
    return done.returncode, time.monotonic() - started


def build_miter(args, work):
    env = dict(os.environ, QUEUE_NETLIST=str(args.netlist), QUEUE_LIBERTY=str(args.liberty),
               QUEUE_RTL=str(args.rtl), QUEUE_MODULE=args.rtl.stem, QUEUE_WORK=str(work))
    script = Path(__file__).with_suffix(".tcl")
    log = work / "yosys.log"
    code, seconds = run([args.yosys, "-q", "-l", str(log), "-c", str(script)], log, args.timeout, env)
    if code:
        errors = [line for line in log.read_text(errors="replace").splitlines() if "ERROR" in line]
        raise Failure(f"yosys: {errors[0] if errors else f'exit code {code}'} (log {log})")
    return seconds


def miter_size(aiger):
    header = aiger.read_bytes().split(b"\n", 1)[0].decode(errors="replace").split()
    if len(header) < 6 or header[0] != "aig":
        raise Failure(f"{aiger} has no AIGER header")
    inputs, latches, outputs, ands = (int(field) for field in header[2:6])
    if outputs != 1:
        raise Failure(f"miter has {outputs} outputs, not one")
    return inputs, latches, ands


def prove(args, work):
    log = work / "abc.log"
    commands = f"read_aiger {work / 'queue_proof.aig'}; print_stats; dprove"
    code, seconds = run([args.abc, "-c", commands], log, args.timeout)
    text = log.read_text(errors="replace")
    if code:
        raise Failure(f"yosys-abc exit code {code} (log {log})")
    verdicts = re.findall(r"Networks are ([^.]*)\.", text, re.I)
    verdict = verdicts[-1].strip().lower() if verdicts else "no result from dprove"
    if verdict == "not equivalent":
        frame = re.search(r"asserted in frame (\d+)", text)
        where = f" in frame {frame.group(1)}" if frame else ""
        raise Failure(f"outputs differ{where} (log {log})")
    if verdict != "equivalent":
        raise Failure(f"undecided (dprove: {verdict}, log {log})")
    return seconds


def check(args):
    for path in (args.netlist, args.liberty, args.rtl):
        if not path.is_file():
            raise Failure(f"missing file {path}")
    args.netlist, args.liberty, args.rtl = (path.resolve() for path in (args.netlist, args.liberty, args.rtl))
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("cut_cells.txt", "queue_proof.aig", "abc.log"):
        (work / stale).unlink(missing_ok=True)

    synthesis = build_miter(args, work)
    cells = len((work / "cut_cells.txt").read_text().split())
    if cells == 0:
        raise Failure("no u_report cells in the netlist")
    inputs, latches, ands = miter_size(work / "queue_proof.aig")

    proof = prove(args, work)
    return (f"u_report of {args.netlist.name} equals {args.rtl.name} from reset "
            f"({cells} cells, miter {inputs} inputs {latches} latches {ands} ands, "
            f"yosys {synthesis:.0f} s, dprove {proof:.1f} s)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", type=Path, default=NETLIST)
    parser.add_argument("--work", type=Path, default=ROOT / "build/flow_b/queue_proof")
    parser.add_argument("--liberty", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/missing/PDK_ROOT")) / LIBERTY)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl/npd_report_b.sv",
                        help="the unit's source, whose module has the file's name")
    parser.add_argument("--timeout", type=int, default=300, help="per tool run, in seconds")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    args = parser.parse_args()

    try:
        details = check(args)
    except Failure as failure:
        print(f"QUEUE-PROOF FAIL {failure}")
        return 1
    except Exception as error:
        print(f"QUEUE-PROOF FAIL {type(error).__name__}: {error}")
        return 1
    print(f"QUEUE-PROOF PASS {details}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
