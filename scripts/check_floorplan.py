#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets of the placed block
# ----------------------------------------------------------------------

import argparse
import glob
import re
import sys
import tomllib

# ======================================================================
# Targets
# ======================================================================

UTILIZATION_TOLERANCE = 1.0     # percentage points, at the floorplan
ASPECT_TOLERANCE      = 0.01    # relative
OUTLINE_TOLERANCE     = 0.0005  # um, the fixed die and core
NORTH_TOLERANCE       = 0.27    # um, one row
SPACING_TOLERANCE     = 0.5     # um, channels and back gap
CHANNEL               = 24.0
BACK_GAP              = 2.0

# Outline grids of a slot of its own
ROW_HEIGHT            = 0.270   # um
SITE_WIDTH            = 0.054   # um
DIE_WIDTH_BASE        = 0.032   # um, die width 0.032 + 0.192 n
DIE_WIDTH_STEP        = 0.192   # um, three M7 pitches
PIN_SHIFT_STEP        = 0.192   # um, four M4 and three M6 pitches

SRAM_ROW = [("u_leaf0", "FN"), ("u_leaf1", "N"), ("u_level0", "FN"), ("u_level1", "N")]
CONTEXT  = [("u_ctx_input", "FN"), ("u_ctx_result", "FN")]

WEST_PINS = [r"din_.*", r"ring_in_.*", r"ring_out_.*", r"clk", r"ring_clk", r"rst_n",
             r"ring_rst_n", r"scan_in\[\d+\]", r"test_mode", r"scan_en"]
EAST_PINS = [r"dout_.*", r"scan_out\[\d+\]"]

# ======================================================================
# Readers
# ======================================================================


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# Outline goals of the locked limits file, each as [least, most]. Area
# and aspect are required, width and height only where a grade pins them.
OUTLINE_GOALS = {"die_area_um2": ("max",), "die_aspect": ("min", "max"),
                 "die_width_um": ("min", "max"), "die_height_um": ("min", "max")}
REQUIRED_GOALS = ["die_area_um2", "die_aspect"]
ASPECT_VALUE = "die_width_um / die_height_um"


def read_limits(path):
    try:
        goals = tomllib.load(open(path, "rb")).get("goal", [])
    except OSError as error:
        return None, ["limits file %s unreadable: %s" % (path, error.strerror)]
    except tomllib.TOMLDecodeError as error:
        return None, ["limits file %s unparsed: %s" % (path, error)]

    if not isinstance(goals, list) or not all(isinstance(goal, dict) for goal in goals):
        return None, ["limits file %s has goals that are not tables" % path]
    limits, failures = {}, []
    for goal in goals:
        figure = goal.get("figure")
        if figure not in OUTLINE_GOALS:
            continue
        if figure == "die_aspect" and goal.get("value", ASPECT_VALUE) != ASPECT_VALUE:
            failures.append("goal die_aspect of %s is %s, not %s" % (path, goal["value"], ASPECT_VALUE))
        bounds = limits.setdefault(figure, [None, None])
        for index, key in enumerate(("min", "max")):
            if key not in goal:
                continue
            if not isinstance(goal[key], (int, float)):
                failures.append("goal %s of %s has %s = %r" % (figure, path, key, goal[key]))
                continue
            tighter = max if key == "min" else min
            bounds[index] = float(goal[key]) if bounds[index] is None else tighter(bounds[index], float(goal[key]))
    for figure in sorted(set(REQUIRED_GOALS) | set(limits)):
        if figure not in limits:
            failures.append("limits file %s has no goal %s" % (path, figure))
            continue
        for key in OUTLINE_GOALS[figure]:
            if limits[figure][("min", "max").index(key)] is None:
                failures.append("goal %s of %s has no %s" % (figure, path, key))
    return (None if failures else limits), failures


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(platform + "/lef/*.lef"):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# Area of the synthesized cells and macros, each flop at the size of its
# scan twin, as the floorplan step counts it
def netlist_area(path, sizes):
    cells = re.findall(r"^\s+(\w+)\s+\S+\s*\(", open(path).read(), re.M)
    if not cells:
        raise SystemExit("check_floorplan: no cells in %s" % path)
    area = 0.0
    for cell in cells:
        cell = re.sub(r"^DFFHQNx([123])_ASAP7_75t_R$", r"SDFHx\1_ASAP7_75t_R", cell)
        if cell not in sizes:
            raise SystemExit("check_floorplan: %s of %s has no LEF size" % (cell, path))
        area += sizes[cell][0] * sizes[cell][1]
    return area


