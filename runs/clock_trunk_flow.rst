Clock trunk tree in the flow
============================

Commit f9565e5 puts the trunk tree of the clock trunk trial into the flow's
tree stage (flow/cts.tcl), with clock nets on Metal3 to Metal5. The tree
builder now builds only the trees below the taps, and the flow's own script
builds the trunks to them, balances the taps by pads and trims, and hangs
the SRAMs on the free tree. Since flow/config.tcl and flow/setup.tcl are
inputs of every stage from the floorplan on, ``make signoff`` redid the
floorplan, scan, grid and placement and every stage after them, at four
threads.

Tree stage
----------

The stage took 785 s. Its own report, on a global route of the tree with
the route stage's resources::

    flow: built the trunks with 61 taps, 12 hubs and 80 repeaters
    balanced, slow: register arrivals 3.032 to 3.189 ns, spread 0.156 ns, widest tap 0.055 ns
    balanced, fast: register arrivals 1.322 to 1.457 ns, spread 0.136 ns, widest tap 0.028 ns
    tree, slow: SRAM clock advance least 0.599 ns, greatest 0.846 ns
    tree, slow: cfg_clk insertion delay mean 1.176 ns, skew 0.161 ns over 581 registers
    tree, slow: hclk insertion delay mean 0.686 ns, skew 0.029 ns over 159 registers
    hold repair added 774 cells

These are the stage's estimate, not the project's clock check, which runs
on sign-off's extraction of the routed design.

Global route
------------

The global route stage (1,861 s) fitted with no overflow, on its full
route before and after the repairs, and read setup +0.027 ns at slow and
hold +0.052 ns at fast, with 22 slew and 4 capacitance violations. These
are the figures of the earlier trial of that stage, to the last digit.

The final global route, a fresh session on the repaired database, then
overflowed by 27 with Metal1 reserved at 0.3, and the route stage refused
to start::

    route: Total          1927778        594721           30.85%             5 /  3 / 27
    [ERROR FLW-0070] global route has 27 overflow; detailed route is not started

Every overflowing gcell was horizontal, at the mouths of the 40 um channel
between the rows of frame-address SRAMs (x 1,310 to 1,317 um and 1,692 to
1,699 um, y 1,267 to 1,324 um). The channel faces SRAM pins from both
sides and carries a trunk from its west end, whose nets (for example
``clock_repeater_5_net`` and ``clock_repeater_45_net``) stand in the
congested gcells. Metal1 is the one horizontal layer whose tracks the
final route holds back, so the reserve was tried lower, each from the same
repaired database in a session of its own at four threads:

