#!/usr/bin/env python3
# ------------------------------------------------------------------
# join_spef.py   Chip and core parasitics as one flat SPEF
# ------------------------------------------------------------------
"""Join the chip's SPEF and the core's into one file for the flat chip.

The chip's SPEF holds the route from a pad to a core pin and the core's
the wiring from that pin inwards. Read one after the other, the second
file (under -path) drops every network that touches the core, so the
chip's part of each boundary net is lost and its driver is left apart
from its loads. Each boundary net is written here as one network.
"""

import argparse
import re
import sys


def fail(message):
    print(f"join_spef: {message} FAIL")
    sys.exit(1)


def read_spef(path, wanted=None, others=None):
    """Header, units, name map and the nets that wanted() accepts; the
    text of every other net goes to others when given."""
    header = []
    ports = []
    units = {}
    names = {}
    nets = {}
    divider = "/"
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if net is not None:
                net["text"].append(line)
                if line.startswith("*END"):
                    if wanted is None or wanted(net):
                        nets[net["name"]] = net
                    elif others is not None:
                        others.append("\n".join(net["text"]) + "\n")
                    net = None
                elif line.startswith("*CONN"):
                    section = "conn"
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.strip():
                    net[section].append(line.split())
                continue
            if section is None and line.startswith("*") and not line.startswith("*NAME_MAP"):
                header.append(line)
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = {"name": name, "total": float(total), "conn": [], "cap": [], "res": [], "text": [line]}
            elif line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif re.match(r"^\*[TCR]_UNIT", line):
                units[line.split()[0]] = line.split()[1:]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "map" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value
            elif section == "ports" and line.strip():
                ports.append(line)
    return header, ports, units, names, nets, divider


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip", required=True)
    parser.add_argument("--core", required=True)
    parser.add_argument("--instance", default="u_core")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Chip nets that reach a pin of the core instance
    header, ports, chip_units, chip_names, chip_nets, chip_divider = read_spef(options.chip)
    if chip_divider != "/":
        fail(f"chip SPEF divider {chip_divider}, expected /")
    core_key = next((key for key, name in chip_names.items() if name == options.instance), None)
    if core_key is None:
        fail(f"instance {options.instance} not in the chip SPEF's name map")
    boundary = {}
    for net in chip_nets.values():
        pins = [conn[1].split(":", 1)[1] for conn in net["conn"] if conn[1].startswith(core_key + ":")]
        if len(pins) > 1:
            fail(f"chip net {chip_names.get(net['name'], net['name'])} reaches {len(pins)} core pins")
        if pins:
            boundary[pins[0]] = net
    if not boundary:
        fail("no chip net reaches the core")

    # Core nets of those ports
    def is_port_net(net):
        return any(conn[0] == "*P" and conn[1] in boundary for conn in net["conn"])

    inner = []
    _, _, core_units, core_names, core_nets, core_divider = read_spef(options.core, is_port_net, inner)
    if core_units != chip_units:
        fail(f"units differ: chip {chip_units}, core {core_units}")
    core_by_port = {}
    for net in core_nets.values():
        for conn in net["conn"]:
            if conn[0] == "*P" and conn[1] in boundary:
                core_by_port[conn[1]] = net
    missing = sorted(set(boundary) - set(core_by_port))
    if missing:
        fail(f"{len(missing)} core ports without a core net, first {missing[0]}")

    def chip_name(token):
        if ":" in token:
            owner, pin = token.rsplit(":", 1)
            return chip_names.get(owner, owner) + ":" + pin
        return chip_names.get(token, token)

    def core_path(name):
        if core_divider != "/":
            name = name.replace("/", "\\/").replace(core_divider, "/")
        return options.instance + "/" + name

    def core_name(token):
        owner, pin = token.rsplit(":", 1) if ":" in token else (token, None)
        name = core_path(core_names.get(owner, owner))
        return name if pin is None else name + ":" + pin

    # The core keeps its name map keys; the chip's move above them
    offset = 1 + max((int(key[1:]) for key in core_names), default=0)

    def renumber(text):
        return re.sub(r"(?<![\w\]])\*(\d+)", lambda match: f"*{int(match.group(1)) + offset}", text)

    # Joined nets: the chip part as it stands, the core part below the
    # instance with its internal nodes renumbered, and its port node
    # taken as the chip's node on the core pin. Coupling to other nets
    # is grounded on the net's own node, as the timer does by default.
    with open(options.out, "w") as out:
        # Header as in the chip's SPEF
        for line in header:
            if line.startswith("*DIVIDER") or line.startswith("*D_NET"):
                continue
            out.write(line + "\n")
            if line.startswith("*DESIGN_FLOW"):
                out.write("*DIVIDER /\n")
        out.write("\n*NAME_MAP\n")
        for key, name in core_names.items():
            out.write(f"{key} {core_path(name)}\n")
        for key, name in chip_names.items():
            out.write(f"{renumber(key)} {name}\n")
        out.write("\n*PORTS\n" + "\n".join(ports) + "\n\n")

        # Chip nets that stay outside the core
        inside = {net["name"] for net in boundary.values()}
        for net in chip_nets.values():
            if net["name"] not in inside:
                out.write(renumber("\n".join(net["text"])) + "\n\n")

        for port in sorted(boundary):
            chip = boundary[port]
            core = core_by_port[port]
            top = chip_names.get(chip["name"], chip["name"])
            joint = f"{options.instance}:{port}"

            def node(token, side):
                if side == "chip":
                    return chip_name(token)
                if token == port:
                    return joint
                owner, _, suffix = token.partition(":")
                if owner == core["name"] and suffix.isdigit():
                    return f"{top}:{100000 + int(suffix)}"
                return core_name(token)

            def own(token, side):
                net = chip if side == "chip" else core
                owner = token.split(":", 1)[0]
                pins = {conn[1] for conn in net["conn"]}
                return owner == net["name"] or token in pins

            caps = []
            for side, net in (("chip", chip), ("core", core)):
                for fields in net["cap"]:
                    if len(fields) == 3:
                        caps.append((node(fields[1], side), float(fields[2])))
                    elif len(fields) == 4:
                        first, second = fields[1], fields[2]
                        if own(first, side):
                            caps.append((node(first, side), float(fields[3])))
                        elif own(second, side):
                            caps.append((node(second, side), float(fields[3])))
                        else:
                            fail(f"coupling {' '.join(fields)} on {top} has no node of its own net")
                    else:
                        fail(f"capacitance line {' '.join(fields)} on {top} not understood")

            out.write(f"*D_NET {top} {chip['total'] + core['total']:.6g}\n*CONN\n")
            for fields in chip["conn"]:
                out.write(" ".join([fields[0], chip_name(fields[1])] + fields[2:]) + "\n")
            for fields in core["conn"]:
                if fields[0] == "*P":
                    continue
                out.write(" ".join([fields[0], core_name(fields[1])] + fields[2:]) + "\n")
            out.write("*CAP\n")
            for index, (name, value) in enumerate(caps, 1):
                out.write(f"{index} {name} {value:.6g}\n")
            out.write("*RES\n")
            index = 0
            for side, net in (("chip", chip), ("core", core)):
                for fields in net["res"]:
                    if len(fields) != 4:
                        fail(f"resistance line {' '.join(fields)} on {top} not understood")
                    index += 1
                    out.write(f"{index} {node(fields[1], side)} {node(fields[2], side)} {fields[3]}\n")
            out.write("*END\n\n")

        # Core nets as they stand
        for text in inner:
            out.write(text + "\n")

    print(f"join_spef: {len(boundary)} boundary nets joined, {len(inner)} core nets and "
          f"{len(chip_nets) - len(boundary)} other chip nets copied into {options.out}")


if __name__ == "__main__":
    main()
