#!/usr/bin/env python3
"""Outline, macro places, keep-outs and pin slots of kranji_npd, sized from the synthesis report."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import cell_report  # noqa: E402

# SITE AND GRID
SITE_X = 0.48          # CoreSite width, also the Metal2 and Metal4 track pitch
ROW_Y = 3.78           # CoreSite height
MARGIN_X = 21 * SITE_X  # die edge to core, room for pin access
MARGIN_Y = 3 * ROW_Y

# SIZING
UTILIZATION = 0.52     # cells and macros over the core, at the floorplan
ASPECT = 2.0           # core width over height
HALO = 20.0
MOUTH = 20.0           # soft blockage beyond the row edge, past the halo
EAST_ROOM = 60.0       # free core beyond the last macro column, for the south-east pins

# MACROS
# Three columns in the north and south rows, from the west core edge, leaving 80 um channels.
COLUMN_PITCH = 676.0
COLUMNS = 3
ACC_X = 200.0
STATE_X = 1300.0
# The tracker's bank logic sits between the middle and the south rows, so the state RAM faces south.
STATE_PINS = "south"

WIDE = "RM_IHPSG13_1P_256x48_c2_bm_bist"
NARROW = "RM_IHPSG13_1P_256x32_c2_bm_bist"


def lef_size(lef_dir, macro):
    text = (Path(lef_dir) / f"{macro}.lef").read_text()
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not found:
        raise ValueError(f"no SIZE in the LEF of {macro}")
    return float(found.group(1)), float(found.group(2))


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def snap_up(value, pitch):
    return round(math.ceil(value / pitch - 1e-9) * pitch, 3)


def plan(std_area, macro_counts, sizes):
    wide_w, wide_h = sizes[WIDE]
    narrow_w, narrow_h = sizes[NARROW]
    macro_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in macro_counts.items())

    # Core from the utilization target, then as large as the macro plan needs.
    height = math.sqrt((std_area + macro_area) / UTILIZATION / ASPECT)
    width = ASPECT * height
    notes = []
    pitch = snap(COLUMN_PITCH, SITE_X)
    min_width = (COLUMNS - 1) * pitch + wide_w + HALO + EAST_ROOM
    min_height = 4 * wide_h + 2 * (2 * HALO + 100.0)
    if width < min_width or height < min_height:
        notes.append(f"core raised from {width:.0f} x {height:.0f} um to fit the macro plan")
        height = max(height, min_height, min_width / ASPECT)
        width = ASPECT * height
    width = snap_up(width, SITE_X)
    height = snap_up(height, ROW_Y)

    core = (MARGIN_X, MARGIN_Y, round(MARGIN_X + width, 3), round(MARGIN_Y + height, 3))
    die = (0.0, 0.0, round(core[2] + MARGIN_X, 3), round(core[3] + MARGIN_Y, 3))
    x0, y0 = core[0], core[1]

    def column(x):
        return snap(x0 + x, SITE_X)

    # Rows flush with the north and south core edges, pins facing into the core; the middle row
    # centred, with the two accumulator RAMs back to back.
    north_y = round(core[3] - wide_h, 3)
    south_y = y0
    middle = y0 + snap((height - 2 * wide_h) / 2, ROW_Y)
    macros = {}
    # Columns on a whole multiple of the snapped pitch, so both channels are equal.
    for index in range(COLUMNS):
        x = round(x0 + index * pitch, 3)
        macros[f"u_coh_ram{index}"] = (x, north_y, "R0")
        macros[f"u_coh_ram{index + COLUMNS}"] = (x, south_y, "MX")
    macros["u_acc_ram1"] = (column(ACC_X), middle, "R0")
    macros["u_acc_ram0"] = (column(ACC_X), round(middle + wide_h, 3), "MX")
    state_y = y0 + snap((height - narrow_h) / 2, ROW_Y)
    macros["u_state_ram"] = (column(STATE_X), state_y, "R0" if STATE_PINS == "south" else "MX")

    masters = {name: (NARROW if name == "u_state_ram" else WIDE) for name in macros}
    planned = {WIDE: 0, NARROW: 0}
    for master in masters.values():
        planned[master] += 1
    if any(macro_counts.get(name, 0) != count for name, count in planned.items()):
        raise ValueError(f"synthesis has macros {macro_counts}, the plan {planned}")

    # Soft blockages over the channels between macros of a row, reaching past the halo at the mouth.
    blockages = []
    channels = {}
    for row, (y_low, y_high) in (("north", (north_y - HALO - MOUTH, core[3])),
                                 ("south", (core[1], south_y + wide_h + HALO + MOUTH))):
        first = 0 if row == "north" else 3
        for left in range(2):
            west = macros[f"u_coh_ram{first + left}"][0] + wide_w
            east = macros[f"u_coh_ram{first + left + 1}"][0]
            blockages.append((round(west, 3), round(y_low, 3), round(east, 3), round(y_high, 3)))
            channels[f"{row}_{first + left}{first + left + 1}"] = (round(west, 3), round(east, 3))
    channels["south_east"] = (round(macros["u_coh_ram5"][0] + wide_w + HALO, 3), core[2])

    utilization = (std_area + macro_area) / (width * height)
    return {
        "die": die, "core": core, "macros": macros, "masters": masters, "sizes": sizes,
        "blockages": blockages, "channels": channels, "std_area": std_area,
        "macro_area": macro_area, "utilization": utilization, "notes": notes,
    }


def write_mk(path, result, source):
    die, core = result["die"], result["core"]
    Path(path).write_text(
        f"# Generated by flow/floorplan.py from {source}; do not edit.\n"
        f"export DIE_AREA  = {' '.join(f'{value:g}' for value in die)}\n"
        f"export CORE_AREA = {' '.join(f'{value:g}' for value in core)}\n")


def write_tcl(path, result, source):
    lines = [f"# Generated by flow/floorplan.py from {source}; do not edit.",
             "namespace eval ::kranji_plan {"]
    lines.append(f"    variable die {{{' '.join(f'{v:g}' for v in result['die'])}}}")
    lines.append(f"    variable core {{{' '.join(f'{v:g}' for v in result['core'])}}}")
    lines.append(f"    variable halo {HALO:g}")
    lines.append(f"    variable utilization {UTILIZATION:g}")
    lines.append(f"    variable aspect {ASPECT:g}")
    lines.append("    variable macros {")
    for name, (x, y, orient) in result["macros"].items():
        master = result["masters"][name]
        lines.append(f"        {name} {{{x:g} {y:g} {orient} {master}}}")
    lines.append("    }")
    lines.append("    variable soft_blockages {")
    for box in result["blockages"]:
        lines.append(f"        {{{' '.join(f'{v:g}' for v in box)}}}")
    lines.append("    }")
    lines.append("    variable channels {")
    for name, (low, high) in result["channels"].items():
        lines.append(f"        {name} {{{low:g} {high:g}}}")
    lines.append("    }")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True, help="synth_stat.txt of the hierarchical synthesis")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's SRAM LEFs")
    parser.add_argument("--mk", required=True, help="make fragment to write")
    parser.add_argument("--tcl", required=True, help="Tcl plan to write")
    args = parser.parse_args()

    try:
        modules = cell_report.parse(Path(args.stat).read_text())
        cells, area = cell_report.total(modules, cell_report.TOP)
        figures = cell_report.summary(cells, area)
        macro_counts = {name: count for name, count in cells.items() if cell_report.MACRO.match(name)}
        sizes = {name: lef_size(args.lef_dir, name) for name in (WIDE, NARROW)}
        result = plan(figures["area"], macro_counts, sizes)
    except (OSError, ValueError) as error:
        print(f"floorplan.py: {error}", file=sys.stderr)
        return 1

    write_mk(args.mk, result, Path(args.stat).name)
    write_tcl(args.tcl, result, Path(args.stat).name)
    core = result["core"]
    print(f"cells {result['std_area']:.0f} um2 (no buffers), macros {result['macro_area']:.0f} um2")
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"utilization {100 * result['utilization']:.1f}%")
    for note in result["notes"]:
        print(f"note: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
