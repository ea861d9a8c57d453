# ------------------------------------------------------------------
# core_view.py   Core block abstract with antenna areas
# ------------------------------------------------------------------
# CORE_ODB=... CORE_LEF=... VIEW_LEF=... openroad -python -no_init core_view.py
#
# OpenROAD's abstract of a hardened block has no antenna areas, so the
# chip's antenna check would see no gate behind any of the block's pins.
# Each signal pin gets the gate and diffusion areas that the block's
# own database has on the pin's net. Obstructions are clipped to the
# block's outline, because a placement that still has cells over the
# edge writes them wider than the block.

import os
import re

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CORE_ODB"])
block = database.getChip().getBlock()

# ------------------------------------------------------------------
# Antenna areas per port
# ------------------------------------------------------------------
areas = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or bterm.getSigType() != "SIGNAL":
        continue
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        master_pin = iterm.getMTerm()
        model = master_pin.getDefaultAntennaModel()
        if model is not None:
            gate += sum(area for area, _ in model.getGateArea())
        diffusion += sum(area for area, _ in master_pin.getDiffArea())
    areas[bterm.getName()] = (gate, diffusion)

if not areas:
    raise SystemExit(f"{os.environ['CORE_ODB']}: no signal port")

# ------------------------------------------------------------------
# Annotated copy of the LEF
# ------------------------------------------------------------------
text = open(os.environ["CORE_LEF"]).read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
width, height = float(size.group(1)), float(size.group(2))


def annotate(match):
    name = match.group(2)
    if name not in areas:
        return match.group(0)
    gate, diffusion = areas.pop(name)
    lines = ""
    if gate > 0:
        lines += f"    ANTENNAGATEAREA {gate:.4f} ;\n"
    if diffusion > 0:
        lines += f"    ANTENNADIFFAREA {diffusion:.4f} ;\n"
    return match.group(1) + lines


text = re.sub(r"(  PIN (\S+)\n    DIRECTION \w+ ;\n)", annotate, text)
if areas:
    raise SystemExit(f"{os.environ['CORE_LEF']}: no pin for {', '.join(sorted(areas))}")


def clip(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
    box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
    return match.group(1) + " ".join(f"{value:g}" for value in box) + " ;"


head, obstructions = text.split("  OBS\n", 1)
obstructions = re.sub(r"(RECT\s+)([-\d. ]+?)\s*;", clip, obstructions)
with open(os.environ["VIEW_LEF"], "w") as view:
    view.write(head + "  OBS\n" + obstructions)
