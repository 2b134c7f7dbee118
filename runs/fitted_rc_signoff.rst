Sign-off of the channel blockages and fitted layer capacitances
===============================================================

Commit 8e00316 is the first full run of the placement with the bank's
channels held to 60% and every port buffered (channel_blockage_trial.rst),
and of the layer capacitances fitted to the extraction
(clock_regions_trial.rst). ``make signoff SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` ran it to its verdict. The stages through global
route had already run from the same file contents in a scratch checkout
at four threads (the trial named RC in clock_regions_trial.rst), and
their input records matched, so the make run started at the final global
route.

========================  ==========  ========
Stage                     Threads     Time
========================  ==========  ========
Placement                 4           403 s
Clock trees               4           264 s
Global route              4           2,437 s
Final global route        4           722 s
Detailed route            14          8,095 s
Timing ECO                14          2,583 s
Sign-off run              10 jobs     3,374 s
========================  ==========  ========

The route degraded far less than before. The final global route read
setup -1.072 ns at slow on two endpoints, and the route's own extraction
-1.266 ns, where commit c850072 went from -0.820 ns to -2.605 ns::

    flow: final global route, slow: setup WNS -1.072 ns, TNS -1.959 ns
    flow: route, extracted, slow: setup WNS -1.266 ns, TNS -3.406 ns
    flow: ECO, extracted, slow: setup WNS -1.351 ns, TNS -1.670 ns
    flow: ECO, extracted, fast: hold WNS 0.002 ns, TNS 0.000 ns

Verdict
-------

::

    SIGNOFF FAIL brume (not signed off): 21 passed; failed: routing, antenna,
    drc, lvs, clocks; open: mutants, slack, electrical

=====================================  ======================  ======================
Figure                                 c850072                 8e00316
=====================================  ======================  ======================
Setup at slow                          -1.849 ns, 115 ends     -1.221 ns, 2 ends
Setup TNS at slow                      -78.62 ns               -1.359 ns
Hold, worst corner and mode            +0.076 ns               +0.017 ns
Slew over at slow                      89 pins, 1.737 ns       24 pins, 3.598 ns
Capacitance over at slow               34 pins, 472 fF         10 pins, 415 fF
Ports with no buffer                   71                      0
Clock pin slew, typical corner         143 ps                  662 ps at 2 pins
Router violations (sign-off)           0                       25, 13 shorts
LVS                                    clean                   7 shorts
DRC                                    0                       5
Antenna nets                           0                       1
core_clk register skew, slow / fast    1.013 / 0.612 ns        1.303 / 0.726 ns
SRAM clock advance, slow               0.410 to 0.870 ns       0.389 to 0.933 ns
Static IR drop, worst rail             0.18%                   0.21%
Power, workload                        87.6 mW                 86.4 mW
Cell area                              1,032,517 um2           1,018,360 um2
Wire length                            4,512,830 um            4,442,940 um
=====================================  ======================  ======================

The skew and SRAM advance are ``make check-clock`` on sign-off's
extraction. The project's other own checks passed: the reset check, the
TopMetal2 check, the one-edge test mode run, and the scan shift
simulation of the final netlist (16 chains flushed, no key, round key, H
or plaintext word in the first unload). The floorplan check passes except
for the region density, now over 65% in five regions (72.9% in the west
column to 83.5% in the address channel).

Routing, LVS, DRC and antenna
-----------------------------

The ECO's route stalled after its antenna repair. Its passes held at 212
violations and ended at 170 (136 shorts, 34 spacing), nearly all at the
staging bank's north-west corner, where nets round the bank's west end
meet those along its top edge::

    flow: detailed route left 143 violations
    flow: detailed route left 170 violations after antenna repair
    flow: 1 nets break the antenna rules after repair

Sign-off found 13 shorts, 7 of them seen by LVS, and 5 spacing errors in
the DRC deck, all at those markers. A fresh ``detailed_route`` on the
saved ECO database, in a session of its own (four threads), went from 27
violations to 0 in six passes. A trial of the ECO stage that called the
router again in its own session, after the antenna repair, ended at 170
violations again (197 after the call's first pass). So the flow now has
a stage of its own, flow/eco_route.tcl, that loads the ECO's database
and routes it before the final views. That stage has not yet run in the
flow.

The antenna net is ``net32289``, into ``staging.slot[1].low.memory``
pin ``A_ADDR[3]`` on Metal3, at a ratio of 301.23 against 200 after its
diode. The fresh route left one antenna net too.

Clock slew
----------

``staging.capture_high_q[42]`` hangs directly on the level-6 net
``clknet_6_40_0_core_clk_regs``. Its driver sits above the bank at
(1,619.5, 933.7) um, and its other loads are leaf buffers in channel B
and channel A, so the net crosses two SRAM rows through a gap (0.47 pF at
slow). The tree builder's H-tree placed that branch point there. In the run of
commit c850072 no clock pin was over 150 ps. A tree built from a trunk
through the column gap, with the tree builder below taps in each channel,
is meant to keep clock nets out of the SRAM rows, but its clock slew has
not been checked (clock_trunk_trial.rst).

Setup and electrical
--------------------

The two setup misses end at ``staging.plaintext_q[103]`` and
``staging.slot[0].low.memory``. The first passes through
``place23987``, whose net crosses an SRAM row and carries 413 fF, over
the 300 fF limit. The ECO keeps such nets as routed, so it could not
repair them. The worst slew, 3.598 ns at the output clock gate's ``SCE``,
is on the scan enable net, which a diode of the ECO's antenna repair
joins.

What was not run
----------------

The new route stage has not run; only the fresh session on the saved
database that it repeats has. No fix for the clock slew or the antenna net
has been run.
