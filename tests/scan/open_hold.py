#!/usr/bin/env python3
"""Netlist whose read-data hold never applies"""

import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: open_hold.py NETLIST OUT")
    text = open(sys.argv[1]).read()

    # Map every net to the cell that drives it
    cells = []
    driver = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells.append((master, name, pins, match))
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                driver[pins[pin]] = (master, pins)

    def source(net):
        # follow buffers back to a port or to the first other cell
        while net in driver and driver[net][0].startswith("BUF"):
            net = driver[net][1]["A"]
        return net

    # The hold is NAND2(scan_mode, ~tap_trst_n), through any port and tree buffers
    found = []
    for master, name, pins, match in cells:
        if not master.startswith("NAND2"):
            continue
        inputs = [source(pins[pin]) for pin in ("A", "B")]
        for index, net in enumerate(inputs):
            other = inputs[1 - index]
            inverter = driver.get(other)
            if net == "scan_mode" and inverter and inverter[0].startswith("INV") \
                    and source(inverter[1]["A"]) == "tap_trst_n":
                found.append((name, "AB"[index], match))
    if len(found) != 1:
        sys.exit(f"open_hold: expected one hold gate, found {len(found)}")
    name, pin, match = found[0]

    # Tie its scan_mode input low, so read_hold_n stays high and every read gate passes
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b0)", match.group(0), count=1)
    open(sys.argv[2], "w").write(text[:match.start()] + body + text[match.end():])
    print(f"open_hold: {name} input {pin} tied low in {sys.argv[2]}")


if __name__ == "__main__":
    main()
