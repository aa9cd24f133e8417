#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff.py    Hand-off views against port budgets and floorplan
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

from check_floorplan import read_settings

# ======================================================================
# Targets
# ======================================================================

# Port budgets in ps, the first pattern that matches a port applying.
# The scan ports take the shift mode's budget.
#
# Every arc of the view counts from the clock pin, while the budgets
# count from the clock at the block's registers, which the top level
# balances against its own with the insertion that the view carries on
# the clock pin. That insertion is taken as the mean of the view's early
# and late clock tree paths. An input passes when its setup arc plus the
# insertion, the external delay and the setup uncertainty fit in the
# period, and an output when its late clock-to-output less the
# insertion does. For hold the external delay is zero: the insertion
# must exceed an input's hold arc by the hold uncertainty, and an
# output's early clock-to-output must exceed the insertion by as much.
# The grade sets clk's period (--clk-period).
PERIODS      = {"clk": 889.0, "ring_clk": 4000.0}
SHIFT_PERIOD = 10000.0

BUDGETS = [
    # group  ports                                     clock       period       external
    ("din",  r"din_valid|din_data\[\d+\]|din_ready",    "clk",      "clk",           445.0),
    ("dout", r"dout_valid|dout_data\[\d+\]|dout_ready", "clk",      "clk",           355.0),
    ("ring", r"ring_(in|out)_(valid|data\[\d+\])",     "ring_clk", "ring_clk",      1800.0),
    ("scan", r"scan_(in|out)\[15\]",                   "ring_clk", SHIFT_PERIOD,    4000.0),
    ("scan", r"scan_(in|out)\[\d+\]",                  "clk",      SHIFT_PERIOD,    4000.0),
]

SETUP_UNCERTAINTY = 27.0
HOLD_UNCERTAINTY  = 8.0

# Conditions at the block's pins. Each arc is taken at its worst over
# these transitions, in ps. The load is the functional constraints', in
# fF. The view's load index starts at the output pin's own capacitance,
# which is added to it.
PORT_TRANSITIONS = (10.0, 40.0)
OUTPUT_LOAD      = 5.0

SS_VOLTAGE     = 0.63
SS_TEMPERATURE = 100.0

# M7 tracks in nm. Every third track from the first is reserved.
M7_OFFSET      = 16
M7_PITCH       = 64
M7_WIDTH       = 32
M7_SPACING     = 32
RESERVED_EVERY = 3

POWER_LAYERS = ["M9"]
OTHER_VIEWS = ["_SS.spef", "_FF.spef", "_func.sdc", "_shift.sdc", "_vt.txt"]
EDGE_POWER_LAYER = "M8"


class ViewError(Exception):
    pass


def opened(path, view):
    if not path or not os.path.isfile(path):
        raise ViewError("%s missing: %s" % (view, path))
    return open(path)


def listed(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (" and %d more" % (len(names) - count) if len(names) > count else "")


# ======================================================================
# Liberty
# ======================================================================

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\\n]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+', re.S)
PUNCTUATION = set("{}():;,")


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = opened(path, "Liberty").read()
    items = []
    line, position = 1, 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        word = match.group()
        if not (word[0].isspace() or word.startswith("/*") or word[0] == "\\"):
            items.append((word, line))
        line += word.count("\n")
        position = match.end()
    items.append(("", line))
    index = 0

    def fail(message):
        raise ViewError("%s:%d: %s" % (path, items[min(index, len(items) - 1)][1], message))

    def take():
        nonlocal index
        if index >= len(items) - 1:
            fail("file ends inside a group")
        index += 1
        return items[index - 1]

    def bare(word):
        return word[1:-1] if word.startswith('"') else word

    def statement(name, line):
        follow, _ = take()
        if follow == ":":
            words = []
            while True:
                word, _ = take()
                if word == ";":
                    return ("simple", " ".join(words))
                if word in PUNCTUATION:
                    fail("attribute %s ends in %s" % (name, word))
                words.append(bare(word))
        if follow != "(":
            fail("%s followed by %s" % (name, follow))
        args, expect_value = [], True
        while True:
            word, _ = take()
            if word == ")":
                break
            if word == ",":
                expect_value = True
            elif word in PUNCTUATION or not expect_value:
                fail("argument list of %s holds %s" % (name, word))
            else:
                args.append(bare(word))
                expect_value = False
        follow, _ = take()
        if follow == ";":
            return ("complex", args)
        if follow != "{":
            fail("%s(...) followed by %s" % (name, follow))
        group = Group(name, args, line)
        body(group)
        return ("group", group)

    def body(group):
        while True:
            word, line = take()
            if word == "}":
                return
            if word in PUNCTUATION:
                fail("unexpected %s in %s" % (word, group.kind))
            kind, content = statement(word, line)
            if kind == "simple":
                group.attributes[word] = content
            elif kind == "complex":
                group.complex.setdefault(word, []).append(content)
            else:
                group.groups.append(content)

    word, line = take()
    if word != "library":
        fail("library group expected, %s found" % word)
    kind, library = statement(word, line)
    if kind != "group" or index != len(items) - 1:
        fail("text after the library group")
    return library


