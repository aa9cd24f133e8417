==================================================
Run 004: Sign-off of the first recovered database
==================================================

1 Run
=====

The fixes of runs 002 and 003 were built from the RTL of that hour through
every stage to the recovered database (``8_recover``): the new power grid,
BUFx12 macro clock buffers, the kept reset bypass cells, the ECO with port
buffers and the leakage recovery. The whole sign-off then ran in both modes at
SS, TT and FF, in 23 min.

The flow's own figures on the way are given in the table below.

==============  ============  ==========  ===========================
Stage           Setup (ps)    Hold (ps)   Note
==============  ============  ==========  ===========================
Clock tree      +17.1         +10.0       flow constraints, estimates
ECO, before     +39.4         +7.3        final report's extraction
ECO, after      +39.4         +14.5       4 port buffers, hold repair
Recovered       +9.9          +14.5       5,816 cells moved to RVT
==============  ============  ==========  ===========================

2 Result
========

The verdict was ``SIGNOFF FAIL`` with 25 checks passed. The workload now
passed on the RTL and on both netlists, so power and the drop were measured
for the first time::

   pass setup/func/SS: 0.014592 ns (at least 0)
   pass hold/func/FF: 0.013563 ns (at least 0)
   pass drop/VDD: 1.0423 % (at most 3), 7.3 mV at u_ctx.u_ctx_result.u_macro
   pass drop/VSS: 1.1229 % (at most 3), 7.86 mV at u_ctx.u_ctx_input.u_macro
   pass total: 62.16 mW on the run default, mode func, corner TT
   pass port_buffers: 0 ports meet logic with no buffer or pad between
   pass reset/rst_n: 1 crossings

The items that still failed are listed in the table below.

=======================  ===========================  ==========================================
Item                     Figure                       Cause
=======================  ===========================  ==========================================
drc rule/V7.M7.EN.1      7 markers at y = 1.30 um     The lowest M8 strap began 0.2 um above the
                                                      core edge, where the M7 straps end, and
                                                      each V7 cut had 4 nm of line-end enclosure
rtl registers            445 of 12,132 differ         The linear layer's RTL changed 3 minutes
                                                      after synthesis, before the check read it
mutants all              83.3% (at least 85%)         Five mutants survive the testbench
record                   no row                       Not yet recorded
=======================  ===========================  ==========================================

3 Fix
=====

The M8 straps were moved back to an offset of 2 um, which ended the V7
markers. That offset put the straps across the top and bottom edges of
``u_leaf0``, where the router then found two ``Min Step`` markers on M8 beside
the V7 arrays of the macro's own grid. The M8 straps now run on to the die
edge, which leaves no strap end beside those arrays. Both were seen in the
router's check of the next build (run 005), which ended with no violation.

4 Note
======

The layout tool's timer reads the paths through full adders up to 51 ps
slower when the test pins are held by case analysis (the functional sign-off
constraints) than when they are free (the flow's constraints). Sign-off's own
timer agrees with the flow's figure within 5 ps. The flow therefore times with
its own constraints, and the timing views, which are written from the
functional constraints, are pessimistic by that much on such paths.
