==============================================
Run 016: Spare-Cell Base of the 1.25 GHz Grade
==============================================

1 Spare Plan
============

Release 1.3's base is the 1.25 GHz grade laid out again (``make
RELEASE=1.3 LAYOUT=8_recover``, build ``build/spares1250``) with release
1.2's synthesis and flow, and spare islands inserted after global
placement by ``flow/spares.tcl``. The islands, their mix and their clocks
are derived in the specification, section 11. Up to the islands the
base is release 1.2's: the 56,770 components of its global placement
stand where release 1.2's DEF after global placement has them, and the
1,036 spares are the only others. The picture shows the 37
islands and the 25 µm reach of each (``make spare-picture``).

.. image:: 016_spare_islands.png

The mix was first set from release 1.1's change alone. Mapping the
job-start change onto the island masters then needed 8 AND2 and 8
inverters against 2 and 3 an island, so the mix moved one cell from BUF,
NAND2 and NOR2 each to AND2, AOI22 and OAI22, at the same 28 cells an
island.

2 Clock Arrival
===============

The first layout with the spares passed every flow stage, but the
project's clock report put the mean ``clk`` arrival well before 1.0's:

::

   SS     flip-flops         321.3      339.3     -18.0
   SS     port registers     314.2      341.9     -27.7
   FAIL SS mean clk arrival at the flip-flops 321.3 ps, 18.0 ps from 339.3

The tree builder made a tree of 7 levels for the 11,761 sinks with the
spare flip-flops among them, against 8 in 1.0, and the grade's BUFx24
trunk of release 1.2 made it earlier still. A buffer between the ``clk``
port and the trunk (``CLK_ROOT_BUFFERS`` in ``flow/cts_1250.tcl``) delays
every sink alike. The table gives the mean at the flip-flops at SS for
each buffer that was laid out (whole flow from the clock tree on).

==========  ===========  ================  ======
Buffer      Flip-flops   Port registers    Check
==========  ===========  ================  ======
none        321.3        314.2             FAIL
BUFx6f      340.4        333.2             pass
BUFx8       350.3        342.8             FAIL
BUFx12      348.9        342.2             pass
BUFx24      352.8        346.2             FAIL
==========  ===========  ================  ======

The spread between the buffers comes as much from the repair after the
tree as from the buffer, so BUFx6f was taken, which is nearest 1.0's at
the flip-flops and within 8.7 ps at the port registers. At FF it gives
188.8 and 188.0 ps against 184.1 and 186.9 ps.

3 Sign-Off
==========

The configuration ``signoff/corregidor_mhe_1250_spares.toml`` ran whole
with ``--record`` (about 42 minutes at 8 cores)::

   PASS  slack        36 of 36 items passed, 255 s
   PASS  frozen       4 of 4 items passed, 274 s
   PASS  ir           2 of 2 items passed, 2133 s
   PASS  drc          3 of 3 items passed, 2173 s
   PASS  mutants      2 of 2 items passed, 2520 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS corregidor_mhe_1250-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table compares the base with release 1.2's grade (run 014).

=====================================  ==============  ==============
Figure                                 1.2 (run 014)   Base (run 016)
=====================================  ==============  ==============
Setup, func at SS                      +13.1 ps        +10.7 ps
Setup, shift at SS                     +149.1 ps       +136.0 ps
Hold, worst (FF)                       +12.2 ps        +12.5 ps
Hold, func at SS                       +38.1 ps        +40.4 ps
Mean ``clk`` arrival (sign-off)        338.3 ps SS     341.2 ps SS
                                       186.7 ps FF     190.0 ps FF
Port-register skew                     15.4 ps         16.9 ps
Static IR drop, worst rail             1.42%           1.42%
Power, workload at TT                  69.4 mW         69.2 mW
Placed cells                           59,493          60,252
Cell area, utilization                 9,441 µm²,      9,515 µm²,
                                       51.4%           51.7%
Global route overflow (gcell edges)    207             200
DRC, LVS                               0, pass         0, pass
=====================================  ==============  ==============

4 Vt and Leakage
================

The Vt report (``make vt-report RELEASE=1.3 LAYOUT=8_recover``) gives the
closed and the recovered database at TT, 25 C. The spares are RVT and are
counted in the mix and again apart.

==========  ======  =====  =====  ======  ==============  ================
Database    Cells   SLVT   LVT    RVT     Leakage (µW)    Spares (µW)
==========  ======  =====  =====  ======  ==============  ================
Closed      60,252  3.8%   14.3%  81.9%   30.713          0.112 (1,036)
Recovered   60,252  1.4%   3.6%   95.0%   16.077          0.112 (1,036)
==========  ======  =====  =====  ======  ==============  ================

Without the spares the recovered netlist is 1.4% SLVT and 94.9% RVT at
15.965 µW. The macros' 773.4 µW is an estimate.

5 Own Checks
============

The spare-cell check (``make spare-check``) found every island complete,
1,036 spares in 60,252 placed cells (1.72%), the farthest cell 23.14 µm
from a complete island, the ring and sequencer islands 0.98 and 1.34 µm
from their logic, every gate input on its island's tie-low net, gates and
ties dont_touch and the flip-flops not, the two ring flip-flops on
``ring_clk`` (2 buffer levels) and the other 72 on ``clk`` (7 levels), and
no spare on a scan net. Its self-test refused a spare moved 40 µm, a gate
input on another island's tie net and a gate without dont_touch. The
floorplan check passed against 1.0's slot with the 16 chains of 779 or 780
and 134 flops, and the clock-arrival check passed as in section 2.

6 Not Run
=========

- The spare flip-flops' clock pins carry no data path, so their arrival
  counts in the mean only. No change has used one.
- The mix is derived from two changes. A change that needs more of one
  type than three islands hold takes spares from farther islands.