def numbers(text, path, line):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise ViewError("%s:%d: table holds %r" % (path, line, text))


class Liberty:
    def __init__(self, path, design, corner):
        self.path = path
        library = read_liberty(path)
        attributes = library.attributes
        if library.args != ["%s_%s" % (design, corner)]:
            raise ViewError("%s: library %s, %s_%s expected" % (path, " ".join(library.args), design, corner))
        if attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
            raise ViewError("%s: units of %s and %s, 1ps and 1 fF expected"
                            % (path, attributes.get("time_unit"), library.complex.get("capacitive_load_unit")))
        self.voltage = float(attributes.get("nom_voltage", "nan"))
        self.temperature = float(attributes.get("nom_temperature", "nan"))

        self.templates = {}
        for template in library.find("lu_table_template"):
            variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
            self.templates[template.args[0]] = (variables, self.indices(template))

        cells = [cell for cell in library.find("cell") if cell.args == [design]]
        if len(cells) != 1:
            raise ViewError("%s: %d cells named %s" % (path, len(cells), design))
        types = {}
        for group in library.find("type"):
            try:
                types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
            except (KeyError, ValueError):
                raise ViewError("%s:%d: type %s has no bit range" % (path, group.line, " ".join(group.args)))

        self.pins, self.power, self.arcs, self.capacitance = {}, {}, {}, {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pin(group.args[0], group, group.attributes.get("direction"), [])
            elif group.kind == "bus":
                bus = group.args[0]
                if group.attributes.get("bus_type") not in types:
                    raise ViewError("%s:%d: bus %s has no type" % (path, group.line, bus))
                first, last = types[group.attributes["bus_type"]]
                bits = ["%s[%d]" % (bus, bit) for bit in range(min(first, last), max(first, last) + 1)]
                arcs = [self.arc(timing) for timing in group.find("timing")]
                members = {member.args[0]: member for member in group.find("pin")}
                if not set(members) <= set(bits):
                    raise ViewError("%s:%d: bus %s holds pins %s outside its range"
                                    % (path, group.line, bus, listed(set(members) - set(bits))))
                for bit in bits:
                    self.add_pin(bit, members.get(bit), group.attributes.get("direction"), arcs)
            elif group.kind == "pg_pin":
                self.power[group.args[0]] = group.attributes.get("pg_type")
            elif group.kind == "bundle":
                raise ViewError("%s:%d: bundle groups are not read" % (path, group.line))

    def add_pin(self, name, group, direction, arcs):
        if name in self.pins:
            raise ViewError("%s: pin %s stands twice" % (self.path, name))
        if group is not None:
            direction = group.attributes.get("direction", direction)
            arcs = arcs + [self.arc(timing) for timing in group.find("timing")]
        self.pins[name] = direction
        self.arcs[name] = arcs
        self.capacitance[name] = float(group.attributes.get("capacitance", 0)) if group is not None else 0.0

    def indices(self, group):
        return [numbers(group.complex[key][0][0], self.path, group.line)
                for key in ("index_1", "index_2") if key in group.complex]

    def arc(self, timing):
        tables = {}
        for table in timing.groups:
            name = table.args[0] if table.args else ""
            if name == "scalar":
                variables, indices = [], []
            elif name in self.templates:
                variables, indices = self.templates[name]
                indices = self.indices(table) or indices
            else:
                raise ViewError("%s:%d: table template %s unknown" % (self.path, table.line, name))
            rows = [numbers(row, self.path, table.line) for row in table.complex.get("values", [[]])[0]]
            shape = [len(axis) for axis in indices] or [1]
            if len(shape) == 1:
                shape = [1] + shape
            if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
                raise ViewError("%s:%d: table of %d rows does not fit its index" % (self.path, table.line, len(rows)))
            tables[table.kind] = (variables, indices, rows)
        return {"related": timing.attributes.get("related_pin"), "type": timing.attributes.get("timing_type"),
                "early": "sdf_cond" in timing.attributes, "tables": tables, "line": timing.line}

    def lookup(self, table, point):
        variables, indices, rows = table

        def place(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            low = 0
            while low < len(axis) - 2 and value > axis[low + 1]:
                low += 1
            return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

        for variable in variables:
            if variable not in point:
                raise ViewError("%s: table on %s, which the check does not set" % (self.path, variable))
        if len(variables) < 2:
            row = rows[0]
            if not variables:
                return row[0]
            low, high, weight = place(indices[0], point[variables[0]])
            return row[low] + weight * (row[high] - row[low])
        low, high, weight = place(indices[0], point[variables[0]])
        left, right, across = place(indices[1], point[variables[1]])
        near = rows[low][left] + across * (rows[low][right] - rows[low][left])
        far = rows[high][left] + across * (rows[high][right] - rows[high][left])
        return near + weight * (far - near)


# ======================================================================
# LEF, netlist, interface table and GDS
# ======================================================================


class Lef:
    def __init__(self, path, design):
        self.words = []
        for number, line in enumerate(opened(path, "LEF"), 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                self.words.append((word, number))
        self.path = path
        self.index = 0
        self.size = None
        self.pins = {}
        self.obstructions = []

        while self.index < len(self.words) and not (self.take() == "MACRO" and self.peek() == design):
            pass
        if self.index >= len(self.words):
            raise ViewError("%s: no macro %s" % (path, design))
        self.take()
        while True:
            word = self.take()
            if word == "SIZE":
                width, by, height = self.take(), self.take(), self.take()
                if by != "BY" or self.take() != ";":
                    self.fail("SIZE not read")
                self.size = (self.micron(width), self.micron(height))
            elif word == "PIN":
                self.pin(self.take())
            elif word == "OBS":
                self.obstructions += self.shapes()
            elif word == "END":
                if self.take() != design:
                    self.fail("macro %s does not end" % design)
                break
            else:
                self.skip()
        if self.size is None:
            raise ViewError("%s: macro %s has no SIZE" % (path, design))

    def fail(self, message):
        raise ViewError("%s:%d: %s" % (self.path, self.words[min(self.index, len(self.words)) - 1][1], message))

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else ""

    def take(self):
        if self.index >= len(self.words):
            raise ViewError("%s: file ends inside the macro" % self.path)
        self.index += 1
        return self.words[self.index - 1][0]

    def skip(self):
        while self.take() != ";":
            pass

    def micron(self, word):
        try:
            return round(float(word) * 1000)
        except ValueError:
            self.fail("%s is no number" % word)

    def pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        while True:
            word = self.take()
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = self.take()
                self.skip()
            elif word == "PORT":
                pin["shapes"] += self.shapes()
            elif word == "END":
                if self.take() != name:
                    self.fail("pin %s does not end" % name)
                break
            else:
                self.skip()
        self.pins[name] = pin

    def shapes(self):
        shapes, layer = [], None
        while True:
            word = self.take()
            if word == "END":
                return shapes
            if word == "LAYER":
                layer = self.take()
                self.skip()
            elif word == "RECT":
                values = [self.take() for _ in range(4)]
                if values[0] == "MASK":
                    values = values[2:] + [self.take(), self.take()]
                if self.take() != ";" or layer is None:
                    self.fail("RECT not read")
                x0, y0, x1, y1 = (self.micron(value) for value in values)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif word in ("CLASS", "DESIGNRULEWIDTH", "SPACING"):
                self.skip()
            else:
                self.fail("%s shapes are not read" % word)


def read_netlist(path, design):
    text = opened(path, "netlist").read()
    module = re.search(r"^\s*module\s+%s\s*\((.*?)\)\s*;(.*?)^\s*endmodule" % re.escape(design), text, re.S | re.M)
    if not module:
        raise ViewError("%s: no module %s" % (path, design))
    header = [name.strip() for name in module.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                             module.group(2), re.M):
        direction, high, low, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            declared.add(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
    if sorted(header) != sorted(declared):
        raise ViewError("%s: header ports %s and declared ports %s differ"
                        % (path, listed(set(header) - declared), listed(declared - set(header))))
    return ports


def read_interface(path):
    ports, sides = {}, {}
    for line in opened(path, "interface specification"):
        match = re.match(r"``(\w+)``\s+(in|out|inout)\s+(\d+)\s+.*?\b(west|east|north|south)\b", line)
        if not match:
            continue
        name, direction, width, side = match.groups()
        bits = [name] if width == "1" else ["%s[%d]" % (name, bit) for bit in range(int(width))]
        for bit in bits:
            ports[bit] = {"in": "input", "out": "output"}.get(direction, direction)
            sides[bit] = side
    if not ports:
        raise ViewError("%s: no port table" % path)
    return ports, sides


def read_config(paths):
    for path in paths:
        opened(path, "settings").close()
    return read_settings(paths)


# Die and signal pin shapes of the placed DEF, in nm from the die's lower
# left corner, as the LEF gives them
def read_placed(path):
    unit, die, text = None, None, None
    with opened(path, "placed DEF") as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                unit = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
            elif words[:1] == ["PINS"]:
                text = []
            elif words[:2] == ["END", "PINS"]:
                break
            elif text is not None:
                text.append(line)
    if unit is None or text is None or not die:
        raise ViewError("%s: no UNITS, DIEAREA or PINS section" % path)
    if len(die) != 2:
        raise ViewError("%s: DIEAREA of %d points, a rectangle expected" % (path, len(die)))

    def nm(value):
        return round(int(value) * 1000 / unit)

    x0, y0, x1, y1 = (nm(value) for point in die for value in point)
    pins = {}
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        name, shapes = words[1], []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            if re.search(r"\+ (POLYGON|VIA)\b", port):
                raise ViewError("%s: pin %s has polygon or via shapes, which are not read" % (path, name))
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                raise ViewError("%s: pin %s is not placed" % (path, name))
            if placed.group(3) != "N":
                raise ViewError("%s: pin %s in orientation %s, only N is read" % (path, name, placed.group(3)))
            x, y = int(placed.group(1)), int(placed.group(2))
            for layer, left, bottom, right, top in re.findall(
                    r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                xs = sorted((nm(x + int(left)) - x0, nm(x + int(right)) - x0))
                ys = sorted((nm(y + int(bottom)) - y0, nm(y + int(top)) - y0))
                shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        pins[name] = sorted(shapes)
    return (x1 - x0, y1 - y0), pins


def read_gds_box(path, design):
    opened(path, "GDS").close()
    try:
        import klayout.db
    except ImportError:
        raise ViewError("the klayout module is missing, so the GDS can't be read")
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells() if cell.name == design]
    if len(tops) != 1:
        raise ViewError("%s: top cells %s, %s expected" % (path, listed(c.name for c in layout.top_cells()), design))
    box = tops[0].dbbox()
    return (box.left, box.bottom, box.right, box.top)


# ======================================================================
# Checks
# ======================================================================


def check_timing(liberty, corner, failures, worst):
    def note(group, check, port, margin):
        key = (corner, group, check)
        if key not in worst or margin < worst[key][0]:
            worst[key] = (margin, port)
        if margin < 0:
            failures.append("%s %s of %s misses its budget by %.1f ps" % (corner, check, port, -margin))

    # Insertion, period and pulse width at each clock pin
    insertion = {}
    for clock, period in PERIODS.items():
        paths = {arc["type"]: arc for arc in liberty.arcs.get(clock, [])
                 if (arc["type"] or "").endswith("clock_tree_path")}
        if set(paths) != {"min_clock_tree_path", "max_clock_tree_path"} or \
                not all("cell_rise" in arc["tables"] for arc in paths.values()):
            raise ViewError("%s: %s has no early and late insertion" % (liberty.path, clock))
        for transition in PORT_TRANSITIONS:
            early, late = (liberty.lookup(paths[kind]["tables"]["cell_rise"], {"input_net_transition": transition})
                           for kind in ("min_clock_tree_path", "max_clock_tree_path"))
            insertion[(clock, transition)] = (early + late) / 2
        limits = {}
        for arc in liberty.arcs[clock]:
            if arc["type"] in ("minimum_period", "min_pulse_width"):
                limits[arc["type"]] = max(liberty.lookup(table, {"related_pin_transition": transition})
                                          for table in arc["tables"].values() for transition in PORT_TRANSITIONS)
        insertion_range = (min(insertion[(clock, t)] for t in PORT_TRANSITIONS),
                           max(insertion[(clock, t)] for t in PORT_TRANSITIONS))
        transitions = "/".join("%g" % t for t in PORT_TRANSITIONS)

        # A view may leave the internal paths out, and then gives neither
        if not limits:
            print("%s %-8s insertion %.1f to %.1f ps over %s ps transitions, no minimum period or pulse width"
                  % ((corner, clock) + insertion_range + (transitions,)))
            continue
        if set(limits) != {"minimum_period", "min_pulse_width"}:
            raise ViewError("%s: %s has only %s" % (liberty.path, clock, " and ".join(sorted(limits))))
        if limits["minimum_period"] > period:
            failures.append("%s %s minimum period %.1f ps, period %.0f ps"
                            % (corner, clock, limits["minimum_period"], period))
        if limits["min_pulse_width"] > period / 2:
            failures.append("%s %s minimum pulse width %.1f ps, half period %.1f ps"
                            % (corner, clock, limits["min_pulse_width"], period / 2))
        print("%s %-8s insertion %.1f to %.1f ps over %s ps transitions, minimum period %.1f ps, pulse %.1f ps"
              % ((corner, clock) + insertion_range + (transitions, limits["minimum_period"], limits["min_pulse_width"])))

    for port, direction in sorted(liberty.pins.items()):
        budget = next((entry for entry in BUDGETS if re.fullmatch(entry[1], port)), None)
        if budget is None:
            continue
        group, _, clock, period, external = budget
        period = PERIODS.get(period, period)
        arcs = liberty.arcs[port]
        for arc in arcs:
            if arc["related"] != clock:
                failures.append("%s %s has an arc from %s, %s expected" % (corner, port, arc["related"], clock))
            if arc["type"] not in ("setup_rising", "hold_rising", "rising_edge"):
                failures.append("%s %s has a %s arc, which is not held" % (corner, port, arc["type"]))
        arcs = [arc for arc in arcs if arc["related"] == clock]

        conditions = [(clock_transition, data_transition, insertion[(clock, clock_transition)])
                      for clock_transition in PORT_TRANSITIONS for data_transition in PORT_TRANSITIONS]

        def values(arc, kinds, clock_transition, data_transition):
            point = {"related_pin_transition":       clock_transition,
                     "constrained_pin_transition":   data_transition,
                     "input_net_transition":         clock_transition,
                     "total_output_net_capacitance": liberty.capacitance[port] + OUTPUT_LOAD}
            found = [liberty.lookup(arc["tables"][kind], point) for kind in kinds if kind in arc["tables"]]
            if not found:
                raise ViewError("%s:%d: %s arc of %s has no %s" % (liberty.path, arc["line"], arc["type"], port,
                                                                   " or ".join(kinds)))
            return found

        if direction == "input":
            setups = [arc for arc in arcs if arc["type"] == "setup_rising"]
            holds = [arc for arc in arcs if arc["type"] == "hold_rising"]
            if not setups or not holds:
                failures.append("%s %s lacks a setup or a hold arc to %s" % (corner, port, clock))
                continue
            constraints = ("rise_constraint", "fall_constraint")
            if corner == "SS":
                margin = min(period - SETUP_UNCERTAINTY - external - (max(values(arc, constraints, ct, dt)) + ins)
                             for arc in setups for ct, dt, ins in conditions)
                note(group, "input setup", port, margin)
            margin = min(ins - HOLD_UNCERTAINTY - max(values(arc, constraints, ct, dt))
                         for arc in holds for ct, dt, ins in conditions)
            note(group, "input hold", port, margin)
        elif direction == "output":
            edges = [arc for arc in arcs if arc["type"] == "rising_edge"]
            if not edges:
                failures.append("%s %s lacks a clock-to-output arc from %s" % (corner, port, clock))
                continue
            delays = ("cell_rise", "cell_fall")
            if corner == "SS":
                margin = min(period - SETUP_UNCERTAINTY - external - (max(values(arc, delays, ct, dt)) - ins)
                             for arc in edges for ct, dt, ins in conditions)
                note(group, "clock-to-output", port, margin)
            margin = min(min(values(arc, delays, ct, dt)) - ins - HOLD_UNCERTAINTY
                         for arc in edges for ct, dt, ins in conditions)
            note(group, "output hold", port, margin)


def check_pins(views, failures):
    reference_name, reference = views[0]
    for name, pins in views[1:]:
        missing = set(reference) - set(pins)
        extra = set(pins) - set(reference)
        turned = [port for port in set(reference) & set(pins) if pins[port] != reference[port]]
        if missing:
            failures.append("%s lacks %d of the ports of the %s: %s"
                            % (name, len(missing), reference_name, listed(missing)))
        if extra:
            failures.append("%s has %d ports more than the %s: %s" % (name, len(extra), reference_name, listed(extra)))
        for port in sorted(turned)[:4]:
            failures.append("%s has %s as %s, the %s as %s" % (name, port, pins[port], reference_name, reference[port]))


def check_lef(lef, sides, settings, die, failures):
    width, height = die[2] - die[0], die[3] - die[1]
    if lef.size != (width, height):
        failures.append("LEF SIZE %.3f x %.3f um, die %.3f x %.3f um" % (lef.size[0] / 1000, lef.size[1] / 1000,
                                                                      width / 1000, height / 1000))

    # Pin sides and layers
    layers = {"west": settings.get("PIN_LAYERS_HORIZONTAL", "").split(),
              "east": settings.get("PIN_LAYERS_HORIZONTAL", "").split(),
              "north": settings.get("PIN_LAYERS_VERTICAL", "").split(),
              "south": settings.get("PIN_LAYERS_VERTICAL", "").split()}
    if not layers["west"] or not layers["north"]:
        failures.append("no PIN_LAYERS_HORIZONTAL or PIN_LAYERS_VERTICAL in the settings")
    on_edge = {"west": lambda s: s[1] == 0, "east": lambda s: s[3] == width,
               "south": lambda s: s[2] == 0, "north": lambda s: s[4] == height}
    misplaced = []
    for name, pin in sorted(lef.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            # The M8 straps run to the west and east edges, where their ends
            # are pin shapes too
            off = [shape for shape in pin["shapes"] if shape[0] not in POWER_LAYERS
                   and not (shape[0] == EDGE_POWER_LAYER and (shape[1] == 0 or shape[3] == width))]
            if not pin["shapes"] or off:
                failures.append("power pin %s has %d of %d shapes off %s (%s)" % (
                    name, len(off), len(pin["shapes"]), "/".join(POWER_LAYERS),
                    listed({"%s at x %.3f" % (shape[0], shape[1] / 1000) for shape in off}, 2)))
            continue
        side = sides.get(name)
        if side is None or not pin["shapes"]:
            misplaced.append("LEF pin %s has no side in the interface or no shape" % name)
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            shape = (layer, x0, y0, x1, y1)
            if not on_edge[side](shape) or x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                misplaced.append("pin %s at %.3f %.3f %.3f %.3f um is not on the %s edge"
                                 % (name, x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000, side))
            if layer not in layers[side]:
                misplaced.append("pin %s on %s, %s expected on the %s edge"
                                 % (name, layer, "/".join(layers[side]), side))
    failures += misplaced[:8]
    if len(misplaced) > 8:
        failures.append("%d pin shapes in all are off their edge or layer" % len(misplaced))

    # Reserved M7 tracks open, every other track blocked, over the outline
    shapes = [shape for shape in lef.obstructions if shape[0] == "M7"]
    shapes += [shape for pin in lef.pins.values() for shape in pin["shapes"] if shape[0] == "M7"]
    half = M7_WIDTH // 2
    tracks = list(range(M7_OFFSET, width - half + 1, M7_PITCH))
    reserved = tracks[::RESERVED_EVERY]
    blocked = []
    for track in reserved:
        near = [shape for shape in shapes
                if shape[1] < track + half + M7_SPACING and track - half - M7_SPACING < shape[3]]
        if near:
            blocked.append(track)
            if len(blocked) <= 4:
                failures.append("reserved M7 track at x %.3f um has an M7 shape at %.3f to %.3f um within spacing"
                                % (track / 1000, near[0][1] / 1000, near[0][3] / 1000))
    if len(blocked) > 4:
        failures.append("%d reserved M7 tracks in all are blocked" % len(blocked))
    if reserved and reserved[0] + reserved[-1] != width:
        failures.append("reserved M7 tracks at %.3f and %.3f um are not symmetric in the %.3f um width"
                        % (reserved[0] / 1000, reserved[-1] / 1000, width / 1000))
    obstructions = [shape for shape in lef.obstructions if shape[0] == "M7"]
    free = [track for index, track in enumerate(tracks) if index % RESERVED_EVERY and not any(
        x0 <= track - half and track + half <= x1 and y0 <= 0 and y1 >= height for _, x0, y0, x1, y1 in obstructions)]
    if free:
        failures.append("%d M7 tracks outside the reserved ones are not blocked over the die, first at x %.3f um"
                        % (len(free), free[0] / 1000))
    print("LEF SIZE %.3f x %.3f um, %d pins, %d M7 shapes, %d reserved M7 tracks open of %d, %d others blocked"
          % (lef.size[0] / 1000, lef.size[1] / 1000, len(lef.pins), len(shapes), len(reserved) - len(blocked),
             len(reserved), len(tracks) - len(reserved) - len(free)))


def shape_text(shapes):
    return ", ".join("%s %s" % (shape[0], " ".join("%.3f" % (value / 1000) for value in shape[1:]))
                     for shape in shapes) or "no shape"


def check_placed(lef, placed, failures):
    size, pins = placed
    if lef.size != size:
        failures.append("LEF SIZE %.3f x %.3f um, placed DEF die %.3f x %.3f um"
                        % (lef.size[0] / 1000, lef.size[1] / 1000, size[0] / 1000, size[1] / 1000))

    signals = {name: sorted(pin["shapes"]) for name, pin in lef.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    differing = []
    for name, shapes in sorted(signals.items()):
        if name not in pins:
            differing.append("LEF pin %s is not in the placed DEF" % name)
        elif shapes != pins[name]:
            differing.append("LEF pin %s at %s um, the placed DEF has %s um"
                             % (name, shape_text(shapes), shape_text(pins[name])))
    for name in sorted(set(pins) - set(signals)):
        differing.append("placed DEF pin %s is not in the LEF" % name)
    failures += differing[:8]
    if len(differing) > 8:
        failures.append("%d signal pins in all differ between the LEF and the placed DEF" % len(differing))
    agreeing = sum(1 for name, shapes in pins.items() if signals.get(name) == shapes)
    print("placed DEF die %.3f x %.3f um, %d signal pins, %d of them as in the LEF"
          % (size[0] / 1000, size[1] / 1000, len(pins), agreeing))


def check(arguments):
    failures = []

    def attempt(view, reader, *parameters):
        try:
            return reader(*parameters)
        except (ViewError, OSError, ValueError, IndexError, KeyError, RuntimeError) as error:
            failures.append("%s unreadable: %s" % (view, error))
        return None

    design = arguments.design
    interface = attempt("interface specification", read_interface, arguments.interface)
    settings = attempt("settings", read_config, arguments.config)
    die = None
    if settings is not None:
        try:
            die = [round(float(value) * 1000) for value in settings["DIE_AREA"].split()]
        except (KeyError, ValueError):
            failures.append("settings: no DIE_AREA of four figures")
    views = {corner: attempt("%s Liberty" % corner, Liberty, path, design, corner)
             for corner, path in (("SS", arguments.ss), ("FF", arguments.ff))}
    lef = attempt("LEF", Lef, arguments.lef, design)
    netlist = attempt("netlist", read_netlist, arguments.netlist, design)
    box = attempt("GDS", read_gds_box, arguments.gds, design)
    placed = attempt("placed DEF", read_placed, arguments.placed) if arguments.placed else None

    # Timing arcs against the port budgets
    worst = {}
    ss = views["SS"]
    if ss is not None and (ss.voltage != SS_VOLTAGE or ss.temperature != SS_TEMPERATURE):
        failures.append("SS Liberty at %g V and %g C, %g V and %g C expected"
                        % (ss.voltage, ss.temperature, SS_VOLTAGE, SS_TEMPERATURE))
    for corner, liberty in views.items():
        if liberty is not None:
            attempt("%s Liberty" % corner, check_timing, liberty, corner, failures, worst)
    for (corner, group, kind), (margin, port) in sorted(worst.items(), key=lambda item: (item[0][0] != "SS", item[0])):
        print("%s %-15s %-4s worst margin %8.1f ps at %s" % (corner, kind, group, margin, port))

    # Pin lists
    if interface is not None:
        lists = [("interface specification", interface[0])]
        lists += [("%s Liberty" % corner, liberty.pins) for corner, liberty in views.items() if liberty is not None]
        if lef is not None:
            lists.append(("LEF", {name: pin["direction"].lower() for name, pin in lef.pins.items()
                                  if pin["use"] not in ("POWER", "GROUND") and pin["direction"]}))
        if netlist is not None:
            lists.append(("netlist", netlist))
        before = len(failures)
        check_pins(lists, failures)
        power = [(name, sorted(pins)) for name, pins in
                 [("%s Liberty" % corner, liberty.power) for corner, liberty in views.items() if liberty is not None]
                 + ([("LEF", [n for n, p in lef.pins.items() if p["use"] in ("POWER", "GROUND")])] if lef else [])]
        for name, pins in power:
            if pins != ["VDD", "VSS"]:
                failures.append("%s power pins %s, VDD and VSS expected" % (name, " ".join(pins) or "none"))
        print("pin lists: %d ports of %d bits held in %s, %s" % (
            len({re.sub(r"\[\d+\]$", "", port) for port in interface[0]}), len(interface[0]),
            ", ".join(name for name, _ in lists[1:]), "agreeing" if len(failures) == before else "differing"))

    # Outline, pin sides and reserved tracks
    if die is not None:
        if box is not None:
            gds = [round(value * 1000) for value in box]
            if gds != die:
                failures.append("GDS bounding box %s um, die %s um" % (
                    " ".join("%.3f" % value for value in box), " ".join("%.3f" % (value / 1000) for value in die)))
            print("GDS bounding box %s um" % " ".join("%.3f" % value for value in box))
        if lef is not None and interface is not None:
            attempt("LEF", check_lef, lef, interface[1], settings, die, failures)

    # LEF pins against the placed DEF
    if lef is not None and placed is not None:
        check_placed(lef, placed, failures)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views.")
    parser.add_argument("--design", default="corregidor_mhe")
    parser.add_argument("--views", default="build/handoff", help="folder of the views, named by the design")
    parser.add_argument("--config", required=True, action="append", help="settings, later files override")
    parser.add_argument("--placed", help="final DEF, whose die and signal pins the LEF must give exactly")
    parser.add_argument("--interface", required=True)
    parser.add_argument("--clk-period", type=float, default=PERIODS["clk"], help="clk period in ps")
    for view in ("ss", "ff", "lef", "netlist", "gds"):
        parser.add_argument("--" + view)
    arguments = parser.parse_args()
    PERIODS["clk"] = arguments.clk_period
    for view, suffix in (("ss", "_SS.lib"), ("ff", "_FF.lib"), ("lef", ".lef"), ("netlist", ".v"), ("gds", ".gds")):
        if getattr(arguments, view) is None:
            setattr(arguments, view, os.path.join(arguments.views, arguments.design + suffix))

    try:
        failures = check(arguments)
    except Exception as error:
        failures = ["check stopped: %s: %s" % (type(error).__name__, error)]

    # The views that are handed on without a check of their contents
    for suffix in OTHER_VIEWS:
        path = os.path.join(arguments.views, arguments.design + suffix)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append("hand-off view %s is missing or empty" % path)
    for failure in failures:
        print("FAIL " + failure)
    print("hand-off check: %s" % ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
