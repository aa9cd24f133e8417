#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tidy_timing_view.py    Timing view in a form strict readers take
# ----------------------------------------------------------------------

import re
import sys

SUPPLIES = [("VDD", "primary_power"), ("VSS", "primary_ground")]


def main():
    path = sys.argv[1]
    text = open(path).read()

    # The writer leaves the semicolon off the cell's area
    text = re.sub(r"^(    area : [0-9.]+) *$", r"\1;", text, flags=re.M)
    if not re.search(r"^    area : [0-9.]+;$", text, re.M):
        sys.exit("tidy_timing_view: no cell area in %s" % path)

    match = re.search(r"^(\s*nom_voltage\s*:\s*([0-9.]+)\s*;\s*\n)", text, re.M)
    if not match:
        sys.exit("tidy_timing_view: no nom_voltage in %s" % path)
    voltage = match.group(2)
    voltage_map = '  voltage_map("VDD", %s);\n  voltage_map("VSS", 0.00);\n' % voltage
    text = text[:match.end()] + voltage_map + text[match.end():]

    # The timer writes each supply as a signal input of no capacitance
    for name, kind in SUPPLIES:
        pattern = r'\n    pin\("%s"\) \{\n      direction : input;\n      capacitance : 0\.0+;\n    \}' % name
        replacement = ('\n    pg_pin("%s") {\n      pg_type : %s;\n      voltage_name : "%s";\n    }'
                       % (name, kind, name))
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit("tidy_timing_view: %d supply pins %s in %s, one expected" % (count, name, path))

    open(path, "w").write(text)


if __name__ == "__main__":
    main()
