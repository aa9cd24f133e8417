================================================
Run 002: Sign-off of the routed database
================================================

1 Run
=====

The whole sign-off ran once on the routed database of run 001 (``6_final``),
in both modes at SS, TT and FF. It took 17 min 53 s on 8 cores. The power
sources were the first choice of section 4.

2 Failing items
===============

The verdict was ``SIGNOFF FAIL``. The table below lists every item that
failed, with its figure and the cause found.

=========================  ==================================  ===========================================
Item                       Figure                              Cause
=========================  ==================================  ===========================================
crossings reset/rst_n      stage 1 feeds ``u_din.count[0]``    The test-mode bypass was mapped to an
                           and more                            OA222 with a consensus term on the raw
                                                               reset, which stays live with test_mode at 0
electrical port_buffers    ``dout_ready`` has no buffer        Setup repair took out the port buffer of
                                                               this late input
slack hold/func/FF         -0.0015 ns, 1 endpoint              ``u_linear.level_addr[0]`` to
                                                               ``u_level1`` ``addr_in[0]``, on extracted
                                                               wires
slack hold/shift/FF        -0.0015 ns, 1 endpoint              The same path
bench, gatesim, mutants,   root 0 is 02639984..., expected     The RTL of the linear layer and the
coverage                   0d43cab4...                         sequencer still computes a wrong root
power, ir                  not measured                        The workload fails, so no activity
goals                      not measured                        The workload fails
record                     no row                              ``runs/signoff.csv`` was not yet written
=========================  ==================================  ===========================================

The report lines of the timing items were these::

   fail hold/func/FF: -0.001472 ns (at least 0), u_linear.level_addr[0]$_DFF_P_/QN to
        u_level_buffer.u_level1.u_macro/addr_in[0]; 1 of 24117 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: dout_ready
   pass setup/func/SS: 0.033608 ns (at least 0)
   pass port_skew/func/SS/clk: 0.014299 ns (at most 0.04445)
   pass slew/func/TT: 26.366 ps (at most 60)

Placement, routing, DRC (no marker beyond the stock classes) and LVS passed.

3 Fixes
=======

The hold miss and the port buffer went to the ECO stage, which now reads
sign-off's parasitics, repairs hold to 10 ps past the uncertainty and gives
every port that lacks one a buffer, which later repairs keep.

The reset bypass was rebuilt in the RTL from instantiated kit cells (an
inverter and an AOI22). The floorplan marks them ``dont_touch``, so that no
repair resizes or rebuilds them. A trial synthesis of the former RTL with
``set_dont_touch`` on the three synchronizer instances still gave the OA222
with the consensus term, so no synthesis setting was taken.

The macro clock buffers were BUFx4. The two 25 fF clock pins of a register
file then saw 95 ps of slew at TT, which no limit of sign-off judges but the
clock report showed. They are now BUFx12, which brings the register files'
clock 55 ps closer to the mean arrival of the registers at SS.

4 Power sources
===============

The first choice fed each net on every M9 strap at three rows, VDD at
y = 20, 60 and 100 um and VSS at 40, 80 and 120 um. This left the top 40 um
of the VDD straps fed from one end only. The rows now start at y = 10 um
(run 003). The drop itself was not measured here, because the workload fails.
