#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_reserved_tracks.py    No signal metal on reserved M7 tracks
# ----------------------------------------------------------------------

import argparse
import re
import sys

LAYER = "M7"
RESERVED_EVERY = 3
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


# ======================================================================
# Technology LEF
# ======================================================================

def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("technology LEF %s unreadable: %s" % (path, error.strerror))
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        if not re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M)
        direction = re.search(r"^\s*DIRECTION (\S+)\s*;", body, re.M)
        if not width or not direction or name == LAYER and not spacing:
            raise CheckError("technology LEF %s gives layer %s no width, spacing or direction" % (path, name))
        layers[name] = (float(width.group(1)), float(spacing.group(1)) if spacing else None, direction.group(1))
    vias = {}
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\b", text, re.M | re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"] and layer:
                shapes.append((layer,) + tuple(float(value) for value in fields[1:5]))
        vias[name] = shapes
    if LAYER not in layers:
        raise CheckError("technology LEF %s has no routing layer %s" % (path, LAYER))
    return layers, vias


# ======================================================================
# DEF
# ======================================================================

def sections(lines, path):
    found = {}
    for keyword in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
        starts = [index for index, line in enumerate(lines) if re.match(r"%s \d+ ;" % keyword, line)]
        ends = [index for index, line in enumerate(lines) if line.strip() == "END " + keyword]
        if len(starts) > 1 or len(starts) != len(ends):
            raise CheckError("%s has no single %s section" % (path, keyword))
        if starts:
            found[keyword] = (starts[0] + 1, ends[0])
    if "NETS" not in found:
        raise CheckError("%s has no NETS section" % path)
    return found


def entries(lines, span, path, keyword):
    if span is None:
        return
    index, end = span
    while index < end:
        fields = lines[index].split()
        if fields[:1] != ["-"] or len(fields) < 2:
            raise CheckError("%s line %d: %s entry expected" % (path, index + 1, keyword))
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise CheckError("%s line %d: %s entry %s not closed" % (path, first + 1, keyword, fields[1]))
        yield fields[1], " ".join(lines[first:index + 1]).split(), first + 1
        index += 1


