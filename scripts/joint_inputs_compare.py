#!/usr/bin/env python3
# ----------------------------------------------------------------------
# joint_inputs_compare.py    Arcs that take the joint-input delay
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import path_groups

# ======================================================================
# Settings
# ======================================================================

LISTED_PS   = 0.1      # an arc that moves by this much is listed
ROUNDING_PS = 0.0015   # one row of a report printed to 3 places

PIN_ROW   = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)$")
STEP_ROW  = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S.*\S)$")
TOTAL_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
STEPS     = re.compile(r"^(clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \((?:propagated|ideal)\)"
                       r"|[v^] input external delay|output external delay|max_delay|clock uncertainty"
                       r"|clock reconvergence pessimism|library setup time|clock gating setup time)$")
HEADERS   = re.compile(r"^((?:Startpoint|Endpoint): \S+(?: \(.+\))?|Path Group: .+|Path Type: max|\s+\(.+\)|\s*Slew\s+Delay\s+Time\s+Description"
                       r"|-+|)$")
SLACK_LINE = re.compile(r"^func\s+SS\s+joint inputs ([01])\s+setup\s+(-?\d+\.\d+) ps\s+hold\s+(-?\d+\.\d+) ps$")

# ======================================================================
# Path reports
# ======================================================================


class Path:
    def __init__(self):
        self.rows = []
        self.arrival = None
        self.required = None
        self.slack = None
        self.section = "arrival"


def parse_line(path, line, where):
    match = PIN_ROW.match(line)
    if match:
        slew, delay, time, edge, name, master = match.groups()
        path.rows.append({"section": path.section, "name": name, "edge": edge, "master": master,
                          "slew": float(slew), "delay": float(delay), "time": float(time)})
        return
    match = TOTAL_ROW.match(line)
    if match:
        value, label = float(match.group(1)), match.group(2)
        if label == "data arrival time" and path.arrival is None:
            path.arrival = value
            path.section = "required"
        elif label == "data required time" and path.required is None:
            path.required = value
        elif label.startswith("slack") and path.slack is None:
            path.slack = value
        return
    match = STEP_ROW.match(line)
    if match and STEPS.match(match.group(3)):
        path.rows.append({"section": path.section, "name": match.group(3), "edge": "", "master": "",
                          "slew": None, "delay": float(match.group(1)), "time": float(match.group(2))})
        return
    if HEADERS.match(line):
        return
    sys.exit(f"FAIL {where}: unparsed line")


def read_paths(filename):
    if not os.path.exists(filename):
        sys.exit(f"FAIL {filename} is missing")
    groups = {}
    chosen = None
    group = None
    path = None
    with open(filename) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{filename}:{number}"
            if line.startswith("# "):
                match = re.search(r"paths chosen with joint inputs ([01])$", line)
                if match:
                    chosen = int(match.group(1))
            elif line.startswith("Group: "):
                group = line[len("Group: "):]
                if group in groups:
                    sys.exit(f"FAIL {where}: group {group} twice")
                groups[group] = {"paths": {}, "notes": {}}
                path = None
            elif group is None:
                sys.exit(f"FAIL {where}: unparsed line")
            elif line.startswith("Joint inputs: "):
                setting = line[len("Joint inputs: "):]
                if setting not in ("0", "1") or int(setting) in groups[group]["paths"]:
                    sys.exit(f"FAIL {where}: unparsed line")
                path = Path()
                groups[group]["paths"][int(setting)] = path
            elif line.startswith("Switch together:\t"):
                fields = line.split("\t")
                if len(fields) != 6:
                    sys.exit(f"FAIL {where}: unparsed line")
                _, cell, master, source, target, partners = fields
                pairs = []
                for partner in filter(None, partners.split(",")):
                    parts = partner.split()
                    if len(parts) != 4 or not parts[2].isdigit() or not parts[3].isdigit():
                        sys.exit(f"FAIL {where}: unparsed line")
                    pairs.append(parts)
                groups[group]["notes"][(f"{cell}/{source}", f"{cell}/{target}")] = (master, pairs)
            elif path is None:
                sys.exit(f"FAIL {where}: unparsed line")
            else:
                parse_line(path, line, where)
    if chosen is None:
        sys.exit(f"FAIL {filename} does not say with which setting its paths were chosen")
    return chosen, groups


def check_path(name, setting, path):
    problems = []
    if path.arrival is None or path.required is None or path.slack is None or not path.rows:
        return [f"FAIL group {name}: the report with joint inputs {setting} is incomplete"]
    previous = None
    for row in path.rows:
        if previous is not None and row["section"] == previous["section"]:
            if abs(previous["time"] + row["delay"] - row["time"]) > 2 * ROUNDING_PS:
                problems.append(f"FAIL group {name}: {row['name']} at {row['time']:.3f} ps does not follow "
                                f"{previous['time']:.3f} + {row['delay']:.3f} ps")
        previous = row
    arrival = [row for row in path.rows if row["section"] == "arrival"]
    required = [row for row in path.rows if row["section"] == "required"]
    if not arrival or abs(arrival[-1]["time"] - path.arrival) > ROUNDING_PS:
        problems.append(f"FAIL group {name}: the data arrival time is not that of the last row")
    if not required or abs(required[-1]["time"] - path.required) > ROUNDING_PS:
        problems.append(f"FAIL group {name}: the data required time is not that of the last row")
    if abs(path.required - path.arrival - path.slack) > 2 * ROUNDING_PS:
        problems.append(f"FAIL group {name}: the slack is not required less arrival time")
    return problems

