Layout and sign-off of the scan lock fix
========================================

This run takes the RTL of commit 1421766, in which the configuration port
closes at once under the scan lock, through the whole flow to GDS on the
flow of commit 6e785cf, and runs the full sign-off on it. Three flow
changes came with it, each from a figure of the sign-off of commit
06e26fb (runs/base_signoff.rst).

Flow changes
------------

The router had left 388 of its 602 violations in the 100 um square at the
bank's north-west corner, where the tree's and the repairs' buffers had
been legalized off the bank and had taken the square from 66% of its area
at placement to 83%. ``flow/place.tcl`` now holds the global placer to 45%
there with a partial blockage, which it removes before legalization, since
the legalizer takes any blockage as a full one. With the blockage kept, a
first placement of this run left the square empty, and that placement was
discarded. The same square, counted the same way:

==================  ======================  ========================
Stage               Commit 06e26fb          This run
==================  ======================  ========================
Placement           65.8%, 2,051 pins       30.3%, 973 pins
Clock tree          -                       38.1%, 1,049 pins
Final global route  -                       42.5%, 1,137 pins
After the ECO       83.3%, 2,210 pins       (not counted)
==================  ======================  ========================

Sign-off had found 90 capacitance and 194 slew misses on routed nets that
were within their limits at global route, mostly flop outputs into the
bank's channels. ``flow/route_global.tcl`` now repairs slew and
capacitance with 30% to spare.

The ECO read the route's nominal extraction at both corners, and its last
setup figure (-0.295 ns at slow) was far from sign-off's (-0.647 ns).
Sign-off extracts the same nominal parasitics and scales their capacitance
by 1.12 at slow and 0.88 at fast (the ``*C_UNIT`` lines of its SPEFs).
``flow/eco.tcl`` now reads copies of the route's extraction with those
units; on the route of commit 06e26fb they read setup at -2.613 ns, where
the nominal extraction had read -1.913 ns. The ECO also repairs the
antennas that the route stage leaves, and routes again.

Global route
------------

=========================  ================  ===============
Figure                     Commit 06e26fb    This run
=========================  ================  ===============
Overflow, final route      0                 0
Setup, slow                -0.111 ns         -0.389 ns
Hold, fast                 -0.209 ns         -0.237 ns
Slew and capacitance       11 and 2          2 and 0
=========================  ================  ===============

The worst setup path is new. It starts at the core's scan lock register
and ends at the ``cfg_ready`` port, through the term that commit 1421766
added::

    test_control.scan_lock_noscan$_DFFE_PN0P_/Q (sg13g2_dfrbpq_2)   0.31   0.31
    _108689_/Y (sg13g2_nor2_2)                                      0.17   0.48
    _108691_/Y (sg13g2_inv_4)                                       0.08   0.56
    _218062_/Y (sg13g2_nor3_2)                                      0.36   0.92
    place22501/X (sg13g2_buf_8)                                     0.28   1.20
    cfg_ready (out)                                                 0.02   1.22
    max_delay 8.33, output external delay -7.50, required           0.83
    slack                                                                 -0.39

The crossing bound of 8.333 ns from ``core_clk`` to ``cfg_clk`` less the
port's output delay of 7.5 ns leaves 0.83 ns for the path. The register
sits at (290, 1141) um among its other loads, and the port at (0, 955).
No repair at global route could close it.

Detailed route
--------------

The route stage ran for 7,062 s at 14 threads, against 7,786 s on commit
06e26fb. Each pass left fewer violations than its counterpart there, and
the last of the first five left a third as many::

    [INFO DRT-0199]   Number of violations = 64819.
    [INFO DRT-0199]   Number of violations = 36567.
    [INFO DRT-0199]   Number of violations = 34733.
    [INFO DRT-0199]   Number of violations = 2762.
    [INFO DRT-0199]   Number of violations = 556.
    flow: 147 nets break the antenna rules after routing
    [INFO DRT-0199]   Number of violations = 15410.
    [INFO DRT-0199]   Number of violations = 4170.
    flow: 11 nets break the antenna rules after repair

Of the 556, 52 lie in the 100 um square at the bank's north-west corner
(430 to 530, 900 to 1,000 um), against 1,016 of 1,666 on commit 06e26fb.
The worst places are now the junction of the
bank's column gap with channel B, around (1,280 to 1,360, 640 to 720) um
with 235, and the bank's west side at (360 to 480, 800 to 880) um with 182.
As before, the antenna repair's two passes raised the count.

ECO
---

The ECO's repair stopped three times before it ran. With buffering on, the
resizer stopped before its first move on ``frame_writer.read_final_q[8]``,
whose global route reached one of its three loads::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'frame_writer.read_final_q\[8\]$_DFFE_PN0P_/Q' and net 'frame_writer.read_final_q\[8\]' at grid (1011600, 925200): found route to 1 pins, expected 3

