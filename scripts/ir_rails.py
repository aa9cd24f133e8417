#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_rails.py    Static IR drop and block current by rail
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

DROP_TEXT = re.compile(r"(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (.+)")
LOG_FIGURES = {
    "net":     re.compile(r"^Net +: (\S+)$", re.M),
    "power":   re.compile(r"^Total power +: (\S+) W$", re.M),
    "supply":  re.compile(r"^Supply voltage +: (\S+) V$", re.M),
    "percent": re.compile(r"^Percentage drop +: (\S+) %$", re.M),
}


def read_drops(path):
    try:
        report = json.load(open(path))
    except OSError as error:
        return None, None, ["sign-off report %s unreadable: %s" % (path, error.strerror)]
    except ValueError as error:
        return None, None, ["sign-off report %s is not JSON: %s" % (path, error)]
    checks = report.get("checks") if isinstance(report, dict) else None
    ir = checks.get("ir") if isinstance(checks, dict) else None
    if not isinstance(ir, dict) or not isinstance(ir.get("items"), list):
        return None, None, ["sign-off report %s has no ir check" % path]

    failures = []
    if ir.get("status") != "pass":
        failures.append("ir check of %s is %s, not pass" % (path, ir.get("status")))
    drops = {}
    for item in ir["items"]:
        name = item.get("name", "") if isinstance(item, dict) else ""
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = DROP_TEXT.fullmatch(item.get("text", ""))
        if not match:
            failures.append("item %s of %s unparsed: %s" % (name, path, item.get("text")))
            drops[rail] = None
            continue
        if item.get("status") != "pass":
            failures.append("item %s of %s is %s, not pass" % (name, path, item.get("status")))
        drops[rail] = {"percent": float(match.group(1)), "text": match.group(1), "millivolts": float(match.group(3)),
                       "where": match.group(4)}
    return report.get("name", "?"), drops, failures


# Block current of a rail: the power that the solver spread over the
# instances, at the supply. The ground net is solved at 0 V, so it takes
# the supply of the power net.
def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        return None, "IR log %s unreadable: %s" % (path, error.strerror)
    figures = {}
    for name, pattern in LOG_FIGURES.items():
        found = pattern.findall(text)
        if name == "net":
            found = sorted(set(found))
        if len(found) != 1:
            return None, "IR log %s has %d lines of %s" % (path, len(found), name)
        figures[name] = found[0]
    try:
        for name in ("power", "supply", "percent"):
            figures[name] = float(figures[name])
    except ValueError:
        return None, "IR log %s has an unparsed figure" % path
    return figures, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off")
    parser.add_argument("--limit", action="append", required=True, metavar="RAIL=PCT",
                        help="highest static drop of a rail, in percent of the supply")
    parser.add_argument("--logs", help="folder of the sign-off's IR logs, RAIL.log (default: ir/ beside the report)")
    arguments = parser.parse_args()

    limits = {}
    for limit in arguments.limit:
        rail, _, percent = limit.partition("=")
        try:
            limits[rail] = float(percent)
        except ValueError:
            parser.error("limit %s is not RAIL=PCT" % limit)

    name, drops, failures = read_drops(arguments.report)
    drops = drops or {}
    parsed = {rail: drop for rail, drop in drops.items() if drop}

    # Drop against the limit of each rail
    print("Static IR drop by rail, sign-off %s (%s)" % (name or "unread", arguments.report))
    print("%-5s %9s %7s %6s  %s" % ("Rail", "Drop (%)", "Limit", "mV", "Worst point"))
    for rail in sorted(set(limits) | set(drops)):
        drop = drops.get(rail)
        if rail not in limits:
            failures.append("rail %s has no limit" % rail)
            if drop:
                print("%-5s %9s %7s %6.1f  %s" % (rail, drop["text"], "none", drop["millivolts"], drop["where"]))
            continue
        if drop is None:
            if name is not None and rail not in drops:
                failures.append("no item drop/%s in the ir check of %s" % (rail, arguments.report))
            print("%-5s %9s %7g" % (rail, "none", limits[rail]))
            continue
        print("%-5s %9s %7g %6.1f  %s" % (rail, drop["text"], limits[rail], drop["millivolts"], drop["where"]))
        if drop["percent"] > limits[rail]:
            failures.append("%s drop %s %%, above %g %%" % (rail, drop["text"], limits[rail]))

    # Block current by rail from the solver's logs
    logs = arguments.logs or os.path.join(os.path.dirname(arguments.report), "ir")
    figures = {}
    for rail in sorted(limits):
        path = os.path.join(logs, rail + ".log")
        if not os.path.exists(path):
            continue
        figures[rail], failure = read_log(path)
        if failure:
            failures.append(failure)
            del figures[rail]
            continue
        if figures[rail]["net"] != rail:
            failures.append("IR log %s is of net %s" % (path, figures[rail]["net"]))
        if rail in parsed and abs(figures[rail]["percent"] - parsed[rail]["percent"]) > 0.005 + 1e-9:
            failures.append("IR log %s gives %.2f %%, the report %s %%" % (path, figures[rail]["percent"],
                                                                          parsed[rail]["text"]))
    supplies = {figure["supply"] for figure in figures.values() if figure["supply"] > 0}
    power_supply = supplies.pop() if len(supplies) == 1 else None

    print("")
    print("Block current by rail, total power over the supply (%s)" % logs)
    print("%-5s %10s %10s %12s" % ("Rail", "Power (mW)", "Supply (V)", "Current (mA)"))
    for rail in sorted(limits):
        if rail not in figures:
            print("%-5s %10s" % (rail, "unread" if os.path.exists(os.path.join(logs, rail + ".log")) else "no log"))
            continue
        supply = figures[rail]["supply"] or power_supply
        if supply is None:
            failures.append("no single supply in the IR logs for the current of %s" % rail)
            continue
        power = figures[rail]["power"]
        print("%-5s %10.1f %10.3f %12.1f" % (rail, power * 1e3, supply, power / supply * 1e3))

    for failure in failures:
        print("FAIL " + failure)
    print("IR rails: %s (%s)" % ("failed" if failures else "passed",
                                 ", ".join("%s at most %g %%" % (rail, limits[rail]) for rail in sorted(limits))))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
