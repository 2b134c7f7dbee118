Clock tree balancing trial
==========================

core_clk's register skew is the spread of the registers' latest clock
arrivals, and the tree builder leaves it at 0.6 to 0.7 ns at slow with
placement parasitics. This trial hangs groups of registers on other taps
of the tree after it is built. It ran on the placed database of RTL
commit 1421766 (before the corner blockage of commit 6e785cf), beside a
plain tree stage on the same database.

Cause
-----

A walk up the tree from the latest leaves shows where the time goes. The
leaf buffer ``clkbuf_leaf_331_core_clk_regs`` sits at (1616, 226) in
channel A, and its driver ``clkbuf_6_34_0_core_clk_regs`` at (1422, 1009),
above the bank. The tree builder clusters sinks by location and cannot see
that only Metal5 crosses the bank, so one net spans the whole bank, and its
stage takes 0.48 ns of the leaf's 2.81 ns at slow. The routed net has to
go round the bank, which is one reason why routed skew (0.736 ns on commit
06e26fb) is worse than the tree stage's. The gated trees also sit apart
from one another: the registers behind the packer's gate average 2.53 ns,
those behind the staging write gate 2.97 ns.

Method
------

``runs/trials/clock_balance.tcl`` is sourced from a copy of
``flow/cts.tcl`` right after the first ``estimate_parasitics
-placement``::

    awk '{print} /^estimate_parasitics -placement$/ && !done {print "source runs/trials/clock_balance.tcl"; done=1}' \
      flow/cts.tcl > /tmp/cts_trial.tcl
    FLOW_BUILD=DIR openroad -threads 1 -no_init -no_splash -exit /tmp/cts_trial.tcl

A group is a clock gate with every register behind it, a leaf buffer with
its registers, or a register hung directly on an inner net. Each group
whose mean arrival lies more than 50 ps from the registers' median at slow
gets an ``sg13g2_buf_8`` beside a tap of its own tree. The tap is chosen
so that its arrival plus the branch delay, fitted each round to the
branches already made, brings the group to the median. The first round
moves only clock gates, and a group is moved at most twice.

Results
-------

Figures are the tree stage's own report, after the SRAM branches and the
hold repair, with placement parasitics.

===============================  ==========  ===================
Figure                           Tree stage  Tree with balancing
===============================  ==========  ===================
core_clk skew, slow              0.660 ns    0.301 ns
core_clk skew, fast              0.529 ns    0.287 ns
core_clk insertion, slow, mean   2.371 ns    2.373 ns
SRAM clock advance, slow         0.704 to    0.695 to 0.881 ns
                                 0.880 ns
Balancing buffers                -           677
Hold repair cells                753         616
===============================  ==========  ===================

The rounds converge at 0.276 ns before the SRAM branches::

    flow: balance round 2: moved 628 groups, 633 buffers; branch 0.077 ns + 0.239 ns per mm; core_clk 2.221 to 2.564 ns at slow, skew 0.343 ns
    flow: balance round 3: moved 217 groups, 669 buffers; branch 0.092 ns + 0.243 ns per mm; core_clk 2.190 to 2.469 ns at slow, skew 0.278 ns
    flow: balance round 5: moved 3 groups, 677 buffers; branch 0.093 ns + 0.237 ns per mm; core_clk 2.190 to 2.466 ns at slow, skew 0.276 ns

The skew halves, and the hold repair needs 137 fewer cells, but 0.3 ns is
still twice the specification's 150 ps. The groups left at the ends are
leaves behind the first engine's gate, which swing from one end to the
other as they move, and the linear branch model cannot place them closer.
The trial balances at slow only, and the fast corner follows less well.

Not done
--------

The trial stops at the tree stage: it has not been routed, so its effect
on global-route overflow, on routed skew and on clock slew is unknown, and
it is not in the flow. The 677 new branches are long clock nets across
the channels' mouths, the region where the router already leaves most of
its violations.

Second trial, with leaf buffers
-------------------------------

Commit 9864407 gives the gated trees leaf buffers where a net reaches
registers over 150 um away, which took the plain tree stage's skew from
0.631 ns to 0.568 ns at slow. The trial ran again on the placed database of
RTL commit 0000af3, with the leaf buffers taken as groups of their own (the
change to ``runs/trials/clock_balance.tcl`` in the commit that records this
run)::

    balance round 2: moved 556 groups, 561 buffers; branch 0.064 ns + 0.257 ns per mm; core_clk 2.261 to 2.584 ns at slow, skew 0.323 ns
    balance round 3: moved 234 groups, 597 buffers; branch 0.093 ns + 0.238 ns per mm; core_clk 2.188 to 2.576 ns at slow, skew 0.388 ns
    balance round 5: moved 20 groups, 614 buffers; branch 0.092 ns + 0.239 ns per mm; core_clk 2.198 to 2.576 ns at slow, skew 0.378 ns

===============================  ==========  ===================
Figure                           Tree stage  Tree with balancing
===============================  ==========  ===================
core_clk skew, slow              0.568 ns    0.397 ns
core_clk skew, fast              0.429 ns    0.297 ns
Balancing buffers                -           614
Hold repair cells                707         748
===============================  ==========  ===================

The third round moved the early groups past the median again, and the
rounds settled 50 ps above the second round's spread. The gain is a third
of the skew, for 614 more clock buffers and 41 more hold cells, and still
2.6 times the specification's 150 ps, so the balancing stays out of the
flow, and the flow's run of the same commit goes on without it.
