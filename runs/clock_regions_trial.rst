Layer capacitances and clock trees by region
============================================

Two causes stood behind the gap between the global route and the
extraction (eco_rows.rst): the route of commit 9fa4c87 read setup -2.605 ns
against -0.820 ns at the final global route, and its core_clk register skew
read 1.007 ns at slow against 0.568 ns at the tree stage.

Layer capacitances
------------------

The kit platform's layer capacitances, which placement, the tree stage and
global routing estimate with, are low. A least-squares fit of the extracted
capacitance of the routed clock nets of commit 4404b2b to their length on
each layer gives:

=======  ==================  ==================
Layer    Extracted (fF/um)   Platform (fF/um)
=======  ==================  ==================
Metal2   0.165               0.169
Metal3   0.225               0.183
Metal4   0.187               0.166
Metal5   0.205               0.086
=======  ==================  ==================

Metal5 is the only signal layer over the SRAMs, so the nets that cross the
bank are underestimated most. With the wire lengths of the sign-off of
commit c850072 (1,162,250 um on Metal2, 1,885,519 on Metal3, 581,262 on
Metal4 and 828,053 on Metal5), the fitted figures give 894 pF for the whole
design, the platform's 709 pF, and the extraction 890 pF, that is
0.197 fF/um on average. The flow's ``set_parasitics_and_layers`` now sets
the fitted figures after the platform's, and 0.197 fF/um for the placement
estimate of signal and clock wires.

The first trial below ran the flow from synthesis through global route
with the fitted figures. Its global route, which now estimates the bank
crossings at their extracted capacitance, still meets setup within
0.063 ns after the stage's repairs:

=====================================  ======================  ======================
Global route after repair              Platform figures        Fitted figures
=====================================  ======================  ======================
Setup WNS at slow                      +0.009 ns               -0.063 ns
Setup TNS at slow                      0.000 ns                -0.063 ns
Hold WNS at fast                       +0.007 ns               -0.019 ns
Overflow                               0                       0
Slew and capacitance misses            1 and 0                 19 and 2
=====================================  ======================  ======================

The platform column is the global route of channel_blockage_trial.rst, on
the same placement code.

Clock trees by region
---------------------

The tree builder lays one H-tree over every register of a root. Where a
branch point falls on an SRAM, its buffer is legalized into the nearest
channel, away from its loads, and the net then crosses an SRAM row through
the bank's gaps. On commit 4404b2b ``clknet_3_4_0_core_clk_regs`` spanned
218 um and was routed 1,273 um round the east column, and
``clknet_6_34_0_core_clk_regs`` drove six leaf buffers in channel A from
channel B, 902 um apart. A tree stage tried here:

- gives the registers of core_clk and of each clock gate in each region
  (the regions of the placement report) a buffer of their own before the
  tree builder runs, so that each region gets a tree of its own;
- runs the tree builder with buffers every 200 um instead of 100;
- routes the design globally, estimates from that route and pads each
  region's tree with whole buffer stages toward the latest region, in up
  to three rounds;
- keeps clock nets on Metal3 to Metal5, since Metal2's resistance per um
  is four times Metal4's.

Trial
-----

Both changes were tried on the placement of commit b1d6039 (channel
blockages and port buffers), at 4 threads in builds of their own. The
first trial ran the flow from synthesis through global route with the
fitted capacitances and the present tree stage. The second ran the new
tree stage on the first trial's placement. Each tree was then routed
globally afresh (the flow's adjustments, 20 rounds, no pin access) and
measured by ``make check-clock`` on that route:

=====================================  ======================  ======================
Figure                                 Present tree stage      Tree by region
=====================================  ======================  ======================
core_clk register skew, slow           1.485 ns                0.621 ns
core_clk register skew, fast           1.023 ns                0.498 ns
core_clk insertion delay, slow mean    2.808 ns                4.260 ns
SRAM clock advance, slow               0.418 to 1.005 ns       0.495 to 0.998 ns
SRAM clock advance, fast               0.117 to 0.509 ns       0.139 to 0.560 ns
Tree buffers                           1,217                   1,153, 29 region and
                                                               186 padding buffers
Hold repair cells                      866                     645
Stage time                             264 s                   600 s
=====================================  ======================  ======================

The tree by region halves the skew at both corners but does not reach the
specification's 150 ps, and four SRAMs stay below the project's window of
0.6 ns at slow. Its insertion delay grows by 1.45 ns at slow, from the
padding stages. The skew on the stage's own route was 0.370 ns at slow and
0.337 ns at fast; a fresh route moves the nets that cross the bank again.

The global route stage then stopped on the tree by region, in the
incremental route after its hold repair::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: route_global.tcl, 145 GRT-0232

Its first full route had fitted with no overflow (5,590,706 um of wire).
The clock nets were held to Metal3 to Metal5 in that run. A second run of
the same tree with the clock nets on every signal layer stopped at the
same line, so the layer limit is not the cause, and the cause is not yet
traced. The fitted layer capacitances are in the flow, and the tree by
region is not.

The stop comes from the antenna repair that follows the incremental
routes. Both incremental routes after the design and timing repairs ended
with congestion (GRT-0115), and ``repair_antennas`` routes again without
allowing it. A third run of the tree, with clock nets on Metal3 to Metal5
and ``repair_antennas -allow_congestion`` in a scratch copy of the stage,
ran to its end at one thread. Its full route of the repaired design ended
at 96 overflow, in gcells of no horizontal capacity over the SRAM rows
(x 1,930 to 2,090 um, y 295 to 460 um) and over the frame-address SRAMs,
and its slack on that route was far off::

    flow: overflow after repair, full route: 96
    flow: global route, slow: setup WNS -7.895 ns, TNS -248.936 ns
    flow: global route, fast: hold WNS 0.025 ns, TNS 0.000 ns

The worst path runs through a ``nand2_1`` of 4.20 ns and an ``o21ai_1`` of
5.06 ns on nets that the overflowed route detours. The tree by region is
not taken further. The clock trunk trial (clock_trunk_trial.rst) keeps
its nets out of the SRAM rows instead.

Not run on these changes: detailed routing, the ECO and sign-off.
