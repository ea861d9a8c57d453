#!/usr/bin/env python3
# ------------------------------------------------------------------
# antenna_gds.py   Antenna rules on a GDS, diodes joined by metal
# ------------------------------------------------------------------
"""Run the kit's antenna deck on a GDS with the diode rule made strict.

The kit's deck counts a diffusion (a driver or a diode) for a gate on
every layer once any metal joins them, although while a lower metal is
etched only that metal and the ones below it can join them. The copy
written here counts a diffusion on a layer only when the metal up to that
layer joins it, and holds every net to the ratio without a diode (Ant.b,
Ant.d). It sees the gates and the metal inside macros, which the router's
check does not.

The run fails on any marker, on a missing or unreadable report, on a deck
whose text no longer matches the three edits, and when a rule's category
is missing from the report. --self-test runs the same deck on two small
layouts (antenna_sample.py) and passes only if the one with a plate over
its gate fails and the other passes.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.b_{m}" for m in METALS] + [f"Ant.e_{m}" for m in METALS]
         + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS])


def write_deck(path):
    with open(os.path.join(DECK_DIR, "antenna.drc")) as f:
        text = f.read()
    for old, new in EDITS:
        found = text.count(old)
        if found != 1:
            raise SystemExit(f"FAIL deck: '{old}' found {found} times, not once")
        text = text.replace(old, new)
    text, found = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{DECK_DIR}'", text)
    if found == 0:
        raise SystemExit("FAIL deck: no script_dir line")
    with open(path, "w") as f:
        f.write(text)


def read_report(path):
    """Return ({category: count}, [(category, cell, first value)])."""
    if not os.path.exists(path):
        raise SystemExit(f"FAIL report missing: {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as err:
        raise SystemExit(f"FAIL report unreadable: {path}: {err}")
    counts = {}
    for cat in root.iter("category"):
        name = cat.findtext("name")
        if name is not None:
            counts[name.strip("'")] = 0
    items = []
    for item in root.iter("item"):
        cat = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        if cat not in counts:
            raise SystemExit(f"FAIL report: item of unknown category '{cat}'")
        counts[cat] += 1
        values = [v.text or "" for v in item.iter("value")]
        items.append((cat, cell, values))
    return counts, items


def run(gds, top, out, threads):
    # klayout takes a relative report path from the layout's folder
    gds = os.path.abspath(gds)
    out = os.path.abspath(out)
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "antenna_strict.drc")
    report = os.path.join(out, "antenna.lyrdb")
    log = os.path.join(out, "antenna.log")
    if not os.path.exists(gds):
        raise SystemExit(f"FAIL layout missing: {gds}")
    write_deck(deck)
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as f:
        code = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"input={gds}",
                                "-rd", f"topcell={top}", "-rd", f"report={report}",
                                "-rd", f"threads={threads}"], stdout=f, stderr=subprocess.STDOUT)
    if code != 0:
        raise SystemExit(f"FAIL klayout exited {code} (log {log})")
    counts, items = read_report(report)
    missing = [r for r in RULES if r not in counts]
    if missing:
        raise SystemExit(f"FAIL report lacks rules: {' '.join(missing)}")
    print(f"antenna_gds: {gds} ({top}), {len(items)} markers")
    for rule in RULES:
        if counts[rule]:
            print(f"  {rule:16s} {counts[rule]}")
    for cat, cell, values in sorted(items, key=lambda item: -marker_ratio(item))[:50]:
        where = next((v[len("polygon: "):].split(";")[0].strip("(") for v in values
                      if v.startswith("polygon: ")), "?")
        print(f"  marker {cat:16s} ratio {marker_ratio((cat, cell, values)):10.1f} in {cell} at {where}")
    return len(items)


def marker_ratio(item):
    """The cumulative ratio that a marker's rule compares."""
    cat, _, values = item
    step = {"Ant.b_Metal1": "m1_ratio", "Ant.e_Metal1": "m1_ratio",
            "Ant.d_Via1": "sum_v1", "Ant.f_Via1": "sum_v1"}
    names = {"Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
             "TopMetal1": "tm1", "TopMetal2": "tm2", "Via2": "v2", "Via3": "v3",
             "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
    key = step.get(cat)
    if key is None and "_" in cat:
        layer = cat.split("_", 1)[1]
        if layer in names:
            key = ("sum_m1_" if cat[4] in "be" else "sum_v1_") + names[layer]
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match and match.group(1) == key:
            return float(match.group(2))
    return -1.0


def self_test(out, threads):
    sample = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_sample.py")
    os.makedirs(out, exist_ok=True)
    layouts = {}
    for kind in ("plate", "small"):
        gds = os.path.join(out, f"{kind}.gds")
        code = subprocess.call(["klayout", "-b", "-r", sample, "-rd", f"kind={kind}",
                                "-rd", f"output={gds}"])
        if code != 0 or not os.path.exists(gds):
            raise SystemExit(f"FAIL self-test: sample '{kind}' not written")
        layouts[kind] = gds
    bad = run(layouts["plate"], "sample", os.path.join(out, "plate"), threads)
    good = run(layouts["small"], "sample", os.path.join(out, "small"), threads)
    if bad == 0:
        raise SystemExit("FAIL self-test: the plate over a gate gave no marker")
    if good != 0:
        raise SystemExit("FAIL self-test: the small plate gave markers")
    print("PASS antenna_gds self-test: plate layout fails, small layout passes")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test(args.out, args.threads)
        return 0
    if not args.gds or not args.top:
        parser.error("--gds and --top are needed")
    markers = run(args.gds, args.top, args.out, args.threads)
    if markers:
        print(f"FAIL antenna_gds: {markers} markers")
        return 1
    print("PASS antenna_gds: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