def statements(text, section):
    body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not body:
        raise SystemExit("check_floorplan: no %s section" % section)
    return [part.strip() for part in body.group(1).split(";") if part.strip().startswith("-")]


# Layer and box of each port of a pin in DBU, offset as for N. The
# orientation is kept, so that a turned port compares unequal.
def pin_shapes(entry):
    shapes = []
    for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        x, y, orientation = (int(placed.group(1)), int(placed.group(2)), placed.group(3)) if placed else (0, 0, "unplaced")
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            box = (x + int(x0), y + int(y0), x + int(x1), y + int(y1))
            shapes.append((layer, box, orientation))
    return sorted(shapes)


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
        self.die = [value / self.unit for value in die]

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.unit, y / self.unit, (x + count * step) / self.unit, (y + 270) / self.unit))

        self.components = {}
        for entry in statements(text, "COMPONENTS"):
            words = entry.split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            location = (int(placed.group(2)) / self.unit, int(placed.group(3)) / self.unit, placed.group(4)) if placed else None
            self.components[words[1]] = (words[2], location)

        self.pins = {}
        self.signal_pins = {}
        for entry in statements(text, "PINS"):
            name = entry.split()[1]
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if placed:
                self.pins[name] = (int(placed.group(1)) / self.unit, int(placed.group(2)) / self.unit)
            if "+ SPECIAL" not in entry and not re.search(r"\+ USE (POWER|GROUND)", entry):
                self.signal_pins[name] = pin_shapes(entry)

        self.blockages = []
        for entry in statements(text, "BLOCKAGES"):
            layer = re.search(r"LAYER (\S+)", entry)
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if box:
                self.blockages.append((layer.group(1) if layer else "placement",
                                       [int(value) / self.unit for value in box.groups()]))

        self.power_m7 = []
        for entry in statements(text, "SPECIALNETS"):
            for match in re.finditer(r"M7 (\d+) (?:\+ \S+ )*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+)", entry):
                width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                self.power_m7.append((int(x0) / self.unit, int(width) / self.unit, int(x1) / self.unit))

        self.nets = {}
        for entry in statements(text, "NETS"):
            name = entry.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry)


# ======================================================================
# Checks
# ======================================================================


def macro_place(entry):
    if not entry:
        return "missing"
    cell, (x, y, orientation) = entry
    return "%s %s at (%.3f, %.3f)" % (cell, orientation, x, y)


def pin_place(shapes, unit):
    if shapes is None:
        return "missing"
    return ", ".join("%s %s %s" % (layer, " ".join("%.3f" % (value / unit) for value in box), orientation)
                     for layer, box, orientation in shapes) or "unplaced"


