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
    return {"flip-flops": float(flops.group(1)), "port registers": float(ports.group(1))}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report", nargs=4, action="append", required=True,
                        metavar=("CORNER", "FLOPS", "PORTS", "FILE"),
                        help="corner, reference means in ps at the flip-flops and at the port registers, "
                             "and the corner's func clock report")
    arguments = parser.parse_args()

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
            if abs(distance) > arguments.tolerance:
                failures.append("%s mean %s arrival at the %s %.1f ps, %.1f ps from %.1f" % (
                    corner, arguments.clock, sinks, mean, abs(distance), reference))

    for failure in failures:
        print("FAIL " + failure)
    print("clock arrival: %s (tolerance %g ps)" % ("failed" if failures else "passed", arguments.tolerance))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
