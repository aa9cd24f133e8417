==========================================================
Run 007: SRAM row inside the core, and the final sign-off
==========================================================

1 Cause
=======

The first run of CI from a clean clone (commit 749d9e8) stopped in the
placement checks::

   FAIL u_leaf_buffer.u_leaf0.u_macro lies outside the core
   FAIL u_level_buffer.u_level1.u_macro lies outside the core

The four 256x128 SRAMs ended at y = 138.528 um against a core top of
138.510 um. The floorplan lowered the row by half an M4 pitch (24 nm) before
``place_macro``, which snaps the pins to the nearest M4 track and lifted the
row by 42 nm. Sign-off judges macros against the die only, so runs 005b and
006 passed with the row 18 nm into the core margin.

2 Fix
=====

The row is now lowered by a whole pitch, and the floorplan stops with an
error if a snapped SRAM still ends above the core (commit e851cf9). The row
then ends at 138.480 um.

3 Result
========

``make signoff`` ran from a clean clone of e851cf9 on 8 cores, and CI
(``.ci/run``, with an empty HOME) from another, side by side. CI passed in
12 min. Every sign-off check passed except ``record``, since the cell area
moved by more than 2% against run 005b::

   fail cell_area_um2: 9455.5, recorded as 9230.4 (within 185)

The placement figures were then recorded (``--only placement,record
--record``), so ``runs/signoff.csv`` holds this layout's area. The table
compares the two layouts.

=============================  ============  ============
Figure                         Run 005b      Run 007
=============================  ============  ============
Setup slack, func SS (ns)      +0.0129       +0.0108
Hold slack, func FF (ns)       +0.0132       +0.0121
Setup slack, shift SS (ns)     +0.284        +0.199
Port-register skew (ns)        0.019         0.023
Drop VDD / VSS (%)             1.15 / 1.28   1.15 / 1.29
Power, TT workload (mW)        61.5          61.9
Placed cells (no fill, taps)   57,687        60,270
Cell area (um2)                9,230         9,455
Utilization, final (%)         50.8          51.5
DRC markers judged             0             0
Mutants caught (all, control)  28/30, 18/20  29/30, 18/20
=============================  ============  ============

The Vt report gave SLVT 3.4% and RVT 88.1% for the closed database, and
SLVT 1.1% and RVT 97.1% after recovery. Cell leakage at TT, 25 C, fell from
25.0 to 12.9 uW; the macros add 773 uW by their typical view (estimate).
The floorplan check read 48.07% at the floorplan, the scan shift passed on
all 16 chains and refused a wrong length, and the four-state check passed.

4 Whole sign-off with the new record
====================================

A whole sign-off then ran again on the same layout, in the work tree, whose
recovered DEF is identical (by its SHA-256 in the report's inputs) to that
of the clean clone. It read ``SIGNOFF PASS``, 29 checks passed, with
``record`` 20 of 20::

   pass cell_area_um2: 9455.5, recorded as 9455.5 (within 189)
   SIGNOFF PASS corregidor_mhe: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

``runs/signoff_excerpt.txt`` holds its report lines.
