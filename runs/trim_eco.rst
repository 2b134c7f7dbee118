Clock trim and sizing ECO
=========================

On the first sign-off of the trunk tree (runs/trunk_signoff.rst) the
routed ``core_clk`` registers spread 0.242 ns at slow, the four SRAMs of
the low row had 0.535 to 0.574 ns of clock advance, and setup, slew and
capacitance missed on nets that the ECO keeps as routed because they cross
an SRAM row. The tree stage balances its taps by whole pads of about
0.14 ns at slow, which is coarser than the target. The stage
``flow/eco_trim.tcl`` now runs after the ECO route, on that route's
extraction (``flow/extract_eco.tcl``), with sign-off's capacitance scaling.
It makes these edits in turn:

- It gives each low-row SRAM branch whose advance is under 0.65 ns an
  ``sg13g2_buf_16`` branch buffer, where that brings the SRAM earlier.
- It trims each tap by swapping its tap buffer and the one or two pads
  above it to ``sg13g2_buf_2``, ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``
  or ``sg13g2_dlygate4sd2_1``, none wider than the cell that it replaces.
  Each swap is measured on every tap at once. The stage then chooses the
  trims that fit every tap into a window of 0.1 ns at both corners with the
  fewest changed cells.
- It repairs slew and capacitance, with the nets across the SRAM rows kept
  from buffering, and then steps up the size of each driver that stays over
  a limit.
- It sizes up the cells of the failing setup paths, with sizing alone, and
  repairs hold with the test pins free.
- It legalizes the changed cells with every other cell locked. A resized
  cell that the legalizer takes over 40 um away goes back to its old size
  and place, and the path is sized again around it.
- It routes the touched nets and repairs antennas, then extracts the route
  and reports slack and spread.

Trials
------

Each trial ran the stage on the ECO route of commit 6dc4d1b.

The first trial allowed wider cells. Before the route it estimated a
spread of 0.112 ns at slow and 0.068 ns at fast, and setup +0.064 ns. After
the route, one tap came out 0.8 ns late::

    flow: legalization moved clock_tap_3 farthest, by 164.0 um
    flow: trim ECO, extracted, slow: core_clk register arrivals 2.994 to 3.893 ns, spread 0.899 ns

Its ``sg13g2_buf_8`` tap buffer had been legalized 164 um away among the
locked cells. Without its 10 registers, the taps spread 2.994 to 3.097 ns
(0.103 ns) on that route, so the trims themselves held through the route.
From then on, only cells as narrow as the ones that they replace are tried.

On commit bf7a377 the stage itself ran in the flow, in 1,036 s at 14
threads::

    flow: put _214198_ back as sg13g2_inv_1, since legalization moved it 109 um
    flow: trim ECO, extracted, slow: setup WNS -0.538 ns, TNS -0.601 ns
    flow: trim ECO, extracted, fast: hold WNS 0.049 ns, TNS 0.000 ns
    flow: trim ECO, extracted, slow: core_clk register arrivals 3.012 to 3.151 ns, spread 0.139 ns
    flow: trim ECO, extracted, fast: core_clk register arrivals 1.280 to 1.361 ns, spread 0.081 ns

Three causes showed in that run. Taps 5 to 7 came out about 0.03 ns later
than measured, because the bigger SRAM branch buffers, swapped after the
trims, load the same hub. The trim of ``clock_tap_0`` to ``sg13g2_buf_1``
launches ``verdict_valid`` 0.086 ns later into the path that misses. And
the one resize on that path was put back without a second sizing.
``repair_design`` also left every slew and capacitance miss, since it may
not buffer the kept nets and did not resize their drivers. Sign-off of that
commit read setup -0.407 ns, 6 pins over slew and 12 over capacitance. The
stage now advances the SRAM branches before it measures the trims, sizes
the drivers over a limit itself, and sizes a path again after a put-back.

Two traps of the timer came up while the stage was written. After a clock
edit, the tree stage's arrival reader, which runs a slack search for each
pin, took about 0.3 s a pin. ``sta::vertex_worst_arrival_path`` returned
the arrivals from before the edit. The stage brings the timer up to date
once after each set of edits, with ``sta::find_timing_cmd 0``, and then
reads the arrivals directly. A check of that update on one pad (to
``sg13g2_dlygate4sd2_1`` and back) moved its register by 0.180 ns at slow
and back to the same figure.

