#!/usr/bin/env python3
"""Cost of a fix through a spare cell at SS"""

# A fix puts a spare between a driver and its load. The driver then charges a wire of
# length d to the spare, and the spare a wire of length d to the load. The cost is the
# path's delay with the spare less its delay without it, from the kit's SS RVT Liberty
# tables and its signal wire figures, with the 5% late derate of sign-off.

import bisect
import glob
import gzip
import os
import re
import sys

OHM_PER_UM = 32.3e-3       # kohm
FF_PER_UM = 0.173
INPUT_FF = 0.6
DRIVER = "NAND2x1"
INPUT_SLEW = 20.0
DERATE = 1.05
SPARES = ["INVx2", "BUFx4", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "AOI21x1", "OAI21x1", "XOR2x2"]


def read_cells():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    text = ""
    for path in sorted(glob.glob(os.path.join(folder, "*RVT_SS*"))):
        text += gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
    return text


def tables(text, cell, kind):
    match = re.search(r'cell\s*\(\s*"?%s_ASAP7_75t_R"?\s*\)(.*?)\n  cell\s*\(' % cell, text, re.S)
    if not match:
        sys.exit(f"spare_spacing: {cell} is not in the SS RVT Liberty")
    found = []
    pattern = kind + r'\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\((.*?)\);'
    for table in re.finditer(pattern, match.group(1), re.S):
        slews = [float(x) for x in table.group(1).split(",")]
        loads = [float(x) for x in table.group(2).split(",")]
        rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', table.group(3))]
        found.append((slews, loads, rows))
    return found


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper
    s0, s1 = bracket(slews, slew)
    c0, c1 = bracket(loads, load)
    ts = (slew - slews[s0]) / (slews[s1] - slews[s0])
    tc = (load - loads[c0]) / (loads[c1] - loads[c0])
    low = rows[s0][c0] + (rows[s0][c1] - rows[s0][c0]) * tc
    high = rows[s1][c0] + (rows[s1][c1] - rows[s1][c0]) * tc
    return low + (high - low) * ts


def worst(text, cell, kinds, slew, load):
    return max(lookup(table, slew, load) for kind in kinds for table in tables(text, cell, kind))


def fix_cost(text, spare, length):
    load = FF_PER_UM * length + INPUT_FF
    resistance = OHM_PER_UM * length
    wire = resistance * (FF_PER_UM * length / 2 + INPUT_FF)
    first = worst(text, DRIVER, ("cell_rise", "cell_fall"), INPUT_SLEW, load)
    slew = worst(text, DRIVER, ("rise_transition", "fall_transition"), INPUT_SLEW, load)
    slew = (slew ** 2 + (2.2 * wire) ** 2) ** 0.5
    second = worst(text, spare, ("cell_rise", "cell_fall"), slew, load)
    direct = worst(text, DRIVER, ("cell_rise", "cell_fall"), INPUT_SLEW, INPUT_FF)
    return DERATE * (first + wire + second + wire - direct), slew


def main():
    text = read_cells()
    lengths = [int(x) for x in sys.argv[1:]] or [16, 20, 24]
    print(f"fix cost at SS with the derate, driver {DRIVER}, ps (spare input slew, ps)")
    print("spare     " + "".join(f"{length:>16} um" for length in lengths))
    for spare in SPARES:
        cells = []
        for length in lengths:
            cost, slew = fix_cost(text, spare, length)
            cells.append(f"{cost:8.1f} ({slew:5.1f})")
        print(f"{spare:9s} " + "".join(f"{cell:>19}" for cell in cells))


if __name__ == "__main__":
    main()
