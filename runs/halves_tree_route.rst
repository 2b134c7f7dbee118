Halves by channel: placement, clock tree and global route
=========================================================

The flow ran from synthesis to global route on commit d3034ad, with the
floorplan chosen in bank_floorplan.rst (low halves in channel A, high
halves in channel B, global-route adjustments 0.1, 0.1, 0 and 0)::

    make FLOW_THREADS=8 flow-grt

Placement took 251 s, the clock tree stage 273 s and the global route, with
30 rip-up rounds, about 20 minutes.

Results
-------

=====================================  ================  ================
Figure                                 Slow              Fast
=====================================  ================  ================
Placed cells, utilization              66,054, 61.1%     -
Placement estimate of overflow         1,459             -
core_clk insertion delay, mean         2.610 ns          1.280 ns
core_clk register skew                 0.648 ns          0.367 ns
SRAM clock advance                     0.487-0.878 ns    -0.012-0.401 ns
cfg_clk, hclk skew                     29 ps, 31 ps      25 ps, 32 ps
Global route overflow                  3,931             -
Setup WNS at global route              -2.413 ns         +0.312 ns
Hold WNS at global route               -0.486 ns         -0.640 ns
=====================================  ================  ================

Utilization is the placed cell area over the free area. The stage's own
session loads both corners. The global route ended with
slew faults at 250 pins and capacitance faults at 79.

Clock tree
----------

The stage built the trees, then tried to balance the leaves of core_clk
with a delay cell in front of each early leaf buffer. Six rounds left 274
of 737 leaves more than 30 ps off the target and widened their spread from
0.58 to 0.64 ns::

    flow: balance round 1, target 2.602 ns, leaves from 2.021 to 2.602 ns, 720 of 737 off target, 720 delay cells
    flow: balance round 6, target 2.602 ns, leaves from 2.418 to 3.054 ns, 274 of 737 off target, 737 delay cells

A delay cell's slow output edge also slows the leaf buffer behind it, and
by a different amount at each leaf, so a delay fitted over all leaves
overshoots some and falls short at others. The balancing does not help as
written, and the register skew stays four times the 150 ps target. One
SRAM clock arrives 12 ps after the registers' mean at the fast corner. The
SRAM inputs still met hold at slow (+0.138 ns) and missed by 15 ps at fast.

Global route
------------

Thirty rounds ended at 3,931, worse than the five-round estimate at
placement. Nearly all of it lies over the west column of the bank and its
channels (x from 400 to 1,300 um), in gcells of no capacity over the SRAMs:
nets that cross a bank row northwards, and nets that cross the SRAMs
eastwards where Metal5 is full. The east half of the bank is clear. The
stage repairs timing and antennas only on a route without overflow, so
neither ran.

Detailed routing was not started, since the route does not fit and setup
misses by 2.4 ns.

Trials after the tree
---------------------

Three more floorplans were taken to global route, each with ten rip-up
rounds and without the leaf balancing, from the same netlist:

=========================================  ================  ========
Trial                                      Setting           Overflow
=========================================  ================  ========
Halves, leaf balancing, 30 rounds (above)  as above          3,931
Halves, no balancing, 10 rounds            as committed      1,719
Wider west corridor                        gap 50, east 20   4,851
No east column                             frame pins north  7,420
Plaintext register west of the bank        fixed in place    4,044
=========================================  ================  ========

In the last trial the 128 plaintext registers were held on a grid beside
each channel's west mouth during global placement, so that the ciphertext
and keystream would not cross the bank. A region fence made the global
placer diverge (``[ERROR GPL-0305] RePlAce diverged during gradient descent
calculation``), hence the fixed places. None of the three fits better, so
none is kept.

The row "as committed" is the flow of commit 7502ded with ten rounds. It
was run twice, with Metal5 strap settings over the SRAMs that pdngen did
not take up (the same straps were drawn), and both runs gave 1,719. Its
figures:

========================================  ================  ================
Figure                                    Slow              Fast
========================================  ================  ================
core_clk register skew                    0.637 ns          0.456 ns
SRAM clock advance                        0.629-0.944 ns    0.171-0.465 ns
Setup WNS at global route                 -1.552 ns         +0.316 ns
Hold WNS at global route                  -0.471 ns         -0.524 ns
Worst SRAM input hold                     +0.127 ns         -0.018 ns
========================================  ================  ================

With the overflow still over 1,700 and setup 1.55 ns short, detailed
routing was not started. The flow now asks for ten rounds: thirty ended
worse each time they were tried, and five from the same tree ended at
2,384.

Adjustments and gap
-------------------

Four more runs of the same flow, with ten rounds and no balancing, changed
the global-route adjustments and the bank's gaps:

==========================================  ========  ==============  ==============
Trial                                       Overflow  Setup WNS slow  Hold WNS fast
==========================================  ========  ==============  ==============
Adjustments 0.1, 0.1, 0, 0 (above)          1,719     -1.552 ns       -0.524 ns
All adjustments 0                           810       -2.036 ns       -0.349 ns
All 0, gap 45 um, corridor 15 um narrower   1,301     -3.169 ns       -0.402 ns
All 0, gap 50 um, east column 40 um         1,440     -3.856 ns       -0.819 ns
Adjustments 0.1, channels 75, gap 50 um     2,353     -               -
==========================================  ========  ==============  ==============

With every track given to the router, the overflow fell to 810, and the
flow now uses that setting. What remains lies in channel B where it meets
the column gap (x from 1,100 to 1,300 um) and west of it, and most of it is
horizontal in gcells that have capacity. A wider gap made it worse each
time, so the gap stays at 30 um. In that run the SRAM inputs held hold at
both corners (+0.181 ns at slow, +0.004 ns at fast), with 115 slew and 26
capacitance faults.

The grid's via stacks from the rails to the TopMetal1 straps leave 2,465
Metal5 landing pads on each net across the core, and halving the Metal5
straps over the SRAMs or narrowing them to 1 um left the overflow at 1,719
to the unit. So the straps over the SRAMs do not bind, and the via stacks
over the rows are the grid's part of the routing cost. Metal5 straps over
the rows, which pdngen could not build at first (PDN-0179), are the next
trial.

A last run from the same tree as "All adjustments 0" also opened Metal1 to
signals, at half its tracks, and ended at 537. Metal1 carries the cells'
pins and rails, so the detailed router's pin access would have to be seen
before the flow takes it up, and it does not.

Own checks on this database
---------------------------

``make check-clock ODB=build/flow/grt.odb`` read global-route parasitics
and failed at both corners::

    check: FAIL slow: core_clk register skew 1.230 ns, over the specification's 0.150 ns
    check: FAIL fast: core_clk register skew 0.886 ns, over the specification's 0.150 ns

The detours of the clock nets round the congestion add to the 0.648 ns
that the tree stage measured with placement parasitics. The scan shift
simulation passed on a netlist written from the same database::

    scan-shift: PASS 16 chains flushed, 2432 flops of key material and its consumers unloaded 0, no key, round key, H or plaintext word in 5383 unloaded bits of build/scan/grt_d3034ad.v
