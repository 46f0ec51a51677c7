#!/usr/bin/env python3
"""Cell counts of each unit of kranji_npd from the hierarchical synthesis report (yosys stat)."""

import argparse
import re
import sys
from collections import Counter

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
FLOP = re.compile(r"^sg13g2_s?df")
MACRO = re.compile(r"^RM_IHPSG13_")
TOP = "kranji_npd"


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = Counter()     # cell type -> count, this module only
        self.area = Counter()      # cell type -> area, this module only
        self.children = Counter()  # submodule -> instances


def parse(text):
    """Modules of the per-module sections, ahead of the design hierarchy summary."""
    modules = {}
    current = None
    in_submodules = False
    for line in text.splitlines():
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1)
            if name == "design hierarchy":
                break
            current = modules.setdefault(name, Module(name))
            in_submodules = False
            continue
        if current is None:
            continue
        row = re.match(r"^\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
        if not row:
            if line.strip():
                in_submodules = False
            continue
        count, area, name = int(row.group(1)), row.group(2), row.group(3)
        if name in ("wires", "cells", "ports", "memories", "processes") or name.endswith("bits"):
            in_submodules = False
            continue
        if name == "submodules":
            in_submodules = True
            continue
        if in_submodules:
            current.children[name] += count
        else:
            current.cells[name] += count
            current.area[name] += float(area) if area != "-" else 0.0
    return modules


def total(modules, name, seen=()):
    """Cell and area counters of a module with everything below it."""
    if name in seen:
        raise ValueError(f"recursive hierarchy at {name}")
    module = modules.get(name)
    if module is None:
        raise ValueError(f"stat report has no section for module {name}")
    cells, area = Counter(module.cells), Counter(module.area)
    for child, instances in module.children.items():
        child_cells, child_area = total(modules, child, seen + (name,))
        for cell, count in child_cells.items():
            cells[cell] += instances * count
        for cell, value in child_area.items():
            area[cell] += instances * value
    return cells, area


def unit_name(module):
    """u_lane0 from 'npd_lane$kranji_npd.u_lane0'; the module name where it was not uniquified."""
    if "$" in module:
        return module.split("$", 1)[1].split(".")[-1]
    return module


def summary(cells, area):
    logic = {cell: count for cell, count in cells.items() if not MACRO.match(cell)}
    return {
        "cells": sum(logic.values()),
        "no_buffers": sum(count for cell, count in logic.items() if not BUFFER.match(cell)),
        "flops": sum(count for cell, count in logic.items() if FLOP.match(cell)),
        "macros": sum(count for cell, count in cells.items() if MACRO.match(cell)),
        "area": sum(value for cell, value in area.items() if not MACRO.match(cell) and not BUFFER.match(cell)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="synth_stat.txt from the hierarchical synthesis")
    args = parser.parse_args()

    try:
        with open(args.stat) as handle:
            modules = parse(handle.read())
        if TOP not in modules:
            raise ValueError(f"stat report has no section for the top {TOP}")
        rows = []
        top = modules[TOP]
        for child, instances in sorted(top.children.items(), key=lambda item: unit_name(item[0])):
            rows.append((unit_name(child), child.split("$")[0], instances, summary(*total(modules, child))))
        rows.append(("(top level)", TOP, 1, summary(top.cells, top.area)))
        whole = summary(*total(modules, TOP))
    except (OSError, ValueError) as error:
        print(f"cell_report: {error}", file=sys.stderr)
        return 1

    if sum(row[3]["cells"] for row in rows) != whole["cells"]:
        print("cell_report: units do not add up to the design total", file=sys.stderr)
        return 1

    print(f"{'unit':16} {'module':18} {'cells':>8} {'no buffers':>11} {'flops':>7} {'macros':>7} {'area um2':>11}")
    for unit, module, instances, figures in rows:
        label = unit if instances == 1 else f"{unit} x{instances}"
        print(f"{label:16} {module:18} {figures['cells']:8d} {figures['no_buffers']:11d} "
              f"{figures['flops']:7d} {figures['macros']:7d} {figures['area']:11.0f}")
    print(f"{'total':16} {'':18} {whole['cells']:8d} {whole['no_buffers']:11d} "
          f"{whole['flops']:7d} {whole['macros']:7d} {whole['area']:11.0f}")
    print("area is standard cells without buffers; macros are counted apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
