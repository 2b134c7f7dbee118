Trim ECO, kept cells stay in place
==================================

The base layout of commit b6ed9c2 (RTL of commit 50a69d5, with the SRAM pin
fields driven by buffers of their own) was routed and signed off with
``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``. Every slew miss at
the SRAM pins of the earlier layouts was gone. Electrical still failed, on
two nets only, at every corner in both modes::

    fail slew/func/slow_1p08V_125C: 12 pins over; worst place28045/A 3.132 ns (at most 2.507), ANTENNA_620/A 3.132 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst staging.plaintext_q[59]$_DFFE_PN0P_/Q 490.5 fF (at most 300), staging.plaintext_q[46]$_DFFE_PN0P_/Q 473 fF (at most 300)

Diagnosis
---------

Both flops sit in the north band at y = 971 um and drive a buffer at the
pin field of slot 1's low SRAM (y = 257 to 261 um), through the 30 um gap
between the two SRAM columns. The nets' capacitance in each stage's
extraction:

======================================  ========  ========  ==========  ========
Net                                     Route     ECO       ECO route   Trim ECO
======================================  ========  ========  ==========  ========
``staging.plaintext_q[59]``             0.105 pF  0.138 pF  0.138 pF    0.429 pF
``staging.plaintext_q[46]``             0.189 pF  0.218 pF  0.218 pF    0.411 pF
======================================  ========  ========  ==========  ========

The trim ECO's room step pushed the pin-field buffers ``place28045`` and
``place28079`` by about 6 um to make room for a changed cell (it moved 36
cells, at most 6.18 um). A moved cell's nets lose their wires, so both long
nets were routed again in the crowded gap, came out at twice to three times
their capacitance and needed antenna diodes (``ANTENNA_619`` and
``ANTENNA_620``). The stage's limit repair had run before that route and
read no miss (``limit round 1: 0 drivers over a limit``).

This is the reason the ECOs keep the nets that cross an SRAM row as routed:
routed again after the main route, such a net detours. The ECO stage already
kept those nets' cells in place; the trim ECO kept the nets only from
buffering and let its room step push their cells.

Fix
---

flow/eco_trim.tcl now treats every cell on a kept net as fixed in the room
step, as it does SRAMs, clock cells and trimmed cells, and reports the pins
over a slew or capacitance limit on its own final extraction.

Result
------

``make signoff SIGNOFF_REVISIONS=base SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record``
with this flow/eco_trim.tcl (commit 424bb24) reran the trim ECO and
everything after it. It ran beside the final revision's detailed route at
14 threads, so the trim ECO took 4,046 s (2,056 s before).

======================================  ==============  ===============
Figure                                  Before          After
======================================  ==============  ===============
Cells pushed by the room step           36, <= 6.18 um  34, <= 7.56 um
Nets routed again                       191             176
Antenna repairs (nets before each)      3, 0            3, 1, 0
Setup WNS at slow, stage extraction     +0.060 ns       +0.039 ns
Hold WNS at slow / fast                 +0.142 / 0.051  +0.142 / 0.051
Register arrival spread, slow / fast    98 / 96 ps      101 / 96 ps
Pins over a limit, stage extraction     not reported    0
Sign-off electrical                     12 slew, 2 cap  none
======================================  ==============  ===============

The worst slew left at slow is 0.520 ns against 0.595 ns at
``staging.slot[2].frame_address.memory`` pin ``A_ADDR[6]``. The sign-off
read SIGNOFF FAIL on one item alone, that the pending electrical row had
nothing left under it (28 checks passed, the mutants open). Electrical
passes at every corner in both modes, the typical corner included, and its
pending row is removed. Setup is +0.148 ns at slow and hold +0.066 ns, the
power 89.0 mW (runs/signoff.csv). The project's clock check reads a
core_clk register skew of 101 ps at slow and 96 ps at fast and an SRAM
clock advance of 0.683 to 0.907 ns at slow. Every own check passed.
