==============================================
Run 000: First Synthesis and the Lane Count
==============================================

1 Purpose
=========

LANES is set after the first synthesis of the full design, to bring the
synthesized logic-cell count nearest 50,000. Logic cells are every cell of
the netlist except buffers and tie cells, with flip-flops (before the scan
swap) and clock gates included. Both counts below come from the same RTL
(commit 472b778, the first with every unit in place), with the synthesis
script of ``tools/`` and the flow SDC at 889 ps.

2 Result
========

The table gives the counts for the two candidate lane counts.

======  ============  ===============  ===========  ===========  ============
LANES   All cells     Buffers, ties    Logic cells  Flip-flops   Clock gates
======  ============  ===============  ===========  ===========  ============
3       41,316        73               41,243       9,951        125
4       49,307        79               49,228       11,819       158
======  ============  ===============  ===========  ===========  ============

Four lanes come to 772 cells under 50,000, and three lanes to 8,757 under,
so LANES = 4 is kept in ``rtl/mhe_pkg.sv``. Two lanes were not synthesized,
since they fall further away still. A lane adds 7,985 logic cells, close to
the 8,500 that the plan estimated. The locked planned size is 100,000 cells,
so the netlist is well inside the limit of 1.5 times that.

At four lanes the compression takes 2,408 / 4 = 602 cycles. The workload run
of the testbench measured 605 cycles per compression (2,420 lane cycles,
against the goal of at most 2,460).

3 Not run
=========

Synthesis at two lanes, and a floorplan drawn for three lanes.