=========================  ========  =============  ===========  ==============
Metal1 reserve, rounds     Overflow  Setup, slow    Hold, fast   Slew, cap.
=========================  ========  =============  ===========  ==============
0.5, 30                    82        -              -            -
0.3, 30 (the flow's)       27        +0.060 ns      +0.053 ns    9, 2
0.3, 60                    27        -              -            -
0.2, 30                    16        -              -            -
0.2, 60                    18        -              -            -
0.1, 30                    9         +0.059 ns      +0.052 ns    13, 3
0.0, 30                    0         +0.070 ns      +0.053 ns    9, 2
=========================  ========  =============  ===========  ==============

More rounds did not help, and
each step of the reserve took some overflow away. Commit a9e15f6 sets the
reserve to 0.0, and the flow's stage took the 0.0 trial's database, whose
script differs from the committed one in comments only. Metal1 usage in
the final route rose from 8,649 to 13,976 gcell tracks. Whether the
detailed router's pin access suffers from that is judged at the route.

Address channel blockage trial
------------------------------

A trial of commit f1da071 with a 60% partial blockage over the address
channel in the placement (runs/trials/address_channel_blockage.patch), and
the final route's old Metal1 reserve of 0.3, ran from placement through the
final global route at four threads. The global placer raised the flow's
target density of 0.60 to its least feasible one, as it also does in the
flow's own placement (0.71 there)::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [INFO GPL-1004] Minimum Feasible Density        0.7200 (cell_area / free_area)

It placed the address channel at 45.4% (49.0% in the final revision's estimate), where the flow's
placement had it at 83.5%. The worst region is then the east column at
78.9%. The tree stage read 0.161 ns of skew at slow and 0.142 ns at fast,
with the SRAM advance from 0.767 to 0.924 ns at slow.

The final global route then fitted at the 0.3 reserve with no overflow, and
left 2 slew and no capacitance violations. Setup missed, though::

    final global route overflow: 0
    final global route, slow: setup WNS -0.635 ns, TNS -1.111 ns
    final global route, fast: hold WNS 0.050 ns, TNS 0.000 ns

The worst path runs from ``counters.verdict_valid`` to the enable of
``staging.slot[3].low.memory``, as on commit 8e00316, and the next two are
SRAM reads into ``staging.capture_high_q`` (-0.33 and -0.15 ns). The
blockage is therefore kept as a trial. It removes the overflow at its
cause, where the zero reserve works round it, but it costs setup that the
flow's placement does not lose.

Detailed route
--------------

The detailed route of commit a9e15f6 took 8,419 s at 14 threads, against
8,095 s on commit 8e00316, while a trial at four threads shared the
machine for its first hour. The zero Metal1 reserve did not hurt the
router: its main passes ended at 258 violations, against 731 on commit
8e00316::

    [INFO DRT-0199]   Number of violations = 65628.
    [INFO DRT-0199]   Number of violations = 36787.
    [INFO DRT-0199]   Number of violations = 34868.
    [INFO DRT-0199]   Number of violations = 2228.
    [INFO DRT-0199]   Number of violations = 258.
    flow: 167 nets break the antenna rules after routing
    flow: detailed route left 4027 violations after antenna repair
    flow: 9 nets break the antenna rules after repair

The ECO's own extraction of this route, with sign-off's capacitance
scaling, reads::

    flow: route, extracted, slow: setup WNS -0.469 ns, TNS -1.026 ns
    flow: route, extracted, fast: hold WNS -0.016 ns, TNS -0.016 ns
    flow: kept 583 nets across 6 SRAM rows and their 2166 cells as routed

On commit 8e00316 the same extraction read setup -1.266 ns at slow and
hold -0.146 ns at fast.

==========================  ==============  ==============
Figure                      Commit 8e00316  Commit a9e15f6
==========================  ==============  ==============
Final global route setup    -1.072 ns       +0.070 ns
Final global route hold     -0.221 ns       +0.053 ns
Route's main passes         731             258
After antenna repair        3,857           4,027
Antenna nets after repair   13              9
Route setup, extracted      -1.266 ns       -0.469 ns
Route hold, extracted       -0.146 ns       -0.016 ns
ECO setup, extracted        -1.351 ns       -0.439 ns
ECO hold, extracted         +0.002 ns       +0.044 ns
ECO router violations       170             152
Route time                  8,095 s         8,419 s
==========================  ==============  ==============

Tap balance
-----------

The per-tap lines of the tree stage's log show what limits its balance. At
slow the tap middles spread 0.132 ns, about one whole pad stage of
0.142 ns, so the pads' quantization sets the spread. The trim by tap size
did not balance: 59 of the 61 taps took ``sg13g2_buf_4``, which moved
almost every tap alike, and the last balance round put one shared pad on
each of the eight roots, which added insertion delay and left the spread
as it was. Trials of a finer trim (pairs of tap and last-pad sizes) reached
0.151 ns at slow and 0.132 ns at fast, with the insertion delay 0.56 ns
lower. But in those trials the in-session measurement of the trims stayed
flat for 39 of 61 taps, where the same swaps on a saved database moved
every tap, and a fresh global route of the best trial read 0.341 ns at
slow. The cause of the flat measurement was not traced, so none of that
is in the flow.

ECO
---

The ECO took 2,489 s at 14 threads. On its own extraction, with sign-off's
capacitance scaling::

    flow: detailed route left 152 violations after antenna repair
    flow: 1 nets break the antenna rules after repair
    flow: ECO, extracted, slow: setup WNS -0.439 ns, TNS -0.492 ns
    flow: ECO, extracted, fast: hold WNS 0.044 ns, TNS 0.000 ns

On commit 8e00316 the same figures were -1.351 ns (TNS -1.670 ns), hold
+0.002 ns and 170 violations. The 152 violations and the one antenna net
are what the ECO route stage takes in, with its diode repair ahead of its
route.

Not yet run
-----------

The ECO route stage was started and stopped in its pin access, so that the
session ended between runs. The ECO route, the final views and sign-off
have not run on the trunk tree, so no routed skew, clock slew or sign-off
figure exists for it yet. The setup miss left after the ECO is 0.439 ns at
slow, on its own extraction.
