#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py   Placed core against its floorplan and scan rules
# ------------------------------------------------------------------
"""Holds the placed core and its flow settings to the floorplan.

Prints one line per check and exits non-zero if any fails or cannot
be made:

    python3 scripts/check_floorplan.py --config flow/core/config.mk \
        --odb build/veneer_core/.../3_3_place_gp.odb
"""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys

HISTORY = "RM_IHPSG13_1P_256x32_c2_bm_bist"
BANK = "RM_IHPSG13_1P_256x48_c2_bm_bist"
GRID = 0.005
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UTILISATION_TOLERANCE = 2.5
# The kit's largest Metal1 to Metal4 space (Mn.f, lines over 10 um wide)
MIN_MACRO_SPACE = 0.60
PIN_SIDES = {
    "PINS_WEST": "west",
    "PINS_NORTH_CHANNEL": "north",
    "PINS_NORTH_WINDOW": "north",
    "PINS_SOUTH_CHANNEL": "south",
    "PINS_EAST": "east",
}
SETTINGS = ["CORE_EDGE", "TARGET_UTILISATION", "CELL_GROWTH", "CHANNEL_WIDTH",
            "ISLAND_HEIGHT", "MACRO_GAP", "MACRO_HALO", "SCAN_CHAINS", "SCAN_GROUPS",
            "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", *PIN_SIDES]


# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------
def read_settings(path):
    """The plain 'export NAME = value' lines of a make file."""
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            values[match.group(1)] = match.group(2)

    def expand(value, depth=0):
        if depth > 10:
            raise ValueError(f"recursive value {value}")
        return re.sub(r"\$\((\w+)\)", lambda m: expand(values.get(m.group(1), m.group(0)), depth + 1), value)

    settings = {}
    for name in SETTINGS:
        if name not in values:
            raise ValueError(f"{path} does not set {name}")
        value = expand(values[name])
        if "$(" in value:
            raise ValueError(f"{name} = {value} cannot be resolved")
        settings[name] = value
    return settings


# ------------------------------------------------------------------
# Plan, as the floorplan rules give it
# ------------------------------------------------------------------
def snap(value):
    return int(value / GRID + 1e-6) * GRID


