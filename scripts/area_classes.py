#!/usr/bin/env python3
# ----------------------------------------------------------------------
# area_classes.py    Standard-cell area of a layout by class
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# ======================================================================
# Classes
# ======================================================================

CLASSES = ["synthesized logic", "repair and hold", "clock tree", "tap cells", "spares"]
APART   = ["fill and decap", "macros"]

# Cells that the flow adds, by name, the kind of master that the LEF
# gives them and, for buffers, the master's name. Repair may size any
# buffer to a hold buffer. The first match counts, so the project's own
# clock buffers come before the tree builder's.
BUFFERS = r"BUF|HB|INV|CKINV"

ADDED = [
    ("repair and hold", "rebuffer<n>",            r"rebuffer\d+",              "cell", BUFFERS),
    ("repair and hold", "hold<n>",                r"hold\d+",                  "cell", BUFFERS),
    ("repair and hold", "eco_hold_<n>",           r"eco_hold_\d+",             "cell", BUFFERS),
    ("repair and hold", "input<n>",               r"input\d+",                 "cell", BUFFERS),
    ("repair and hold", "output<n>",              r"output\d+",                "cell", BUFFERS),
    ("repair and hold", "port_buffer<n>",         r"port_buffer\d+",           "cell", BUFFERS),
    ("repair and hold", "load_slew<n>",           r"load_slew\d+",             "cell", BUFFERS),
    ("repair and hold", "remap<n>",               r"remap\d+",                 "cell", None),
    ("clock tree",      "clkbuf_memory_<macro>",  r"clkbuf_memory_\w+",        "cell", BUFFERS),
    ("clock tree",      "clkbuf_root_delay_<n>",  r"clkbuf_root_delay_\d+",    "cell", BUFFERS),
    ("clock tree",      "clkbuf_<net>",           r"clkbuf_.+",                "cell", BUFFERS),
    ("clock tree",      "clkload<n>",             r"clkload\d+",               "cell", BUFFERS),
    ("tap cells",       "TAP_TAPCELL_ROW_<n>",    r"TAP_TAPCELL_ROW(_\d+)+",   "tap",  None),
    ("tap cells",       "PHY_EDGE_ROW_<n>",       r"PHY_EDGE_ROW_\d+(_\d+)?_(Left|Right)_\d+", "tap", None),
    ("spares",          "spare_<island>_<cell>",  r"spare_(r\d+c\d+|ring|seq)_[a-z0-9]+_\d+", "cell", None),
    ("fill and decap",  "FILLER_<row>_<site>",    r"FILLER_\d+_\d+",           "fill", None),
]

# The tie cells that repair gives each load are named after the load
TIE_LABEL = "<load>_<n> ties"

LEF_KINDS = {"BLOCK": "macro", "ENDCAP": "tap", "CORE WELLTAP": "tap", "CORE SPACER": "fill"}
LISTED    = 20


def fail(message):
    print("FAIL " + message)
    print("area classes: failed")
    sys.exit(1)


# ======================================================================
# Readers
# ======================================================================

def read_masters(folder):
    paths = sorted(Path(folder).glob("*.lef"))
    if not paths:
        fail(f"LEF folder {folder} holds no LEF")
    masters = {}
    for path in paths:
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            fail(f"LEF {path} unreadable: {error.strerror}")
        name = None
        kind = "cell"
        size = None
        for line in lines:
            words = line.split("#")[0].replace(";", " ").split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                name, kind, size = words[1], "cell", None
            elif name is None:
                continue
            elif words[0] == "CLASS":
                kind = LEF_KINDS.get(words[1], LEF_KINDS.get(" ".join(words[1:3]), "cell"))
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words == ["END", name]:
                if size is None:
                    fail(f"LEF {path}: macro {name} has no SIZE")
                if name in masters and masters[name][1] != size:
                    fail(f"LEF {path}: macro {name} differs from an earlier LEF's")
                masters[name] = (kind, size)
                name = None
    if not masters:
        fail(f"LEF folder {folder} defines no macro")
    return masters


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"DEF {path} unreadable: {error.strerror}")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"DEF {path} has no COMPONENTS section")
    declared = int(section.group(1))
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            fail(f"DEF {path}: component not read: {' '.join(words[:6])}")
        source = words[words.index("SOURCE") + 1] if "SOURCE" in words[:-1] else None
        components.append((re.sub(r"\\(.)", r"\1", words[1]), words[2], source))
    return declared, components


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"netlist {path} unreadable: {error.strerror}")
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        fail(f"netlist {path} holds {len(modules)} modules, not one flat module")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    names = set()
    for cell, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if cell not in keywords:
            names.add(name.lstrip("\\"))
    if not names:
        fail(f"netlist {path}: no instance read")
    return names


