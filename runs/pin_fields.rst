Pin-field buffers
=================

The full sign-off of commit 0eb5252 left electrical open on three nets
that feed SRAM pins: ``A_DIN[12]`` and ``A_DIN[13]`` of the slot 1 and 3
frame-address SRAMs (slew 0.732 ns against 0.595 at slow) and the net of
``staging.plaintext_q[82]`` (398 fF against 300). A read of that layout
showed one cause for all three.

========================================  ==============  ==========  ================
Net                                       Straight (um)   Routed      Driver
========================================  ==============  ==========  ================
``net32435`` (``A_DIN[12]``, slots 1, 3)  about 460       1,096.6 um  wire32437, buf_4
``net32436`` (``A_DIN[13]``, slots 1, 3)  about 470       1,141.0 um  wire32438, buf_4
``staging.plaintext_q[82]``               about 450       1,955.7 um  sdfrbpq_1 flop
========================================  ==============  ==========  ================

The two wire buffers sat at x 1,461 um in the 40 um gap between the
frame-address rows, in front of the slot 0 and 2 SRAMs, while the pins
they drive are at x 1,882 and 1,893 um on the slot 1 and 3 SRAMs. The
route ran along the gap among both rows' pin wires and came out at 2.4
times the straight length. The ``plaintext_q[82]`` flop sat north of the
slot 3 high SRAM, pulled there by its other loads, while the buffers that
drive its SRAM pins sat south of that row, so the net went around the row.
Each repair before the route estimated these nets from their pins and saw
no miss. After the route the ECOs keep every net that crosses an SRAM row
as routed, and the trim ECO found about 2% free sites near the two wire
buffers, so no later stage could buffer or size them.

Fix
---

Commit df1b3dd plans these nets at placement, where cells can still move:

- After global placement, the SRAM input pins of each net (clocks and tied
  pins aside) are grouped by pin field, pins within 60 um of the group's
  first pin. Each group whose centre lies over 60 um from its driver gets
  an ``sg13g2_buf_2`` (``field_buffer``) placed 3 um outside the macro
  edge at the group's centre. The far wire then ends at one buffer input,
  which the later repairs see and can buffer and size, and the short net
  into the pins stays beside them.
- Each field buffer is padded by four sites on each side in every stage's
  legalization, so that it can be sized in place later.
- The 40 um gap between the frame-address rows is held to 60% at global
  placement, like the bank's channels.
- Buffer removal is off in the tree stage's and the global route stage's
  setup repairs, so that the field buffers stay.
- The ECO finds the nets that it keeps by exact name, since names with bus
  brackets matched no pattern (STA-0361 on 274 nets).

Runs
----

A trial placement on the power-grid database of commit 0eb5252 buffered
386 pin fields, left no SRAM pin over 80 um from its buffer and no slew or
capacitance miss at placement.

The flow then ran on the RTL of commit 50a69d5 with this flow (the tree
stage of commit 52ba131, see below), through the final global route:

::

    flow: buffered 373 SRAM pin fields of 2543 nets (2084 tied nets left), driver distance 763 um at most, 276 um median
    flow: place took 262 s, exit status 0
    flow: hold repair added 783 cells
    flow: cts took 646 s, exit status 0
    flow: global route overflow: 0
    flow: overflow after repair, full route: 0
    flow: global route, slow: setup WNS 0.009 ns, TNS 0.000 ns
    flow: global route, fast: hold WNS 0.050 ns, TNS 0.000 ns
    flow: violations: slew 0, capacitance 0, fanout 0
    flow: grt took 1319 s, exit status 0
    flow: final global route overflow: 0
    flow: final global route, slow: setup WNS 0.006 ns, TNS 0.000 ns
    flow: final global route, fast: hold WNS 0.050 ns, TNS 0.000 ns
    flow: violations: slew 0, capacitance 0, fanout 0
    flow: grt_final took 849 s, exit status 0

==============================  ==================  ==================
Figure                          Earlier             This run
==============================  ==================  ==================
Global route overflow           0                   0
Setup WNS at slow, global rt.   +0.027 ns           +0.009 ns
Hold WNS, worse corner          +0.052 ns           +0.050 ns
Slew, capacitance, fanout       -                   0, 0, 0
Placement WNS, ideal clocks     -                   -0.36 ns
Region density, final estimate  72.9% to 83.5%      73.8% to 79.3%
==============================  ==================  ==================

The earlier figures are those of the global route of commit f9565e5
(runs/clock_trunk_flow.rst) and, for region density, of commits 8e00316
and 40f4613. The placement's worst path is an SRAM read into ``staging.capture_low_q``,
which the tree stage's SRAM clock advance closes, as on earlier layouts.
The floorplan check on this placement reads four regions over 65% (west
column 73.8%, east column 79.3%, north band 78.1%, band under the address
block 76.2%). The address channel, over the bound on earlier layouts, is
no longer among them.

The first tree stage of this run stopped in its hold repair on
``[ERROR EST-0104] inconsistent parasitics state``, after it had buffered
the enable of ``staging.write_gate.gate`` through the timer. Commit 52ba131
makes the placement estimate again before that repair, and the stage then
ran to its end.

Detailed route
--------------

The detailed route of this layout ran its five iterations in about 2 hours
at 14 threads, partly beside CI, and its main passes left 569 violations,
with 170 nets over the antenna rules, where the route of commit a9e15f6 left
258 and 167 (runs/clock_trunk_flow.rst). The stage then stopped in its
antenna repair::

    flow: detailed route left 569 violations
    flow: 170 nets break the antenna rules after routing
    [WARNING DPL-0011] Padding check failed (40).
    [ERROR DPL-0033] detailed placement checks failed.
    flow: route took 7475 s, exit status 1

``repair_antennas`` put its diodes beside the gates that it protects, many
of them at the inputs of pin-field buffers, which end the far wires, and
inside their padding, so that ``check_placement`` failed on 40 of those
buffers. The padding is meant to keep room through placement and global
route. From the detailed route on, each stage now drops it after loading
(route_detail.tcl, eco.tcl, eco_route.tcl and eco_trim.tcl, in the
commit that carries this record). The route has to run again, and has not.

Not yet run
-----------

The detailed route, ECOs and sign-off of this layout have not finished, so whether the slew and capacitance misses are gone at
sign-off, at slow and at typical, is not shown yet. The rule that keeps
the nets across SRAM rows from buffering in the ECOs stays, with the run of
commit 9fa4c87 as its reason (runs/eco_rows.rst); with the field
buffers the nets into SRAM pins no longer cross a row.
