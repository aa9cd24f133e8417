#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_arrival.py    Mean clk arrival and port slack in the row
# ----------------------------------------------------------------------

import argparse
import re
import sys

# Ends, sign-off slack, near count, worst endpoint, flow slack, flow less sign-off
GROUP_ROW = re.compile(r"\d+ +(-?\d+\.\d+) +\d+  \S+ +(?:-?\d+\.\d+|none) +(?:-?\d+\.\d+|none)")

# Corner and check of the port groups' slack in the row
ROW_CHECKS = [("SS", "setup"), ("FF", "hold")]


def read_means(path, corner, clock):
    try:
        text = open(path).read()
    except OSError as error:
        return None, "%s report %s unreadable: %s" % (corner, path, error.strerror)
    header = re.search(r"^Clock tree at corner (\S+), mode (\S+)", text, re.M)
    if not header or header.groups() != (corner, "func"):
        return None, "%s report %s is not of corner %s, mode func" % (corner, path, corner)
    flops = re.search(r"^%s +flops +\d+ +-?\d+\.\d+ +(-?\d+\.\d+) +-?\d+\.\d+$" % re.escape(clock), text, re.M)
    if not flops:
        return None, "%s report %s gives no insertion delay of %s at the flip-flops" % (corner, path, clock)
    line = re.search(r"^Mean arrival at the port registers: (.*)$", text, re.M)
    if not line:
        return None, "%s report %s has no mean arrival at the port registers" % (corner, path)
    ports = re.search(r"(?:^|, )%s (-?\d+\.\d+)(?:,|$)" % re.escape(clock), line.group(1))
    if not ports:
        return None, "%s report %s gives no mean arrival of %s at the port registers" % (corner, path, clock)
    spread = re.search(r"^%s +-?\d+\.\d+ +\d+ +(-?\d+\.\d+) +-?\d+\.\d+  \S+$" % re.escape(clock), text, re.M)
    if not spread:
        return None, "%s report %s gives no port-register spread of %s" % (corner, path, clock)
    return {"flip-flops": float(flops.group(1)), "port registers": float(ports.group(1)),
            "spread": float(spread.group(1))}, None


