# ------------------------------------------------------------------
# metal2_notches.py   KLayout M2.b space check per net
# ------------------------------------------------------------------
# Run as 'klayout -b -r metal2_notches.py -rd boxes=IN -rd out=OUT
# -rd dbu=N'. IN holds one net a line, its name, a tab and its Metal2
# boxes in database units. OUT starts with 'checked <nets>', then one
# line per marker: net name, a tab and the marker's edge pair in um.

import json
import os

import pya

rules = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                     "drc", "rule_decks", "sg13g2_tech_default.json")
with open(rules) as stream:
    table = json.load(stream)
space_um = float(table["drc_rules"]["Mn_b"])
units = int(dbu)
space = round(space_um * units)

checked = 0
markers = []
with open(boxes) as stream:
    for line in stream:
        name, _, numbers = line.rstrip("\n").partition("\t")
        values = [int(value) for value in numbers.split()]
        if not name or len(values) % 4:
            raise RuntimeError(f"metal2_notches: bad line for net '{name}'")
        region = pya.Region()
        for index in range(0, len(values), 4):
            region.insert(pya.Box(*values[index:index + 4]))
        region.merge()
        # Same check as the deck's space(value, euclidian) on the merged layer
        pairs = region.space_check(space, False, pya.Region.Euclidian)
        for pair in pairs.each():
            markers.append(f"{name}\t{pair.to_dtype(1.0 / units)}")
        checked += 1

with open(out, "w") as stream:
    stream.write(f"checked {checked}\n")
    for marker in markers:
        stream.write(marker + "\n")
