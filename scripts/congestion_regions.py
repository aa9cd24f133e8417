#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_regions.py    Global route overflow by layer and region
# ----------------------------------------------------------------------

import argparse
import re
import sys

# ======================================================================
# Regions of the floorplan
# ======================================================================

# The SRAM row stands against the north edge in the west, the context
# memories east of it, the lanes in the rest of the east. The report
# gives gcells, each of which may hold more than one edge over the
# adjusted capacity, and a gcell counts to the region that holds its
# lower left corner.
REGIONS = ("band under the SRAM row", "SRAM channels", "context column", "lanes, east")


def read_layout(path):
    text = open(path).read()
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not unit or not die:
        sys.exit("FAIL %s has no units or die area" % path)
    scale = float(unit.group(1))
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_64x64": (8.36, 28.0)}
    macros = []
    for name, master, x, y in re.findall(r"^\s*- (\S+) (fake\S+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)",
                                          text, re.M):
        width, height = sizes[master]
        macros.append((master, int(x) / scale, int(y) / scale, width, height))
    if len(macros) != 6:
        sys.exit("FAIL %s: %d macros read, 6 expected" % (path, len(macros)))
    return macros


# East and south edges of the SRAM row and east edge of the context memories
def region_bounds(macros):
    srams = [macro for macro in macros if macro[0] == "fakeram_256x128"]
    row_east = max(macro[1] + macro[3] for macro in srams)
    row_south = min(macro[2] for macro in srams)
    context_east = max(macro[1] + macro[3] for macro in macros if macro[0] == "fakeregfile_64x64")
    return row_east, row_south, context_east


def region_of(x, y, bounds):
    row_east, row_south, context_east = bounds
    if x < row_east and y < row_south:
        return REGIONS[0]
    if x < row_east:
        return REGIONS[1]
    if x < context_east + 2.0:
        return REGIONS[2]
    return REGIONS[3]


def read_report(path):
    text = open(path).read()
    pattern = (r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) "
               r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
    entries = re.findall(pattern, text)
    if text.count("violation type:") != len(entries):
        sys.exit("FAIL %d of %d entries of %s not read" % (text.count("violation type:") - len(entries),
                                                         text.count("violation type:"), path))
    return entries


def read_layers(path):
    text = open(path).read()
    table = re.search(r"Final congestion report:\n.*?\n-+\n(.*?)\n-+\nTotal", text, re.S)
    if not table:
        sys.exit("FAIL %s has no final congestion report" % path)
    layers = {}
    for line in table.group(1).splitlines():
        match = re.match(r"(M\d)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\d+ /\s+\d+ /\s+(\d+)$", line.strip())
        if not match:
            sys.exit("FAIL %s: unparsed line in the congestion table: %s" % (path, line))
        layers[match.group(1)] = (float(match.group(4)), int(match.group(5)))
    edges = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity", text)
    tightest = re.search(r"GRT-9011\] Tightest area .*?: (\d+)% of what detailed routing can fill", text)
    if not edges or not tightest:
        sys.exit("FAIL %s has no overflow count or tightest area" % path)
    return layers, int(edges[-1]), int(tightest.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="floorplan DEF, for the macros")
    parser.add_argument("--report", required=True, help="congestion report of the routing session")
    parser.add_argument("--log", required=True, help="log of the routing session")
    arguments = parser.parse_args()

    bounds = region_bounds(read_layout(arguments.layout))
    layers, edges, tightest = read_layers(arguments.log)
    counts = dict.fromkeys(REGIONS, 0)
    for entry in read_report(arguments.report):
        counts[region_of(float(entry[4]), float(entry[5]), bounds)] += 1

    print("Edges over the adjusted capacity: %d, tightest area %d%% of what detailed routing can fill"
          % (edges, tightest))
    print("%-26s %8s %7s" % ("Layer", "Usage", "Edges"))
    for layer, (usage, count) in sorted(layers.items()):
        print("%-26s %7.2f%% %7d" % (layer, usage, count))
    print("%-26s %16s" % ("Region", "Gcells"))
    for region in REGIONS:
        print("%-26s %16d" % (region, counts[region]))
    if (sum(counts.values()) == 0) != (edges == 0):
        sys.exit("FAIL %d gcells over the adjusted capacity in the report, %d edges in the log"
                 % (sum(counts.values()), edges))


if __name__ == "__main__":
    main()
