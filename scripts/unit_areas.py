#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_areas.py    Cell area by unit and region, and free area
# ----------------------------------------------------------------------

import argparse
import collections
import glob
import re
import sys

from congestion_regions import REGIONS, read_layout, region_bounds, region_of

UNITS = ("u_linear", "u_sequencer", "u_dout", "u_din", "u_ring_node", "u_ctx", "u_leaf_buffer", "u_level_buffer")
HALO = 2.0          # um around each macro
LARGE_NET = 40      # pins; such nets (clocks, resets, scan enable) tie no unit to another


def read_sizes(lef_dir):
    sizes, macro = {}, None
    for path in glob.glob(lef_dir + "/*.lef"):
        for line in open(path):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        sys.exit("FAIL no LEF sizes in %s" % lef_dir)
    return sizes


def own_unit(name):
    top = name.replace("\\", "").split(".")[0]
    if top.startswith("g_lane"):
        return "lanes"
    return top if top in UNITS else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef_dir)
    text = open(arguments.layout).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    bounds = region_bounds(read_layout(arguments.layout))

    # Cells, taps and macros
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    entries = re.findall(r"- (\S+) (\S+)(.*?);", section.group(2), re.S)
    if len(entries) != int(section.group(1)):
        sys.exit("FAIL %d of %s components read" % (len(entries), section.group(1)))
    cells, taps, macros = {}, collections.defaultdict(list), []
    for name, master, rest in entries:
        if master not in sizes:
            sys.exit("FAIL component %s has the master %s, which no LEF holds" % (name, master))
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            sys.exit("FAIL component %s is not placed" % name)
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        width, height = sizes[master]
        if master.startswith("fake"):
            macros.append((x - HALO, y - HALO, x + width + HALO, y + height + HALO))
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            if master.startswith("TAPCELL"):
                taps[round(y, 3)].append((x, x + width))
        else:
            cells[name] = (width * height, x, y, master)

    # Units by connectivity: a cell without its unit's name takes the unit
    # that most of its neighbours on small nets have
    label = {name: own_unit(name) for name in cells}
    neighbours = collections.defaultdict(list)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", nets, re.S):
        members = [name for name in re.findall(r"\( (\S+) \S+ \)", match.group(2)) if name in cells]
        if len(members) <= LARGE_NET:
            for name in members:
                neighbours[name].extend(other for other in members if other != name)
    for _ in range(30):
        changed = 0
        for name in cells:
            if own_unit(name):
                continue
            votes = collections.Counter(label[other] for other in neighbours[name] if label[other])
            if votes:
                best = votes.most_common(1)[0][0]
                if best != label[name]:
                    label[name], changed = best, changed + 1
        if not changed:
            break
    area = collections.Counter()
    by_region = collections.defaultdict(collections.Counter)
    for name, (cell_area, x, y, master) in cells.items():
        unit = label[name] or "other"
        if master.startswith(("BUF", "HB")) and re.match(r"clk(buf|load)", name):
            unit = "clock tree"
        area[unit] += cell_area
        by_region[unit][region_of(x, y, bounds)] += cell_area

    # Free area: the rows less the macros with their halos and the taps
    free = collections.Counter()
    row_east, _, context_east = bounds
    for name, site, x, y, count, step in re.findall(
            r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x0, y0 = int(x) / scale, int(y) / scale
        x1, height = x0 + int(count) * int(step) / scale, sizes.get(site, (0, 0.27))[1]
        blocked = [(left, right) for left, bottom, right, top in macros if bottom < y0 + height and top > y0]
        blocked += taps.get(round(y0, 3), [])
        cuts = sorted({x0, x1, row_east, context_east + 2.0} | {v for pair in blocked for v in pair})
        for left, right in zip(cuts, cuts[1:]):
            if x0 <= left < x1 and not any(a <= left and right <= b for a, b in blocked):
                free[region_of(left, y0, bounds)] += (min(right, x1) - left) * height
    if not free:
        sys.exit("FAIL no rows in %s" % arguments.layout)

    total = sum(area.values())
    print("Cell area by unit of %s (um2)" % arguments.layout.split("/")[-1])
    print("%-16s %9s %6s  " % ("Unit", "Area", "Share") + "".join("%26s" % region for region in REGIONS))
    for unit, value in area.most_common():
        print("%-16s %9.1f %5.1f%%  " % (unit, value, 100 * value / total)
              + "".join("%26.1f" % by_region[unit][region] for region in REGIONS))
    print("%-16s %9.1f" % ("total", total))
    print("%-16s %9.1f %6s  " % ("free area", sum(free.values()), "") + "".join("%26.1f" % free[r] for r in REGIONS))


if __name__ == "__main__":
    main()
