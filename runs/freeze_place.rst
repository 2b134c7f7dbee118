Base RTL freeze: outline and placement
======================================

The base RTL is frozen at commit 4586b66, whose only RTL change after the
first routed pass is the scan lock's synchronizer into the port domain
(scan_lock_crossing.rst). The flow ran on it from synthesis to global route
in ``build/pass2`` at seven threads (``make FLOW_BUILD=build/pass2
flow-grt``), and the placement report was written with ``make
FLOW_BUILD=build/pass2 flow-report``.

Outline
-------

=================================  ========================  ================================================================
Figure                             Value                     Source
=================================  ========================  ================================================================
Synthesized standard-cell area     738,559 um2               synthesis, two engines, buffers left out (floorplan check of CI)
Synthesized cells                  54,467                    the same
Free area                          1,486,463 um2             placement report
Base starting utilization          49.7%                     area over free area
Final estimate, 8% more            797,644 um2               requirements
Free area needed at 54%            1,477,118 um2             final estimate over 0.54
Outline                            2,177.28 x 1,451.52 um    smallest 3:2 die on the row and site grid with that free area
Final starting utilization         53.7%                     final estimate over free area
=================================  ========================  ================================================================

The next smaller 3:2 die on the same grid, 2,086.56 x 1,391.04 um, leaves
about 1.23 mm2 of free area, so the outline stays as it was derived from
the first synthesis. The floorplan was rebuilt on it by the flow's own
floorplan stage, with the read pairs by column.

Placement
---------

==========================  =========================  ====================
Region                      Density at placement       Final estimate (x1.08)
==========================  =========================  ====================
West column                 64.3%                      69.5%
Channel A                   63.6%                      68.7%
Channel B                   63.6%                      68.7%
East column                 60.2%                      65.0%
North band                  67.1%                      72.5%
Band under the address      64.0%                      69.2%
block
Address channel             73.7%                      79.6%
==========================  =========================  ====================

Placed cells: 65,782, 906,233 um2, 61.0% of the free area. Every region's
final estimate is over the plan's 65% (pending row brume_region_density).
The placement report gave core_clk setup at -1.531 ns on ideal clocks,
from ``fw_ready`` to ``frame_writer.send_start``, and -0.129 ns on the
SRAM reads.

Global route
------------

The same netlist, placed anew, no longer routed without overflow::

    route: Metal3          514283        274352           53.35%             2 /  0 / 22
    route: Metal5          505990        100434           19.85%             3 /  0 / 53
    route: Total          1918990        601081           31.32%             6 /  2 / 86

The overflow lies in channel B where it meets the column gap (x from 1,200
to 1,300 um, 64) and in its west half (x from 600 to 800 um, 22), mostly
horizontal on Metal5 and Metal3. A global route alone of the same tree
database with Metal1 at 0.3 of its tracks reserved, in place of 0.5, ended
at 43. The route of the first pass fitted at 0 with this floorplan only
because its placement happened to fit, so the bank's channel B has too
little horizontal room for the design as it stands. Detailed routing of
the frozen RTL was not started.
