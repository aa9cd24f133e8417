#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_picture.py    Picture of an ECO's cells and wires
# ----------------------------------------------------------------------
"""Draw the cells of an ECO, the cells it removed or freed and its rerouted wires as SVG"""

import argparse
import fnmatch
import re

LAYER_COLOURS = {"M1": "#4060ff", "M2": "#e03030", "M3": "#30a030", "M4": "#c0a000",
                 "M5": "#a040c0", "M6": "#00a0a0", "M7": "#806040"}
LAYER_NAMES   = {"M1": "blue", "M2": "red", "M3": "green", "M4": "yellow",
                 "M5": "purple", "M6": "cyan", "M7": "brown"}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    """Units, placed components and each net's entry of a DEF."""
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)) / unit, int(match.group(4)) / unit)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = entry
    return unit, components, nets


def wire_segments(entry, unit):
    segments = []
    for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", entry):
        previous = None
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
            x = previous[0] if x == "*" else int(x) / unit
            y = previous[1] if y == "*" else int(y) / unit
            if previous is not None:
                segments.append((layer, previous, (x, y)))
            previous = (x, y)
    return segments


def read_spare_map(path):
    """Spares that a metal-only ECO uses and the cells that it frees."""
    text = open(path).read()
    used = re.findall(r"^  \{(spare_\S+) \S+ \{", text, re.M)
    freed = re.search(r"^set spare_freed \{(.*)\}$", text, re.M)
    if not used or freed is None:
        raise SystemExit(f"FAIL {path} has no used spare or no spare_freed line")
    names = re.findall(r"\{([^{}]*)\}|(\S+)", freed.group(1))
    return used, [braced or bare for braced, bare in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    cells = parser.add_mutually_exclusive_group(required=True)
    cells.add_argument("--cells", help="pattern of the ECO's cell names")
    cells.add_argument("--spare-map", help="spare mapping (Tcl) with the used spares and freed cells")
    parser.add_argument("--scale", type=float, default=60, help="pixels per um")
    parser.add_argument("--svg", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    _, start, start_nets = read_def(args.start)
    unit, final, final_nets = read_def(args.final)
    rerouted = {name for name in start_nets.keys() | final_nets.keys()
                if start_nets.get(name) != final_nets.get(name)}
    wires = [segment for name in sorted(rerouted & final_nets.keys())
             for segment in wire_segments(final_nets[name], unit)]
    if args.cells:
        new = [name for name in final if fnmatch.fnmatchcase(name, args.cells)]
        if not new:
            raise SystemExit(f"FAIL no cell matches {args.cells}")
        freed = []
    else:
        new, freed = read_spare_map(args.spare_map)
        missing = [name for name in new + freed if name not in final]
        if missing:
            raise SystemExit(f"FAIL {len(missing)} cells of {args.spare_map} are not in {args.final}: {missing[0]}")
    removed = [name for name in start if name not in final and not start[name][0].startswith(("FILLER", "DECAP"))]

    boxes = [(final[name][1], final[name][2], *sizes[final[name][0]]) for name in new + freed]
    x0 = min(box[0] for box in boxes) - 3
    y0 = min(box[1] for box in boxes) - 3
    x1 = max(box[0] + box[2] for box in boxes) + 3
    y1 = max(box[1] + box[3] for box in boxes) + 3
    scale = args.scale

    def rectangle(x, y, width, height, style):
        return (f'<rect x="{(x - x0) * scale:.1f}" y="{(y1 - y - height) * scale:.1f}" '
                f'width="{width * scale:.1f}" height="{height * scale:.1f}" {style}/>')

    shapes = []
    for name, (master, x, y) in final.items():
        width, height = sizes.get(master, (0, 0))
        if x + width < x0 or x > x1 or y + height < y0 or y > y1:
            continue
        if name in new:
            style = 'fill="#ff8080" stroke="#c00000" stroke-width="2"'
        elif args.spare_map and name.startswith("spare_"):
            style = 'fill="#ffeaa0" stroke="#c8a030" stroke-width="1" stroke-opacity="1"'
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            style = 'fill="#f4f4f4" stroke="#d0d0d0" stroke-width="0.5"'
        else:
            style = 'fill="#c8c8c8" stroke="#808080" stroke-width="0.5"'
        shapes.append(rectangle(x, y, width, height, style))
    layers = set()
    for layer, (ax, ay), (bx, by) in wires:
        if max(ax, bx) < x0 or min(ax, bx) > x1 or max(ay, by) < y0 or min(ay, by) > y1:
            continue
        layers.add(layer)
        shapes.append(f'<line x1="{(ax - x0) * scale:.1f}" y1="{(y1 - ay) * scale:.1f}" '
                      f'x2="{(bx - x0) * scale:.1f}" y2="{(y1 - by) * scale:.1f}" '
                      f'stroke="{LAYER_COLOURS.get(layer, "black")}" stroke-width="1.5" stroke-opacity="0.7"/>')
    for master, x, y in [start[name] for name in removed] + [final[name] for name in freed]:
        width, height = sizes[master]
        shapes.append(rectangle(x, y, width, height,
                                'fill="#3050ff"'))

    # Used spares and their islands' names
    # A used spare lies under the wires of its own pins, so it is drawn
    # again above them.
    if args.spare_map:
        islands = {}
        for name in new:
            master, x, y = final[name]
            width, height = sizes[master]
            shapes.append(rectangle(x, y, width, height,
                                    'fill="#e00000" fill-opacity="0.8" stroke="#700000" stroke-width="1.5" '
                                    'stroke-opacity="1"'))
            island = name.split("_")[1]
            left, top = islands.get(island, (x, y + height))
            islands[island] = (min(left, x), max(top, y + height))
        for island, (x, y) in sorted(islands.items()):
            shapes.append(f'<text x="{(x - x0) * scale:.1f}" y="{(y1 - y) * scale - 6:.1f}" '
                          f'font-family="DejaVu Sans" font-size="18" font-weight="bold" fill="#800000">'
                          f'{island}</text>')

    width = (x1 - x0) * scale
    height = (y1 - y0) * scale

    # Release 1.1's legend names M2 to M5 alone, though one M6 wire of 1 um
    # is drawn. It is kept so that that picture rebuilds unchanged.
    if args.spare_map:
        counts = f"{len(new)} spares used (red), {len(freed)} freed (blue), other spares yellow"
        counts += f", {len(removed)} removed" if removed else ""
    else:
        counts = f"{len(new)} new cells (red), {len(removed)} removed (blue)"
        layers = {"M2", "M3", "M4", "M5"}
    colours = ", ".join(f"{layer} {LAYER_NAMES[layer]}" for layer in sorted(layers))
    legend = (f'<text x="10" y="{height + 24:.0f}" font-family="DejaVu Sans" font-size="16">'
              f'{counts}, x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um</text>'
              f'<text x="10" y="{height + 48:.0f}" font-family="DejaVu Sans" font-size="16">'
              f'Rerouted wires: {colours}</text>')
    with open(args.svg, "w") as stream:
        stream.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 60:.0f}">\n')
        stream.write(f'<rect width="100%" height="100%" fill="white"/>\n')
        stream.write("\n".join(shapes) + "\n" + legend + "\n</svg>\n")
    if args.spare_map:
        print(f"ECO picture: {len(new)} spares used, {len(freed)} freed, {len(removed)} removed, "
              f"{len(rerouted)} nets rerouted or removed")
    else:
        print(f"ECO picture: {len(new)} new cells, {len(removed)} removed, {len(rerouted)} nets rerouted or removed")
    for name in sorted(rerouted):
        print(f"  {name}{'' if name in final_nets else ' (removed)'}")


if __name__ == "__main__":
    main()
