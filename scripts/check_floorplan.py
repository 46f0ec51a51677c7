"""Hold a placed kranji_npd or kranji_npd_b database and the flow settings to the floorplan and scan
targets."""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

import odb

UTILIZATION = 0.52
# Scan twins and repair buffers come on top of the synthesized area that sized the core. The
# tracker changes after release 1.0's freeze add cells on its frozen outline, which put the placed
# design of 9aeab19 at 60.0%.
UTILIZATION_BAND = (-0.04, 0.09)
ASPECT = 2.0
HALO_UM = 20.0
TOP_SIGNAL_LAYER = "Metal5"
FORBIDDEN_LAYER = "TopMetal2"

# FROZEN PLAN
# Release 1.0 keeps the outline and macro places of plan.tcl, and the pin shapes and supply grid
# that scripts/plan_frozen.py took from the floorplan database of that plan.
PLAN_DIR = Path(__file__).resolve().parents[1] / "flow" / "plan"
GENERATOR = "scripts/plan_frozen.py"
PIN_COLUMNS = ["port", "layer", "x_min", "y_min", "x_max", "y_max"]
GRID_COLUMNS = ["net", "shape", "layer", "x_min", "y_min", "x_max", "y_max"]
COUNT_COLUMNS = ["net", "kind", "name", "count"]
REPORTED = 5            # differences listed per table before a count of the rest

# Row, orientation and the edge its pins face, for each SRAM wrapper.
MACROS = {
    "u_coh_ram0": ("north", "R0", "south"),
    "u_coh_ram1": ("north", "R0", "south"),
    "u_coh_ram2": ("north", "R0", "south"),
    "u_coh_ram3": ("south", "MX", "north"),
    "u_coh_ram4": ("south", "MX", "north"),
    "u_coh_ram5": ("south", "MX", "north"),
    "u_acc_ram0": ("middle", "MX", "north"),
    "u_acc_ram1": ("middle", "R0", "south"),
    "u_state_ram": ("middle", "R0", "south"),
}

# Targets by design. Channels are pairs of macros of a row that need a soft blockage between them,
# stacks are (upper, lower) pairs back to back, and centred macros are centred vertically on the
# core, a stack at its joint. South pins go in the listed south channels or east of the corner
# macro, the clock in the channel named by clock. Where rows are listed, their macros lie in that
# order from west to east.
TARGETS = {
    "kranji_npd": {
        "macros": MACROS,
        "frozen": True,
        "channels": [("u_coh_ram0", "u_coh_ram1"), ("u_coh_ram1", "u_coh_ram2"),
                     ("u_coh_ram3", "u_coh_ram4"), ("u_coh_ram4", "u_coh_ram5")],
        "stacks": [("u_acc_ram0", "u_acc_ram1")],
        "centred": ["u_acc_ram0", "u_state_ram"],
        "south": [("u_coh_ram3", "u_coh_ram4"), ("u_coh_ram4", "u_coh_ram5")],
        "corner": "u_coh_ram5",
        "clock": ("u_coh_ram4", "u_coh_ram5"),
    },
    "kranji_npd_b": {
        "macros": {**MACROS,
                   "u_prev_ram0": ("north", "R0", "south"),
                   "u_prev_ram1": ("south", "MX", "north"),
                   "u_hop_ram0": ("middle", "MX", "north"),
                   "u_hop_ram1": ("middle", "R0", "south")},
        "channels": [("u_coh_ram0", "u_coh_ram1"), ("u_coh_ram1", "u_coh_ram2"), ("u_coh_ram2", "u_prev_ram0"),
                     ("u_coh_ram3", "u_coh_ram4"), ("u_coh_ram4", "u_coh_ram5"), ("u_coh_ram5", "u_prev_ram1"),
                     ("u_state_ram", "u_hop_ram1")],
        "stacks": [("u_acc_ram0", "u_acc_ram1"), ("u_hop_ram0", "u_hop_ram1")],
        "centred": ["u_acc_ram0", "u_hop_ram0", "u_state_ram"],
        "south": [("u_coh_ram3", "u_coh_ram4"), ("u_coh_ram4", "u_coh_ram5"), ("u_coh_ram5", "u_prev_ram1")],
        "corner": "u_prev_ram1",
        "clock": ("u_coh_ram4", "u_coh_ram5"),
        "rows": {"north": ["u_coh_ram0", "u_coh_ram1", "u_coh_ram2", "u_prev_ram0"],
                 "south": ["u_coh_ram3", "u_coh_ram4", "u_coh_ram5", "u_prev_ram1"],
                 "middle": ["u_acc_ram1", "u_state_ram", "u_hop_ram1"]},
    },
}

