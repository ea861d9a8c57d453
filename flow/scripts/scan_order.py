#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_order.py   Scan chain membership and order by place
# ------------------------------------------------------------------
"""Splits each group's scan flops into its chains and orders them.

Each chain takes an equal share of its group, cut by angle around the
group's scan pins, and runs it as a closed Hilbert tour opened next to
its scan input. A synchroniser's first stage is always followed by its
second stage, so no chain ends on a first stage.
"""

import argparse
import math
import sys

SYNC_FIRST = "u_stage1"
SYNC_SECOND = "u_stage2"


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                sys.exit(f"{path}:{number}: expected {columns} fields, found {len(fields)}")
            rows.append(fields)
    return rows


def hilbert_index(order, x, y):
    """Distance along a Hilbert curve of side 2**order."""
    index = 0
    side = 1 << (order - 1)
    while side > 0:
        right = 1 if x & side else 0
        upper = 1 if y & side else 0
        index += side * side * ((3 * right) ^ upper)
        if upper == 0:
            if right == 1:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        side >>= 1
    return index


def tour(units):
    """Closed tour of the units, in Hilbert order over their bounding box."""
    xs = [unit["x"] for unit in units]
    ys = [unit["y"] for unit in units]
    x0, y0 = min(xs), min(ys)
    span = max(max(xs) - x0, max(ys) - y0, 1.0)
    cells = (1 << 10) - 1

    def key(unit):
        return hilbert_index(10, int((unit["x"] - x0) / span * cells),
                             int((unit["y"] - y0) / span * cells))

    return sorted(units, key=key)


def distance(unit, point):
    return math.hypot(unit["x"] - point[0], unit["y"] - point[1])


def open_tour(ring, scan_in, scan_out):
    """Opens the closed tour next to the scan input, ending near the output."""
    start = min(range(len(ring)), key=lambda i: distance(ring[i], scan_in))
    forward = ring[start:] + ring[:start]
    backward = [forward[0]] + forward[:0:-1]
    if distance(backward[-1], scan_out) < distance(forward[-1], scan_out):
        return backward
    return forward


def split_by_angle(units, anchor, sizes):
    """Cuts the units, sorted by angle around the anchor, into the sizes given."""
    centre_x = sum(unit["x"] for unit in units) / len(units)
    centre_y = sum(unit["y"] for unit in units) / len(units)
    heading = math.atan2(centre_y - anchor[1], centre_x - anchor[0])

    def angle(unit):
        turn = math.atan2(unit["y"] - anchor[1], unit["x"] - anchor[0]) - heading
        return (turn + math.pi) % (2 * math.pi) - math.pi

    pending = sorted(units, key=angle)
    shares = []
    for size in sizes:
        share, count = [], 0
        while count < size:
            room = size - count
            pick = next((i for i, unit in enumerate(pending) if len(unit["names"]) <= room), None)
            if pick is None:
                sys.exit(f"no unit fits the {room} places left in a chain")
            unit = pending.pop(pick)
            share.append(unit)
            count += len(unit["names"])
        shares.append(share)
    if pending:
        sys.exit(f"{len(pending)} units left over after the split")
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flops", required=True, help="name, group, x, y of each scan flop")
    parser.add_argument("--pins", required=True, help="name, x, y of each scan port")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--map", required=True, help="chain map to write")
    args = parser.parse_args()

    per_group = args.chains // args.groups
    if per_group * args.groups != args.chains:
        sys.exit(f"{args.chains} chains do not divide into {args.groups} groups")

    flops = {name: (int(group), float(x), float(y))
             for name, group, x, y in read_table(args.flops, 4)}
    pins = {name: (float(x), float(y)) for name, x, y in read_table(args.pins, 3)}

    # Synchroniser stages travel as one unit
    units = {group: [] for group in range(args.groups)}
    for name, (group, x, y) in sorted(flops.items()):
        if name.endswith(SYNC_SECOND) and name[:-len(SYNC_SECOND)] + SYNC_FIRST in flops:
            continue
        names = [name]
        if name.endswith(SYNC_FIRST):
            second = name[:-len(SYNC_FIRST)] + SYNC_SECOND
            if second not in flops:
                sys.exit(f"{name} has no second stage among the scan flops")
            if flops[second][0] != group:
                sys.exit(f"{name} and its second stage are in different groups")
            names.append(second)
        if group not in units:
            sys.exit(f"{name} is in group {group}, beyond {args.groups} groups")
        units[group].append({"names": names, "x": x, "y": y})

    lines = [
        "# Scan chain map, generated by flow/scripts/scan_order.py",
        "# chain\tgroup\tposition\tflop",
    ]
    for group in range(args.groups):
        chains = list(range(group * per_group, (group + 1) * per_group))
        total = sum(len(unit["names"]) for unit in units[group])
        if total < per_group:
            sys.exit(f"group {group} has {total} scan flops for {per_group} chains")
        sizes = [total // per_group + (1 if i < total % per_group else 0) for i in range(per_group)]
        ends = [pins[f"SCAN_IN[{chain}]"] for chain in chains] + \
               [pins[f"SCAN_OUT[{chain}]"] for chain in chains]
        anchor = (sum(p[0] for p in ends) / len(ends), sum(p[1] for p in ends) / len(ends))

        shares = split_by_angle(units[group], anchor, sizes)
        for chain, share in zip(chains, shares):
            order = open_tour(tour(share), pins[f"SCAN_IN[{chain}]"], pins[f"SCAN_OUT[{chain}]"])
            names = [name for unit in order for name in unit["names"]]
            if names[-1].endswith(SYNC_FIRST):
                sys.exit(f"chain {chain} would end on a synchroniser's first stage")
            for position, name in enumerate(names):
                lines.append(f"{chain}\t{group}\t{position}\t{name}")
            print(f"chain {chain:2d}  group {group}  {len(names):5d} flops  "
                  f"{names[0]} .. {names[-1]}")

    with open(args.map, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