Sign-off of commit bf7a377
--------------------------

``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` on commit bf7a377
reused every stage up to the ECO route and its extraction, and ran the trim
ECO, the final views, the GDS, every sign-off check in both modes and the
project's own checks::

    SIGNOFF OPEN brume (not signed off): 26 passed; open: mutants, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.40722 ns (at least 0), counters.verdict_valid$_DFF_PN0_/Q to staging.slot[1].frame_address.memory/A_MEN; 1 of 11555 endpoints miss
    fail slew/func/slow_1p08V_125C: 6 pins over; worst staging.slot[1].high.memory/A_DIN[41] 1.086 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 12 pins over; worst fanout32563/X 371.1 fF (at most 300)
    check: ok   slow: core_clk register skew 0.139 ns, within the specification's 0.150 ns
    check: ok   fast: core_clk register skew 0.081 ns, within the specification's 0.150 ns
    check: slow: SRAM clock advance least 0.629 ns, greatest 0.829 ns over 12 SRAMs

Antenna, clocks, routing, LVS and DRC pass, and every own check passes,
the clock check included. Sign-off's extraction read the same skew as the
stage's own (0.139 ns and 0.081 ns).

========================  ===================  ===================
Figure                    Commit 6dc4d1b       Commit bf7a377
========================  ===================  ===================
core_clk skew, slow       0.242 ns             0.139 ns
core_clk skew, fast       0.119 ns             0.081 ns
SRAM advance, slow        0.535 to 0.765 ns    0.629 to 0.829 ns
Setup, slow               -0.314 ns, 1 end     -0.407 ns, 1 end
Hold                      +0.074 ns            +0.080 ns
Slew over, slow           6 pins               6 pins
Capacitance over, slow    11 pins              12 pins
Power                     90.5 mW              90.6 mW
Cell area                 1,018,820 um2        1,019,550 um2
Verdict                   FAIL (stale rows)    OPEN
========================  ===================  ===================

Limits trial
------------

A trial of the next version of the stage (commit b6531c0 without its locked
trims) ran on the same ECO route, in 14 threads::

    flow: put staging.address_index_q\[1\]$_DFFE_PN0P_ back as sg13g2_sdfrbpq_1, since legalization moved it 269 um
    flow: detailed route left 0 violations
    flow: 7 nets break the antenna rules after the route
    flow: 0 nets break the antenna rules after repair
    flow: trim ECO, extracted, slow: setup WNS 0.040 ns, TNS 0.000 ns
    flow: trim ECO, extracted, fast: hold WNS 0.018 ns, TNS 0.000 ns
    flow: trim ECO, extracted, slow: core_clk register arrivals 2.973 to 3.201 ns, spread 0.228 ns

Setup met on the stage's extraction, which read 0.09 to 0.13 ns worse
than sign-off's on the earlier runs. The spread came from two taps that
the legalizer moved: ``clock_tap_19``, trimmed to ``sg13g2_buf_1``, moved
31.6 um and came out at 3.191 to 3.201 ns, and the pad above
``clock_tap_44`` moved 42 um, so its trim was put back and the tap stayed
at 2.973 ns. Since no trimmed cell is wider than the one that it replaces,
commit b6531c0 locks the trimmed cells in place. Of the drivers that the
limit rounds sized up, several were put back, among them both
``staging.address_index_q`` flops (241 and 269 um), so some capacitance
misses will stay.

The same trial showed that the ECO's list of kept nets did not reach every
net: names with bus brackets match no pattern of ``get_nets``, and 274 of
the ECO's lookups warned (STA-0361), so those nets were not kept from
buffering there. The trim ECO finds its kept nets by exact name from
commit b6531c0 on; the ECO stage itself still has the fault.

Commit b6531c0
--------------

The stage of commit b6531c0 ran in the flow in 2,430 s at 14 threads, on
the same ECO route. It gave seven SRAM branches the bigger buffer (the
four of the low row from 0.521 to 0.570 ns up to 0.570 to 0.613 ns before
the trims), trimmed the taps with 43 changed cells, and sized 14 drivers
over a limit::

    flow: trim windows of 0.100 ns from 3.033 ns at slow and 1.259 ns at fast need 43 changed cells
    flow: limit round 1: 15 drivers over a limit, 14 sized up
    flow: put staging.address_index_q\[0\]$_DFFE_PN0P_ back as sg13g2_sdfrbpq_1, since legalization moved it 241 um
    flow: sized again in round 1, on the extraction, slow: setup WNS 0.109 ns, TNS 0.000 ns
    flow: 2 nets break the antenna rules after repair
    flow: trim ECO, extracted, slow: setup WNS 0.040 ns, TNS 0.000 ns
    flow: trim ECO, extracted, fast: hold WNS 0.049 ns, TNS 0.000 ns
    flow: trim ECO, extracted, slow: core_clk register arrivals 3.039 to 3.139 ns, spread 0.099 ns
    flow: trim ECO, extracted, fast: core_clk register arrivals 1.293 to 1.366 ns, spread 0.073 ns

No trimmed cell moved. Sign-off's checks of slack, electrical, clocks and
antenna on its final views (``signoff run signoff/brume.toml --only
slack,electrical,clocks,antenna``, with the pending rows of commit
f313ec2) read::

    figures: period_ns=8.333 setup_slack_ns=0.10832 hold_slack_ns=0.080874
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row brume:slack:setup/func/slow_1p08V_125C: remove the row
    fail slew/func/slow_1p08V_125C: 5 pins over; worst staging.slot[1].frame_address.memory/A_DIN[13] 0.7198 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst staging.address_index_q[0]$_DFFE_PN0P_/Q 312.6 fF (at most 300)
    fail nets: 2 nets break an antenna rule: net27175 on Metal2 at place27175/A (ratio 246.44, at most 200.00), net31356 on Metal2 at _140875_/A2 (ratio 225.15, at most 200.00)
    PASS  clocks       22 of 22 items passed, 367 s

Setup is met at every corner, by 0.108 ns at slow, so its pending row is
removed. Two nets that the stage's route made break the antenna rule after
its repair, and they stand in a new pending row. The two capacitance misses
are the ``staging.address_index_q`` flops that the stage put back.

The full ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` of commit
b6531c0 then ran to its verdict, with the pending rows of commit f313ec2::

    SIGNOFF FAIL brume (not signed off): 25 passed; failed: antenna, slack; open: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record
    check: ok   slow: core_clk register skew 0.099 ns, within the specification's 0.150 ns
    check: ok   fast: core_clk register skew 0.073 ns, within the specification's 0.150 ns
    check: slow: SRAM clock advance least 0.633 ns, greatest 0.836 ns over 12 SRAMs

