#!/usr/bin/env python3
# ----------------------------------------------------------------------
# path_groups.py    Margin tables by path group, held to sign-off
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# ======================================================================
# Settings
# ======================================================================

NEAR_PS       = 20.0    # an endpoint below this slack counts as near
TOLERANCE_PS  = 0.5     # overall worst slack against the sign-off's own
PRINTED_PS    = 0.05    # rounding of the sign-off's path reports, in ns to 4 places
PARTS_PS      = 0.5     # parts of a worst path against its slack
SAME_SLACK_PS = 0.002   # the same path's slack, printed to 3 places in two files
MODES         = ["func", "shift"]
TABLES        = [("setup", "SS"), ("hold", "SS"), ("hold", "FF")]
CHECKS        = [("setup", "SS"), ("hold", "SS"), ("setup", "FF"), ("hold", "FF")]
PATH_COLUMNS  = ["group", "endpoint", "startpoint", "slack_ps", "period_ps", "skew_ps", "crpr_ps", "launch_ps",
                 "rvt_ps", "lvt_ps", "slvt_ps", "wire_ps", "setup_ps", "uncertainty_ps", "cells", "lvt_cells",
                 "slvt_cells"]

# ======================================================================
# Sessions
# ======================================================================


def read_session(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL {path} is missing")
    header = {}
    groups = []
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# group\t"):
                groups.append(line.split("\t")[1])
            elif line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                header[key] = value
            else:
                fields = line.split("\t")
                if len(fields) != 5:
                    sys.exit(f"FAIL {path}:{number}: unparsed line")
                check, group, endpoint, startpoint, slack = fields
                rows.setdefault((check, group), {})[endpoint] = (float(slack), startpoint)
    if not groups or not rows:
        sys.exit(f"FAIL {path} holds no groups or no path ends")
    return header, groups, rows


def read_paths(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL {path} is missing")
    header = {}
    paths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# group\t"):
                if line[2:].split("\t") != PATH_COLUMNS:
                    sys.exit(f"FAIL {path}:{number}: unknown columns")
            elif line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                header[key] = value
            else:
                fields = line.split("\t")
                try:
                    if len(fields) != len(PATH_COLUMNS) or fields[0] in paths:
                        raise ValueError
                    row = dict(zip(PATH_COLUMNS[:3], fields[:3]))
                    row.update((name, float(value)) for name, value in zip(PATH_COLUMNS[3:14], fields[3:14]))
                    row.update((name, int(value)) for name, value in zip(PATH_COLUMNS[14:], fields[14:]))
                except ValueError:
                    sys.exit(f"FAIL {path}:{number}: unparsed line")
                paths[fields[0]] = row
    if header.get("mode") != "func, corner SS" or not paths:
        sys.exit(f"FAIL {path} holds no func paths at SS")
    return paths


def summary(rows, check, group):
    ends = rows.get((check, group), {})
    if not ends:
        return None
    endpoint = min(ends, key=lambda name: ends[name][0])
    slack = ends[endpoint][0]
    near = sum(1 for value, _ in ends.values() if value < NEAR_PS)
    return {"count": len(ends), "slack": slack, "endpoint": endpoint, "near": near}


def overall(rows, check):
    values = [value for (row_check, _), ends in rows.items() if row_check == check
              for value, _ in ends.values()]
    return min(values) if values else None


def endpoint_count(rows, check):
    return len({endpoint for (row_check, _), ends in rows.items() if row_check == check for endpoint in ends})

# ======================================================================
# Sign-off figures
# ======================================================================


def report_figure(report, check, mode, corner):
    value = report.get("figures", {}).get(f"{check}_slack_{mode}_{corner}_ns")
    return None if value is None else 1000.0 * value


def timing_figure(signoff, check, mode, corner):
    path = os.path.join(signoff, "timing", mode, corner, f"{check}.rpt")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        values = [float(match.group(1)) for match in
                  re.finditer(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", handle.read(), re.M)]
    return 1000.0 * min(values) if values else None


def timed_endpoints(signoff, check, mode, corner):
    path = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        return None
    prefix = "slack\tmax\t" if check == "setup" else "slack\tmin\t"
    with open(path) as handle:
        return len({line.split("\t")[5] for line in handle if line.startswith(prefix)})


def config_value(path, name):
    with open(path) as handle:
        match = re.search(rf"^\s*export\s+{name}\s*=\s*(\S+)", handle.read(), re.M)
    if not match:
        sys.exit(f"FAIL {name} is not set in {path}")
    return float(match.group(1))

# ======================================================================
# Report
# ======================================================================


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def table(lines, title, groups, signoff_rows, flow_rows, check):
    lines.append(title)
    lines.append("")
    lines.append(f"{'Group':<26} {'Ends':>6} {'Sign-off':>9} {'Near':>5}  {'Worst endpoint':<50} "
                 f"{'Flow':>9} {'Flow-SO':>8}")
    lines.append("-" * 120)
    differences = []
    for group in groups:
        own = summary(signoff_rows, check, group)
        flow = summary(flow_rows, check, group)
        if own is None:
            lines.append(f"{group:<26} {0:>6} {'none':>9} {'':>5}  {'(no timed path)':<50} "
                         f"{cell(flow and flow['slack']):>9}")
            continue
        flow_slack = flow["slack"] if flow else None
        difference = None if flow_slack is None else flow_slack - own["slack"]
        if difference is not None:
            differences.append((difference, group))
        lines.append(f"{group:<26} {own['count']:>6} {own['slack']:>9.1f} {own['near']:>5}  "
                     f"{own['endpoint']:<50} {cell(flow_slack):>9} {cell(difference):>8}")
    lines.append("")
    return differences


def path_table(lines, groups, paths, signoff_rows):
    lines.append("func, setup at SS, worst path of each group (sign-off)")
    lines.append("")
    lines.append("Skew is the capture clock's arrival less the launch clock's, at the register pins or at a")
    lines.append("port's reference register, and CRPR the pessimism removed from it. Launch is the clock-to-output")
    lines.append("delay, or the input delay with the port's driver. Setup holds the output delay of a port, and")
    lines.append("Period the max_delay of a path that ignores clock latency. Logic cells are the combinational")
    lines.append("cells of the path. Period + Skew + CRPR - Launch - RVT - LVT - SLVT - Wire - Setup - Uncertainty")
    lines.append(f"must give the slack within {PARTS_PS} ps.")
    lines.append("")
    lines.append(f"{'':<26} {'':>8} {'':>8} {'':>7} {'':>6} {'':>7}  {'Cell delay':<22} {'':>6} {'':>7} "
                 f"{'':>11}  {'Logic cells'}")
    lines.append(f"{'Group':<26} {'Slack':>8} {'Period':>8} {'Skew':>7} {'CRPR':>6} {'Launch':>7}  {'RVT':>6} "
                 f"{'LVT':>7} {'SLVT':>7} {'Wire':>6} {'Setup':>7} {'Uncertainty':>11}  {'All':>4} {'LVT':>5} "
                 f"{'SLVT':>5}")
    lines.append("-" * len(lines[-1]))
    problems = []
    for group in groups:
        row = paths.get(group)
        if row is None:
            lines.append(f"{group:<26} {'none':>8}")
            problems.append(f"FAIL worst path of {group}: no row in the breakdown")
            continue
        parts = (row["period_ps"] + row["skew_ps"] + row["crpr_ps"] - row["launch_ps"] - row["rvt_ps"]
                 - row["lvt_ps"] - row["slvt_ps"] - row["wire_ps"] - row["setup_ps"] - row["uncertainty_ps"])
        lines.append(f"{group:<26} {row['slack_ps']:>8.1f} {row['period_ps']:>8.1f} {row['skew_ps']:>7.1f} "
                     f"{row['crpr_ps']:>6.1f} {row['launch_ps']:>7.1f}  {row['rvt_ps']:>6.1f} {row['lvt_ps']:>7.1f} "
                     f"{row['slvt_ps']:>7.1f} {row['wire_ps']:>6.1f} {row['setup_ps']:>7.1f} "
                     f"{row['uncertainty_ps']:>11.1f}  {row['cells']:>4} {row['lvt_cells']:>5} {row['slvt_cells']:>5}")
        if abs(parts - row["slack_ps"]) > PARTS_PS:
            problems.append(f"FAIL worst path of {group}: the parts add up to {parts:.3f} ps, "
                            f"the slack is {row['slack_ps']:.3f} ps")
        own = summary(signoff_rows, "setup", group)
        if own is None or abs(own["slack"] - row["slack_ps"]) > SAME_SLACK_PS:
            problems.append(f"FAIL worst path of {group}: {row['slack_ps']:.3f} ps, the group's worst "
                            f"{cell(own and own['slack'])} ps")
    for group in paths:
        if group not in groups:
            problems.append(f"FAIL worst path of {group}: no such group")
    lines.extend(problems)
    lines.append("")
    return bool(problems)


def endpoint_differences(signoff_rows, flow_rows, check):
    found = []
    for (row_check, group), ends in signoff_rows.items():
        if row_check != check:
            continue
        flow_ends = flow_rows.get((check, group), {})
        for endpoint, (slack, _) in ends.items():
            if endpoint in flow_ends:
                found.append((flow_ends[endpoint][0] - slack, slack, endpoint))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--compare", choices=["signoff", "flow"], default="signoff")
    parser.add_argument("--paths")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.signoff, "report.json")
    if not os.path.exists(report_path):
        sys.exit(f"FAIL {report_path} is missing")
    with open(report_path) as handle:
        report = json.load(handle)
    margin = config_value(arguments.config, "RECOVER_SETUP_MARGIN")

    sessions = {}
    for mode in MODES:
        for corner in ("SS", "FF"):
            for source in ("signoff", "flow"):
                path = os.path.join(arguments.sessions, f"{mode}_{corner}_{source}.tsv")
                sessions[mode, corner, source] = read_session(path)
    paths = read_paths(arguments.paths or os.path.join(arguments.sessions, "func_SS_signoff_paths.tsv"))

    failed = False
    lines = []
    header = sessions["func", "SS", "signoff"][0]
    lines.append("Timing margins by path group (ps)")
    lines.append(f"Layout: {header['layout'].split(',')[0]}")
    asynchronous = header["registers"].split(": ")[-1]
    lines.append(f"Registers with an asynchronous pin: {asynchronous}")
    if asynchronous == "0":
        lines.append("No recovery or removal check exists, so the reset groups hold the synchronous paths.")
    lines.append("")
    lines.append("Sign-off is the sign-off's extraction in the sign-off's timer, Flow the flow's own")
    lines.append(f"extraction in the layout tool. Near counts the endpoints below {NEAR_PS:.0f} ps. Flow-SO is")
    lines.append("the flow's worst slack less the sign-off's, so a positive figure is optimism of the flow.")
    lines.append("")

    # Tables
    setup_differences = []
    for mode in MODES:
        for check, corner in TABLES:
            groups = sessions[mode, corner, "signoff"][1]
            if sessions[mode, corner, "flow"][1] != groups:
                lines.append(f"FAIL {mode} {corner}: the two sessions have different groups")
                failed = True
            differences = table(lines, f"{mode}, {check} at {corner}", groups,
                                sessions[mode, corner, "signoff"][2], sessions[mode, corner, "flow"][2], check)
            if (mode, check, corner) == ("func", "setup", "SS"):
                setup_differences = differences

    # Correlation
    lines.append("Correlation of the flow's extraction with the sign-off's, func setup at SS")
    lines.append("")
    if not setup_differences:
        lines.append("FAIL no group has a setup slack in both sessions")
        failed = True
    else:
        difference, group = max(setup_differences)
        covered = "covers" if difference <= margin else "does not cover"
        lines.append(f"Worst group difference: {difference:+.1f} ps ({group}). The recovery margin of "
                     f"{margin:.0f} ps {covered} it.")
        ends = endpoint_differences(sessions["func", "SS", "signoff"][2], sessions["func", "SS", "flow"][2], "setup")
        critical = [item for item in ends if item[1] < 100.0]
        if critical:
            difference, slack, endpoint = max(critical)
            covered = "covers" if difference <= margin else "does not cover"
            lines.append(f"Worst endpoint difference below 100 ps of sign-off slack: {difference:+.1f} ps "
                         f"({endpoint}, {slack:.1f} ps). The margin {covered} it.")
    lines.append("")

    # Against the sign-off's own figures
    lines.append(f"Overall worst slack against the sign-off report ({arguments.compare} sessions, "
                 f"tolerance {TOLERANCE_PS} ps)")
    lines.append("")
    lines.append("The slacks must agree within the tolerance, and the script must time as many")
    lines.append("endpoints as the sign-off lists in timing/MODE/CORNER/sta.tsv.")
    lines.append("")
    lines.append(f"{'Mode':<6} {'Check':<6} {'Corner':<6} {'Script':>9} {'report.json':>12} {'timing/':>9} "
                 f"{'Endpoints':>10} {'Sign-off':>9}  Result")
    for mode in MODES:
        for check, corner in CHECKS:
            rows = sessions[mode, corner, arguments.compare][2]
            own = overall(rows, check)
            count = endpoint_count(rows, check)
            figure = report_figure(report, check, mode, corner)
            printed = timing_figure(arguments.signoff, check, mode, corner)
            listed = timed_endpoints(arguments.signoff, check, mode, corner)
            if own is None or figure is None or printed is None or listed is None:
                result = "FAIL, a figure is missing"
            elif abs(own - figure) > TOLERANCE_PS or abs(own - printed) > TOLERANCE_PS + PRINTED_PS:
                result = "FAIL, slack differs"
            elif count != listed:
                result = "FAIL, endpoints differ"
            else:
                result = "ok"
            failed = failed or result != "ok"
            lines.append(f"{mode:<6} {check:<6} {corner:<6} {cell(own):>9} {cell(figure):>12} {cell(printed):>9} "
                         f"{count:>10} {listed if listed is not None else 'none':>9}  {result}")
            if result != "ok":
                lines.append(f"FAIL worst {check} {mode} {corner}: script {cell(own)} ps on {count} endpoints, "
                             f"sign-off {cell(figure)} ps on {listed} endpoints")
    lines.append("")

    # Worst paths in parts
    if path_table(lines, sessions["func", "SS", "signoff"][1], paths, sessions["func", "SS", "signoff"][2]):
        failed = True

    lines.append("PATH GROUPS FAIL" if failed else "PATH GROUPS PASS")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