def check(arguments):
    failures = []
    settings = read_settings(arguments.config)
    sizes = read_sizes(arguments.platform)
    floorplan = Layout(arguments.floorplan)
    placed = Layout(arguments.placed)
    slot = Layout(arguments.slot) if arguments.slot else None
    pins_as = Layout(arguments.pins_as) if arguments.pins_as else None
    limits = None
    if arguments.limits:
        limits, failures = read_limits(arguments.limits)
    elif pins_as:
        failures.append("no limits file for the outline of the slot")

    def need(condition, message):
        if not condition:
            failures.append(message)

    def area(cell):
        width, height = sizes[cell]
        return width * height

    # Utilization at the floorplan: cells without taps, and macros, over the
    # core. The floorplan step resizes cells after it measures, so where the
    # netlist is given its cells are counted instead.
    core = [min(row[0] for row in floorplan.rows), min(row[1] for row in floorplan.rows),
            max(row[2] for row in floorplan.rows), max(row[3] for row in floorplan.rows)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if arguments.netlist:
        used = netlist_area(arguments.netlist, sizes)
    else:
        used = sum(area(cell) for cell, _ in floorplan.components.values() if not cell.startswith("TAPCELL"))
    utilization = 100.0 * used / core_area
    if not slot and arguments.utilization == "hold":
        target = float(settings["CORE_UTILIZATION_TARGET"])
        need(abs(utilization - target) <= UTILIZATION_TOLERANCE,
             "utilization %.2f%% at the floorplan, target %.0f%% +- %.1f" % (utilization, target, UTILIZATION_TOLERANCE))

    # Outline: the fixed die and core of the settings, to the nanometre
    die_setting = [float(value) for value in settings["DIE_AREA"].split()]
    core_setting = [float(value) for value in settings["CORE_AREA"].split()]
    for name, layout in (("floorplan", floorplan), ("placed", placed)):
        need(all(abs(a - b) < OUTLINE_TOLERANCE for a, b in zip(layout.die, die_setting)),
             "die of the %s database %s um, fixed at %s" % (name, " ".join("%.3f" % v for v in layout.die),
                                                            settings["DIE_AREA"]))
    need(all(abs(a - b) < OUTLINE_TOLERANCE for a, b in zip(core, core_setting)),
         "core rows span %s um, fixed at %s" % (" ".join("%.3f" % v for v in core), settings["CORE_AREA"]))

    width, height = placed.die[2] - placed.die[0], placed.die[3] - placed.die[1]
    aspect = float(settings["DIE_ASPECT"])
    need(abs(width / height - aspect) <= ASPECT_TOLERANCE * aspect,
         "die %.3f x %.3f um has aspect %.3f, target %.2f" % (width, height, width / height, aspect))

    # Outline of a slot of its own
    def dbu(value):
        return round(value * placed.unit)

    if limits:
        area_max = limits["die_area_um2"][1]
        aspect_min, aspect_max = limits["die_aspect"]
        need(width * height <= area_max, "die area %.1f um2, at most %.0f" % (width * height, area_max))
        need(aspect_min <= width / height <= aspect_max,
             "die aspect %.4f, %.2f to %.2f expected" % (width / height, aspect_min, aspect_max))
        for figure, name, value in (("die_width_um", "width", width), ("die_height_um", "height", height)):
            if figure in limits:
                least, most = limits[figure]
                need(least <= value <= most, "die %s %.3f um, %.3f to %.3f um expected" % (name, value, least, most))

    if pins_as:
        need((dbu(width) - dbu(DIE_WIDTH_BASE)) % dbu(DIE_WIDTH_STEP) == 0,
             "die width %.3f um is not %.3f + %.3f n um" % (width, DIE_WIDTH_BASE, DIE_WIDTH_STEP))
        need(dbu(core[3] - core[1]) % dbu(ROW_HEIGHT) == 0,
             "core height %.3f um is not a whole number of %.3f um rows" % (core[3] - core[1], ROW_HEIGHT))
        margin = float(settings["CORE_MARGIN_UM"])
        sites = (dbu(width) - 2 * dbu(margin)) // dbu(SITE_WIDTH)
        margins = [core[0] - placed.die[0], core[1] - placed.die[1], placed.die[2] - core[2], placed.die[3] - core[3]]
        expected_margins = [margin, margin, width - margin - sites * SITE_WIDTH, margin]
        need(all(dbu(a) == dbu(b) for a, b in zip(margins, expected_margins)),
             "core margins %s um (west, south, east, north), %s expected"
             % (" ".join("%.3f" % v for v in margins), " ".join("%.3f" % v for v in expected_margins)))

    # Macros: orientation, north edge, order and spacing
    macros = {}
    for instance, (cell, location) in placed.components.items():
        if cell.startswith("fake"):
            macros[instance] = (cell, location)

    def find(word):
        found = [name for name in macros if word + "." in name + "."]
        need(len(found) == 1, "%d macros named %s" % (len(found), word))
        return macros[found[0]] if len(found) == 1 else None

    row_x, row_y = [], {}
    for word, orientation in SRAM_ROW:
        macro = find(word)
        if not macro:
            continue
        cell, (x, y, placed_orientation) = macro
        need(placed_orientation == orientation, "%s is %s, not %s" % (word, placed_orientation, orientation))
        need(abs(y + sizes[cell][1] - core[3]) <= NORTH_TOLERANCE,
             "%s top at %.3f um, core top at %.3f um" % (word, y + sizes[cell][1], core[3]))
        row_x.append((x, sizes[cell][0]))
        row_y[word] = y
    if len(row_x) == 4:
        gaps = [row_x[index + 1][0] - row_x[index][0] - row_x[index][1] for index in range(3)]
        for gap, expected, name in zip(gaps, (CHANNEL, BACK_GAP, CHANNEL), ("leaf channel", "back gap", "level channel")):
            need(abs(gap - expected) <= SPACING_TOLERANCE, "%s %.3f um, %.1f expected" % (name, gap, expected))
        gap_x0, gap_x1 = row_x[1][0] + row_x[1][1], row_x[2][0]
        need(any(layer == "placement" and box[0] <= gap_x0 + 0.01 and box[2] >= gap_x1 - 0.01
                 for layer, box in placed.blockages), "no placement blockage in the back gap")
    for word, orientation in CONTEXT:
        macro = find(word)
        if macro:
            need(macro[1][2] == orientation, "%s is %s, not %s" % (word, macro[1][2], orientation))

    # Halos: no row within the halo of a macro
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    for instance, (cell, (x, y, orientation)) in macros.items():
        box = (x - halo_x, y - halo_y, x + sizes[cell][0] + halo_x, y + sizes[cell][1] + halo_y)
        for row in placed.rows:
            if row[0] < box[2] - 0.01 and box[0] < row[2] - 0.01 and row[1] < box[3] - 0.01 and box[1] < row[3] - 0.01:
                failures.append("a row reaches into the halo of %s" % instance)
                break

    # Slot: die, rows, macros and signal pins as in the given layout, to the DBU
    if slot:
        need(placed.unit == slot.unit and placed.die == slot.die,
             "die %s um, slot die %s um" % (" ".join("%.3f" % v for v in placed.die),
                                          " ".join("%.3f" % v for v in slot.die)))
        moved_rows = set(placed.rows) ^ set(slot.rows)
        need(not moved_rows, "%d rows differ from the slot's" % len(moved_rows))

        slot_macros = {name: entry for name, entry in slot.components.items() if entry[0].startswith("fake")}
        for name in sorted(set(slot_macros) | set(macros)):
            if macros.get(name) != slot_macros.get(name):
                failures.append("macro %s %s, slot %s" % (name, macro_place(macros.get(name)),
                                                          macro_place(slot_macros.get(name))))

        for name in sorted(set(slot.signal_pins) | set(placed.signal_pins)):
            if placed.signal_pins.get(name) != slot.signal_pins.get(name):
                failures.append("pin %s %s, slot %s" % (name, pin_place(placed.signal_pins.get(name), placed.unit),
                                                        pin_place(slot.signal_pins.get(name), slot.unit)))

    # Pins of another layout, each edge's moved as one group
    moves = {}
    if pins_as:
        need(placed.unit == pins_as.unit, "%d database units a micron, slot %d" % (placed.unit, pins_as.unit))
        slot_die = [round(value * pins_as.unit) for value in pins_as.die]
        placed_die = [dbu(value) for value in placed.die]
        groups, off_edge = {"west": {}, "east": {}}, {"west": [], "east": []}
        for name in sorted(set(pins_as.signal_pins) | set(placed.signal_pins)):
            shapes, slot_shapes = placed.signal_pins.get(name), pins_as.signal_pins.get(name)
            if not shapes or not slot_shapes or len(shapes) != 1 or len(slot_shapes) != 1:
                failures.append("pin %s %s, slot %s" % (name, pin_place(shapes, placed.unit),
                                                        pin_place(slot_shapes, pins_as.unit)))
                continue
            (layer, box, orientation), (slot_layer, slot_box, slot_orientation) = shapes[0], slot_shapes[0]
            shape = (layer, (box[2] - box[0]) / placed.unit, (box[3] - box[1]) / placed.unit, orientation)
            slot_shape = (slot_layer, (slot_box[2] - slot_box[0]) / pins_as.unit,
                          (slot_box[3] - slot_box[1]) / pins_as.unit, slot_orientation)
            need(shape == slot_shape,
                 "pin %s %s %.3f x %.3f um %s, slot %s %.3f x %.3f um %s" % ((name,) + shape + slot_shape))
            if slot_box[0] == slot_die[0]:
                edge, on_edge = "west", box[0] == placed_die[0]
            elif slot_box[2] == slot_die[2]:
                edge, on_edge = "east", box[2] == placed_die[2]
            else:
                failures.append("slot pin %s is on neither the west nor the east edge" % name)
                continue
            groups[edge][name] = (slot_box, box)
            if not on_edge:
                off_edge[edge].append(name)

        for edge, pins in sorted(groups.items()):
            if off_edge[edge]:
                failures.append("%d %s pins are off the die edge, %s among them"
                                % (len(off_edge[edge]), edge, off_edge[edge][0]))
            if not pins:
                failures.append("no %s pins to compare" % edge)
                continue
            slot_order = sorted(pins, key=lambda name: (pins[name][0][1], name))
            order = sorted(pins, key=lambda name: (pins[name][1][1], name))
            swapped = [(name, slot_name) for name, slot_name in zip(order, slot_order) if name != slot_name]
            if swapped:
                failures.append("%s pin %s stands where the slot has %s" % ((edge,) + swapped[0]))
            for lower, upper in zip(slot_order, slot_order[1:]):
                gap = pins[upper][1][1] - pins[lower][1][1]
                slot_gap = pins[upper][0][1] - pins[lower][0][1]
                need(gap == slot_gap, "%s pins %s and %s %.3f um apart, %.3f um in the slot"
                     % (edge, lower, upper, gap / placed.unit, slot_gap / placed.unit))
            first = pins[slot_order[0]]
            move = first[1][1] - first[0][1]
            need(move % dbu(PIN_SHIFT_STEP) == 0, "%s pins moved %.3f um, not a multiple of %.3f um"
                 % (edge, move / placed.unit, PIN_SHIFT_STEP))
            low = min(box[1] for _, box in pins.values()) / placed.unit
            high = max(box[3] for _, box in pins.values()) / placed.unit
            moves[edge] = (move / placed.unit, low, high)

        if "west" in moves:
            _, low, high = moves["west"]
            if "u_leaf0" in row_y:
                halo_bottom = row_y["u_leaf0"] - halo_y
                need(high <= halo_bottom + OUTLINE_TOLERANCE,
                     "west pins reach %.3f um, leaf0's halo starts at %.3f um" % (high, halo_bottom))
            need(low >= core[1] - OUTLINE_TOLERANCE,
                 "west pins start at %.3f um, below the core's south edge at %.3f um" % (low, core[1]))
        if "east" in moves:
            _, low, high = moves["east"]
            middle = (core[1] + core[3]) / 2
            need(abs((low + high) / 2 - middle) <= PIN_SHIFT_STEP + OUTLINE_TOLERANCE,
                 "east pins centred at %.3f um, %.3f um from the core's middle at %.3f um"
                 % ((low + high) / 2, (low + high) / 2 - middle, middle))

    # Pin sides
    for name, (x, y) in placed.pins.items():
        if any(re.fullmatch(pattern, name) for pattern in WEST_PINS):
            need(x <= placed.die[0] + 0.5, "pin %s is not on the west edge" % name)
        elif any(re.fullmatch(pattern, name) for pattern in EAST_PINS):
            need(x >= placed.die[2] - 0.5, "pin %s is not on the east edge" % name)
    need(len(placed.pins) >= 380, "%d pins placed" % len(placed.pins))

    # Routing layers
    need(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2") and settings.get("MAX_ROUTING_LAYER") == "M7",
         "routing layers %s to %s, M1 to M7 expected" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))

    # Reserved M7 tracks: every third over the whole die, symmetric, free of supply wires
    reserved = sorted((box[0] + box[2]) / 2 for layer, box in placed.blockages
                      if layer == "M7" and box[1] <= placed.die[1] and box[3] >= placed.die[3])
    expected = [0.016 + 0.192 * index for index in range(int((placed.die[2] - 0.016) / 0.192) + 1)]
    need(len(reserved) == len(expected) and all(abs(a - b) < 0.001 for a, b in zip(reserved, expected)),
         "%d reserved M7 tracks over the die, %d expected" % (len(reserved), len(expected)))
    need(all(abs(a + b - placed.die[2]) < 0.001 for a, b in zip(reserved, reversed(reserved))),
         "reserved M7 tracks are not symmetric about the die centre")
    for x0, wire_width, x1 in placed.power_m7:
        for track in reserved:
            if x0 - wire_width / 2 < track + 0.016 + 0.032 and track - 0.016 - 0.032 < x1 + wire_width / 2:
                failures.append("supply wire on M7 at x %.3f um next to reserved track %.3f" % (x0, track))
                break

    # Scan chains: scan_in[i] to scan_out[i] through SI and QN, across the
    # buffers and inverters that repair puts on the way
    pin_net, readers = {}, {}
    for net, pins in placed.nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            readers.setdefault(net, []).append((instance, pin))
    flops = {name for name, (cell, _) in placed.components.items() if cell.startswith("SDFH")}

    def next_stops(net):
        stops, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in readers.get(current, []):
                if pin == "SI" or (instance == "PIN" and pin.startswith("scan_out")):
                    stops.append((instance, pin))
                elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", placed.components[instance][0]):
                    if (instance, "Y") in pin_net:
                        nets.append(pin_net[(instance, "Y")])
        return stops

    chained = set()
    lengths = []
    chains = int(settings["SCAN_CLK_CHAINS"]) + int(settings["SCAN_RING_CHAINS"])
    for index in range(chains):
        net = pin_net.get(("PIN", "scan_in[%d]" % index))
        length, last, ended = 0, None, False
        while net is not None and length <= len(flops):
            stops = next_stops(net)
            if len(stops) != 1:
                break
            instance, pin = stops[0]
            if instance == "PIN":
                ended = pin == "scan_out[%d]" % index
                break
            last = instance
            chained.add(last)
            length += 1
            net = pin_net.get((last, "QN"))
        need(ended, "chain %d does not run from scan_in[%d] to scan_out[%d]" % (index, index, index))
        need(last is None or "first_stage" not in last, "chain %d ends on the synchronizer stage %s" % (index, last))
        lengths.append(length)
    need(chained == flops, "%d of %d scan flops are on no chain" % (len(flops - chained), len(flops)))
    core_lengths = lengths[:int(settings["SCAN_CLK_CHAINS"])]
    need(max(core_lengths) - min(core_lengths) <= 1, "clk chain lengths %d to %d" % (min(core_lengths), max(core_lengths)))

    print("die %.3f x %.3f um, core %.3f %.3f %.3f %.3f, utilization %.2f%%"
          % (width, height, core[0], core[1], core[2], core[3], utilization))
    print("macros: " + ", ".join("%s %s (%.3f, %.3f)" % (name, location[2], location[0], location[1])
                                 for name, (cell, location) in sorted(macros.items())))
    print("scan chains: " + " ".join(str(length) for length in lengths))
    print("reserved M7 tracks: %d" % len(reserved))
    if slot:
        print("slot %s: die, %d rows, %d macros and %d signal pins compared; utilization not held"
              % (arguments.slot.split("/")[-1], len(slot.rows), len(slot_macros), len(slot.signal_pins)))
    if not slot and arguments.utilization == "report":
        print("utilization reported, not held (target %s%%)" % settings.get("CORE_UTILIZATION_TARGET", "none"))
    if limits and ("die_width_um" in limits or "die_height_um" in limits):
        print("die held to %s: width %s um, height %s um"
              % (arguments.limits.split("/")[-1],
                 " to ".join("%.3f" % value for value in limits.get("die_width_um", [])) or "free",
                 " to ".join("%.3f" % value for value in limits.get("die_height_um", [])) or "free"))
    if pins_as:
        print("outline: die area %.1f um2, aspect %.4f, %d M7 steps, %d rows"
              % (width * height, width / height, (dbu(width) - dbu(DIE_WIDTH_BASE)) // dbu(DIE_WIDTH_STEP),
                 dbu(core[3] - core[1]) // dbu(ROW_HEIGHT)))
        print("pins of %s: %d signal pins compared, %s"
              % (arguments.pins_as.split("/")[-1], len(pins_as.signal_pins),
                 ", ".join("%s %.3f um (%.3f to %.3f)" % ((edge,) + moves[edge]) for edge in sorted(moves, reverse=True))))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, action="append", help="settings, later files override")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, whose cells the utilization counts")
    parser.add_argument("--limits", help="locked limits file whose outline goals the die must meet")
    parser.add_argument("--utilization", choices=["hold", "report"], default="hold",
                        help="hold the starting utilization to the target, or only report it")
    slots = parser.add_mutually_exclusive_group()
    slots.add_argument("--slot", help="layout whose outline, macros and pins the placed one must keep")
    slots.add_argument("--pins-as", help="layout whose signal pins the placed one must keep, each edge moved as a group")
    failures = check(parser.parse_args())
    for failure in failures:
        print("FAIL " + failure)
    print("floorplan check: %s" % ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
