#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_report_edit.py    Sign-off report with one rail's drop changed
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
edits = parser.add_mutually_exclusive_group(required=True)
edits.add_argument("--drop", metavar="RAIL=PCT", help="give the rail this drop, in percent")
edits.add_argument("--remove", metavar="RAIL", help="take the rail's item out")
arguments = parser.parse_args()

report = json.load(open(arguments.source))
items = report["checks"]["ir"]["items"]
rail = arguments.remove or arguments.drop.partition("=")[0]
found = [item for item in items if item["name"] == "drop/" + rail]
if len(found) != 1:
    sys.exit("ir_report_edit.py: %d items drop/%s in %s" % (len(found), rail, arguments.source))

# Only the leading figure of the text changes, so the rest still parses
if arguments.remove:
    items.remove(found[0])
else:
    percent = float(arguments.drop.partition("=")[2])
    found[0]["text"], count = re.subn(r"^\d+(?:\.\d+)? %", "%.4f %%" % percent, found[0]["text"])
    if count != 1:
        sys.exit("ir_report_edit.py: no drop figure in the text of drop/%s" % rail)

json.dump(report, open(arguments.target, "w"), indent=1)