def orient(box, orientation):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [turn(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def def_vias(lines, span, path):
    vias = {}
    for name, tokens, line in entries(lines, span, path, "VIAS"):
        values = {}
        rects = []
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and index + 1 < len(tokens):
                key = tokens[index + 1]
                if key == "RECT" or key == "POLYGON":
                    layer = tokens[index + 2]
                    numbers = []
                    index += 3
                    while index < len(tokens) and tokens[index] not in ("+", ";"):
                        if re.match(r"-?\d+$", tokens[index]):
                            numbers.append(int(tokens[index]))
                        index += 1
                    xs, ys = numbers[0::2], numbers[1::2]
                    rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
                    continue
                values[key] = []
                index += 2
                while index < len(tokens) and tokens[index] not in ("+", ";"):
                    values[key].append(tokens[index])
                    index += 1
                continue
            index += 1
        if "VIARULE" in values:
            try:
                cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
                bottom, _, top = values["LAYERS"]
                space_x, space_y = (int(value) for value in values["CUTSPACING"])
                bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
                rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
                origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
                offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
            except (KeyError, ValueError):
                raise CheckError("%s line %d: via %s has a rule that is not understood" % (path, line, name))
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                x = origin_x + shift_x
                y = origin_y + shift_y
                rects.append((layer, x - half_x - enclosure_x, y - half_y - enclosure_y,
                              x + half_x + enclosure_x, y + half_y + enclosure_y))
        if not rects:
            raise CheckError("%s line %d: via %s has no shapes" % (path, line, name))
        vias[name] = rects
    return vias


def rules(lines, span, path):
    widths = {}
    for name, tokens, _ in entries(lines, span, path, "NONDEFAULTRULES"):
        for index, token in enumerate(tokens):
            if token == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
                widths.setdefault(name, {})[tokens[index + 1]] = int(tokens[index + 3])
    return widths


# ======================================================================
# Wiring
# ======================================================================

class Wiring:
    """Rectangles of one net's wiring, in DEF units, on one layer."""

    def __init__(self, layer, widths, vias, special):
        self.layer = layer
        self.widths = widths
        self.vias = vias
        self.special = special
        self.shapes = []

    def via(self, name, x, y, orientation, net, line):
        if name not in self.vias:
            raise CheckError("line %d: net %s uses via %s, which neither the DEF nor the LEF defines" % (line, net, name))
        for layer, x0, y0, x1, y1 in self.vias[name]:
            if layer == self.layer:
                box = orient((x0, y0, x1, y1), orientation)
                self.shapes.append(("via " + name, x + box[0], y + box[1], x + box[2], y + box[3]))
        layers = {shape[0] for shape in self.vias[name]}
        return layers

    def statement(self, tokens, net, line, rule):
        """One routed statement, from its layer name to the end."""
        layer = tokens[0]
        index = 1
        width = None
        if self.special:
            width = int(tokens[index])
            index += 1
        else:
            width = self.widths(layer, rule)
        extension = 0 if self.special else width / 2
        points = []
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER",):
                width = self.widths(layer, None)
                extension = width / 2
                index += 1
            elif token == "TAPERRULE":
                width = self.widths(layer, tokens[index + 1])
                extension = width / 2
                index += 2
            elif token in ("STYLE", "MASK"):
                index += 2
            elif token == "+":
                index += 3 if tokens[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
            elif token == "VIRTUAL":
                points = []
                index += 1
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) < 2 or previous is None and "*" in values[:2]:
                    raise CheckError("line %d: net %s has a point that is not understood" % (line, net))
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point_extension = int(values[2]) if len(values) > 2 and values[2] != "*" else extension
                if points and layer == self.layer:
                    self.segment(points[-1], (x, y, point_extension), width, net, line)
                points.append((x, y, point_extension))
                previous = (x, y)
                index = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                if layer == self.layer and previous is not None:
                    x, y = previous
                    self.shapes.append(("patch", x + values[0], y + values[1], x + values[2], y + values[3]))
                points = []
                index += 7
            elif token == "DO":
                raise CheckError("line %d: net %s has a via array, which the check does not read" % (line, net))
            else:
                if previous is None:
                    raise CheckError("line %d: net %s has %s before any point" % (line, net, token))
                orientation = "N"
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                    orientation = tokens[index + 1]
                layers = self.via(token, previous[0], previous[1], orientation, net, line)
                others = [name for name in layers if name != layer and name in self.routing]
                if layer in layers and others:
                    layer = others[0]
                    width = self.widths(layer, rule) if not self.special else width
                    extension = 0 if self.special else width / 2
                points = []
                index += 2 if orientation != "N" or (index + 1 < len(tokens) and tokens[index + 1] == "N") else 1

    def segment(self, start, end, width, net, line):
        (x0, y0, e0), (x1, y1, e1) = start, end
        half = width / 2
        if x0 == x1:
            low, high = sorted(((y0, e0), (y1, e1)))
            self.shapes.append(("wire", x0 - half, low[0] - low[1], x0 + half, high[0] + high[1]))
        elif y0 == y1:
            low, high = sorted(((x0, e0), (x1, e1)))
            self.shapes.append(("wire", low[0] - low[1], y0 - half, high[0] + high[1], y0 + half))
        else:
            raise CheckError("line %d: net %s has a diagonal segment" % (line, net))


def split_statements(tokens):
    """Statements of a wiring entry, each from its layer name on."""
    statements = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[index - 1] == "+" \
                or token == "NEW":
            statements.append([])
        elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            pass
        elif statements:
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in (
                    "USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE",
                    "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "RECT", "POLYGON", "VIA", "SHIELD", "SUBNET"):
                return statements, tokens[index:]
            if token != ";":
                statements[-1].append(token)
        index += 1
    return statements, []


# ======================================================================
# Check
# ======================================================================

def check(arguments):
    failures = []
    layers, lef_vias = read_lef(arguments.lef)
    try:
        lines = open(arguments.def_file).readlines()
    except OSError as error:
        raise CheckError("DEF %s unreadable: %s" % (arguments.def_file, error.strerror))
    path = arguments.def_file

    units = next((line.split() for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if not units:
        raise CheckError("%s has no UNITS statement" % path)
    scale = int(units[3])
    width, spacing, direction = layers[LAYER]
    width = round(width * scale)
    spacing = round(spacing * scale)
    axis = "X" if direction == "VERTICAL" else "Y"
    tracks = [line.split() for line in lines if re.match(r"TRACKS %s .* LAYER %s ;" % (axis, LAYER), line)]
    if len(tracks) != 1:
        raise CheckError("%s has %d TRACKS %s statements of %s, one expected" % (path, len(tracks), axis, LAYER))
    first, count, pitch = int(tracks[0][2]), int(tracks[0][4]), int(tracks[0][6])
    reserved = [first + index * pitch for index in range(0, count, RESERVED_EVERY)]
    reach = width // 2 + spacing

    spans = sections(lines, path)
    vias = {name: [(layer, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
                   for layer, x0, y0, x1, y1 in shapes] for name, shapes in lef_vias.items()}
    vias.update(def_vias(lines, spans.get("VIAS"), path))
    ndr = rules(lines, spans.get("NONDEFAULTRULES"), path)

    def widths(layer, rule):
        if rule is not None:
            if rule not in ndr:
                raise CheckError("%s: nondefault rule %s is not defined" % (path, rule))
            if layer in ndr[rule]:
                return ndr[rule][layer]
        if layer not in layers:
            raise CheckError("%s: wire on %s, which is no routing layer of the LEF" % (path, layer))
        return round(layers[layer][0] * scale)

    def blocked(x0, x1):
        """Reserved tracks that an x span reaches within spacing."""
        low = max(0, -(-(x0 - reach - first) // (pitch * RESERVED_EVERY)))
        found = []
        index = low
        while index * RESERVED_EVERY < count:
            track = first + index * pitch * RESERVED_EVERY
            if track - reach >= x1:
                break
            if x0 < track + reach and track - reach < x1:
                found.append(track)
            index += 1
        return found

    checked = {"NETS": 0, "SPECIALNETS": 0}
    hits = []
    for keyword in ("NETS", "SPECIALNETS"):
        special = keyword == "SPECIALNETS"
        for net, tokens, line in entries(lines, spans.get(keyword), path, keyword):
            if special and re.search(r"\+ USE (POWER|GROUND)\b", " ".join(tokens)):
                continue
            rule = None
            if "NONDEFAULTRULE" in tokens:
                rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
            statements, rest = split_statements(tokens)
            wiring = Wiring(LAYER, widths, vias, special)
            wiring.routing = set(layers)
            for statement in statements:
                if statement:
                    wiring.statement(statement, net, line, rule)
            if "RECT" in rest or "POLYGON" in rest or "VIA" in rest:
                raise CheckError("line %d: net %s has RECT, POLYGON or VIA statements, which the check does not read"
                                 % (line, net))
            for kind, x0, y0, x1, y1 in wiring.shapes:
                checked[keyword] += 1
                low, high = (x0, x1) if axis == "X" else (y0, y1)
                for track in blocked(low, high):
                    hits.append((net, kind, x0, y0, x1, y1, track))

    for net, kind, x0, y0, x1, y1, track in hits[:8]:
        failures.append("net %s: %s %s shape at x %.3f to %.3f um, y %.3f to %.3f um lies within %.3f um of the "
                        "reserved track at %s %.3f um" % (net, LAYER, kind, x0 / scale, x1 / scale, y0 / scale,
                                                          y1 / scale, spacing / scale, axis.lower(), track / scale))
    if len(hits) > 8:
        failures.append("%d %s signal shapes in all lie on or beside reserved tracks" % (len(hits), LAYER))
    total = checked["NETS"] + checked["SPECIALNETS"]
    if total == 0:
        failures.append("%s holds no %s signal shape to check" % (path, LAYER))
    print("Reserved %s tracks: %d of %d, pitch %.3f um from %s %.3f um" % (
        LAYER, len(reserved), count, pitch / scale, axis.lower(), first / scale))
    print("%s signal shapes checked: %d in NETS, %d in SPECIALNETS" % (LAYER, checked["NETS"], checked["SPECIALNETS"]))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that no signal shape takes a reserved M7 track")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    arguments = parser.parse_args()
    try:
        failures = check(arguments)
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        return 1
    print("PASS no %s signal shape on or beside a reserved track" % LAYER)
    return 0


if __name__ == "__main__":
    sys.exit(main())
