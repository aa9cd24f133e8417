#!/usr/bin/env python3
# ----------------------------------------------------------------------
# enable_mutants.py    Clock-gate enables held open, as patches
# ----------------------------------------------------------------------

import argparse
import difflib
import re
import sys
from pathlib import Path

GATE = re.compile(r"^\s*mhe_clock_gate\s+(\w+)\s*\(")
ENABLE = re.compile(r"^(\s*\.enable\s*\()(.*)(\),?\s*)$")


def fail(message):
    sys.exit(f"enable_mutants: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="patched copy holding rtl/")
    parser.add_argument("--out", required=True, help="folder for the mutant patches")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.patch"):
        old.unlink()

    count = 0
    for path in sorted(Path(args.sources, "rtl").glob("*.sv")):
        lines = path.read_text().splitlines(keepends=True)
        gate = None
        for number, line in enumerate(lines):
            match = GATE.match(line)
            if match:
                gate = match.group(1)
                continue
            match = ENABLE.match(line)
            if gate is None or not match:
                continue
            if match.group(2).strip() == "1'b1":
                fail(f"{path.name}:{number + 1}: {gate} is open already")
            mutated = lines[:]
            mutated[number] = f"{match.group(1)}1'b1{match.group(3)}"
            name = f"{path.stem}_{gate}_open"
            diff = difflib.unified_diff(lines, mutated, f"a/rtl/{path.name}", f"b/rtl/{path.name}")
            header = f"Clock gate {gate} of {path.name} held open, which the idle-gate check must catch\n\n"
            (out / f"{name}.patch").write_text(header + "".join(diff))
            count += 1
            gate = None
    if count == 0:
        fail(f"no clock-gate enable found in {args.sources}/rtl")
    print(f"enable mutants: {count} patches in {out}")


if __name__ == "__main__":
    main()
