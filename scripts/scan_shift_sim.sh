#!/bin/bash
# ----------------------------------------------------------------------
# scan_shift_sim.sh    Scan shift simulation of the final netlist
# ----------------------------------------------------------------------

exec "$(dirname "$0")/../tools/scan_shift_sim.sh" "$@"