class Plan:
    def __init__(self, settings, sizes):
        self.edge = float(settings["CORE_EDGE"])
        self.channel = float(settings["CHANNEL_WIDTH"])
        self.island = float(settings["ISLAND_HEIGHT"])
        self.gap = float(settings["MACRO_GAP"])
        self.halo = float(settings["MACRO_HALO"])
        self.sizes = sizes
        side = snap(self.edge / 6.0)
        self.keepout = (self.edge - side, self.edge - side, self.edge, self.edge)
        self.channel_west = (self.edge - self.channel) / 2.0
        self.channel_east = (self.edge + self.channel) / 2.0

    def macro(self, master, index):
        width, height = self.sizes[master]
        edge = self.edge
        if master == HISTORY:
            slice_, half = divmod(index, 2)
            west = snap(self.channel_west - (2 - half) * width - (1 - half) * self.halo)
            east = snap(self.channel_east + half * (width + self.halo))
            if slice_ == 0:
                return west, 0.0, "MX"
            if slice_ == 1:
                return east, 0.0, "MX"
            if slice_ == 2:
                return west, edge - height, "R0"
            if slice_ == 3 and half == 0:
                return east, edge - height, "R0"
            if slice_ == 3:
                return edge - width, snap(self.keepout[1] - self.gap - height), "R0"
        if master == BANK:
            x = self.channel_east + self.gap
            if index == 0:
                return x, snap((edge + self.island) / 2.0 - height), "R0"
            if index == 1:
                return x, snap((edge - self.island) / 2.0), "MX"
        return None


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}")
        if not ok:
            self.failed += 1


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return (um(block, box.xMin()), um(block, box.yMin()), um(block, box.xMax()), um(block, box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def group_of(iterm, visited):
    """Group gate behind a clock pin: back through buffers, gates and muxes."""
    net = iterm.getNet()
    if net is None or net.getName() in visited:
        return None
    visited.add(net.getName())
    for other in net.getITerms():
        if not other.isOutputSignal():
            continue
        driver = other.getInst()
        match = re.search(r"u_group_gate(\d)/u_cell$", driver.getName())
        if match:
            return int(match.group(1))
        for pin in ("A", "A0", "A1", "CLK"):
            source = driver.findITerm(pin)
            if source is not None:
                group = group_of(source, visited)
                if group is not None:
                    return group
    return None


def trace_chain(block, chain):
    """Flops from SCAN_IN[chain] to SCAN_OUT[chain], through SCD and Q."""
    port_in = block.findBTerm(f"SCAN_IN[{chain}]")
    port_out = block.findBTerm(f"SCAN_OUT[{chain}]")
    if port_in is None or port_out is None or port_in.getNet() is None:
        return None, "scan ports missing or unconnected"
    end_net = port_out.getNet()
    net, flops = port_in.getNet(), []
    seen = set()
    while True:
        heads = [t for t in net.getITerms() if t.getMTerm().getName() == "SCD"]
        if len(heads) > 1:
            return flops, f"net {net.getName()} feeds {len(heads)} scan inputs"
        if not heads:
            break
        flop = heads[0].getInst()
        if flop.getName() in seen:
            return flops, "chain loops"
        seen.add(flop.getName())
        flops.append(flop)
        net = flop.findITerm("Q").getNet()
        if net is None:
            return flops, f"{flop.getName()} has no Q net"
    # The scan output may stand behind its port buffer (or a chain of
    # buffers); the chain ends on the net that feeds them
    ends = set()
    while end_net is not None and end_net.getName() not in ends:
        ends.add(end_net.getName())
        drivers = [t for t in end_net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
            break
        end_net = drivers[0].getInst().findITerm("A").getNet()
    if end_net is None or net.getName() not in ends:
        return flops, "chain does not reach its scan output"
    return flops, ""


def run_checks(args):
    import odb  # noqa: F401, available under openroad -python
    from openroad import Design, Tech

    report = Report()
    try:
        settings = read_settings(args.config)
    except (OSError, ValueError) as error:
        report.check("settings", False, str(error))
        return report

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        report.check("database", False, f"{args.odb} holds no block")
        return report

    sizes = {}
    for lib in design.getDb().getLibs():
        for master in lib.getMasters():
            if master.getName() in (HISTORY, BANK):
                sizes[master.getName()] = (um(block, master.getWidth()), um(block, master.getHeight()))
    if set(sizes) != {HISTORY, BANK}:
        report.check("masters", False, f"SRAM masters missing: found {sorted(sizes)}")
        return report
    plan = Plan(settings, sizes)
    edge = plan.edge
    keepout = plan.keepout

    # Outline
    die = box_um(block, block.getDieArea())
    report.check("outline", all(abs(a - b) < GRID for a, b in zip(die, (0, 0, edge, edge))),
                 f"die {die} for a core edge of {edge}")

    # Utilisation over the core less the keep-out
    cell_area = macro_area = 0.0
    insts = list(block.getInsts())
    for inst in insts:
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not master.isFiller() and master.getType() != "CORE_WELLTAP":
            cell_area += area
    growth = float(settings["CELL_GROWTH"])
    usable = edge * edge - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    placed = 100.0 * (cell_area + macro_area) / usable
    projected = 100.0 * (cell_area * growth + macro_area) / usable
    target = float(settings["TARGET_UTILISATION"])
    report.check("utilisation", abs(projected - target) <= UTILISATION_TOLERANCE,
                 f"{projected:.1f}% with tree and repair (x {growth}), {placed:.1f}% as placed, "
                 f"target {target}% +/- {UTILISATION_TOLERANCE}")

    # Keep-out: no cell, pin, row or unobstructed signal layer
    inside = [i.getName() for i in insts if i.isPlaced() and overlaps(box_um(block, i.getBBox()), keepout)]
    report.check("keep-out", not inside,
                 f"{len(inside)} instances in {keepout}" + (f", first {inside[0]}" if inside else ""))
    pins_in = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")
               and any(overlaps(box_um(block, p.getBBox()), keepout) or
                      (keepout[0] <= um(block, p.getBBox().xMin()) and keepout[1] <= um(block, p.getBBox().yMin()))
                      for p in b.getBPins())]
    report.check("keep-out", not pins_in, f"{len(pins_in)} signal pins in the keep-out {pins_in[:3]}")
    rows_in = [r.getName() for r in block.getRows() if overlaps(box_um(block, r.getBBox()), keepout)]
    report.check("keep-out", not rows_in, f"{len(rows_in)} rows enter the keep-out")
    covered = set()
    for obstruction in block.getObstructions():
        shape = box_um(block, obstruction.getBBox())
        layer = obstruction.getBBox().getTechLayer()
        if layer is not None and all(abs(a - b) < GRID for a, b in zip(shape, keepout)):
            covered.add(layer.getName())
    missing = [layer for layer in LAYERS[:5] if layer not in covered]
    report.check("keep-out", not missing, f"signal layers not obstructed over it: {missing or 'none'}")

    # Pin sides
    port_names = {b.getName() for b in block.getBTerms()}
    listed = {}
    for key, side in PIN_SIDES.items():
        for name in settings[key].split():
            listed[name] = (key, side)
    unlisted = sorted(port_names - set(listed) - {"VDD", "VSS"})
    report.check("pins", not unlisted and len(port_names - {"VDD", "VSS"}) == 44,
                 f"{len(port_names - {'VDD', 'VSS'})} signal ports, unlisted: {unlisted or 'none'}")
    window = (plan.channel_east + sizes[HISTORY][0], keepout[0])
    wrong = []
    for name, (key, side) in listed.items():
        bterm = block.findBTerm(name)
        if bterm is None or not list(bterm.getBPins()):
            wrong.append(f"{name} missing")
            continue
        x0, y0, x1, y1 = box_um(block, list(bterm.getBPins())[0].getBBox())
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        on_side = {"west": x0 <= GRID, "east": x1 >= edge - GRID,
                   "south": y0 <= GRID, "north": y1 >= edge - GRID}[side]
        place_ok = True
        if key in ("PINS_NORTH_CHANNEL", "PINS_SOUTH_CHANNEL"):
            place_ok = plan.channel_west <= x <= plan.channel_east
        elif key == "PINS_NORTH_WINDOW":
            place_ok = window[0] <= x <= window[1]
        elif key == "PINS_EAST":
            place_ok = y < keepout[1]
        if not (on_side and place_ok):
            wrong.append(f"{name} at ({x:.1f}, {y:.1f})")
    report.check("pins", not wrong, f"{len(listed)} pins on their sides; misplaced: {wrong[:4] or 'none'}")

    # Macros at their places: a history SRAM per channel, numbered from
    # 0, and the two product banks
    misplaced, indices = [], {HISTORY: [], BANK: []}
    for inst in insts:
        master = inst.getMaster().getName()
        if not inst.getMaster().isBlock():
            continue
        numbers = re.findall(r"\d+", inst.getName())
        index = int(numbers[-1]) if numbers else -1
        indices.setdefault(master, []).append(index)
        want = plan.macro(master, index)
        box = box_um(block, inst.getBBox())
        if want is None:
            misplaced.append(f"{inst.getName()} has no place in the plan")
        elif abs(box[0] - want[0]) > GRID or abs(box[1] - want[1]) > GRID or inst.getOrient() != want[2]:
            misplaced.append(f"{inst.getName()} at ({box[0]:.2f}, {box[1]:.2f}) {inst.getOrient()}, "
                             f"plan ({want[0]:.2f}, {want[1]:.2f}) {want[2]}")
        elif inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            misplaced.append(f"{inst.getName()} is not fixed")
    channels = len(indices[HISTORY])
    counted = (sorted(indices[HISTORY]) == list(range(channels)) and channels in (6, 8)
               and sorted(indices[BANK]) == [0, 1] and len(indices) == 2)
    report.check("macros", counted and not misplaced,
                 f"{channels} history SRAMs, {len(indices[BANK])} banks; off plan: {misplaced[:3] or 'none'}")

    # Spacing: every two macros stand at least a halo apart, which is
    # above the kit's largest Metal1 to Metal4 space (Mn.f, 0.60 um);
    # abutted SRAMs broke M1.b where their Metal1 met.
    boxes = sorted((inst.getName(), box_um(block, inst.getBBox())) for inst in insts if inst.getMaster().isBlock())
    close = []
    nearest = None
    for i, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[i + 1:]:
            dx = max(0.0, max(a[0], b[0]) - min(a[2], b[2]))
            dy = max(0.0, max(a[1], b[1]) - min(a[3], b[3]))
            distance = math.hypot(dx, dy)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, name_a, name_b)
            if distance < max(plan.halo, MIN_MACRO_SPACE) - GRID:
                close.append(f"{name_a} and {name_b} {distance:.2f} um apart")
    pairs = len(boxes) * (len(boxes) - 1) // 2
    report.check("spacing", len(boxes) >= 2 and not close,
                 f"{pairs} macro pairs at least {plan.halo} um apart; nearest "
                 f"{nearest[0] if nearest else 'none'}; too close: {close[:3] or 'none'}")

    # Central channels: no macro in them, and where a row has macros on
    # both sides, the gap between them is the channel's width
    for row, y in (("south", 1.0), ("north", edge - 1.0)):
        spans = sorted(box_um(block, i.getBBox()) for i in insts
                       if i.getMaster().isBlock() and i.getBBox().yMin() <= y * block.getDbUnitsPerMicron()
                       <= i.getBBox().yMax())
        inside = [s for s in spans if s[0] < plan.channel_east - GRID and s[2] > plan.channel_west + GRID]
        west = [s[2] for s in spans if s[2] <= plan.channel_west + GRID]
        east = [s[0] for s in spans if s[0] >= plan.channel_east - GRID]
        if inside or not spans:
            report.check("channel", False, f"{row} row: {len(inside)} macros in the channel, {len(spans)} in the row")
            continue
        low = max(west) if west else 0.0
        high = min(east) if east else edge
        report.check("channel", high - low >= plan.channel - GRID,
                     f"{row} row channel {low:.2f} to {high:.2f}, {high - low:.2f} um wide")

    # Scan chains
    chains = int(settings["SCAN_CHAINS"])
    groups = int(settings["SCAN_GROUPS"])
    per_group = chains // groups
    lengths, problems, members = {}, [], set()
    for chain in range(chains):
        flops, problem = trace_chain(block, chain)
        if flops is None:
            problems.append(f"chain {chain}: {problem}")
            continue
        if problem:
            problems.append(f"chain {chain}: {problem}")
        lengths[chain] = len(flops)
        for flop in flops:
            members.add(flop.getName())
            group = group_of(flop.findITerm("CLK"), set())
            if group != chain // per_group:
                problems.append(f"chain {chain}: {flop.getName()} is in group {group}")
                break
        if flops and flops[-1].getName().endswith("u_stage1"):
            problems.append(f"chain {chain} ends on a synchroniser's first stage")
    scan_flops = {i.getName() for i in insts if i.findITerm("SCD") is not None}
    left_out = scan_flops - members
    noscan = [name for name in members if "noscan" in name.lower()]
    if left_out:
        problems.append(f"{len(left_out)} scan flops in no chain")
    if noscan:
        problems.append(f"phase counter in a chain: {noscan[0]}")
    for group in range(groups):
        spread = [lengths.get(c, 0) for c in range(group * per_group, (group + 1) * per_group)]
        if max(spread) - min(spread) > 1:
            problems.append(f"group {group} lengths {spread}")
    report.check("chains", len(lengths) == chains and not problems,
                 f"{len(lengths)} chains, lengths {[lengths.get(c) for c in range(chains)]}; "
                 f"problems: {problems[:3] or 'none'}")
    if args.chains and os.path.exists(args.chains):
        mapped = sum(1 for line in open(args.chains) if line.strip() and not line.startswith("#"))
        report.check("chain map", mapped == len(members), f"{mapped} flops in {args.chains}")

    # Routing layers
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.check("layers", high == "Metal5" and low in ("Metal1", "Metal2"),
                 f"signals on {low} to {high}")
    high_pins = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")
                 for p in b.getBPins() for shape in p.getBoxes()
                 if shape.getTechLayer().getName() not in LAYERS[:5]]
    report.check("layers", not high_pins, f"signal pins above Metal5: {high_pins[:3] or 'none'}")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--chains", help="chain map written by the flow")
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        # Plain Python: run again inside OpenROAD, which brings odb
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("FAIL  openroad is not on PATH")
        if not os.path.exists(args.odb):
            sys.exit(f"FAIL  no database {args.odb}")
        result = subprocess.run([openroad, "-python", "-exit", "-no_splash",
                                 os.path.abspath(__file__), *sys.argv[1:]])
        sys.exit(result.returncode if result.returncode else 0)

    try:
        report = run_checks(args)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL  crashed: {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"{'FLOORPLAN FAIL' if report.failed else 'FLOORPLAN PASS'}: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
