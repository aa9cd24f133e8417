#!/usr/bin/env python3
# ----------------------------------------------------------------------
# supply_points.py    Sign-off supply points for a block outline
# ----------------------------------------------------------------------

import argparse
import re
import sys

# ======================================================================
# Grid of the accelerator
# ======================================================================

# The block's M9 straps stand at 5.080 + 10.752 k um (VDD) and 4.2 um
# east of each (VSS), 3.2 um wide. The accelerator's straps cross them
# every 20 um from y = 10 um, VDD and VSS in turn.
STRAP_PITCH = 10.752
STRAP_HALF = 1.6
FIRST_X = {"VDD": 5.080, "VSS": 9.280}
FIRST_Y = {"VDD": 10.0, "VSS": 30.0}
ROW_PITCH = 40.0
CORE_MARGIN = 1.08

HEADER = """\
# ----------------------------------------------------------------------
# {name}    Supply points of the {slot}
# ----------------------------------------------------------------------

# Written by scripts/supply_points.py for a die of {width:.3f} x {height:.3f} um.
# Do not edit: run make supply-points.

# ======================================================================
# Power
# ======================================================================

# The accelerator's grid is taken to cross the block above M9 with
# horizontal straps every 20 um, VDD and VSS in turn from y = 10 um, so
# that each net is fed every 40 um along each of its own M9 straps
# (VDD at x = 5.080 + 10.752 k um, VSS 4.2 um to the east of each).
# Feeding every strap over its whole length would hide the drop along
# the straps.
[power]
"""


def points(net, width, height):
    xs = []
    x = FIRST_X[net]
    while x + STRAP_HALF <= width + 1e-9:
        xs.append(x)
        x = round(x + STRAP_PITCH, 3)
    ys = []
    y = FIRST_Y[net]
    while y <= height - CORE_MARGIN + 1e-9:
        ys.append(y)
        y += ROW_PITCH
    return [(x, y) for y in ys for x in xs]


def write(net, entries):
    lines = ["sources.%s = [" % net]
    row = []
    for index, (x, y) in enumerate(entries):
        row.append('["M9", %7.3f, %6.1f]' % (x, y))
        last_of_row = index + 1 == len(entries) or entries[index + 1][1] != y
        if len(row) == 5 or last_of_row:
            lines.append("  " + ", ".join(row) + ",")
            row = []
    lines.append("]")
    return "\n".join(lines)


def read_points(path):
    text = open(path).read()
    found = {}
    for net in ("VDD", "VSS"):
        match = re.search(r"sources\.%s = \[(.*?)\n\]" % net, text, re.S)
        if not match:
            sys.exit("FAIL %s has no sources.%s" % (path, net))
        body = match.group(1)
        entries = re.findall(r'\["M9",\s*([\d.]+),\s*([\d.]+)\]', body)
        if len(entries) != body.count("["):
            sys.exit("FAIL %s: %d of %d points of %s not read" % (path, body.count("[") - len(entries),
                                                                 body.count("["), net))
        found[net] = [(float(x), float(y)) for x, y in entries]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--name", default="supply.toml")
    parser.add_argument("--slot", default="slot")
    parser.add_argument("--compare", help="supply file whose points must equal the generated ones")
    arguments = parser.parse_args()

    generated = {net: points(net, arguments.width, arguments.height) for net in ("VDD", "VSS")}

    if arguments.compare:
        found = read_points(arguments.compare)
        failed = False
        for net in ("VDD", "VSS"):
            if sorted(found[net]) != sorted(generated[net]):
                print("FAIL %s: %d %s points, %d generated; first difference %s"
                      % (arguments.compare, len(found[net]), net, len(generated[net]),
                         sorted(set(found[net]) ^ set(generated[net]))[:1]))
                failed = True
        if failed:
            sys.exit(1)
        print("%s: %d VDD and %d VSS points equal the generated ones"
              % (arguments.compare, len(found["VDD"]), len(found["VSS"])))
        return

    sys.stdout.write(HEADER.format(name=arguments.name, slot=arguments.slot,
                                   width=arguments.width, height=arguments.height))
    print(write("VDD", generated["VDD"]))
    print(write("VSS", generated["VSS"]))


if __name__ == "__main__":
    main()
