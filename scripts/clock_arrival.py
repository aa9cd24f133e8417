#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_arrival.py    Mean clk arrival against 1.0's
# ----------------------------------------------------------------------

import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--tolerance", type=float, help="ps either side of the reference")
    parser.add_argument("--not-later", action="store_true", help="hold the means at or before the references")
    parser.add_argument("--max-spread", nargs=2, metavar=("CORNER", "PS"),
                        help="widest port-register spread at one corner")
    parser.add_argument("--report", nargs=4, action="append", required=True,
                        metavar=("CORNER", "FLOPS", "PORTS", "FILE"),
                        help="corner, reference means in ps at the flip-flops and at the port registers, "
                             "and the corner's func clock report")
    arguments = parser.parse_args()
    if (arguments.tolerance is None) == (not arguments.not_later):
        parser.error("give either --tolerance or --not-later")

    failures = []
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
            print("%-6s %-15s %8.1f %10.1f %+9.1f" % (corner, sinks, mean, reference, distance))
            if arguments.not_later and distance > 0:
                failures.append("%s mean %s arrival at the %s %.1f ps, %.1f ps later than %.1f" % (
                    corner, arguments.clock, sinks, mean, distance, reference))
            elif not arguments.not_later and abs(distance) > arguments.tolerance:
                failures.append("%s mean %s arrival at the %s %.1f ps, %.1f ps from %.1f" % (
                    corner, arguments.clock, sinks, mean, abs(distance), reference))
        if arguments.max_spread and arguments.max_spread[0] == corner:
            limit = float(arguments.max_spread[1])
            print("%-6s %-15s %8.1f %10.1f" % (corner, "port spread", means["spread"], limit))
            if means["spread"] > limit:
                failures.append("%s port-register spread of %s %.1f ps, wider than %.1f" % (
                    corner, arguments.clock, means["spread"], limit))
    if arguments.max_spread and arguments.max_spread[0] not in [report[0] for report in arguments.report]:
        failures.append("no report of corner %s for the port-register spread" % arguments.max_spread[0])

    for failure in failures:
        print("FAIL " + failure)
    rule = "not later than the references" if arguments.not_later else "tolerance %g ps" % arguments.tolerance
    print("clock arrival: %s (%s)" % ("failed" if failures else "passed", rule))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
