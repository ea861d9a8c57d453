#!/usr/bin/env python3
# ------------------------------------------------------------------
# core_edge.py   Core edge from the synthesised netlist
# ------------------------------------------------------------------
"""Prints the square core edge that gives the target utilisation.

Cell area is taken from the netlist and the typical Liberty, without
the buffers that synthesis adds (the flow removes them). Each flop is
counted at its scan twin's area, and the result is grown by the share
that the clock tree and repair add. Macros count at their LEF size.
The north-east keep-out, a sixth of the edge on a side, is not usable.
"""

import argparse
import math
import re
import sys

TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
            areas[match.group(1)] = float(match.group(2))
    return areas


def lef_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\w+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            areas[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--utilisation", type=float, required=True, help="percent")
    parser.add_argument("--growth", type=float, required=True, help="tree and repair factor")
    args = parser.parse_args()

    cells = liberty_areas(args.liberty)
    macros = lef_areas(args.lef)
    text = open(args.netlist).read()
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)

    logic = scan = macro = 0.0
    flops = skipped = 0
    for master, name in instances:
        if master in macros:
            macro += macros[master]
        elif master in cells:
            if master.startswith("sg13g2_buf_"):
                continue
            if master in TWINS and "noscan" not in name.lower():
                logic += cells[TWINS[master]]
                scan += cells[TWINS[master]] - cells[master]
                flops += 1
            else:
                logic += cells[master]
        elif master not in ("module", "input", "output", "wire", "assign"):
            skipped += 1
    if skipped:
        sys.exit(f"{skipped} instances of masters with no area")

    usable = args.utilisation / 100.0 * (1.0 - 1.0 / 36.0)
    placed = logic * args.growth + macro
    edge = math.sqrt(placed / usable)
    print(f"scan flops          {flops}")
    print(f"cells with scan     {logic:12.0f} um2  (scan adds {scan:.0f})")
    print(f"after tree, repair  {logic * args.growth:12.0f} um2  (x {args.growth})")
    print(f"macros              {macro:12.0f} um2")
    print(f"core edge           {edge:12.1f} um at {args.utilisation}% of the core less the keep-out")
    print(f"rounded up          {math.ceil(edge / 10.0) * 10:12.0f} um")


if __name__ == "__main__":
    main()