Slack failed only on the setup row that matched nothing, and antenna on
the two nets, which had no row when the run started. Routing, LVS and DRC
pass, and every own check passes. With the rows of commit e13d186, the
rerun of slack and antenna alone read slack PASS and antenna OPEN. The
layout picture runs/trim_eco_final.png is of this commit.

Room beside the changed cells, commit 1ee0d80
---------------------------------------------

On commit b6531c0 the legalizer, with every unchanged cell locked, took
the sized-up ``staging.address_index_q`` flops 241 and 269 um away and
the wire buffers ``wire32437`` and ``wire32438`` (the drivers of
``A_DIN[12]`` and ``A_DIN[13]`` of the frame-address SRAMs of slots 1 and
3) over 100 um, so all were put back, and two antenna nets were left after
one repair. Commit 1ee0d80 changes the trim ECO in four ways:

- Before legalization, each changed or new cell takes the site nearest its
  old place, in its row or two rows off and 30 sites to either side, that
  costs the least movement: the cells beside it are pushed along the row
  into the nearest gaps, or the cells in its way move to gaps in rows
  nearby, none by over 10 um. Clock tree cells, trimmed cells, SRAMs and
  blockages do not move. A resized cell's old place stays taken until its
  turn. Only cells with no such place go to the legalizer.
- After each legalization the stage reads the extraction again and sizes
  again while setup misses on it.
- A driver over a limit with no bigger size in its family gets an
  sg13g2_buf_4 beside its output.
- Antenna repair runs up to three times while a net breaks the rules.

Probes of the room step alone on the ECO route database (``openroad``
scripts outside the flow, run on this machine): with the flops, the 12
SRAM branch buffers and both wire buffers sized up, 17 of 22 cells found
room (cells in their way moved at most 8.52 um); legalizing with the
neighbours left free in a window of 15 um instead moved single cells by up
to 158 um. The two wire buffers never found room: within 40 um and eight rows
of ``wire32437`` the rows hold only 24 free sites, in gaps of one to eight
sites. The figure of 17 of 22 in the stage's comment comes from the probe
before the old places were reserved; with the reservation neither wire
buffer found room in the probe.

