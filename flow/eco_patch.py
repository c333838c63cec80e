#!/usr/bin/env python3
# Functional ECO patch from the resynthesised netlist
#
# No tool computes a functional patch, so the registers that the RTL change touches are
# named on the command line, and their fan-in cones are copied from the new synthesised
# netlist into a Tcl patch that flow/eco_result.tcl applies to the routed database. A cone
# ends at a register, a port or a tie cell. Ports and tie cells, and the clock and
# asynchronous pins of every patched register, take the database net that an unpatched
# register of the same netlist has on the same synthesised net, so that the patch joins the
# clock tree and the buffered reset and tie nets instead of the bare ports.
import argparse
import fnmatch
import re
import sys

SPECIAL_PINS = ("CLK", "RESETN", "SETN")


def read_directions(lefs):
    directions = {}
    macro = pin = None
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def plain(name):
    # \a.b[3]_reg  ->  a.b[3]_reg ; \a.b [3] -> a.b[3]
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        name = plain(match.group(4))
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    cells = {}
    cell_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for match in cell_pattern.finditer(body):
        master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "module", "assign", "inout"):
            continue
        if master.startswith("assign"):
            raise SystemExit(f"eco_patch: assign statements are not handled ({name})")
        connections = {}
        for pin in pin_pattern.finditer(pins):
            connections[pin.group(1)] = plain(pin.group(2))
        cells[name] = (master, connections)
    return inputs, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the standard cell LEFs")
    parser.add_argument("--register", nargs="+", required=True, help="patterns of the registers to patch")
    parser.add_argument("--prefix", default="eco_result")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    inputs, cells = read_netlist(args.netlist)
    print(f"eco_patch: {len(cells)} cells in {args.netlist}")

    # drivers and loads of every net
    drivers = {}
    loads = {}
    for name, (master, connections) in cells.items():
        # macro outputs never lie in a patched cone, so their bus pins are not read
        if master.startswith("fakeram"):
            continue
        if master not in directions:
            raise SystemExit(f"eco_patch: no LEF for {master} ({name})")
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f"eco_patch: {master} has no pin {pin}")
            if net == "" or re.match(r"^\d+'[bh]", net):
                raise SystemExit(f"eco_patch: {name}/{pin} is tied to '{net}'")
            if direction == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"eco_patch: {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for net in inputs:
        drivers[net] = ("port", net)

    def sequential(master):
        return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))

    def is_tie(master):
        return master.startswith(("TIEHI", "TIELO"))

    targets = sorted(name for name, (master, _) in cells.items()
                     if sequential(master) and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.register))
    for pattern in args.register:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in targets):
            raise SystemExit(f"eco_patch: no register matches {pattern}")
    target_set = set(targets)
    print(f"eco_patch: {len(targets)} registers to patch")

    # A leaf net that a port or tie cell drives maps to the database net of an unpatched
    # flop's pin on the same synthesised net, the flop nearest in the hierarchy first
    def reference(net, near):
        def shared(name):
            count = 0
            for left, right in zip(name, near):
                if left != right:
                    break
                count += 1
            return count
        candidates = [(-shared(name), name, pin) for name, pin in loads.get(net, [])
                      if cells[name][0].startswith(("DFF", "SDF")) and name not in target_set]
        if not candidates:
            return None
        _, name, pin = min(candidates)
        return f"ref {{{name}}} {pin}"

    copied = {}
    new_nets = {}
    registers = []
    lines = []
    unresolved = []

    def net_ref(net, near):
        if net in new_nets:
            return f"new {new_nets[net]}"
        driver = drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: {net} has no driver")
        name, pin = driver
        if name == "port" or is_tie(cells[name][0]):
            ref = reference(net, near)
            if ref is None:
                if name == "port":
                    return f"port {{{net}}}"
                unresolved.append(net)
                return None
            return ref
        if sequential(cells[name][0]):
            return f"reg {{{name}}} {pin}"
        # combinational: copy the cell and its cone
        new_name = f"{args.prefix}_net_{len(new_nets)}"
        new_nets[net] = new_name
        copy_cell(name, near)
        return f"new {new_name}"

    def copy_cell(name, near):
        if name in copied:
            return
        master, connections = cells[name]
        cell_name = f"{args.prefix}_cell_{len(copied)}"
        copied[name] = cell_name
        lines.append(f"eco_cell {cell_name} {master} {{{name}}}")
        for pin, net in sorted(connections.items()):
            direction = directions[master][pin]
            if direction == "OUTPUT":
                if net not in new_nets:
                    new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
                lines.append(f"eco_pin {cell_name} {pin} new {new_nets[net]}")
            else:
                lines.append(f"eco_pin {cell_name} {pin} {net_ref(net, near)}")

    # the registers and their cones
    for name in targets:
        master, connections = cells[name]
        registers.append(f"eco_register {{{name}}} {master}")
        for pin, net in sorted(connections.items()):
            direction = directions[master][pin]
            if direction == "OUTPUT":
                continue
            if pin in SPECIAL_PINS:
                driver = drivers.get(net, ("port", net))[0]
                ref = None
                if driver == "port" or is_tie(cells[driver][0]):
                    ref = reference(net, name)
                if ref is None:
                    raise SystemExit(f"eco_patch: {name}/{pin} on {net} has no unpatched register to follow")
                lines.append(f"eco_register_pin {{{name}}} {pin} {ref}")
            else:
                lines.append(f"eco_register_pin {{{name}}} {pin} {net_ref(net, name)}")
    if unresolved:
        raise SystemExit(f"eco_patch: tie nets without a reference: {unresolved}")

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco_patch.py from {args.netlist}; do not edit\n")
        out.write("\n".join(registers + lines) + "\n")
    print(f"eco_patch: {len(targets)} registers, {len(copied)} cells, {len(new_nets)} nets written to {args.out}")


if __name__ == "__main__":
    main()
