Clock gate buffers, route and antenna repair of the base
========================================================

``make flow-route`` on commit b8b8ead rebuilt the frozen RTL from the clock
tree on, at seven threads, with detailed routing at fourteen. Two changes
came before it: the clock tree stage puts one ``sg13g2_buf_2`` ahead of the
clock pin of each of the seven clock gates, and the global route stage no
longer ends with its own full routes, which the final global route stage
replaces.

Clock tree
----------

The tree builder leaves the gated branches one to four levels shallower
than the free tree (skew_map.rst). One buffer ahead of each gate delays
their registers by about one level. The stage's own figures
(``reports/cts.txt``)::

    tree, slow: core_clk insertion delay mean 2.441 ns, least 2.231 ns, greatest 2.845 ns over 4647 registers, skew 0.615 ns
    tree, slow: SRAM clock advance least 0.652 ns, greatest 0.834 ns
    tree, fast: core_clk insertion delay mean 1.215 ns, least 1.102 ns, greatest 1.594 ns over 4647 registers, skew 0.492 ns
    tree, fast: SRAM clock advance least 0.175 ns, greatest 0.373 ns

The stage took 151 s. The skew is still four times the specification's
150 ps. Where the latest registers now lie was not traced again.

Global route
------------

With the trailing full routes gone, the stage took 1,034 s, against about
2,800 s before. The first route fitted at 0 overflow, and so did the full
route after the first repairs. The final global route stage, from a fresh
load of the twice-repaired design with 30 rounds, also fitted at 0::

    flow: final global route overflow: 0
    flow: final global route, slow: setup WNS -0.111 ns, TNS -0.133 ns
    flow: final global route, fast: hold WNS -0.209 ns, TNS -0.431 ns
    flow: final global route, fast: SRAM input hold worst -0.007 ns
    flow: violations: slew 11, capacitance 2, fanout 0

=============================  =====================  =====================
Final global route             commit 3e3b8d7         commit b8b8ead
=============================  =====================  =====================
Overflow                       0                      0
Setup WNS, TNS at slow         -0.074, -0.106 ns      -0.111, -0.133 ns
Hold WNS, TNS at fast          -0.256, -2.458 ns      -0.209, -0.431 ns
SRAM input hold at fast        -0.034 ns              -0.007 ns
Slew, capacitance violations   8, 0                   11, 2
=============================  =====================  =====================

Detailed route
--------------

The router ran iterations 0 to 4 in 116 minutes::

    [INFO DRT-0199]   Number of violations = 67636.
    [INFO DRT-0199]   Number of violations = 38566.
    [INFO DRT-0199]   Number of violations = 35950.
    [INFO DRT-0199]   Number of violations = 4114.
    [INFO DRT-0199]   Number of violations = 1666.

    Viol/Layer      Metal1 Metal2   Via2 Metal3 Metal4 Metal5
    Cut Spacing          0      0      1      0      0      0
    Metal Spacing       10    350      0     38     47      1
    Short               33    705      0    251    148     82

Wire length was 4,435,999 um with 547,893 vias. The stage then wrote
``route_first.odb``, as commit 6ea7197 planned.

Antenna repair
--------------

With the fill cells taken out first, the repair went through where it had
failed on commit 43711e8::

    [INFO ANT-0002] Found 151 net violations.
    [INFO ANT-0001] Found 167 pin violations.
    [INFO GRT-0015] Inserted 297 diodes.
    flow: detailed route left 5478 violations after antenna repair
    flow: 9 nets break the antenna rules after repair

The second route, bounded at iterations 0 and 1, rose to 13,636 violations
in its first pass and fell to 5,478 in its second, about two minutes each,
mostly shorts on Metal2 and Metal3. It was stopped by its bound, not by
convergence, so the stage ended with more violations than before the
repair. The route stage took 7,786 s in all. The ECO stage that follows
routes again to iteration 6 over every violation left.

==========================  ==================  ==================
Route stage                 commit 43711e8      commit b8b8ead
==========================  ==================  ==================
Violations after route      1,691               1,666
Antenna nets after route    137                 151
Antenna repair              failed (DPL-0036)   297 diodes, 9 nets left
Violations at the end       no database         5,478
Stage time                  stopped             7,786 s
==========================  ==================  ==================
