Channel B height on the frozen RTL
==================================

The frozen RTL's global route ended at 86 overflow in channel B
(freeze_place.rst), mostly horizontal, at the column gap and in the
channel's west half. Four trials followed. Two were global routes alone of
the frozen RTL's tree database (``build/pass2/cts.odb``, four threads) with
more of Metal1 given to the router. Two ran the flow from floorplan to
global route (``make flow-grt`` with a trial settings file, four threads)
with channel B taller by two and by four rows (7.56 and 15.12 um); channel
A stayed 60 um.

============================================  ========
Trial                                         Overflow
============================================  ========
Frozen RTL, as committed (seven threads)      86
Metal1 at 0.3 reserved, 20 rounds             43
Metal1 at 0.3 reserved, 30 rounds             46
Channel B 67.56 um                            15
Channel B 75.12 um                            0
============================================  ========

More rounds did not help. With channel B at 75.12 um the route fitted::

    flow: global route overflow: 0

The stage then stopped in its incremental route after hold repair::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: route_global.tcl, 97 GRT-0232

The incremental routes after repair now allow congestion, so the stage
always ends, counts the overflow from their congestion reports and leaves
detailed routing to refuse a route that does not fit. The 67.56 um trial,
whose route did not fit, was not repaired, and read setup at -1.100 ns at
slow and hold at -1.120 ns at fast, with 202 slew faults.

The flow now makes channel B 75.12 um. The bank is 15 um taller, and the
north band above it correspondingly shorter. The committed flow at seven
threads placed exactly as the trial at four (the same HPWL at every
reported placement step), routed globally at 0 overflow, and stopped at the
same incremental route after hold repair, since that run still read the
stage script from before the change::

    [INFO RSZ-0046] Found 526 endpoints with hold violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its placement, repeated at two threads for the placement report with
the same global and legalized wire length (3,608,157.6 um), gave 66,900 cells and 926,834 um2 (62.4% of the free
area), with these regions in the final estimate: west column 70.5%,
channel A 68.7%, channel B 72.0%, east column 65.1%, north band 74.6%,
band under the address block 70.8% and address channel 80.9%.

Committed flow, repairs after the route
---------------------------------------

With the incremental routes allowed to overflow, the committed flow of
commit 0885bb8 reran the global route stage (its tree database was the same
file, so the tree stage did not rerun). The tree had core_clk skew 0.778 ns
at slow and 0.558 ns at fast, and SRAM clock advance 0.700 to 0.879 ns at
slow. The route fitted at 0 before repair, and both incremental routes
after the repairs ended with congestion::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
    Error: route_global.tcl, 103 EST-0005

Neither wrote a congestion report, so the stage's count of overflow after
repair stayed 0, which was wrong, and the slack report then stopped the
stage. The stage now counts an incremental route that ends with GRT-0115
as overflow of at least 1, and reports slack from placement when no route
is left, so that it ends with its figures and database and detailed
routing refuses the route. The frozen RTL therefore still has no route
that fits after repair: the hold repair (526 endpoints at its second pass)
fills channel B again.

The stage of commit 00544c9 then ran on the same tree database and ended,
with the overflow after repair counted and the slack read from placement::

    flow: global route overflow: 0
    flow: overflow after the design repairs: 1
    flow: overflow after the timing repairs: 1
    flow: no route parasitics (EST-0005); slack below is from placement
    flow: global route, slow: setup WNS 0.001 ns, TNS 0.000 ns
    flow: global route, slow: hold WNS 0.181 ns, TNS 0.000 ns
    flow: global route, fast: hold WNS 0.046 ns, TNS 0.000 ns
    flow: violations: slew 2, capacitance 1, fanout 6

The stage records overflow 2, so detailed routing refuses the route. The
counts of 1 are lower bounds, since neither route wrote a report. This is
the count seen failing on a route that does not fit. Setup and hold meet on
the placement estimate after repair, which route parasitics would read
worse.
