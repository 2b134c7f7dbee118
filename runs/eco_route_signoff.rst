ECO route stage, sign-off of commit 40f4613
============================================

Commit 40f4613 routes the ECO's database again in a stage of its own
(flow/eco_route.tcl), in a fresh session, before the final views. The full
``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` of that commit reused
every stage up to the ECO from the build of commit 8e00316, since their
inputs' hashes were unchanged, and ran the new stage, the final views, the
stream, the project's own checks and every sign-off check.

Route
-----

The ECO had left 170 violations after its antenna repair. In the fresh
session the first passes ended at 27, the next at 9 and the last at 0::

    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    flow: detailed route left 0 violations
    [INFO ANT-0002] Found 1 net violations.
    flow: eco_route took 1814 s, exit status 0

The stage took 1,814 s at 14 threads. The one antenna net was left as it
was, since this stage did not yet repair antennas.

Sign-off
--------

The verdict is SIGNOFF FAIL, 21 checks passed. Routing, LVS and DRC fail
only because their pending rows no longer match anything::

    FAIL  routing      6 of 7 items passed, 1618 s
            fail pending/*: nothing fails under the pending row brume:routing: remove the row
    FAIL  lvs          11 of 12 items passed, 1897 s
            fail pending/shorts: nothing fails under the pending row brume:lvs:shorts: remove the row
    FAIL  drc          3 of 4 items passed, 4350 s
            fail pending/*: nothing fails under the pending row brume:drc: remove the row

Those three rows are removed from signoff/pending. Timing, slew,
capacitance, clock slew, antenna and mutants read as on commit 8e00316, and
the project's clock check reads the same skew and SRAM advance, since the
placement, the tree and the ECO are the same.

========================  ====================  ====================
Figure                    Commit 8e00316        Commit 40f4613
========================  ====================  ====================
Router violations         170 (ECO)             0 (ECO route)
Routing markers           25, 13 shorts         0
LVS                       7 shorts              clean
DRC                       5 spacing errors      clean
Antenna nets              1 (net32289)          1 (net32289)
Setup, slow               -1.221 ns, 2 ends     -1.221 ns, 2 ends
Hold, worst               +0.017 ns             +0.017 ns
Slew and capacitance      24 and 10 pins        24 and 10 pins
Clock slew, typical       662 ps at 2 pins      662 ps at 2 pins
core_clk skew, slow/fast  1.303 / 0.726 ns      1.303 / 0.726 ns
Cell area                 1,018,360 um2         1,018,360 um2
Sign-off time             3,374 s               4,350 s (DRC last)
========================  ====================  ====================

The run shared the machine with the flow of the next commit's clock tree,
so its times are not comparable with those of commit 8e00316.
eco_route_final.png is the routed
layout of this run, written by flow/picture.py from the final DEF.

What is left
------------

The antenna net gets a diode in the ECO route stage ahead of its route from
the next commit on. In a trial on this ECO database in a fresh session,
``repair_antennas`` put in one diode and ``check_antennas`` then found no
net over the ratio. The remaining misses belong to the tree and to the nets
that the ECO keeps as routed, and stand in signoff/pending.
