#!/usr/bin/env python3
# ----------------------------------------------------------------------
# group_worst.py    Worst slack by path group across layouts
# ----------------------------------------------------------------------

import argparse
import sys


# Worst slack of each group for one check, from a session of
# scripts/path_groups.tcl (check, group, endpoint, startpoint, slack)
def read_session(path, check):
    worst = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("FAIL %s unreadable: %s" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("setup", "hold"):
            sys.exit("FAIL %s:%d: unparsed line" % (path, number))
        try:
            slack = float(fields[4])
        except ValueError:
            sys.exit("FAIL %s:%d: unparsed slack %s" % (path, number, fields[4]))
        if fields[0] == check and (fields[1] not in worst or slack < worst[fields[1]]):
            worst[fields[1]] = slack
    if not worst:
        sys.exit("FAIL %s has no %s path" % (path, check))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=("setup", "hold"), required=True)
    parser.add_argument("--below", type=float, help="only groups below this slack in some layout, in ps")
    parser.add_argument("--rows", type=int, help="only the groups of least slack, this many")
    parser.add_argument("sessions", nargs="+", metavar="LABEL=TSV")
    arguments = parser.parse_args()

    labels, tables = [], []
    for item in arguments.sessions:
        label, _, path = item.partition("=")
        if not path:
            sys.exit("FAIL %s is not LABEL=TSV" % item)
        labels.append(label)
        tables.append(read_session(path, arguments.check))

    groups = set().union(*tables)
    missing = [(label, group) for label, table in zip(labels, tables) for group in sorted(groups) if group not in table]
    if missing:
        sys.exit("FAIL group %s has no %s path in %s" % (missing[0][1], arguments.check, missing[0][0]))

    rows = sorted(groups, key=lambda group: (min(table[group] for table in tables), group))
    if arguments.below is not None:
        rows = [group for group in rows if min(table[group] for table in tables) < arguments.below]
    if arguments.rows:
        rows = rows[:arguments.rows]

    print("%-28s" % ("Group, " + arguments.check) + "".join("%9s" % label for label in labels))
    for group in rows:
        print("%-28s" % group + "".join("%9.1f" % table[group] for table in tables))


if __name__ == "__main__":
    main()