# ======================================================================
# Classification
# ======================================================================

# A netlist name on a cell that the DEF marks as added by repair or
# filling fits no class
def classify(name, master, kind, source, synthesized):
    if name in synthesized:
        if kind == "macro":
            return "macros", "netlist name"
        if kind == "cell" and source not in ("TIMING", "DIST"):
            return "synthesized logic", "netlist name"
        return None
    for class_name, label, pattern, wanted_kind, masters in ADDED:
        if re.fullmatch(pattern, name):
            if kind == wanted_kind and (masters is None or re.match(masters, master)):
                return class_name, label
            return None
    load = re.fullmatch(r"(.+)_\d+", name)
    if load and load.group(1) in synthesized and master.startswith("TIE") and kind == "cell":
        return "repair and hold", TIE_LABEL
    return None


# ======================================================================
# Report
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the layout")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    args = parser.parse_args()

    masters = read_masters(args.lef_dir)
    synthesized = read_netlist(args.netlist)
    declared, components = read_components(args.def_file)

    counts = defaultdict(int)
    areas = defaultdict(int)
    labels = defaultdict(lambda: [0, 0])
    failures = []
    if len(components) != declared:
        failures.append(f"DEF declares {declared} components, {len(components)} read")

    # Each component into its class
    cell_count = 0
    cell_area = 0
    placed = set()
    for name, master, source in components:
        placed.add(name)
        if master not in masters:
            failures.append(f"instance {name} has the master {master}, which no LEF of {args.lef_dir} holds")
            continue
        kind, (width, height) = masters[master]
        area = width * height
        if kind in ("cell", "tap"):
            cell_count += 1
            cell_area += area
        found = classify(name, master, kind, source, synthesized)
        if found is None:
            failures.append(f"instance {name} ({master}) fits no class")
            continue
        class_name, label = found
        counts[class_name] += 1
        areas[class_name] += area
        if label != "netlist name":
            labels[(class_name, label)][0] += 1
            labels[(class_name, label)][1] += area

    # Classes against the cells of the layout
    class_count = sum(counts[class_name] for class_name in CLASSES)
    class_area = sum(areas[class_name] for class_name in CLASSES)
    if class_count != cell_count or class_area != cell_area:
        failures.append(f"the classes add up to {class_count} instances and {class_area / 1e6:.3f} um2, "
                        f"the cells of the layout to {cell_count} and {cell_area / 1e6:.3f} um2")

    print(f"Standard-cell area by class of {args.def_file}")
    print(f"Synthesized netlist {args.netlist}")
    print()
    print(f"{'Class':20s} {'Instances':>9s} {'Area um2':>12s} {'Share':>7s}")
    for class_name in CLASSES:
        share = 100 * areas[class_name] / cell_area if cell_area else 0.0
        print(f"{class_name:20s} {counts[class_name]:9d} {areas[class_name] / 1e6:12.3f} {share:6.1f}%")
    print(f"{'cell area':20s} {class_count:9d} {class_area / 1e6:12.3f} {100.0 if cell_area else 0.0:6.1f}%")
    for class_name in APART:
        print(f"{class_name:20s} {counts[class_name]:9d} {areas[class_name] / 1e6:12.3f}")

    print()
    print("Cells added by the flow, by name")
    print(f"{'Class':20s} {'Name':26s} {'Instances':>9s} {'Area um2':>12s}")
    rows = sorted(ADDED + [("repair and hold", TIE_LABEL)], key=lambda row: (CLASSES + APART).index(row[0]))
    for class_name, label, *_ in rows:
        count, area = labels.get((class_name, label), (0, 0))
        if count:
            print(f"{class_name:20s} {label:26s} {count:9d} {area / 1e6:12.3f}")
    removed = len(synthesized - placed)
    print()
    print(f"Synthesized instances not in the layout: {removed}")

    for failure in failures[:LISTED]:
        print("FAIL " + failure)
    if len(failures) > LISTED:
        print(f"FAIL {len(failures) - LISTED} more failures")
    print("area classes: " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