# ======================================================================
# Arcs
# ======================================================================


# Rows of both reports side by side, each as the arc that ends at it,
# or None where the two reports time different paths
def arcs(on, off):
    keys_on = [(row["section"], row["name"], row["edge"]) for row in on.rows]
    keys_off = [(row["section"], row["name"], row["edge"]) for row in off.rows]
    if keys_on != keys_off:
        return None
    found = []
    previous = None
    for row_on, row_off in zip(on.rows, off.rows):
        if not row_on["edge"]:
            kind, source = "step", ""
        elif row_on["master"] == "in":
            kind, source = "port", ""
        elif previous is not None and previous["section"] == row_on["section"] and previous["edge"] and \
                "/" in row_on["name"] and previous["name"].rsplit("/", 1)[0] == row_on["name"].rsplit("/", 1)[0]:
            kind, source = "cell", previous["name"]
        elif previous is not None and previous["section"] == row_on["section"] and previous["edge"]:
            kind, source = "net", previous["name"]
        else:
            kind, source = "step", ""
        found.append({"kind": kind, "source": source, "row": row_on, "on": row_on["delay"], "off": row_off["delay"],
                      "slew_on": row_on["slew"], "slew_off": row_off["slew"]})
        previous = row_on
    return found


def slack_lost(found):
    lost = 0.0
    for arc in found:
        added = arc["on"] - arc["off"]
        lost += added if arc["row"]["section"] == "arrival" else -added
    return lost


def describe(arc):
    row = arc["row"]
    if arc["kind"] == "cell":
        return f"{arc['source']} -> {row['name'].rsplit('/', 1)[1]}"
    if arc["kind"] == "net":
        return f"{arc['source']} -> {row['name']}"
    return row["name"]

# ======================================================================
# Slack reports
# ======================================================================


def read_slack(filename, setting):
    if not os.path.exists(filename):
        sys.exit(f"FAIL {filename} is missing")
    with open(filename) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    match = SLACK_LINE.match(lines[0]) if len(lines) == 1 else None
    if not match or int(match.group(1)) != setting:
        sys.exit(f"FAIL {filename}: not the func SS slack with joint inputs {setting}")
    return float(match.group(2))

