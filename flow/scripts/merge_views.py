#!/usr/bin/env python3
# ------------------------------------------------------------------
# merge_views.py   One Liberty view of the core with both modes' arcs
# ------------------------------------------------------------------
#
#   flow/scripts/merge_views.py --func F.lib --shift S.lib --name NAME --out OUT.lib
#
# The func view's text, with every timing group of the shift view added
# to the pin that holds it in the shift view, and the shift view's clock
# pins marked as clocks. Library and cell header come from the func view;
# the library is renamed NAME.
#
# Why: sign-off reads a block's cell from the typical corner's Liberty
# alone for its structural checks (crossings, structure), whatever the
# mode. With the func view there, the chip's crossings check found in
# shift mode that no clock of the SDC reaches a register (run chip-t):
# the func view has no arc related to TEST_CLK. Each arc of the merged
# view comes from its own mode's view, and the chip's SDCs hold the
# other mode's clock pins at 0 (TEST_CLK in func; CLK, SAMP_CLK and
# SPI_SCK in shift), so each mode is timed on its own arcs.
#
# Stops with an error when a view cannot be read: a pin of the shift
# view that the func view lacks, unbalanced braces, a timing group
# outside a pin, or no timing group in the shift view.

import argparse
import re
import sys


def fail(message):
    print(f"merge_views: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def blocks(lines, path):
    """{pin name: (first line, last line)} of each pin group, and its timing groups' line spans."""
    pins, timings = {}, {}
    depth, pin, pin_depth, start = 0, None, None, None
    group_start = None
    for number, line in enumerate(lines):
        opened, closed = line.count("{"), line.count("}")
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match and pin is None:
            pin, pin_depth, start = match[1], depth, number
            timings[pin] = []
        elif pin is not None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line) and depth == pin_depth + 1:
            group_start = number
        depth += opened - closed
        if depth < 0:
            fail(f"{path}:{number + 1}: unbalanced braces")
        if group_start is not None and depth == pin_depth + 1 and closed:
            timings[pin].append((group_start, number))
            group_start = None
        if pin is not None and depth == pin_depth:
            pins[pin] = (start, number)
            pin, group_start = None, None
    if depth != 0:
        fail(f"{path}: unbalanced braces at the end")
    return pins, timings


def read(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    func, shift = read(args.func), read(args.shift)
    func_pins, func_timings = blocks(func, args.func)
    shift_pins, shift_timings = blocks(shift, args.shift)
    if not func_pins or not shift_pins:
        fail("a view holds no pin")

    added, clocks = {}, []
    for pin, groups in shift_timings.items():
        if pin not in func_pins:
            fail(f"{args.shift}: pin {pin} is not in {args.func}")
        if groups:
            added[pin] = [line for first, last in groups for line in shift[first:last + 1]]
    for pin, (first, last) in shift_pins.items():
        if any(re.match(r"\s*clock\s*:\s*true\s*;", line) for line in shift[first:last + 1]):
            clocks.append(pin)
    if not added:
        fail(f"{args.shift}: no timing group")

    out = []
    ends = {last: pin for pin, (first, last) in func_pins.items()}
    starts = {first: pin for pin, (first, last) in func_pins.items()}
    for number, line in enumerate(func):
        if number == 0:
            line = re.sub(r"library\s*\(\s*\S+?\s*\)", f"library ({args.name})", line)
            if not line.startswith(f"library ({args.name})"):
                fail(f"{args.func}: the first line is no library group")
        if number in ends:
            out += added.get(ends[number], [])
        out.append(line)
        if number in starts and starts[number] in clocks:
            first, last = func_pins[starts[number]]
            if not any(re.match(r"\s*clock\s*:\s*true\s*;", text) for text in func[first:last + 1]):
                indent = re.match(r"\s*", func[first + 1])[0]
                out.append(f"{indent}clock : true;")
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    arcs = sum(len(groups) for groups in shift_timings.values())
    print(f"merge_views: {args.out}: {arcs} timing groups of {args.shift} added to "
          f"{len(added)} pins of {args.func}; clock pins of the shift view: {', '.join(clocks)}")


if __name__ == "__main__":
    main()
