First global route
==================

The global route stage ran on the database of cts_sram_advance.rst, with
the earlier stages' databases held as they were::

    make -o build/flow/place.odb -o build/flow/cts.odb flow-grt

It routes on Metal2 to Metal5 with the layer adjustments of the placement
report (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5), allows
overflow, and reports slack with global route parasitics at both corners.
Metal1 carries only the cells' pins and rails. Detailed routing was not
started.

Rounds and spacing rules
------------------------

The first run asked for 30 rip-up rounds. After 12 minutes the router had
run them, dropped the spacing rule of one clock net and started all 30
again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_1_ghash.gated_clk
    [INFO GRT-0102] Start extra iteration 1/30

A run with 5 rounds dropped a second rule after its second series and was
stopped too. The stage now takes the rule off the 50 clock nets that the
tree builder gave one, and routes with 5 rounds, as the placement report
does. It took 1 min 26 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          142119         97266           68.44%             1 /  3 / 4455
    Metal3          245932        178848           72.72%             4 /  1 / 1188
    Metal4          348825        134249           38.49%             1 /  4 / 7593
    Metal5          415178        196313           47.28%             5 /  1 / 514
    Total          1152054        606676           52.66%            11 /  9 / 13750
    [INFO GRT-0018] Total wirelength: 5746111 um

Results
-------

Slack is from the stage's own session, with global route parasitics and
the SDC as read (test pins held). The clock tree column is
cts_sram_advance.rst.

===========================  ============  ============  ============  ============
Figure                       Tree, slow    Route, slow   Tree, fast    Route, fast
===========================  ============  ============  ============  ============
setup WNS                    +0.144 ns     -0.269 ns     +2.297 ns     +2.331 ns
setup TNS                    0.000 ns      -4.073 ns     0.000 ns      0.000 ns
hold WNS                     +0.036 ns     -0.048 ns     -0.064 ns     -0.088 ns
hold TNS                     0.000 ns      -0.048 ns     -0.122 ns     -0.548 ns
worst SRAM input hold        +0.214 ns     +0.205 ns     +0.051 ns     +0.041 ns
slew faults                  0             108           0             108
capacitance faults           1             9             1             9
===========================  ============  ============  ============  ============

Setup at the slow corner lost 0.41 ns from the tree. The worst paths run
from ``input_unit.fifo.read_pointer_q[0]`` into the sequencer and the segment
counters (-0.27 ns). The hold misses are the scan input of
cts_sram_advance.rst and, new here, a path between two SRAM capture
registers (``staging.capture_low_q[48]`` to ``staging.capture_low_q[30]``,
-0.09 ns at fast). The slew faults (the worst 3.07 ns against 2.51 ns, at
``_203435_/A``) were not examined further. The SRAM inputs still meet hold
at both corners. The electrical counts are for the session with both
corners loaded.

Open
----

Overflow grew from 11,540 at placement to 13,750 with the clock tree and
the hold buffers. Metal4 holds more than half of it at only 38% usage, so
the overflow is concentrated in places. The congestion report
(``build/flow/reports/grt_congestion.rpt``) was written but not examined.
Five rounds do not show whether the router would clear it, and detailed
routing was not tried.

The clock nets route without their spacing rule, so their coupling is not
guarded. The SRAM inputs have no antenna cells yet, which the kit's
abstract of the SRAMs needs before routing. Not run: timing repair at
global route, the shift mode and the sign-off checks.