# ======================================================================
# Report
# ======================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--paths")
    arguments = parser.parse_args()

    folder = arguments.reports
    paths_file = arguments.paths or os.path.join(folder, "func_SS_1_paths.rpt")
    _, groups_on, rows_on = path_groups.read_session(os.path.join(folder, "func_SS_1_groups.tsv"))
    _, groups_off, rows_off = path_groups.read_session(os.path.join(folder, "func_SS_0_groups.tsv"))
    slack_on = read_slack(os.path.join(folder, "func_SS_1.txt"), 1)
    slack_off = read_slack(os.path.join(folder, "func_SS_0.txt"), 0)
    chosen, paths = read_paths(paths_file)

    problems = []
    if chosen != 1:
        problems.append(f"FAIL {paths_file}: its paths were chosen with joint inputs {chosen}, not 1")
    if groups_on != groups_off:
        problems.append("FAIL the two group tables have different groups")
    for name in groups_on:
        if name not in paths:
            problems.append(f"FAIL group {name}: no path in {paths_file}")
    for name in paths:
        if name not in groups_on:
            problems.append(f"FAIL group {name}: no such group in the group table")

    lines = []
    lines.append("Worst func setup path at SS of each path group, with the joint-input delay (ps)")
    lines.append(f"Paths: {paths_file}")
    lines.append("")
    lines.append("On is the group's worst slack with the layout tool's delay for inputs that switch together,")
    lines.append("Off its worst slack without it, and Path off the slack of On's path without it. Both")
    lines.append("sessions read the sign-off's parasitics. Arcs of On's path whose delay moves by")
    lines.append(f"{LISTED_PS} ps or more are listed below the table. Where the layout tool's delay calculation")
    lines.append("reports inputs that switch together on an arc, the last column names the other inputs of")
    lines.append("the cell nearest to the arc's input: the net that they share, and the logic cells from")
    lines.append("that net to the arc's input and to the other input (buffers and inverters count none).")
    lines.append("Otherwise the arc moved with its input slew alone.")
    lines.append("")
    lines.append(f"{'Group':<26} {'Ends':>6} {'On':>9} {'Off':>9} {'Path off':>9} {'Lost':>8}  Worst endpoint with the delay")
    lines.append("-" * 120)

    details = []
    by_master = {}
    for name in groups_on:
        own_on = path_groups.summary(rows_on, "setup", name)
        own_off = path_groups.summary(rows_off, "setup", name)
        group = paths.get(name)
        if group is None:
            continue
        if own_on is None or own_off is None:
            problems.append(f"FAIL group {name}: no setup path in one of the group tables")
            continue
        on = group["paths"].get(1)
        off = group["paths"].get(0)
        if on is None or off is None:
            problems.append(f"FAIL group {name}: the paths lack a report with joint inputs "
                            f"{1 if on is None else 0}")
            continue
        problems.extend(check_path(name, 1, on))
        problems.extend(check_path(name, 0, off))
        if abs(on.slack - own_on["slack"]) > path_groups.SAME_SLACK_PS + ROUNDING_PS:
            problems.append(f"FAIL group {name}: the path has {on.slack:.3f} ps, the group's worst "
                            f"{own_on['slack']:.3f} ps")
        found = arcs(on, off)
        if found is None:
            problems.append(f"FAIL group {name}: the report with joint inputs 0 times another path")
            continue
        lost = slack_lost(found)
        if abs(lost - (off.slack - on.slack)) > ROUNDING_PS * len(found):
            problems.append(f"FAIL group {name}: the arcs take {lost:+.3f} ps, the slack moves "
                            f"{on.slack - off.slack:+.3f} ps")
        lines.append(f"{name:<26} {own_on['count']:>6} {own_on['slack']:>9.1f} {own_off['slack']:>9.1f} "
                     f"{off.slack:>9.1f} {off.slack - on.slack:>+8.1f}  {own_on['endpoint']}")

        listed = [arc for arc in found if abs(arc["on"] - arc["off"]) >= LISTED_PS]
        if not listed:
            continue
        details.append("")
        details.append(f"{name}: {on.slack:.3f} ps with the delay, {off.slack:.3f} ps without, to "
                       f"{own_on['endpoint']}")
        details.append(f"{'':2}{'Arc':<52} {'Kind':<5} {'Cell':<22} {'On':>8} {'Off':>8} {'Change':>8}  "
                       f"Inputs that switch together")
        for arc in listed:
            row = arc["row"]
            note = group["notes"].get((arc["source"], row["name"]))
            if note:
                nearest = min((int(source) + int(target) for _, _, source, target in note[1]), default=None)
                partners = ", ".join(f"{pin} ({net}, {source} and {target})" for pin, net, source, target in note[1]
                                     if int(source) + int(target) == nearest) or "none within two cells"
            elif arc["kind"] in ("cell", "net"):
                partners = f"no, slew {arc['slew_on']:.1f} against {arc['slew_off']:.1f}"
            else:
                partners = ""
            master = row["master"] if arc["kind"] == "cell" else ""
            details.append(f"{'':2}{describe(arc):<52} {arc['kind']:<5} {master:<22} {arc['on']:>8.3f} "
                           f"{arc['off']:>8.3f} {arc['on'] - arc['off']:>+8.3f}  {partners}")
            if note and arc["kind"] == "cell":
                key = (arc["source"], row["name"])
                by_master.setdefault(master, {})[key] = arc["on"] - arc["off"]
        rest = lost - slack_lost(listed)
        details.append(f"{'':2}{'other arcs, slack lost':<52} {'':<5} {'':<22} {'':>8} {'':>8} {rest:>+8.3f}")

    lines.append("")
    worst_on = min(path_groups.summary(rows_on, "setup", name)["slack"] for name in groups_on
                   if path_groups.summary(rows_on, "setup", name))
    worst_off = min(path_groups.summary(rows_off, "setup", name)["slack"] for name in groups_off
                    if path_groups.summary(rows_off, "setup", name))
    lines.append(f"Worst slack: {worst_on:.2f} ps with the delay and {worst_off:.2f} ps without, against "
                 f"{slack_on:.2f} and {slack_off:.2f} ps in the slack reports")
    # Both sessions read the parasitics before and after the constraints,
    # so that their port budgets take the same reference register
    tolerance = path_groups.TOLERANCE_PS
    if abs(worst_on - slack_on) > tolerance or abs(worst_off - slack_off) > tolerance:
        problems.append(f"FAIL the groups' worst slack differs from the slack reports by more than {tolerance} ps")
    lines.extend(details)

    lines.append("")
    lines.append("Delay for inputs that switch together on these paths, by cell, each arc counted once")
    lines.append("")
    lines.append(f"{'Cell':<24} {'Arcs':>5} {'Added':>9} {'Largest':>9}")
    for master, added in sorted(by_master.items(), key=lambda item: -sum(item[1].values())):
        lines.append(f"{master:<24} {len(added):>5} {sum(added.values()):>9.1f} {max(added.values()):>9.1f}")

    lines.append("")
    lines.extend(problems)
    lines.append("JOINT INPUT PATHS FAIL" if problems else "JOINT INPUT PATHS PASS")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
