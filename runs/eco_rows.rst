ECO on the route of commit 9fa4c87
==================================

The full sign-off of commit 9fa4c87 read setup -6.162 ns at slow, where the
ECO stage had estimated +0.004 ns (port_paths_signoff.rst). Three versions
of the ECO stage then ran on the same route database and extraction
(``make flow-eco``, 14 threads). Each reads the route's extraction with the
capacitance scaled by 1.12 at slow and 0.88 at fast, repairs slew,
capacitance, setup and hold, routes the changed nets again and repairs
antennas. The second and third versions also extract their own route after
saving and report its slack, so that a version is judged before sign-off.

The route itself reads, in each version::

    flow: route, extracted, slow: setup WNS -2.605 ns, TNS -178.046 ns
    flow: route, extracted, fast: hold WNS -0.074 ns, TNS -0.281 ns

Cause
-----

In the first version the cells in the 20 um squares around each change
could move, so 1,422 nets were routed again among the fixed wires. In the
second version only the changed cells moved, but the ports were buffered
in the stage as well, since sign-off wants a buffer at each port that
switches. It read setup -8.072 ns after its route. Comparing the route's
extraction with the ECO's, net by net, shows where the capacitance went::

    ratio   before (pF)  after (pF)  net
    100.39  0.0053       0.5348      fw_data[101]
    80.83   0.0078       0.6301      fw_data[88]
    3.78    0.1218       0.4600      _012940_
    3.41    0.1341       0.4577      _012928_

The port buffers were legalized up to 206.6 um from their ports (226 of 231
over 20 um), because the east edge next to the ``fw_data`` pins is full, and
their nets detoured among the edge's fixed wires. The net ``_012928_``
joins cells north and south of an SRAM row. Its route crossed the row in
the column gap at x 1,288 um on Metal2. Routed again, its global route went
round the row's west end through x 345 um. The SRAMs block Metal1 to
Metal4 and Metal5 runs horizontally, so a vertical connection crosses a row
only in a gap between SRAMs, and the gap's tracks were taken.

Fix
---

The third version (commit c850072) marks the 606 nets that have pins on
both sides of an SRAM row, within the row's span, as dont_touch for the
repairs, takes back any resize of their 2,254 cells (32 were resized), and
turns pin swaps off. It buffers no port: the port buffers go into the
floorplan stage at the next reflow, and the port_buffers item stays open.

=====================================  ==========  ==========  ==========
Figure                                 9fa4c87     Second      c850072
=====================================  ==========  ==========  ==========
Changed cells                          225         456         185
Nets routed again                      1,422       1,009       366
Changed cells moved over 20 um         n/a         256         30
Router violations, last pass           138         285         48
Antenna nets left                      0           3           0
Setup at slow, ECO's own extraction    not run     -8.072 ns   -2.028 ns
Setup TNS at slow, same                not run     -294.3 ns   -101.2 ns
Hold at fast, same                     not run     +0.068 ns   +0.061 ns
Stage time                             3,692 s     3,474 s     4,250 s
=====================================  ==========  ==========  ==========

Only 8 nets more than doubled their capacitance in the third version,
against 86 in the second.

What is still wrong
-------------------

The worst path at slow after the third version runs from
``keystream.engine_result[40]`` to ``keystream.engine_result[118]``, and
100 of the failing endpoints are ``keystream.engine_result`` bits::

    3.437 v keystream.engine_result[40]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)  0.201 pF
    5.163 ^ hold33388/X (sg13g2_dlygate4sd3_1)                          0.930 ns
    6.523 ^ place24838/X (sg13g2_buf_1)                                 0.280 pF
    -2.028 slack (VIOLATED)

The flop and ``place24838`` drive kept nets, which the repairs may no longer
resize, and a hold buffer of 0.93 ns at slow sits on the path. These
engine paths reach from the engines to the packer across the bank, so they
need the placement to change rather than the ECO. The clock skew of
0.606 ns at fast also drives the hold buffers on them (skew_map.rst).

Sign-off of commit c850072
--------------------------

``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` rebuilt only the
ECO and the stages after it, and ended in SIGNOFF FAIL with 23 checks
passed. Routing, LVS and DRC are clean, so their checks failed only on the
pending rows that no longer match anything, which are now removed::

    FAIL  routing      6 of 7 items passed, 1313 s
            fail pending/*: nothing fails under the pending row brume:routing: remove the row
    FAIL  lvs          11 of 12 items passed, 1637 s
    FAIL  drc          3 of 4 items passed, 3614 s
    OPEN  slack        41 of 42 items passed, 369 s
            fail setup/func/slow_1p08V_125C: -1.8485 ns (at least 0),
            keystream.engine_result[40]$_DFF_PN0_/Q to keystream.engine_result[118]$_DFF_PN0_/D;
            115 of 11555 endpoints miss, by 78.62 ns in all
    SIGNOFF FAIL brume (not signed off): 23 passed; failed: routing, drc, lvs;
    open: mutants, slack, electrical

=====================================  ======================  ======================
Figure                                 9fa4c87                 c850072
=====================================  ======================  ======================
Setup at slow                          -6.162 ns, 130 ends     -1.849 ns, 115 ends
Setup TNS at slow                      -279.4 ns               -78.62 ns
Hold, worst corner and mode            +0.067 ns               +0.076 ns
Slew over at slow                      105 pins, 7.003 ns      89 pins, 1.737 ns
Capacitance over at slow               28 pins, 1,005 fF       34 pins, 472 fF
Ports with no buffer                   71                      71
Router violations (sign-off)           62, 22 shorts           0
LVS                                    7 shorts                clean
DRC                                    4                       0
Static IR drop, worst rail             0.15%                   0.18%
Power, workload                        87.8 mW                 87.6 mW
Cell area                              1,032,564 um2           1,032,517 um2
Mutants, all modules                   22 of 30                23 of 30
=====================================  ======================  ======================

The worst slew is at the frame-address SRAMs' ``A_DIN[1]`` pins of slots 1
and 3 (1.737 ns against the SRAM's 0.595 ns), on a net that crosses a row,
so the ECO left it alone. ``make check-clock`` on sign-off's extraction
(``SPEF_SLOW`` and ``SPEF_FAST`` from build/signoff/brume/parasitics) reads
core_clk register skew 1.013 ns at slow and 0.612 ns at fast, and SRAM
clock advance 0.410 to 0.870 ns at slow. The clock check inside ``make
signoff`` runs beside sign-off, before its extraction exists, so it reads
the global route's estimate (0.407 ns and 0.180 ns), which is low.