NON_SCAN_FLOP = re.compile(r"^sg13g2_(dfrbp|dfrbpq)_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SCAN_CHAINS = 8
SYNC_FIRST_STAGE = re.compile(r"reset_sync.stage1")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def read_settings(config, settings=None):
    """export NAME = VALUE from the config and the files it includes, in make's order. Each value
    keeps the folder of the file that set it, where $(KRANJI_FLOW) points."""
    settings = {} if settings is None else settings
    folder = Path(config).resolve().parent
    for line in Path(config).read_text().splitlines():
        found = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = (found.group(2), folder)
        included = re.match(r"^\s*-?include\s+\$\(KRANJI_FLOW\)/(\S+)\s*$", line)
        if not included:
            included = re.match(r"^\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            read_settings(folder / included.group(1), settings)
    return settings


def check_settings(settings, config, design):
    expected = {"MAX_ROUTING_LAYER": TOP_SIGNAL_LAYER, "MIN_ROUTING_LAYER": "Metal2",
                "MACRO_PLACE_HALO": f"{HALO_UM:g} {HALO_UM:g}", "GPL_TIMING_DRIVEN": "1"}
    if design != "kranji_npd":
        expected["DESIGN_NAME"] = design
    for name, value in expected.items():
        found = settings.get(name, (None, None))[0]
        if found != value:
            fail(f"setting {name} is {found!r} in {config}, the target is {value!r}")
    hook, folder = settings.get("POST_FLOORPLAN_TCL", ("", None))
    hook = hook.replace("$(KRANJI_FLOW)", str(folder))
    if not hook or not Path(hook).is_file() or "scan_replace" not in Path(hook).read_text():
        fail(f"POST_FLOORPLAN_TCL ({hook or 'unset'}) does not run scan_replace")


def check_outline(block, macros, um, stage):
    core = box(block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    if abs(width / height - ASPECT) > 0.01:
        fail(f"core is {width / um:.1f} x {height / um:.1f} um, aspect {width / height:.3f}, target {ASPECT}")

    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        cell_area += master.getWidth() * master.getHeight()
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros.values())
    utilization = (cell_area + macro_area) / (width * height)
    low, high = UTILIZATION + UTILIZATION_BAND[0], UTILIZATION + UTILIZATION_BAND[1]
    print(f"core {width / um:.2f} x {height / um:.2f} um, utilization {100 * utilization:.1f}% "
          f"(cells {cell_area / um ** 2:.0f} um2, macros {macro_area / um ** 2:.0f} um2)")
    if stage == "routed":
        # The tree, hold buffers and antenna diodes come after placement, so the band is judged
        # on the placed database only.
        print(f"NOTE utilization not judged on a routed database; the band applies to the placed one")
    elif not low <= utilization <= high:
        fail(f"utilization {100 * utilization:.1f}% is outside {100 * low:.0f}% to {100 * high:.0f}%")
    return core


def pin_side(inst):
    """The edge of the placed macro that its signal pins lie on."""
    bbox = box(inst.getBBox())
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        ys.append((pin.yMin() + pin.yMax()) / 2)
    if not ys:
        return None
    middle = (bbox[1] + bbox[3]) / 2
    below = sum(1 for y in ys if y < middle)
    return "south" if below > len(ys) / 2 else "north"


def check_macros(block, macros, core, um, targets):
    rows = [box(row.getBBox()) for row in block.getRows()]
    halo = round(HALO_UM * um)
    cells = [(inst.getName(), box(inst.getBBox())) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    for wrapper, (row, orient, facing) in targets["macros"].items():
        inst = macros.get(wrapper)
        if inst is None:
            fail(f"no macro {wrapper}/u_mem")
            continue
        bbox = box(inst.getBBox())
        if inst.getOrient() != orient:
            fail(f"{wrapper} is {inst.getOrient()}, planned {orient}")
        side = pin_side(inst)
        if side != facing:
            fail(f"{wrapper} pins face {side}, the target is {facing}")
        if row == "north" and bbox[3] != core[3]:
            fail(f"{wrapper} is not flush with the north core edge")
        if row == "south" and bbox[1] != core[1]:
            fail(f"{wrapper} is not flush with the south core edge")
        if not inst.isFixed():
            fail(f"{wrapper} is not fixed")

        found = inst.getHalo()
        if found is None or min(box(found)) < halo:
            fail(f"{wrapper} has no {HALO_UM:g} um halo")
        keep_out = (bbox[0] - halo + 1, bbox[1] - halo + 1, bbox[2] + halo - 1, bbox[3] + halo - 1)
        if any(overlaps(keep_out, row_box) for row_box in rows):
            fail(f"rows reach into the keep-out of {wrapper}")
        intruders = [name for name, cell in cells if overlaps(keep_out, cell)]
        if intruders:
            fail(f"{len(intruders)} cells inside the keep-out of {wrapper}, e.g. {intruders[0]}")

    uppers = [upper for upper, lower in targets["stacks"]]
    for upper, lower in targets["stacks"]:
        pair = [macros.get(upper), macros.get(lower)]
        if all(pair) and (pair[0].getBBox().yMin() != pair[1].getBBox().yMax()
                          or pair[0].getBBox().xMin() != pair[1].getBBox().xMin()):
            fail(f"{upper} does not sit back to back on {lower}")
    middle = (core[1] + core[3]) / 2
    for wrapper in targets["centred"]:
        inst = macros.get(wrapper)
        if inst is None:
            continue
        bbox = box(inst.getBBox())
        centre = bbox[1] if wrapper in uppers else (bbox[1] + bbox[3]) / 2
        if abs(centre - middle) > 4 * um:
            fail(f"{wrapper} is not centred vertically ({(centre - middle) / um:+.1f} um)")

    for row, order in targets.get("rows", {}).items():
        for west, east in zip(order, order[1:]):
            if west in macros and east in macros and macros[east].getBBox().xMin() <= macros[west].getBBox().xMax():
                fail(f"{east} is not east of {west} in the {row} row")


def check_channels(block, macros, targets):
    soft = [box(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    for left, right in targets["channels"]:
        if left not in macros or right not in macros:
            continue
        a, b = sorted((box(macros[left].getBBox()), box(macros[right].getBBox())))
        channel = (a[2], a[1], b[0], a[3])
        if not any(overlaps(channel, blockage) for blockage in soft):
            fail(f"no soft blockage in the channel between {left} and {right}")


def check_pins(block, macros, um, targets):
    die = box(block.getDieArea())
    third = (die[3] - die[1]) / 3
    south_slots = []
    clock_slot = None
    for left, right in targets["south"]:
        if left in macros and right in macros:
            south_slots.append((macros[left].getBBox().xMax(), macros[right].getBBox().xMin()))
            if (left, right) == targets["clock"]:
                clock_slot = south_slots[-1]
    if targets["corner"] in macros:
        south_slots.append((macros[targets["corner"]].getBBox().xMax(), die[2]))
    clock_name = " and ".join(targets["clock"])

    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            for pin in term.getBPins():
                for shape in pin.getBoxes():
                    if shape.getTechLayer().getName() == FORBIDDEN_LAYER:
                        fail(f"supply pin {term.getName()} uses {FORBIDDEN_LAYER}")
            continue
        name = term.getName()
        pins = term.getBPins()
        if not pins:
            fail(f"pin {name} is not placed")
            continue
        shape = pins[0].getBoxes()[0]
        layer = shape.getTechLayer()
        x, y = (shape.xMin() + shape.xMax()) / 2, (shape.yMin() + shape.yMax()) / 2
        edge = ("west" if shape.xMin() == die[0] else "east" if shape.xMax() == die[2]
                else "south" if shape.yMin() == die[1] else "north" if shape.yMax() == die[3] else "inside")
        if layer.getRoutingLevel() > block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel():
            fail(f"pin {name} is on {layer.getName()}, above {TOP_SIGNAL_LAYER}")

        if name.startswith(("smp_", "rpt_")):
            wanted = "west" if name.startswith("smp_") else "east"
            if edge != wanted:
                fail(f"pin {name} is on the {edge} edge, the target is {wanted}")
            elif not die[1] + third <= y <= die[3] - third:
                fail(f"pin {name} is outside the middle third of the {wanted} edge")
        elif name == "clk" or name == "rst_n" or name == "test_mode" or name.startswith("scan_"):
            if edge != "south":
                fail(f"pin {name} is on the {edge} edge, the target is south")
            elif name == "clk" and not (clock_slot and clock_slot[0] < x < clock_slot[1]):
                fail(f"pin clk is not in the south channel between {clock_name}")
            elif not any(low < x < high for low, high in south_slots):
                fail(f"pin {name} is not in a south channel or the south-east corner")
        else:
            fail(f"pin {name} has no target edge")


def tcl_words(text):
    """Words of a Tcl list, with the outer braces of a braced word removed."""
    words, current, depth = [], [], 0
    for char in text + " ":
        if depth == 0 and char.isspace():
            if current:
                word = "".join(current)
                if word.startswith("{"):
                    if not word.endswith("}"):
                        raise ValueError(f"cannot parse {word[:40]!r}")
                    word = word[1:-1]
                words.append(word)
                current = []
            continue
        depth += {"{": 1, "}": -1}.get(char, 0)
        if depth < 0:
            raise ValueError("unbalanced braces")
        current.append(char)
    if depth:
        raise ValueError("unbalanced braces")
    return words


def read_plan(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.lstrip().startswith("#")]
    top = tcl_words("\n".join(lines))
    if top[:3] != ["namespace", "eval", "::kranji_plan"] or len(top) != 4:
        raise ValueError(f"{path} holds no namespace ::kranji_plan")
    body = tcl_words(top[3])
    variables = {}
    for index in range(0, len(body), 3):
        entry = body[index:index + 3]
        if len(entry) != 3 or entry[0] != "variable":
            raise ValueError(f"{path}: cannot parse {' '.join(entry)[:60]!r}")
        variables[entry[1]] = entry[2]

    plan = {}
    for name in ("die", "core"):
        values = tcl_words(variables.get(name, ""))
        if len(values) != 4:
            raise ValueError(f"{path}: {name} is not four numbers")
        plan[name] = tuple(float(value) for value in values)
    entries = tcl_words(variables.get("macros", ""))
    if not entries or len(entries) % 2:
        raise ValueError(f"{path}: cannot parse the macro list")
    plan["macros"] = {}
    for name, place in zip(entries[::2], entries[1::2]):
        fields = tcl_words(place)
        if len(fields) != 4:
            raise ValueError(f"{path}: cannot parse the place of {name}")
        plan["macros"][name] = (float(fields[0]), float(fields[1]), fields[2], fields[3])
    return plan


def microns(values, um):
    digits = math.ceil(math.log10(um) - 1e-9)
    return tuple(f"{value / um:.{digits}f}" for value in values)


def row_order(row):
    return tuple((1, float(field), "") if re.fullmatch(r"-?[\d.]+", field) else (0, 0.0, field) for field in row)


def pin_rows(block, um):
    rows = []
    for term in block.getBTerms():
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                name = layer.getName() if layer is not None else shape.getTechVia().getName()
                rows.append((term.getName(), name, *microns(box(shape), um)))
    return sorted(rows, key=row_order)


def grid_rows(block, um):
    """Every special wire shape but vias and fill patches, and the count of those by net."""
    shapes, counts = [], Counter()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    counts[(net.getName(), "via", via.getName())] += 1
                elif shape.getWireShapeType() == "DRCFILL":
                    counts[(net.getName(), "fill", shape.getTechLayer().getName())] += 1
                else:
                    shapes.append((net.getName(), shape.getWireShapeType(), shape.getTechLayer().getName(),
                                   *microns(box(shape), um)))
    return sorted(shapes, key=row_order), sorted((*key, str(count)) for key, count in counts.items())


def read_table(path, columns):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith(f"# Generated by {GENERATOR} "):
        raise ValueError(f"{path} does not name {GENERATOR} on its first line")
    if len(lines) < 3 or lines[1].split("\t") != columns:
        raise ValueError(f"{path} has no header {' '.join(columns)} or no rows")
    rows = []
    for number, line in enumerate(lines[2:], 3):
        fields = tuple(line.split("\t"))
        if len(fields) != len(columns):
            raise ValueError(f"{path}:{number}: cannot parse {line[:60]!r}")
        rows.append(fields)
    return rows


def compare_rows(what, groups, found, frozen, key_width, path):
    """Fail on each key (the first key_width columns) whose rows differ from the frozen table."""
    missing = Counter(frozen) - Counter(found)
    added = Counter(found) - Counter(frozen)
    keys = sorted({row[:key_width] for row in list(missing) + list(added)})
    for key in keys[:REPORTED]:
        lost = sorted(row[key_width:] for row in missing.elements() if row[:key_width] == key)
        new = sorted(row[key_width:] for row in added.elements() if row[:key_width] == key)
        parts = []
        if lost:
            parts.append(f"frozen {' '.join(lost[0])} is missing ({len(lost)} in all)")
        if new:
            parts.append(f"{' '.join(new[0])} is new ({len(new)} in all)")
        fail(f"{what} {' '.join(key)} differs from {path.name}: {', '.join(parts)}")
    if len(keys) > REPORTED:
        fail(f"{len(keys) - REPORTED} more {groups} differ from {path.name}")


def compare_counts(found, frozen, path):
    found = {row[:3]: row[3] for row in found}
    frozen = {row[:3]: row[3] for row in frozen}
    keys = sorted(key for key in set(found) | set(frozen) if found.get(key) != frozen.get(key))
    for net, kind, name in keys:
        fail(f"grid {net} has {found.get((net, kind, name), 0)} {kind} {name}, "
             f"{path.name} has {frozen.get((net, kind, name), 0)}")


def check_frozen_outline(block, macros, um, plan):
    for name, area in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        found = box(area)
        if found != tuple(round(value * um) for value in plan[name]):
            fail(f"{name} is {' '.join(f'{v / um:g}' for v in found)} um, "
                 f"the frozen plan has {' '.join(f'{v:g}' for v in plan[name])} um")

    for wrapper, (x, y, orient, master) in plan["macros"].items():
        inst = macros.get(wrapper)
        if inst is None:
            fail(f"no macro {wrapper}/u_mem for the frozen plan")
            continue
        if inst.getMaster().getName() != master:
            fail(f"{wrapper} holds {inst.getMaster().getName()}, the frozen plan has {master}")
        location = tuple(inst.getLocation())
        if location != (round(x * um), round(y * um)) or inst.getOrient() != orient:
            fail(f"{wrapper} is at {location[0] / um:g} {location[1] / um:g} {inst.getOrient()}, "
                 f"the frozen plan has {x:g} {y:g} {orient}")
    for wrapper in macros:
        if wrapper not in plan["macros"]:
            fail(f"macro {wrapper} is not in the frozen plan")


def check_frozen(block, macros, um, plan_dir):
    try:
        plan = read_plan(plan_dir / "plan.tcl")
        pins = read_table(plan_dir / "pins.tsv", PIN_COLUMNS)
        grid = read_table(plan_dir / "grid.tsv", GRID_COLUMNS)
        counts = read_table(plan_dir / "grid_counts.tsv", COUNT_COLUMNS)
    except (OSError, ValueError) as error:
        fail(f"cannot read the frozen plan: {error}")
        return

    before = len(failures)
    check_frozen_outline(block, macros, um, plan)
    found_grid, found_counts = grid_rows(block, um)
    compare_rows("pin", "pins", pin_rows(block, um), pins, 1, plan_dir / "pins.tsv")
    compare_rows("grid", "grid layers", found_grid, grid, 3, plan_dir / "grid.tsv")
    compare_counts(found_counts, counts, plan_dir / "grid_counts.tsv")
    print(f"frozen plan: die, core, {len(plan['macros'])} macros, {len(pins)} pin shapes, {len(grid)} grid "
          f"shapes and {len(counts)} via and fill counts compared, {len(failures) - before} failures")


def check_scan(block):
    plain = [inst.getName() for inst in block.getInsts() if NON_SCAN_FLOP.match(inst.getMaster().getName())]
    scan = sum(1 for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
    print(f"scan flops {scan}, plain flops {len(plain)}")
    if plain:
        fail(f"{len(plain)} flops are not scan-capable, e.g. {plain[0]}")
    if not scan:
        fail("no scan flops: scan_replace has not run")


BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyhold)")


def chain_next(net):
    """Scan flops whose SCD the net reaches, directly or through buffers that repair added, and
    the scan_out ports it reaches."""
    flops, ports = [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD" and SCAN_FLOP.match(inst.getMaster().getName()):
                flops.append(inst)
            elif BUFFER.match(inst.getMaster().getName()):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return flops, ports


def check_chains(block):
    scan = {inst.getName() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    reached = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{chain}] is missing or unconnected")
            continue
        net = port.getNet()
        length = 0
        last = None
        while True:
            flops, ports = chain_next(net)
            if ports:
                if flops or ports != [f"scan_out[{chain}]"]:
                    fail(f"chain {chain} ends on {ports} with {len(flops)} more flops on the same net")
                break
            if len(flops) != 1:
                fail(f"chain {chain} breaks after {length} flops: net {net.getName()} feeds {len(flops)} SCD pins")
                break
            flop = flops[0]
            if flop.getName() in reached:
                fail(f"chain {chain} loops at {flop.getName()}")
                break
            reached.add(flop.getName())
            length += 1
            last = flop
            q = flop.findITerm("Q")
            if q is None or q.getNet() is None:
                fail(f"chain {chain} breaks at {flop.getName()}: Q is unconnected")
                break
            net = q.getNet()
        lengths.append(length)
        if last is not None and SYNC_FIRST_STAGE.search(last.getName()):
            fail(f"chain {chain} ends on the reset synchronizer's first stage {last.getName()}")
    print(f"scan chains {lengths}")
    if len(lengths) == SCAN_CHAINS and max(lengths) - min(lengths) > 1:
        fail(f"scan chains are not balanced within one flop: {lengths}")
    missing = scan - reached
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")


def check_layers(block):
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == FORBIDDEN_LAYER:
                    fail(f"net {net.getName()} has a shape on {FORBIDDEN_LAYER}")
                    return
        wire = net.getWire()
        if wire is not None and net.getSigType() not in ("POWER", "GROUND"):
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                kind = decoder.next()
                if kind == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > 5:
                    fail(f"signal net {net.getName()} is routed on {layer.getName()}")
                    return


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    parser.add_argument("--design", choices=sorted(TARGETS), default="kranji_npd")
    parser.add_argument("--plan", type=Path, default=PLAN_DIR, help="folder of the frozen plan")
    args = parser.parse_args()
    targets = TARGETS[args.design]

    for path in (args.odb, args.config):
        if not Path(path).is_file():
            print(f"FAIL cannot read {path}")
            return 1
    check_settings(read_settings(args.config), args.config, args.design)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None:
        print(f"FAIL {args.odb} holds no design")
        return 1
    block = db.getChip().getBlock()
    um = db.getTech().getDbUnitsPerMicron()

    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found = re.match(r"^(u_\w+)/u_mem$", inst.getName())
            if not found or found.group(1) not in targets["macros"]:
                fail(f"macro {inst.getName()} is not in the floorplan targets")
                continue
            macros[found.group(1)] = inst

    core = check_outline(block, macros, um, args.stage)
    check_macros(block, macros, core, um, targets)
    check_channels(block, macros, targets)
    check_pins(block, macros, um, targets)
    if targets.get("frozen"):
        check_frozen(block, macros, um, args.plan)
    else:
        print(f"NOTE {args.design} has no frozen plan; its outline, pins and grid are held to the targets only")
    check_scan(block)
    check_chains(block)
    check_layers(block)

    print(f"check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
