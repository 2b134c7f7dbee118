Read pairs by column: global route without overflow
===================================================

The committed flow of halves_tree_route.rst ended global route at 810
overflow, in channel B where it meets the column gap. The congestion report
named the high halves' read data among the nets there::

    328 net:staging.slot\[N\].high.read_data\[N\]
    104 net:staging.plaintext_q\[N\]

The capture registers mux a read pair, slots 0 and 1 or 2 and 3, but the
floorplan put the two slots of a pair side by side in one row, one in each
column. All 128 bits of each west SRAM's read data therefore ran east along
the channel to capture registers near the gap, where the nets that turn
north through the gap also pass.

Fix
---

The floorplan now puts the two slots of a pair in one column, facing each
other across their channel (slots 0 and 1 in the west column, 2 and 3 in the
east one). Bit ``i`` of both SRAMs then sits at the same x on either side
of the channel, so the capture mux and register stand between the two pins,
and only the captured word runs along the channel.

Trials
------

Each trial ran synthesis to global route on commit b01e77f with the new
floorplan (7 threads each, two side by side). Setup and hold are before any
repair at global route, which the stage runs only on a route without
overflow.

=========================================  ========  ==============  ==============
Trial                                      Overflow  Setup WNS slow  Hold WNS fast
=========================================  ========  ==============  ==============
Slots side by side (halves_tree_route)     810       -2.036 ns       -0.349 ns
Pairs by column, 10 rounds                 35        -1.466 ns       -0.115 ns
Pairs, Metal1 at half its tracks, 10       8         -1.785 ns       -0.115 ns
Pairs, 20 rounds                           25        -               -
Pairs, Metal1 at half, 20 rounds           0         see below       see below
=========================================  ========  ==============  ==============

With Metal2 to Metal5 alone, what was left lay across the whole height of
channel B at its west mouth (x from 518 to 562 um), one to three tracks
over in each gcell on Metal3 and Metal5. About 450 logic cells had been
placed in the channel's first 200 um, and their own nets made up most of
the overflow. With Metal1 open to signals at half its tracks and twenty
rounds, the route fitted::

    Metal1           35753          6432           17.99%             0 /  0 /  0
    Total          1918386        588198           30.66%             0 /  0 /  0
    flow: global route overflow: 0

The flow takes that setting. The requirements allow signals on Metal1 to
Metal5.

Repair at global route
----------------------

On that route the stage repaired design rules, setup, hold and antennas:

=====================================  ================  ================
Figure                                 Slow              Fast
=====================================  ================  ================
Setup WNS, TNS                         -0.709, -0.820    +1.846, 0
Hold WNS                               +0.072 ns         +0.041 ns
Worst SRAM input hold                  +0.072 ns         +0.050 ns
Slew, capacitance, fanout faults       18, 0, 8          -
=====================================  ================  ================

The one setup miss is the clock gating check of the frame writer's output
gate::

    Startpoint: fw_ready (input port clocked by core_clk)
    Endpoint: frame_writer.output_gate.gate
       1.49    8.96 ^ _215990_/Y (sg13g2_o21ai_1)
       0.76    9.09   clock network delay (propagated)
              -0.71   slack (VIOLATED)

The gate was placed beside its enable logic, north of the bank, but the
tree builder moved it to the middle of its registers in channel B, 300 um
away across the bank, and the enable net's detour took 1.49 ns. Its slack
was +0.08 ns on the placement estimate after the tree. The tree builder
had moved all seven clock gates in the same way, from 348 to 710 um away
from their enable drivers.

Two fixes were tried:

* Moving a gate with under 1 ns of gating slack back beside its enable
  driver after the tree (on a run at eight threads). The gated branch then
  ran from north of the bank round it to its registers, and global route
  ended at 7 overflow with hold at -0.780 ns at slow and -0.525 ns at fast.
  Dropped.
* A strong buffer (sg13g2_buf_8) beside the driver, on the enable alone,
  inserted at global route after setup repair. The next hold repair
  stopped the stage with signal 11 in ``grt::GlobalRouter::addDirtyNet``,
  since the nets were edited outside the resizer while route parasitics
  were in use. Moved to the tree stage.

The tree stage now puts an sg13g2_buf_8 beside the driver of every clock
gate enable longer than 100 um, after setup repair and before hold repair
and legalization. On the tree database of the Metal1 trial this took the
output gate from -0.69 ns (route estimate) to +0.83 ns (placement
estimate).

Committed flow
--------------

The flow with these settings and the enable buffers ran from floorplan to
global route at seven threads (``make flow-grt``). Placement was identical
to the Metal1 trial's (same database checksum). Its figures:

=====================================  ================  ================
Figure                                 Slow              Fast
=====================================  ================  ================
Placed cells, utilization              66,383, 61.7%     -
core_clk insertion delay, mean         2.337 ns          1.186 ns
core_clk register skew                 0.736 ns          0.515 ns
SRAM clock advance                     0.667-0.885 ns    0.196-0.429 ns
Global route overflow                  0                 -
Setup WNS, TNS after repair            -0.272, -0.395    +2.146, 0
Hold WNS after repair                  +0.101 ns         -0.022 ns
Worst SRAM input hold                  +0.101 ns         -0.022 ns
Slew, capacitance, fanout faults       19, 0, 8          -
=====================================  ================  ================

No incremental route after the repairs wrote a congestion report, so the
overflow stayed 0. The worst setup path is now from the keystream read
pointer to the plaintext register (-0.27 ns), and two SRAM write-data
paths miss by 0.02 ns. Detailed routing was started on this database, with
the route stage at fourteen threads.