A fresh global route ahead of the incremental one changed nothing, and
marking the net dont_touch moved the stop to one of its pins (ODB-0372). A
repair without buffering then crashed in buffer removal (a segmentation
fault under ``rsz::UnbufferMove::doMove``). The ECO of this run therefore
repairs setup by sizing and pin swaps alone::

    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

On the route's extraction with sign-off's capacitance scaling, that took
setup at slow from -1.535 ns on 145 endpoints to -0.369 ns on 3, with 72
cells sized up and 12 pin swaps. ``cfg_ready`` is the worst endpoint.
Hold repair added 9 buffers. The router's seven passes then took the
violations to 52::

    [INFO DRT-0199]   Number of violations = 6266.
    [INFO DRT-0199]   Number of violations = 4093.
    [INFO DRT-0199]   Number of violations = 4031.
    [INFO DRT-0199]   Number of violations = 846.
    [INFO DRT-0199]   Number of violations = 508.
    [INFO DRT-0199]   Number of violations = 204.
    [INFO DRT-0199]   Number of violations = 52.
    flow: 22 nets break the antenna rules after the ECO's route

The antenna repair that follows found 22 nets, and its five passes ended
at 156 violations with one antenna net left::

    flow: detailed route left 156 violations after antenna repair
    flow: 1 nets break the antenna rules after repair

Of the 52 violations before the antenna repair, 18 lie in the square at the
bank's north-west corner, against 410 of 602 on commit 06e26fb.

Sign-off
--------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran from 01:18 to
02:21 on the built database (the flow's stages were up to date). The
verdict is SIGNOFF FAIL::

    SIGNOFF FAIL brume (not signed off): 20 passed; failed: crossings, slack; open: mutants, routing, antenna, drc, lvs, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

=================================  ====================  ======================
Figure                             Commit 06e26fb        This run
=================================  ====================  ======================
Setup, slow, func                  -0.647 ns, 49 ends    -0.185 ns, 3 ends
Output setup, slow                 met                   -0.356 ns (cfg_ready)
Hold, worst                        +0.065 ns             +0.037 ns
Slew over, slow                    194 pins              69 pins
Capacitance over, slow             90 pins               24 pins
Fanout over                        1 (9, shift)          2 (16, every mode)
Clock pin slew, typical            440 ps, 52 pins       242 ps, 18 pins
Routing markers                    576, 240 shorts       99, 46 shorts
LVS shorts                         38                    20
DRC errors                         81                    20 (M2.b 12, M3.b 2, M4.b 6)
Antenna nets                       9                     1
Static IR drop, VDD and VSS        0.19%, 0.18%          0.17%, 0.15%
Power                              86.7 mW               86.2 mW
Cell area                          1,005,372 um2         999,143 um2
=================================  ====================  ======================

crossings failed on its configuration. The scan lock's term reaches the
``cfg_ready`` port, and the synchronizer entry, the only one that named the
lock for that endpoint, took the crossing::

    fail synchroniser/test_control.scan_lock_noscan: test_control.scan_lock_noscan reaches cfg_ready, which is no flip-flop

With ``cfg_ready`` named in the scheme-other entry and the synchronizer
entry limited to ``input_unit.lock_stage1_noscan``, ``signoff run
signoff/brume.toml --only crossings`` passed all 19 items on the same
routed database.

The fanout misses are new. Both ``hclk`` tree buffers near the root drive
16 loads. The cause has not been traced.

The project's own checks, run beside sign-off, reported::

    signoff: check-clock FAILED
    check: FAIL slow: core_clk register skew 0.401 ns, over the specification's 0.150 ns
    check: FAIL fast: core_clk register skew 0.176 ns, over the specification's 0.150 ns
    scan-shift: PASS 16 chains flushed, 2432 flops of key material and its consumers unloaded 0, no key, round key, H or plaintext word in 5383 unloaded bits of build/flow/final.v
    scanpulse: PASS

The four-state reset check, the floorplan check (region density pending,
67.9% to 79.6%) and the TopMetal2 check passed. check-clock reads
global-route estimates in that run, so its skew is lower than on
sign-off's extraction.

``make check-clock`` with sign-off's slow and fast SPEFs read the routed
skew and the SRAM clock advance::

    check: FAIL slow: core_clk register skew 0.715 ns, over the specification's 0.150 ns
    check: slow: SRAM clock advance least 0.409 ns, greatest 0.887 ns over 12 SRAMs
    check: FAIL fast: core_clk register skew 0.409 ns, over the specification's 0.150 ns

Six SRAMs (the high halves of all four slots and the low halves of slots 0
and 1) lie below the window at slow, against three on commit 06e26fb.

Not done
--------

The ECO ran without buffering, so the long nets that it could have split
stay as they are. The antenna repair after the ECO's route trades 21
antenna nets for about a hundred more router violations, and a repair
ahead of that route was not tried. The cause of the resizer's partial
global route was not found.
