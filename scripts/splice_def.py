#!/usr/bin/env python3
# ----------------------------------------------------------------------
# splice_def.py    ECO routes of the changed nets into the DEF
# ----------------------------------------------------------------------

import argparse
import collections
import re
import sys

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, newline="") as source:
                self.lines = source.readlines()
        except OSError as error:
            raise DefError("%s unreadable: %s" % (path, error.strerror))
        self.units = next((line for line in self.lines if line.startswith("UNITS ")), None)
        if self.units is None:
            raise DefError("%s has no UNITS statement" % path)
        self.nets_start, self.nets_end, self.nets = self.section("NETS")
        self.special_start, self.special_end, self.special = self.section("SPECIALNETS", required=False)
        self.vias = self.via_definitions()

    def section(self, keyword, required=True):
        starts = [index for index, line in enumerate(self.lines) if re.match(r"%s \d+ ;" % keyword, line)]
        ends = [index for index, line in enumerate(self.lines) if line.rstrip("\r\n") == "END " + keyword]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            if required or starts or ends:
                raise DefError("%s has no single %s section" % (self.path, keyword))
            return None, None, collections.OrderedDict()
        declared = int(self.lines[starts[0]].split()[1])
        entries = collections.OrderedDict()
        index = starts[0] + 1
        while index < ends[0]:
            first = index
            fields = self.lines[index].split()
            if len(fields) < 2 or fields[0] != "-":
                raise DefError("%s line %d: %s entry expected" % (self.path, index + 1, keyword))
            while not self.lines[index].rstrip().endswith(";"):
                index += 1
                if index >= ends[0]:
                    raise DefError("%s line %d: %s entry %s not closed" % (self.path, first + 1, keyword, fields[1]))
            if fields[1] in entries:
                raise DefError("%s line %d: net %s given twice" % (self.path, first + 1, fields[1]))
            entries[fields[1]] = (first, index + 1)
            index += 1
        if len(entries) != declared:
            raise DefError("%s declares %d %s and holds %d" % (self.path, declared, keyword, len(entries)))
        return starts[0], ends[0], entries

    def via_definitions(self):
        definitions = {}
        start, end, entries = self.section("VIAS", required=False)
        for name, (first, last) in entries.items():
            definitions[name] = " ".join("".join(self.lines[first:last]).split())
        return definitions

    def entry(self, name):
        first, last = self.nets[name]
        return self.lines[first:last]

    def split(self, name):
        """Header lines (name, connections, properties) and wiring lines of a net."""
        lines = self.entry(name)
        header = []
        wiring = []
        for line in lines:
            text = line.strip()
            if wiring or text.startswith(WIRING):
                wiring.append(line)
                continue
            if any(" " + keyword in text for keyword in WIRING):
                raise DefError("%s: net %s has wiring on a line of its header" % (self.path, name))
            header.append(line)
        return header, wiring


def connections(header):
    text = " ".join(line.strip() for line in header)
    text = text.rstrip(";").strip()
    fields = text.split(" + ", 1)
    pins = collections.Counter(CONNECTION.findall(fields[0]))
    properties = fields[1].split() if len(fields) > 1 else []
    return pins, properties


def vias_of(lines, path, name):
    found = collections.Counter()
    for line in lines:
        fields = line.replace(";", " ").split()
        if "(" not in fields:
            continue
        first = fields.index("(")
        close = fields.index(")", first)
        rest = fields[close + 1:]
        if rest[:1] == ["MASK"]:
            rest = rest[2:]
        if not rest or rest[0] in ("(", "RECT", "VIRTUAL"):
            continue
        point = fields[first + 1:close]
        if len(point) < 2 or not all(re.match(r"-?\d+$", value) for value in point[:2]) or len(rest) > 2:
            raise DefError("%s: net %s has a via line that is not understood: %s" % (path, name, line.strip()))
        orient = rest[1] if len(rest) > 1 else "N"
        found[(rest[0], int(point[0]), int(point[1]), orient)] += 1
    return found


def shape_count(lines):
    return sum(1 for line in lines if line.strip().startswith(WIRING + ("NEW",)))


def special_wiring(layout, name):
    first, last = layout.special[name]
    lines = layout.lines[first:last]
    return [line for index, line in enumerate(lines) if index > 0 or line.strip().startswith(WIRING)]


def with_end(line, closed):
    body = line.rstrip("\r\n")
    ending = line[len(body):]
    body = body.rstrip()
    if body.endswith(";"):
        body = body[:-1].rstrip()
    return body + (" ;" if closed else "") + ending


def read_names(path):
    try:
        with open(path) as source:
            names = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise DefError("net list %s unreadable: %s" % (path, error.strerror))
    if not names:
        raise DefError("net list %s is empty" % path)
    return names


# ======================================================================
# Splice
# ======================================================================

