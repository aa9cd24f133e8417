#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_map.py    Picture of the global router's overflow
# ----------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

SCALE = 3    # pixels per micron


def read_layout(path):
    die = None
    macros = []
    unit = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / unit for value in values]
            match = re.match(r"\s*- (\S+) (fake\S+) .*(?:PLACED|FIRM|FIXED) \( (\d+) (\d+) \) (\S+)", line)
            if match:
                macros.append((match.group(2), int(match.group(3)) / unit, int(match.group(4)) / unit))
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        sys.exit("congestion_map: no DIEAREA in %s" % path)
    return die, macros


def read_overflow(path):
    text = open(path).read()
    pattern = (r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) "
               r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    entries = re.findall(pattern, text)
    if text.count("violation type:") != len(entries):
        sys.exit("congestion_map: %d of %d entries of %s not read"
                 % (text.count("violation type:") - len(entries), text.count("violation type:"), path))
    return [(int(over), [float(value) for value in box]) for _, _, _, over, *box in entries]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro-sizes", default="fakeram_256x128=16.72x84.0,fakeregfile_64x64=8.36x28.0")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, macros = read_layout(arguments.layout)
    overflow = read_overflow(arguments.report)
    sizes = {}
    for item in arguments.macro_sizes.split(","):
        name, size = item.split("=")
        sizes[name] = [float(value) for value in size.split("x")]

    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = [[(24, 24, 24)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                row[x] = colour

    for cell, x, y in macros:
        macro_width, macro_height = sizes[cell]
        fill(x, y, x + macro_width, y + macro_height, (90, 90, 110))

    # One mark a gcell edge over its capacity, brighter for more tracks
    for over, (x0, y0, x1, y1) in overflow:
        shade = min(255, 150 + 50 * over)
        fill(x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3, (shade, 40, 30))

    fill(0, 0, die[2], 0.4, (200, 200, 200))
    fill(0, die[3] - 0.4, die[2], die[3], (200, 200, 200))
    fill(0, 0, 0.4, die[3], (200, 200, 200))
    fill(die[2] - 0.4, 0, die[2], die[3], (200, 200, 200))

    ppm = arguments.out.rsplit(".", 1)[0] + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width, height))
        for row in pixels:
            handle.write(bytes(value for pixel in row for value in pixel))
    subprocess.run(["convert", ppm, "-colors", "16", "png8:" + arguments.out], check=True)
    print("%d gcell edges over capacity, %d tracks" % (len(overflow), sum(over for over, _ in overflow)))


if __name__ == "__main__":
    main()
