=====================================
Run 017: Job-Start ECO in Metal (1.3)
=====================================

1 Change
========

Release 1.3's job start clears STATUS.RANGE_ERROR and PAD_ERROR on a
CONTROL write that raises RUN and reads VERSION 0x0102 (Interface
Specification, section 3.6). The RTL, testbench and unit-test changes are
patches in ``eco/job_start/``, which ``make`` applies to a copy after
those of ``eco/broadcast/``. The change was made in metal on the spare
cells of the base of run 016 (``make RELEASE=1.3``), whose DEF ``make``
rebuilds byte for byte before the ECO.

The cell changes were derived as in release 1.1, from a synthesis of the
patched RTL with the grade's script and constraints at 800 ps::

   Registers compared: 11823, 196 proved equal or different, 11627 outside u_ring_node. by 4096 random patterns, 0 unproved and taken as changed
   Nets of the routed netlist reused: 22 proved equal, 0 candidates unproved and not reused
   Changed registers: 4
   Cells added: 13
   Cells removed: 7

The four registers are ``u_ring_node.range_error_flag``,
``pad_error_flag``, ``ring_out_data[16]`` and ``ring_out_data[17]``. The
13 cells (AND2 4, INV 4, OA332 3, AND3 1, AO32 1) were mapped by the
synthesis onto the islands' masters, every other RVT cell barred, which
gave 25 gates, and each gate was put on the nearest free spare of its
master, outputs first (``scripts/spare_map.py``). No spare flip-flop and no
tie-high cell was needed.

======  ====  ===  =====  =====  =====  =====  ===  =====
Island  AND2  INV  AOI21  OAI22  AOI22  OAI21  OR2  Total
======  ====  ===  =====  =====  =====  =====  ===  =====
ring    3     3    2      2      1      1      1    13
r1c0    3     3    1      1      0      0      0    8
seq     2     2    0      0      0      0      0    4
======  ====  ===  =====  =====  =====  =====  ===  =====

Each spare is 0.7 to 14.1 µm from the centre of the cells that it joins in
the ring node's island and r1c0, and 20.4 to 30.8 µm in the sequencer's,
which the change reached after the AND2 and inverters of the two nearer
islands were used. The seven cells that the change frees (``_080288_``
to ``_080291_``, ``_080515_``, ``_080516_`` and ``_056651_``) stay in
place, and their four old next-state nets keep only their drivers.

2 Stage
=======

``flow/jobstart.tcl`` loads the base's recovered database, checks that
each changed register's D pin is on the net that the derivation found and
that each spare taken is free (dont_touch, inputs tied, output open),
lifts dont_touch on the 25 spares and the five tie nets that they leave,
rewires them, removes the wires of the touched nets and writes a DEF.
``flow/eco_route.tcl`` then routes in a session of that DEF in which each
of the other 61,778 nets is made special, with its 1,160,265 wire shapes
as special wires, and the M7 reservation is applied again. The router in
release 1.1's stage had moved two neighbouring nets, and in this session
it can't. ``scripts/splice_def.py`` puts the new wiring into the base's
DEF and compares every other line with it, and
``scripts/check_reserved_tracks.py`` reads every M7 shape of the result::

   ECO route changed nets: 56
   ECO route violations: 0
   ECO route held shapes after routing: 1160265
   Start 8_recover.def: 61809 nets, 56 rerouted, 56 with other pins, 0 outside the list
   PASS only the 56 listed nets take new wiring
   M7 signal shapes checked: 9773 in NETS, 0 in SPECIALNETS
   PASS no M7 signal shape on or beside a reserved track

The 56 nets are 22 existing nets that gain spare inputs, 25 new nets (21
between spares and 4 into the changed registers), the tie nets of the
ring, r1c0 and sequencer islands that lose spare inputs (five) and the
four old next-state nets::

   _011177_ _011178_ _011183_ _011184_ _011489_ _011491_ _011492_
   _012757_ _013500_ _016854_ _016855_ _016925_ _016926_ _017114_
   _017115_ _017519_ _017972_ _017973_ _017974_ _028464_ _041596_
   _041598_ _041599_ _041602_ _041850_ _041851_ jobstart__01_ to
   jobstart__21_ jobstart_net_5 jobstart_net_10 jobstart_net_11
   jobstart_net_12 spare_r1c0_tielo_net_0 spare_r1c0_tielo_net_1
   spare_ring_tielo_net_0 spare_ring_tielo_net_1 spare_seq_tielo_net_0

