Full global routes after repair
===============================

Commit b5422f7: the repaired design routed in full
--------------------------------------------------

The stage of commit 00544c9 routed the frozen RTL at 0 overflow before
repair, but both incremental routes after the repairs ended with
congestion (GRT-0115), and the router then held no route, so the slack
report fell back to placement (setup +0.001 ns at slow, hold +0.046 ns at
fast). A trial on its saved database (``build/flow/grt.odb``, seven
threads, Metal1 at 0.5 reserved) routed the repaired design from the start
at 1 overflow with twenty rounds, and a second full route in the same
session, which starts from the first, at 0.

Commit b5422f7 therefore adds up to three full routes after the
incremental ones, the last of which counts. At seven threads, on the same
tree database, the stage's three full routes came out identical, each
with one overflow in one gcell at the west mouth of channel B::

    route: Metal5          505499        102931           20.36%             1 /  0 /  1
    route: Total          1912940        597028           31.21%             1 /  0 /  1
    overflow after repair, full route 3: 1

    violation type: Horizontal congestion
        comment: capacity:32 usage:33 overflow:1
        bbox = (518.4000, 720.0000) - (525.6000, 727.2000) on Layer -

With a route left to estimate from, the slack report read the route's
parasitics for the first time on the frozen RTL, and showed what the
placement estimate had hidden::

    global route, slow: setup WNS -1.545 ns, TNS -20.591 ns
    global route, fast: hold WNS -0.159 ns, TNS -1.935 ns
    global route, fast: SRAM input hold worst -0.082 ns
    violations: slew 59, capacitance 4, fanout 6

The worst path runs from ``keystream.engine_result[83]`` to
``keystream.engine_result[122]``: a hold delay cell of 1.16 ns at its
start, a nand2_2 at x = 1,397 um driving a net to x = 496 um (0.83 ns), and
an xnor2_1 behind it at 2.72 ns for its input slew. These nets run along
the bank's channels and were repaired on the first route, before the
repair buffers and diodes moved them.

Trials on that database, routed from the start (seven threads each, side
by side):

=========================================  ========
Trial                                      Overflow
=========================================  ========
Metal1 at 0.45 reserved, twenty rounds     1
Metal1 at 0.5 reserved, thirty rounds      0
=========================================  ========

The stage now repairs the design a second time on the full route's
parasitics (design rules, setup, then hold with the test pins free, and
antennas), routes incrementally, and routes the result in full with thirty
rounds; that route's overflow is the stage's, and its guides are the
detailed router's.

Commit 67a4936: repaired twice
------------------------------

A first run of this stage also repaired antennas after the second repairs,
and ``repair_antennas``, whose own incremental route allows no
congestion, stopped it::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Antennas of the new nets are now left to the detailed route stage. The
stage of commit 67a4936 (seven threads, the same tree database) repaired
the design on the first full route after repair: repair_design inserted 33
buffers in 36 nets (27 slew, 6 fanout and 5 capacitance violations),
setup repair ended at +0.022 ns, and hold repair inserted 3 buffers. It
then saved ``grt_repaired.odb``. Full routes of it in that session did not
fit, and more rounds made them no better::

    overflow after the second repairs, full route of 30 rounds: 2
    overflow after the second repairs, full route of 40 rounds: 2
    overflow after the second repairs, full route of 60 rounds: 3
    global route, slow: setup WNS -1.182 ns, TNS -9.722 ns
    global route, fast: hold WNS -0.190 ns, TNS -6.443 ns
    global route, fast: SRAM input hold worst -0.190 ns
    violations: slew 21, capacitance 4, fanout 0

Both overflowing gcells lie in channel B's west mouth, x = 518.4 to
525.6 um (y = 655.2 and 720.0 um), where every net between the west column
and the channel passes. The worst setup path is of the same kind as
before: ``keystream.engine_result[82]`` to ``[119]``, through a nand2_2 at
0.77 ns and an xnor2_1 at 2.45 ns on a net that the new route made
longer. The worst hold path runs from ``staging.plaintext_q[110]`` to
``A_DIN[46]`` of ``staging.slot[1].high.memory``, whose clock arrives
0.27 ns after the register's at fast. Each repair is undone in part by the
next route: the nets that cross the bank's channels change their paths
whenever the channels' contents change.

Routes of ``grt_repaired.odb`` afresh (four threads each, side by side):

=========================================  ========
Trial                                      Overflow
=========================================  ========
Metal1 at 0.5 reserved, thirty rounds      2
Metal1 at 0.5 reserved, fifty rounds       2
Metal1 at 0.3 reserved, thirty rounds      0
=========================================  ========

Commit 3e3b8d7 adds a stage, ``grt_final``, which routes
``grt_repaired.odb`` afresh with Metal1 reserved at 0.3 and thirty rounds,
reports slack on that route, and gates detailed routing with its overflow.

The stage's run on commit 3e3b8d7 (seven threads, 537 s)::

    flow: final route: adjustments Metal1 0.3 Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0, 30 rounds
    flow: final global route overflow: 0
    flow: final global route, slow: setup WNS -0.074 ns, TNS -0.106 ns
    flow: final global route, slow: hold WNS 0.092 ns, TNS 0.000 ns
    flow: final global route, slow: SRAM input hold worst 0.255 ns
    flow: final global route, fast: setup WNS 2.271 ns, TNS 0.000 ns
    flow: final global route, fast: hold WNS -0.256 ns, TNS -2.458 ns
    flow: final global route, fast: SRAM input hold worst -0.034 ns
    flow: violations: slew 8, capacitance 1, fanout 0

Setup is within 0.1 ns. The hold misses at fast are the clock tree's: the
worst, ``keystream.engine_result[123]`` to
``keystream.gen_engine[1].entry_q[123]``, has its capture clock at 1.98 ns
and its launch clock at 1.00 ns, so the tree's skew (runs/skew_map.rst),
not the route, sets it. Detailed routing started from this route.
