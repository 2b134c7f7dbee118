Sign-off of the trunk tree
==========================

This is the first full sign-off of the trunk clock tree, on commit 6dc4d1b
(flow of commit a9e15f6, RTL of commit 0000af3). ``make signoff
SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` reused every stage up to the ECO
from the build recorded in runs/clock_trunk_flow.rst and ran the ECO route,
the final views, the GDS, every sign-off check in both modes and the
project's own checks.

ECO route
---------

The stage found the one antenna net that the ECO left, put a diode beside
it and routed the ECO's 152 leftovers in 706 s at 14 threads::

    flow: 1 nets break the antenna rules on the ECO's route
    flow: detailed route left 0 violations
    flow: 0 nets break the antenna rules

Verdict
-------

::

    SIGNOFF FAIL brume (not signed off): 24 passed; failed: antenna, clocks; open: mutants, slack, electrical

Antenna and clocks failed only on pending rows that matched nothing: the
antenna net and the clock pin slew of the H-tree are gone. Routing, LVS
and DRC pass. What stays open::

    fail setup/func/slow_1p08V_125C: -0.31442 ns (at least 0), counters.verdict_valid$_DFF_PN0_/Q to staging.slot[1].frame_address.memory/A_MEN; 1 of 11555 endpoints miss
    fail slew/func/slow_1p08V_125C: 6 pins over; worst staging.slot[1].high.memory/A_DIN[41] 1.088 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 11 pins over; worst fanout32480/X 351.1 fF (at most 300)
    fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)

The project's clock check on sign-off's extraction::

    check: FAIL slow: core_clk register skew 0.242 ns, over the specification's 0.150 ns
    check: ok   fast: core_clk register skew 0.119 ns, within the specification's 0.150 ns
    check: slow: SRAM clock advance least 0.535 ns, greatest 0.765 ns over 12 SRAMs

The four ``slot[N].low`` SRAMs lie below the window of 0.6 to 1.0 ns, at
0.535 to 0.574 ns. The ECO's own extraction had read the same skew
(2.892 to 3.134 ns at slow), so the spread comes from the routed clock
wires, not from the sign-off's extraction. The tree stage had estimated
0.156 ns on its global route. The other own checks pass: the four-state
reset, the floorplan and scan check, the TopMetal2 check, the one-edge
test mode run and the scan shift of all sixteen chains.

========================  ===================  ===================
Figure                    Commit 40f4613       Commit 6dc4d1b
========================  ===================  ===================
Setup, slow               -1.221 ns, 2 ends    -0.314 ns, 1 end
Hold                      +0.017 ns            +0.074 ns
Slew over, slow           24 pins              6 pins
Capacitance over, slow    10 pins              11 pins
Clock pin slew, typical   662 ps at 2 pins     met
Antenna                   1 net                none
core_clk skew, slow       1.303 ns             0.242 ns
core_clk skew, fast       0.726 ns             0.119 ns
SRAM advance, slow        0.389 to 0.933 ns    0.535 to 0.765 ns
Power                     86.4 mW              90.5 mW
Cell area                 1,018,360 um2        1,018,820 um2
========================  ===================  ===================

Every slew and capacitance miss lies on a net that the ECO kept as routed
because it crosses an SRAM row. The setup miss runs from
``verdict_valid`` through two ``sg13g2_buf_2`` that drive 0.27 pF and
0.22 pF across the bank, each with about 0.6 ns of delay.