def splice(patched, routed, changed, failures):
    if patched.units != routed.units:
        failures.append("units differ: %s against %s" % (patched.units.strip(), routed.units.strip()))
        return None

    names_patched = set(patched.nets) | set(patched.special)
    names_routed = set(routed.nets) | set(routed.special)
    for name in sorted(names_patched - names_routed)[:8]:
        failures.append("net %s of the patched DEF is missing from the routed result" % name)
    for name in sorted(names_routed - names_patched)[:8]:
        failures.append("net %s of the routed result is not in the patched DEF" % name)

    # Changed nets
    replaced = {}
    for name in changed:
        if name not in patched.nets:
            failures.append("changed net %s is not in the NETS section of the patched DEF" % name)
            continue
        if name not in routed.nets:
            failures.append("changed net %s is missing from the NETS section of the routed result" % name)
            continue
        header, _ = patched.split(name)
        routed_header, wiring = routed.split(name)
        pins, properties = connections(header)
        routed_pins, routed_properties = connections(routed_header)
        if pins != routed_pins:
            failures.append("changed net %s has other pins in the routed result: %s against %s" % (
                name, " ".join("%s/%s" % pin for pin in sorted(routed_pins - pins)) or "none extra",
                " ".join("%s/%s" % pin for pin in sorted(pins - routed_pins)) or "none missing"))
            continue
        if properties != routed_properties:
            failures.append("changed net %s has other properties in the routed result: %s against %s"
                            % (name, " ".join(routed_properties), " ".join(properties)))
            continue
        if sum(pins.values()) > 1 and not wiring:
            failures.append("changed net %s with %d pins has no wiring in the routed result" % (name, sum(pins.values())))
            continue
        for via, _, _, _ in vias_of(wiring, routed.path, name):
            if via in routed.vias and patched.vias.get(via) != routed.vias[via]:
                failures.append("changed net %s uses via %s, which the patched DEF does not define alike" % (name, via))
        if wiring:
            header = header[:-1] + [with_end(header[-1], False)]
        else:
            header = header[:-1] + [with_end(header[-1], True)]
        replaced[name] = header + wiring

    # Held nets: wiring in NETS as it was, or moved whole into SPECIALNETS
    held = 0
    for name in routed.nets:
        if name in replaced or name in changed or name not in patched.nets:
            continue
        _, wiring = patched.split(name)
        _, routed_wiring = routed.split(name)
        if routed_wiring:
            if routed_wiring != wiring:
                failures.append("net %s outside the list has other wiring in the routed result" % name)
            held += 1
            continue
        if not wiring:
            held += 1
            continue
        if name not in routed.special:
            failures.append("net %s outside the list lost its wiring in the routed result" % name)
            continue
        special = special_wiring(routed, name)
        if vias_of(special, routed.path, name) != vias_of(wiring, patched.path, name) \
                or shape_count(special) != shape_count(wiring):
            failures.append("net %s outside the list has other shapes in the routed result (%d against %d)"
                            % (name, shape_count(special), shape_count(wiring)))
            continue
        held += 1
    return replaced, held


def write(patched, replaced, path):
    output = []
    index = 0
    for name, (first, last) in patched.nets.items():
        if name not in replaced:
            continue
        output += patched.lines[index:first]
        output += replaced[name]
        index = last
    output += patched.lines[index:]
    with open(path, "w", newline="") as target:
        target.writelines(output)


# ======================================================================
# Start against final
# ======================================================================

def compare(start, final, changed, failures):
    outside_start = start.lines[:start.nets_start] + start.lines[start.nets_end:]
    outside_final = final.lines[:final.nets_start] + final.lines[final.nets_end:]
    if outside_start != outside_final:
        differing = [number for number, (before, after) in enumerate(zip(outside_start, outside_final), 1)
                     if before != after]
        failures.append("%d lines outside NETS differ from the start DEF, %s" % (
            len(differing) + abs(len(outside_start) - len(outside_final)),
            "first %s" % final.lines[differing[0] - 1].strip()[:80] if differing else "in length"))
    differing = []
    rerouted = []
    reconnected = []
    for name in sorted(set(start.nets) | set(final.nets)):
        if name not in start.nets or name not in final.nets:
            differing.append(name)
            rerouted.append(name)
            reconnected.append(name)
            continue
        if start.entry(name) == final.entry(name):
            continue
        differing.append(name)
        before_header, before_wiring = start.split(name)
        after_header, after_wiring = final.split(name)
        if before_wiring != after_wiring:
            rerouted.append(name)
        if connections(before_header) != connections(after_header):
            reconnected.append(name)
    outside = [name for name in differing if name not in changed]
    for name in outside[:8]:
        failures.append("net %s outside the list differs from the start DEF" % name)
    if len(outside) > 8:
        failures.append("%d nets in all outside the list differ from the start DEF" % len(outside))
    print("Start %s: %d nets, %d rerouted, %d with other pins, %d outside the list"
          % (start.path, len(start.nets), len(rerouted), len(reconnected), len(outside)))
    print("Nets rerouted: %s" % " ".join(rerouted))
    return rerouted


def main():
    parser = argparse.ArgumentParser(description="Splice the ECO routes of the changed nets into the patched DEF")
    parser.add_argument("--patched", required=True, help="DEF with the netlist changes and every net's old wiring")
    parser.add_argument("--routed", required=True, help="DEF that the ECO route wrote")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--output", required=True, help="final DEF")
    parser.add_argument("--start", help="signed-off DEF that only the changed nets may differ from")
    arguments = parser.parse_args()

    failures = []
    try:
        changed = read_names(arguments.nets)
        patched = Layout(arguments.patched)
        routed = Layout(arguments.routed)
        result = splice(patched, routed, set(changed), failures)
        if result is not None and not failures:
            replaced, held = result
            write(patched, replaced, arguments.output)
            print("Spliced %d changed nets into %s, %d held nets as they were"
                  % (len(replaced), arguments.output, held))
            if arguments.start:
                compare(Layout(arguments.start), Layout(arguments.output), set(changed), failures)
    except DefError as error:
        failures.append(str(error))

    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        return 1
    print("PASS only the %d listed nets take new wiring" % len(changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