# Sign-off slack of each named group in one section of the path-group
# table (title, blank line, heading, rule, rows, blank line). A group's
# row is its name, padded, and then its end count.
def read_groups(lines, path, title, names):
    starts = [index for index, line in enumerate(lines) if line == title]
    if len(starts) != 1:
        return {}, ["%d sections '%s' in %s" % (len(starts), title, path)]
    heading = lines[starts[0] + 1:starts[0] + 4]
    if len(heading) != 3 or heading[0] or not heading[1].startswith("Group ") or not re.fullmatch(r"-+", heading[2]):
        return {}, ["section '%s' of %s has no table heading" % (title, path)]
    rows = []
    for line in lines[starts[0] + 4:]:
        if not line.strip():
            break
        rows.append(line)

    slacks, failures = {}, []
    for name in names:
        found = [line[len(name):].lstrip() for line in rows if line.startswith(name + " ")]
        found = [rest for rest in found if rest[:1].isdigit()]
        if len(found) != 1:
            failures.append("%d rows of group %s in section '%s' of %s" % (len(found), name, title, path))
            continue
        match = GROUP_ROW.fullmatch(found[0])
        if not match:
            failures.append("row of group %s in section '%s' of %s unparsed" % (name, title, path))
            continue
        slacks[name] = float(match.group(1))
    return slacks, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--tolerance", type=float, help="ps either side of the reference")
    parser.add_argument("--not-later", action="store_true", help="hold the means at or before the references")
    parser.add_argument("--ports-only", action="store_true",
                        help="hold the port registers only, and print the flip-flop mean")
    parser.add_argument("--max-spread", nargs=2, action="append", metavar=("CORNER", "PS"),
                        help="widest port-register spread at one corner, once for each corner held")
    parser.add_argument("--report", nargs=4, action="append", required=True,
                        metavar=("CORNER", "FLOPS", "PORTS", "FILE"),
                        help="corner, reference means in ps at the flip-flops and at the port registers, "
                             "and the corner's func clock report")
    parser.add_argument("--path-groups", metavar="FILE",
                        help="path-group table whose port groups must keep positive slack in the row")
    parser.add_argument("--port-groups", nargs="+", metavar="GROUP", help="port groups of the path-group table")
    arguments = parser.parse_args()
    if (arguments.tolerance is None) == (not arguments.not_later):
        parser.error("give either --tolerance or --not-later")
    if (arguments.path_groups is None) != (arguments.port_groups is None):
        parser.error("give --path-groups and --port-groups together")

    failures = []
    shifts = {}
    print("Mean %s arrival, mode func (ps)" % arguments.clock)
    print("%-6s %-15s %8s %10s %9s" % ("Corner", "Sinks", "Mean", "Reference", "Distance"))
    for corner, flops, ports, path in arguments.report:
        means, failure = read_means(path, corner, arguments.clock)
        if failure:
            failures.append(failure)
            continue
        for sinks, reference in (("flip-flops", float(flops)), ("port registers", float(ports))):
            mean = means[sinks]
            distance = round(mean - reference, 1)
            if arguments.ports_only and sinks == "flip-flops":
                print("%-6s %-15s %8.1f %10.1f %+9.1f  not held" % (corner, sinks, mean, reference, distance))
                continue
            print("%-6s %-15s %8.1f %10.1f %+9.1f" % (corner, sinks, mean, reference, distance))
            if sinks == "port registers":
                shifts[corner] = abs(distance)
            if arguments.not_later and distance > 0:
                failures.append("%s mean %s arrival at the %s %.1f ps, %.1f ps later than %.1f" % (
                    corner, arguments.clock, sinks, mean, distance, reference))
            elif not arguments.not_later and abs(distance) > arguments.tolerance:
                failures.append("%s mean %s arrival at the %s %.1f ps, %.1f ps from %.1f" % (
                    corner, arguments.clock, sinks, mean, abs(distance), reference))
        for spread_corner, limit in arguments.max_spread or []:
            if spread_corner != corner:
                continue
            limit = float(limit)
            print("%-6s %-15s %8.1f %10.1f" % (corner, "port spread", means["spread"], limit))
            if means["spread"] > limit:
                failures.append("%s port-register spread of %s %.1f ps, wider than %.1f" % (
                    corner, arguments.clock, means["spread"], limit))
    corners = [report[0] for report in arguments.report]
    for spread_corner, _ in arguments.max_spread or []:
        if spread_corner not in corners:
            failures.append("no report of corner %s for the port-register spread" % spread_corner)

    # Port groups in the row: the sign-off's slack less the shift of the
    # mean port-register arrival, whichever way it moved
    if arguments.path_groups:
        print("")
        print("Port groups in the row, mode func (ps)")
        print("%-6s %-6s %-26s %9s %6s %10s" % ("Corner", "Check", "Group", "Sign-off", "Shift", "Row slack"))
        try:
            lines = open(arguments.path_groups).read().split("\n")
        except OSError as error:
            failures.append("path-group table %s unreadable: %s" % (arguments.path_groups, error.strerror))
            lines = None
        for corner, check in ROW_CHECKS:
            slacks = {}
            if lines is not None:
                slacks, group_failures = read_groups(lines, arguments.path_groups, "func, %s at %s" % (check, corner),
                                                     arguments.port_groups)
                failures.extend(group_failures)
            if corner not in corners:
                failures.append("no report of corner %s for the row slack" % corner)
            if corner not in shifts:
                continue
            for group in arguments.port_groups:
                if group not in slacks:
                    continue
                row_slack = round(slacks[group] - shifts[corner], 1)
                print("%-6s %-6s %-26s %9.1f %6.1f %10.1f" % (corner, check, group, slacks[group], shifts[corner],
                                                               row_slack))
                if row_slack <= 0:
                    failures.append("%s %s slack of %s in the row %.1f ps, sign-off %.1f ps less shift %.1f ps" % (
                        corner, check, group, row_slack, slacks[group], shifts[corner]))

    for failure in failures:
        print("FAIL " + failure)
    rule = "not later than the references" if arguments.not_later else "tolerance %g ps" % arguments.tolerance
    if arguments.ports_only:
        rule += " at the port registers"
    if arguments.path_groups:
        count = len(arguments.port_groups)
        rule += ", %d port group%s above 0 ps in the row" % (count, "" if count == 1 else "s")
    print("clock arrival: %s (%s)" % ("failed" if failures else "passed", rule))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
