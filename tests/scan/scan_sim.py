#!/usr/bin/env python3
"""Usage: scan_sim.py --netlist NETLIST --work DIR [--chains scan_chains.txt] [--lengths TRACE_JSON]
                   [--seed N]"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import scan_chain

HERE = Path(__file__).resolve().parent
THREADS = 4
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 600

STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBS = [
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
]
SUPPLY_PIN = re.compile(r"\\?(VDD|VSS|VDDARRAY)!?$")


class SimError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise SimError(f"{command[0]} timed out after {timeout} s, see {log}")


# ==== CELL MODELS ============================================================
# Logic models come from the Liberty file at run time. Liberty gives no function for the clock
# gate, so its model is kept beside the bench. The SRAMs are empty, with outputs at zero.

def write_models(work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SimError("PDK_ROOT is not set")
    libraries = [Path(pdk) / STDCELL_LIB] + [Path(pdk) / lib for lib in SRAM_LIBS]
    for library in libraries:
        if not library.is_file():
            raise SimError(f"missing {library}")

    models = work / "models.v"
    script = [f"read_liberty -ignore_miss_func {libraries[0]}"]
    script += [f"read_liberty -lib {library}" for library in libraries[1:]]
    script += [
        "setattr -mod -unset blackbox =RM_IHPSG13_*",
        "setundef -undriven -zero =RM_IHPSG13_*",
        f"write_verilog -noattr {models}",
    ]
    (work / "models.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", str(work / "models.log"), str(work / "models.ys")],
           work / "models.out", 300) != 0:
        raise SimError(f"yosys could not write the cell models, see {work / 'models.log'}")
    return models.read_text() + (HERE / "sg13g2_slgcp_1.v").read_text()


def module_ports(text):
    ports = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        ports[match.group(1)] = {port.strip() for port in match.group(2).split(",") if port.strip()}
    return ports


def fit_models(text, netlist):
    """Give the models the supply pins that the netlist connects, and fail on any other gap."""
    ports = module_ports(text)
    used = {}
    for instance in netlist.instances:
        used.setdefault(instance.cell, set()).update(instance.pins)
    missing = sorted(cell for cell in used if cell not in ports)
    if missing:
        raise SimError(f"no model for {', '.join(missing[:5])}")

    # Supply pins are added as inputs. As inout ports they become tristate nets with a driver on
    # every cell, and Verilator then took 24 minutes to build a routed netlist.
    for cell, pins in sorted(used.items()):
        extra = pins - ports[cell]
        if not extra:
            continue
        unknown = sorted(pin for pin in extra if not SUPPLY_PIN.match(pin))
        if unknown:
            raise SimError(f"{cell} has no pin {unknown[0]} in its model")
        supplies = sorted(extra)
        header = re.search(rf"^module\s+{re.escape(cell)}\s*\(", text, re.M)
        added = "".join(f"{pin} , " for pin in supplies)
        declared = "".join(f"  input {pin} ;\n" for pin in supplies)
        end = text.index(");", header.end()) + 2
        text = text[:header.end()] + added + text[header.end():end] + "\n" + declared + text[end:]
    return text


# ==== BUILD AND RUN ==========================================================

def build(work, netlist_path, models):
    model_file = work / "models_fit.v"
    model_file.write_text(models)
    obj = work / "obj"
    if obj.exists():
        shutil.rmtree(obj)

    # Verilator settles the buffered and gated clocks before any flop updates, so the zero-delay
    # clock tree cannot race the chain data.
    command = [
        "verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "scan_shift_tb", "--Mdir", str(obj), "-o", "scan_shift",
        str(HERE / "scan_shift_tb.sv"), str(model_file), str(netlist_path),
    ]
    start = time.time()
    log = work / "verilator.log"
    if run(command, log, BUILD_TIMEOUT) != 0 or not (obj / "scan_shift").is_file():
        errors = [line for line in log.read_text().splitlines() if "%Error" in line or "error:" in line]
        for line in errors[:10]:
            print(line)
        raise SimError(f"verilator build failed, see {log}")
    return obj / "scan_shift", time.time() - start


# Verilator has no X. Every flop starts at a random value instead, and the first L cycles of a
# chain are never compared.
def simulate(binary, work, chains, seed):
    command = [str(binary), "+verilator+rand+reset+2", "+verilator+seed+7", f"+seed={seed}"]
    for chain in chains:
        command.append(f"+length{chain['chain']}={chain['length']}")
        if chain["inverting"]:
            command.append(f"+inverting{chain['chain']}")
    start = time.time()
    log = work / "shift.log"
    code = run(command, log, RUN_TIMEOUT)
    lines = log.read_text().splitlines()
    for line in lines:
        if not line.startswith(("-", "%", "[", "Aborting", "SCAN SHIFT ")):
            print(line)
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
    if not verdicts:
        print(f"the bench ended with code {code} and no verdict, see {log}")
    return code == 0 and verdicts == ["SCAN SHIFT PASS"], time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", help="the flow's chain listing, compared with the trace")
    parser.add_argument("--lengths", help="take the chains from this trace instead of the netlist")
    parser.add_argument("--seed", type=int, default=20261)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        for tool in ("yosys", "verilator", "make"):
            if not shutil.which(tool):
                raise SimError(f"{tool} is not on PATH")
        netlist_path = Path(args.netlist)
        if not netlist_path.is_file():
            raise SimError(f"no netlist {netlist_path}")
        print(f"netlist {netlist_path}")

        # TRACE
        netlist = scan_chain.Netlist(netlist_path)
        if args.lengths:
            traced = json.loads(Path(args.lengths).read_text())
            if traced.get("errors") or len(traced.get("chains", [])) != scan_chain.CHAINS:
                raise SimError(f"{args.lengths} holds no complete trace")
            print(f"chain lengths from {args.lengths}")
        else:
            if args.chains:
                print(f"chain order compared with {args.chains}")
            else:
                print("no chain listing beside the netlist, lengths from the trace alone")
            if not scan_chain.trace(netlist, work / "trace.json", args.chains):
                raise SimError("the chains could not be traced")
            traced = json.loads((work / "trace.json").read_text())

        # BUILD AND SHIFT
        models = fit_models(write_models(work), netlist)
        binary, build_seconds = build(work, netlist_path, models)
        passed, run_seconds = simulate(binary, work, traced["chains"], args.seed)
    except (SimError, scan_chain.NetlistError, OSError, ValueError) as error:
        print(f"scan_sim.py: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    print(f"build {build_seconds:.0f} s, shift {run_seconds:.1f} s, total {time.time() - start:.0f} s")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
