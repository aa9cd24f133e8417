#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_out_to_wire.py    Scan outputs of a netlist made inner wires
# ----------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header_end = text.index(";")
header = re.sub(r"\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*\))", "", text[:header_end])
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text[header_end:], count=1, flags=re.M)

if "scan_out" in header or "wire" not in body.split("scan_out", 1)[0].rsplit("\n", 1)[-1]:
    sys.exit("scan_out_to_wire: port scan_out not found as expected in " + source)

open(target, "w").write(header + body)
