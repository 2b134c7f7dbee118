Clock trunk trial
=================

The tree builder lays one H-tree over the core, and its branch nets cross
SRAM rows. The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally,
so such a net detours through a gap, and its delay moves from one route to
the next. This trial replaces that H-tree of core_clk with a hand-built
trunk whose nets cross an SRAM row only in the column gap, west of the
bank or in the east column. Taps sit in each channel and band, and the
tree builder builds only the small trees below them. The taps are then
padded toward the latest one with buffer stages.

The tree stage is runs/trials/clock_trunk.patch, on commit 8e00316. It
replaces flow/cts.tcl and puts clock nets on Metal3 to Metal5
(flow/config.tcl, flow/setup.tcl). Every trial started from the placement
of commit 8e00316 at one thread. Each figure is a fresh global route of
the stage's database (flow adjustments, 20 rounds, no pin access) with
``scripts/check_clock.tcl`` on it, one corner a session, the way
clock_regions_trial.rst measured the flow's tree and the tree by region.
The route is runs/trials/route_tree.tcl (``MEASURE_IN`` names the tree
stage's database and ``MEASURE_OUT`` the routed copy), run from the root
of the patched checkout with ``FLOW_BUILD`` set, and ``make check-clock
ODB=...`` then reads the routed copy.

Results
-------

Times are in ns. Trials 1 to 4 stop before the setup and hold repairs;
trial 6 and the reference rows run the whole stage.

==================================  ==============  ===========  ==============  =======  ==========
Tree                                Skew slow/fast  Insertion    SRAM advance    Clock    Stage time
                                                    mean, slow   slow            buffers
==================================  ==============  ===========  ==============  =======  ==========
The flow's H-tree                   1.485 / 1.023   2.808        0.418 to 1.005  1,351    264 s (4)
Tree by region                      0.621 / 0.498   4.260        0.495 to 0.998  1,504    600 s (4)
1: trunk, taps, three pad rounds    0.438 / 0.338   3.094        0.670 to 0.848  1,866    456 s
2: trunk nets on Metal3 to Metal5,  0.303 / 0.262   3.179        0.589 to 0.903  2,087    420 s
   300 um repeaters round SRAMs
4: channel-mouth registers joined,  0.255 / 0.182   2.959        0.670 to 0.896  1,970    517 s
   size trim measured per size
5: address channel split, whole     0.188 / 0.122   3.230        0.853 to 1.053  1,985    690 s
   stage
6: trim and pad ahead of the last   0.170 / 0.121   3.096        0.597 to 0.840  1,939    827 s
   SRAM round, whole stage
6, one more pad round on a fresh    0.156 / 0.140   3.280        0.642 to 0.883  1,965    240 s
   route of its result
==================================  ==============  ===========  ==============  =======  ==========

Trial 3 used a faulty trim and is left out of the table (0.229 / 0.173 ns,
SRAM advance 0.256 to 1.397 ns). Every clock net stays at 8 loads or fewer
in every trial.

On trial 6's route the check fails only two items::

    check: FAIL slow: core_clk register skew 0.170 ns, over the specification's 0.150 ns
    check: FAIL slow: SRAM clock advance 0.597 ns at staging.slot[0].low.memory, outside 0.600 to 1.000 ns
    check: ok   fast: core_clk register skew 0.121 ns, within the specification's 0.150 ns

With the trunk, the taps hardly move between two routes. In trial 4 every
tap but one moved by 0.045 ns or less between the stage's own route and a
fresh one, where the trees by region moved by 0.1 to 0.3 ns. What is left
is the balance. One ``sg13g2_buf_4`` pad is 0.147 ns at slow, so a tap
can miss the latest by half a pad. A pad adds 0.43 of its slow delay at
fast, while wire adds about the same at both, so taps aligned at slow
still spread by about 0.09 ns at fast. A second pad round on a fresh route
made both corners worse (0.264 / 0.156 ns), for a reason not traced.

Global route stage
------------------

The flow's global route stage then ran on trial 6's database at one
thread, in the patched checkout with ``repair_antennas -allow_congestion``
after the incremental routes (as in the third run of the tree by region,
clock_regions_trial.rst). Its full routes fitted, before and after the
repairs, and setup and hold were met at both corners::

    flow: global route overflow: 0
    flow: overflow after repair, full route: 0
    flow: global route, slow: setup WNS 0.027 ns, TNS 0.000 ns
    flow: global route, fast: hold WNS 0.052 ns, TNS 0.000 ns
    flow: violations: slew 22, capacitance 4, fanout 0

The flow's own tree on the same placement read -0.063 ns of setup and
-0.019 ns of hold at fast there (clock_regions_trial.rst).

What was not run
----------------

No trial was routed in detail or extracted. The clock slew, the final
global route and antennas were not checked. Trial 6's hold repair added 774 cells (the
flow's tree: 866). The size trim changes every tap at once, so each
measured shift includes its neighbours' change. Legalization moved trunk
cells by up to 136.2 um, and no trunk net was checked for detours. The
stage takes 827 s at one thread against the flow's 264 s at four.