The first run of the room step (without the second reading of the
extraction) ended at setup -0.557 ns on its own extraction, on the path
from ``counters.verdict_valid`` to ``staging.slot[1].frame_address``
``A_MEN``. A rerun of that stage's steps up to legalization showed why:
with ``_214198_`` put back, the resizer's placement estimate of the net
from ``place23007`` read 0.006 pF where the extraction has 0.216 pF, so
the path read +0.567 ns and its two buffers ``place24465`` and
``place23007`` stayed at sg13g2_buf_2 (commit b6531c0 had sized both to
sg13g2_buf_4). Read again, the extraction put it at -0.525 ns. The
reading after each legalization is the fix; on it, nets that a hold or
limit buffer split lose their wire (672 STA-1651 warnings over the reads,
about 84 nets, on paths that hold repair made longer).

The stage of commit 1ee0d80 ran in the flow in 3,478 s at 14 threads, on
the same ECO route::

    flow: limit round 1: 15 drivers over a limit, 14 sized up, 1 buffered
    flow: made room for 87 of 107 cells by moving 304 cells, at most 9.96 um
    flow: legalized, on the extraction, slow: setup WNS -0.288 ns, TNS -0.288 ns
    flow: put wire32438 back as sg13g2_buf_4, since legalization moved it 154 um
    flow: put wire32437 back as sg13g2_buf_4, since legalization moved it 165 um
    flow: put _214198_ back as sg13g2_inv_1, since legalization moved it 109 um
    flow: made room for 110 of 110 cells by moving 12 cells, at most 1.44 um
    flow: legalized in round 1, on the extraction, slow: setup WNS 0.109 ns, TNS 0.000 ns
    flow: the changes touched 1223 nets
    flow: 11 nets break the antenna rules after the route
    flow: 0 nets break the antenna rules after repair 1
    flow: trim ECO, extracted, slow: setup WNS 0.092 ns, TNS 0.000 ns
    flow: trim ECO, extracted, fast: hold WNS 0.047 ns, TNS 0.000 ns
    flow: trim ECO, extracted, slow: core_clk register arrivals 3.033 to 3.132 ns, spread 0.099 ns
    flow: trim ECO, extracted, fast: core_clk register arrivals 1.289 to 1.368 ns, spread 0.079 ns

Both ``staging.address_index_q`` flops kept their bigger size, so their
capacitance misses should be gone; both wire buffers were put back, so the
slew misses at ``A_DIN[12]`` and ``A_DIN[13]`` are expected to stay. The
antenna row was removed (commit 0eb5252). The room step moved 304 cells,
so the route touched 1,223 nets where commit b6531c0 touched 292, and the
stage took 3,478 s instead of 2,430 s. The full ``make signoff SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` of commit 0eb5252 on this build read::

    SIGNOFF OPEN brume (not signed off): 27 passed; open: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.15613 hold_slack_ns=0.082853 power_mw=90.607 cell_area_um2=1.0203e+06
    check: ok   slow: core_clk register skew 0.099 ns, within the specification's 0.150 ns
    check: ok   fast: core_clk register skew 0.079 ns, within the specification's 0.150 ns
    check: slow: SRAM clock advance least 0.642 ns, greatest 0.837 ns over 12 SRAMs

Its slow-corner slew and capacitance reports list::

    staging.slot[1].frame_address.memory/A_DIN[13]    0.595200    0.731604   -0.136404 (VIOLATED)
    staging.slot[1].frame_address.memory/A_DIN[12]    0.595200    0.641118   -0.045918 (VIOLATED)
    place26916/A                            2.507400    2.596791   -0.089391 (VIOLATED)
    staging.plaintext_q[82]$_DFFE_PN0P_/Q  300.000000  398.235535  -98.235519 (VIOLATED)

The capacitance misses at the ``staging.address_index_q`` flops are gone.
The net of ``staging.plaintext_q[82]`` is a new miss: its loads include
two antenna diodes (``ANTENNA_425``, ``ANTENNA_426``); its cause was not
analysed.
