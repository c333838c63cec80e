#!/usr/bin/env python3
"""Netlist with one swapped scan hop"""

import argparse
import re
import sys


def instance_span(text, name):
    match = re.search(r"\s" + re.escape("\\" + name) + r"\s+\(", text)
    if not match:
        sys.exit(f"swap_hop: {name} is not in the netlist")
    return match.start(), text.index(");", match.start()) + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    return re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end]).group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--description", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    order = {}
    for line in open(arguments.description):
        fields = line.split()
        if fields and fields[0] == "flop" and int(fields[1]) == arguments.chain:
            order[int(fields[2])] = fields[4]
    first = order[arguments.position]
    second = order[arguments.position + 1]
    after = order[arguments.position + 2]

    # Make the chain run ... -> second -> first -> after, so the two flops trade places
    text = open(arguments.netlist).read()
    into_first = pin_net(text, first, "SI")
    text = set_pin(text, second, "SI", into_first)
    text = set_pin(text, first, "SI", pin_net(text, second, "QN"))
    text = set_pin(text, after, "SI", pin_net(text, first, "QN"))
    open(arguments.out, "w").write(text)
    print(f"swap_hop: chain {arguments.chain} positions {arguments.position} and {arguments.position + 1} "
          f"({first}, {second}) swapped in {arguments.out}")


if __name__ == "__main__":
    main()
