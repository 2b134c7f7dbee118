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