``flow/jobstart_final.tcl`` reads the spliced DEF into the database,
applies the M7 reservation and locks and marks dont_touch the 937 spares
left free. The stage takes about a minute, most of it in reading and
writing DEFs. The self-tests of the route (``make jobstart-route-test``)
refused an M7 wire moved onto a reserved track and a held via that moved.

The picture shows the used spares (red), the freed cells (blue), the
islands' other spares (yellow) and the wires of the 56 nets
(``make jobstart-picture``).

.. image:: 017_jobstart_cells.png

3 Sign-Off
==========

The configuration ``signoff/corregidor_mhe_1250_jobstart.toml`` starts its
frozen table from the base's DEF and keeps the base layers, ports, pins,
pin order, outline and clock tree. It ran whole with ``--record`` (56
minutes at 5 cores, beside other work)::

   PASS  frozen       6 of 6 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  bench        16 of 16 items passed, 1520 s
   PASS  mutants      2 of 2 items passed, 3376 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_1250-jobstart: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================  ==============  ==============
Figure                                  Base (run 016)  ECO (run 017)
======================================  ==============  ==============
Cells added, removed, moved, resized    --              0, 0, 0, 0
Nets rerouted                           --              56 (goal 56)
Setup, func at SS                       +10.7 ps        +10.3 ps
Setup, shift at SS                      +136.0 ps       +136.0 ps
Hold, worst (FF)                        +12.5 ps        +12.5 ps
Hold, func at SS                        +40.4 ps        +39.7 ps
Mean ``clk`` arrival (sign-off)         341.2 ps SS     341.3 ps SS
Static IR drop, worst rail              1.42%           1.42%
Power, workload at TT                   69.2 mW         69.2 mW
Wire length                             378,858 µm      379,456 µm
Throughput (cycles per compression)     605             605
======================================  ==============  ==============

The worst setup path of the block is in the linear layer and moved by
0.4 ps with the new wires' coupling. The bench ran the twelve runs of the
patched design description, in which the ``job_start`` run takes the
place of the second ``ring_reset`` run, since the sign-off takes twelve at
most. Its mutant draw left the three survivors of every release (2, 99 and
103).

4 Ring Domain, Vt and Own Checks
================================

The ring node's path groups (``make path-groups RELEASE=1.3``, in the
sign-off's timer with its extraction) before and after the change are
given below in ps. The crossings group lost 34 ps at ``u_run_sync``,
because RUN's net (``_011489_``) took an input of a spare in the
sequencer's island, about 20 µm away. Every other group moved by at most
0.2 ps.

============  ========  ==============  =============
Group         Check     Base (run 016)  ECO (run 017)
============  ========  ==============  =============
ring in       setup SS  +2037.7         +2037.7
ring in       hold FF   +12.5           +12.5
ring out      setup SS  +1996.6         +1996.7
ring out      hold FF   +54.1           +54.2
crossings     setup SS  +596.1          +562.1
ring node     setup SS  +14.9           +14.7
ring node     hold FF   +29.1           +29.3
============  ========  ==============  =============

The Vt mix and leakage at TT, 25 C are those of the base, since the spares
used were RVT already: SLVT 1.4%, LVT 3.6%, RVT 95.0% of 60,252 cells,
16.077 µW, of which the 1,036 spare cells take 0.111 µW.

The project's own checks passed on the ECO's database (``make own-checks
RELEASE=1.3``): floorplan and scan targets against 1.0's slot, Vt mix,
clock report and clock arrival (the tree is the base's), path groups
against the sign-off, the scan shift of all 16 chains, the four-state run
of the patched RTL, the spare-cell check with the 25 spares in use
(every other spare free, tied and dont_touch), the self-tests of each, the
derivation's self-test, the route's self-tests, and the eight mutants of
the changed lines, each caught by the ``job_start`` run (three of them by
``errors`` as well, and the VERSION mutant by all four runs), with the
no-change case reported as a survivor. The team's equivalence tool
(``tools/equivalence.mk`` with the ECO's database and the patched RTL)
proved the ECO's netlist equal to release 1.3's RTL in 24 s, and the
base's netlist equal to release 1.1's, beside the sign-off's ``equiv`` and
``rtl`` checks.

5 Not Run
=========

- The ECO used no spare flip-flop, so the spare flip-flops' use is checked
  only by their clocks and by the scan check.
- The held-wire route was tried on this change and a trial of five moved
  pins on release 1.2's layout. Pins that held wires crowd were not tried;
  the stage stops where a pin can't be reached rather than move a
  neighbour.
