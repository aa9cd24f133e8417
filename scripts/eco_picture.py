#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_picture.py    Picture of an ECO's cells and wires
# ----------------------------------------------------------------------
"""Draw the cells of an ECO, the cells it removed and its rerouted wires as SVG"""

import argparse
import fnmatch
import re

LAYER_COLOURS = {"M1": "#4060ff", "M2": "#e03030", "M3": "#30a030", "M4": "#c0a000",
                 "M5": "#a040c0", "M6": "#00a0a0", "M7": "#806040"}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="pattern of the ECO's cell names")
    parser.add_argument("--svg", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    _, start, start_nets = read_def(args.start)
    unit, final, final_nets = read_def(args.final)
    rerouted = {name for name in start_nets.keys() | final_nets.keys()
                if start_nets.get(name) != final_nets.get(name)}
    wires = [segment for name in sorted(rerouted & final_nets.keys())
             for segment in wire_segments(final_nets[name], unit)]
    new = [name for name in final if fnmatch.fnmatchcase(name, args.cells)]
    if not new:
        raise SystemExit(f"FAIL no cell matches {args.cells}")
    removed = [name for name in start if name not in final and not start[name][0].startswith(("FILLER", "DECAP"))]

    boxes = [(final[name][1], final[name][2], *sizes[final[name][0]]) for name in new]
    x0 = min(box[0] for box in boxes) - 3
    y0 = min(box[1] for box in boxes) - 3
    x1 = max(box[0] + box[2] for box in boxes) + 3
    y1 = max(box[1] + box[3] for box in boxes) + 3
    scale = 60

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
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            style = 'fill="#f4f4f4" stroke="#d0d0d0" stroke-width="0.5"'
        else:
            style = 'fill="#c8c8c8" stroke="#808080" stroke-width="0.5"'
        shapes.append(rectangle(x, y, width, height, style))
    for layer, (ax, ay), (bx, by) in wires:
        if max(ax, bx) < x0 or min(ax, bx) > x1 or max(ay, by) < y0 or min(ay, by) > y1:
            continue
        shapes.append(f'<line x1="{(ax - x0) * scale:.1f}" y1="{(y1 - ay) * scale:.1f}" '
                      f'x2="{(bx - x0) * scale:.1f}" y2="{(y1 - by) * scale:.1f}" '
                      f'stroke="{LAYER_COLOURS.get(layer, "black")}" stroke-width="1.5" stroke-opacity="0.7"/>')
    for name in removed:
        master, x, y = start[name]
        width, height = sizes[master]
        shapes.append(rectangle(x, y, width, height,
                                'fill="#3050ff"'))

    width = (x1 - x0) * scale
    height = (y1 - y0) * scale
    legend = (f'<text x="10" y="{height + 24:.0f}" font-family="DejaVu Sans" font-size="16">'
              f'{len(new)} new cells (red), {len(removed)} removed (blue), '
              f'x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um</text>'
              f'<text x="10" y="{height + 48:.0f}" font-family="DejaVu Sans" font-size="16">'
              f'Rerouted wires: M2 red, M3 green, M4 yellow, M5 purple</text>')
    with open(args.svg, "w") as stream:
        stream.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 60:.0f}">\n')
        stream.write(f'<rect width="100%" height="100%" fill="white"/>\n')
        stream.write("\n".join(shapes) + "\n" + legend + "\n</svg>\n")
    print(f"ECO picture: {len(new)} new cells, {len(removed)} removed, {len(rerouted)} nets rerouted or removed")
    for name in sorted(rerouted):
        print(f"  {name}{'' if name in final_nets else ' (removed)'}")


if __name__ == "__main__":
    main()
