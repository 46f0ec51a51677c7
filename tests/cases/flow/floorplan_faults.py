#!/usr/bin/env python3
"""Usage: floorplan_faults.py PLACED_ODB"""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]

# name: (Tcl that damages the loaded database, or None for a settings fault; expected finding)
FAULTS = {
    "wrong_layer": (None, "setting MAX_ROUTING_LAYER"),
    "moved_pin": ("""
        set die [[ord::get_db_block] getDieArea]
        place_pin -pin_name {smp_i[0]} -layer Metal3 -force_to_die_boundary \\
            -location [list [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 2000.0}]]
        """, "pin smp_i[0] is on the east edge"),
    "rotated_macro": ("""
        set inst [[ord::get_db_block] findInst u_coh_ram0/u_mem]
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
        """, "u_coh_ram0 is MX"),
    "plain_flop": ("""
        set block [ord::get_db_block]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] planted_flop]
        $inst setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
        $inst setPlacementStatus PLACED
        """, "flops are not scan-capable"),
    "broken_chain": ("""
        set block [ord::get_db_block]
        foreach inst [$block getInsts] {
            if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
            set data [$inst findITerm SCD]
            set net [$data getNet]
            $data disconnect
            $data connect [[$inst findITerm D] getNet]
            break
        }
        """, "breaks after"),
    "cell_in_keep_out": ("""
        set block [ord::get_db_block]
        set macro [[$block findInst u_acc_ram1/u_mem] getBBox]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            $inst setLocation [expr {[$macro xMin] + 40000}] [expr {[$macro yMin] - 7560}]
            break
        }
        """, "cells inside the keep-out of u_acc_ram1"),
    "smaller_outline": ("""
        set block [ord::get_db_block]
        $block setDieArea [odb::new_Rect 0 0 2472000 1251180]
        $block setCoreArea [odb::new_Rect 10080 11340 2461920 1239840]
        """, "die is 0 0 2472 1251.18 um, the frozen plan has 0 0 2479.2 1254.96 um"),
    "crowded_core": ("""
        set block [ord::get_db_block]
        set core [$block getCoreArea]
        $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 151200}]]
        """, "is outside 48% to 61%"),
    "moved_macro": ("""
        set inst [[ord::get_db_block] findInst u_acc_ram1/u_mem]
        $inst setPlacementStatus PLACED
        $inst setLocation [lindex [$inst getLocation] 0] 506520
        $inst setPlacementStatus FIRM
        """, "u_acc_ram1 is at 210.24 506.52 R0, the frozen plan has 210.24 510.3 R0"),
    "shifted_pin": ("""
        place_pin -pin_name {rpt_beam[0]} -layer Metal3 -location {2479.2 423.36} -force_to_die_boundary
        """, "pin rpt_beam[0] differs from pins.tsv"),
    "moved_strap": ("""
        foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getWireShapeType] ne "STRIPE"} continue
                if {[[$shape getTechLayer] getName] ne "Metal5"} continue
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [expr {[$shape yMin] + 3780}] \\
                    [$shape xMax] [expr {[$shape yMax] + 3780}] STRIPE
                odb::dbSBox_destroy $shape
                break
            }
        }
        """, "grid VDD STRIPE Metal5 differs from grid.tsv"),
}


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    placed = Path(sys.argv[1]).resolve()
    if not placed.is_file():
        print(f"FAIL no database {placed}")
        return 1
    failures = 0

    # UNFAULTED DATABASE
    # A check that rejects the unfaulted database would seem to catch every fault, so it must pass.
    clean = subprocess.run(OPENROAD + ["-python", str(ROOT / "scripts" / "check_floorplan.py"),
                                       "--odb", str(placed), "--config", str(ROOT / "flow" / "config.mk")],
                           capture_output=True, text=True)
    if clean.returncode:
        print(f"FAIL unfaulted: rejected\n{clean.stdout[-800:]}")
        failures += 1
    else:
        summary = [line for line in clean.stdout.splitlines() if line.startswith("frozen plan")]
        print(f"ok unfaulted: accepted, {' '.join(summary)}")

    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        for name, (damage, finding) in FAULTS.items():
            odb_path, config = placed, ROOT / "flow" / "config.mk"
            if damage is None:
                flow = scratch / name
                shutil.copytree(ROOT / "flow", flow)
                text = (flow / "config.mk").read_text()
                (flow / "config.mk").write_text(text.replace("MAX_ROUTING_LAYER = Metal5", "MAX_ROUTING_LAYER = TopMetal2"))
                config = flow / "config.mk"
            else:
                odb_path = scratch / f"{name}.odb"
                script = scratch / f"{name}.tcl"
                script.write_text(f"read_db {placed}\n{damage}\nwrite_db {odb_path}\n")
                planted = subprocess.run(OPENROAD + [str(script)], capture_output=True, text=True)
                if planted.returncode or not odb_path.is_file():
                    print(f"FAIL {name}: the fault could not be planted\n{planted.stdout[-800:]}")
                    failures += 1
                    continue
            result = subprocess.run(OPENROAD + ["-python", str(ROOT / "scripts" / "check_floorplan.py"),
                                                "--odb", str(odb_path), "--config", str(config)],
                                    capture_output=True, text=True)
            found = [line for line in result.stdout.splitlines() if line.startswith("FAIL") and finding in line]
            if result.returncode == 0:
                print(f"FAIL {name}: accepted")
                failures += 1
            elif not found:
                print(f"FAIL {name}: rejected, but not for '{finding}'\n{result.stdout[-800:]}")
                failures += 1
            else:
                print(f"ok {name}: {found[0][5:]}")
    print(f"{len(FAULTS) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
