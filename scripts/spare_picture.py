#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_picture.py    Picture of the spare-cell islands
# ----------------------------------------------------------------------
"""Draw the die, macros, standard-cell density and spare islands of a DEF as SVG"""

import argparse
import re

from eco_picture import read_def, read_sizes

ISLAND_COLOURS = {"ring": "#d02020", "seq": "#8030c0"}
GRID_COLOUR    = "#208040"
DENSITY_GREYS  = ["#f2f2f2", "#e4e4e4", "#d6d6d6", "#c8c8c8"]
NOT_LOGIC      = ("FILLER", "DECAP", "TAPCELL")


def read_die(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) for value in match.groups()]
    raise SystemExit(f"FAIL no DIEAREA in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=25, help="reach of an island in um")
    parser.add_argument("--bin", type=float, default=2, help="density bin in um")
    parser.add_argument("--width", type=float, default=900, help="picture width in pixels")
    parser.add_argument("--svg", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    unit, components, _ = read_def(args.def_file)
    die_x0, die_y0, die_x1, die_y1 = [value / unit for value in read_die(args.def_file)]
    margin = 10
    scale = (args.width - 2 * margin) / (die_x1 - die_x0)

    def point(x, y):
        return margin + (x - die_x0) * scale, margin + (die_y1 - y) * scale

    def rectangle(x, y, width, height, style):
        left, top = point(x, y + height)
        return (f'<rect x="{left:.1f}" y="{top:.1f}" width="{width * scale:.1f}" '
                f'height="{height * scale:.1f}" {style}/>')

    # Cells by kind
    islands = {}
    macros = []
    density = {}
    for name, (master, x, y) in components.items():
        if master not in sizes:
            raise SystemExit(f"FAIL no LEF size for {master} of {name}")
        width, height = sizes[master]
        if name.startswith("spare_"):
            island = name.split("_")[1]
            box = islands.get(island, [x, y, x + width, y + height, 0])
            islands[island] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height),
                               box[4] + 1]
        elif height > 10:
            macros.append((name, x, y, width, height))
        elif not master.startswith(NOT_LOGIC):
            key = (int((x + width / 2 - die_x0) // args.bin), int((y + height / 2 - die_y0) // args.bin))
            density[key] = density.get(key, 0) + width * height
    if not islands:
        raise SystemExit(f"FAIL no spare cell in {args.def_file}")

    # Standard-cell density
    # Every stroke states its opacity, since the converter to PNG draws no
    # stroke without it.
    shapes = []
    for (column, row), area in sorted(density.items()):
        level = min(int(area / args.bin ** 2 * len(DENSITY_GREYS)), len(DENSITY_GREYS) - 1)
        shapes.append(rectangle(die_x0 + column * args.bin, die_y0 + row * args.bin, args.bin, args.bin,
                                f'fill="{DENSITY_GREYS[level]}"'))
    shapes.append(rectangle(die_x0, die_y0, die_x1 - die_x0, die_y1 - die_y0,
                            'fill="none" stroke="black" stroke-width="1.5" stroke-opacity="1"'))

    # Macros
    # Names go one word a line, below the middle row of islands, since the
    # converter to PNG ignores rotated text and a context memory is 33
    # pixels wide.
    for name, x, y, width, height in sorted(macros):
        shapes.append(rectangle(x, y, width, height,
                                'fill="#b4c2d8" stroke="#506080" stroke-width="1" stroke-opacity="1"'))
        left, top = point(x + width / 2, y + height * 0.35)
        words = (name.split(".")[-2] if "." in name else name).removeprefix("u_").split("_")
        for index, word in enumerate(words):
            shapes.append(f'<text x="{left:.1f}" y="{top + 15 * index:.1f}" font-family="DejaVu Sans" '
                          f'font-size="12" text-anchor="middle" fill="#203050">{word}</text>')

    # Reach of each island
    centres = {island: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for island, box in islands.items()}
    for island, (x, y) in sorted(centres.items()):
        left, top = point(x, y)
        shapes.append(f'<circle cx="{left:.1f}" cy="{top:.1f}" r="{args.reach * scale:.1f}" fill="none" '
                      f'stroke="{ISLAND_COLOURS.get(island, GRID_COLOUR)}" stroke-width="1" '
                      f'stroke-opacity="0.45" stroke-dasharray="4 3"/>')

    # Islands and their names
    # An island is about 4 um by 1 um, a few pixels at this scale, so it is
    # drawn at no less than 9 pixels a side.
    for island, (x0, y0, x1, y1, _) in sorted(islands.items()):
        colour = ISLAND_COLOURS.get(island, GRID_COLOUR)
        left, top = point(x0, y1)
        right, bottom = point(x1, y0)
        grow_x = max(0, 9 - (right - left)) / 2
        grow_y = max(0, 9 - (bottom - top)) / 2
        shapes.append(f'<rect x="{left - grow_x:.1f}" y="{top - grow_y:.1f}" '
                      f'width="{right - left + 2 * grow_x:.1f}" height="{bottom - top + 2 * grow_y:.1f}" '
                      f'fill="{colour}" stroke="black" stroke-width="0.8" stroke-opacity="1"/>')
        label_x = right + grow_x + 3
        label_y = (top + bottom) / 2 + 4
        shapes.append(f'<rect x="{label_x - 1:.1f}" y="{label_y - 11:.1f}" width="{len(island) * 7.5 + 2:.1f}" '
                      f'height="14" fill="white" fill-opacity="0.8"/>')
        shapes.append(f'<text x="{label_x:.1f}" y="{label_y:.1f}" font-family="DejaVu Sans" font-size="12" '
                      f'font-weight="bold" fill="{colour}">{island}</text>')

    # Legend
    grid = sorted(island for island in islands if island not in ISLAND_COLOURS)
    cells = sum(box[4] for box in islands.values())
    height = (die_y1 - die_y0) * scale + 2 * margin
    legend = (f'<text x="{margin}" y="{height + 18:.0f}" font-family="DejaVu Sans" font-size="15">'
              f'{len(islands)} spare islands, {cells} cells: grid {grid[0]} to {grid[-1]} (green), '
              f'ring node (red), sequencer (purple)</text>'
              f'<text x="{margin}" y="{height + 40:.0f}" font-family="DejaVu Sans" font-size="15">'
              f'Dashed circles: {args.reach:.0f} um reach. Grey: cell density in {args.bin:g} um bins. '
              f'Die {die_x1 - die_x0:.1f} by {die_y1 - die_y0:.1f} um</text>')
    with open(args.svg, "w") as stream:
        stream.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width:.0f}" height="{height + 52:.0f}">\n')
        stream.write(f'<rect width="100%" height="100%" fill="white"/>\n')
        stream.write("\n".join(shapes) + "\n" + legend + "\n</svg>\n")

    print(f"Spare picture: {len(islands)} islands, {cells} cells")
    for island, (x, y) in sorted(centres.items()):
        print(f"  {island:<5} {islands[island][4]:3d} cells  centre {x:7.1f} {y:7.1f} um")


if __name__ == "__main__":
    main()
