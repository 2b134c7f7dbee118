Detailed route of the frozen RTL
================================

``make flow-gds`` on commit 43711e8 (stages at seven threads, the route
stage at fourteen) took the final global route of grt_full_route.rst (0
overflow, setup -0.074 ns at slow, hold -0.256 ns at fast) into detailed
routing, bounded at ``-droute_end_iter 4``. Fill cells went in first. The
bound names the last iteration, so the router ran five, not four as the
stage's comment then said.

Iterations
----------

The router's own counts and times (``DRT-0199``, ``DRT-0267``)::

    [INFO DRT-0199]   Number of violations = 67582.
    [INFO DRT-0199]   Number of violations = 38964.
    [INFO DRT-0199]   Number of violations = 35882.
    [INFO DRT-0199]   Number of violations = 4516.
    [INFO DRT-0199]   Number of violations = 1691.
    [INFO DRT-0267] cpu time = 21:07:08, elapsed time = 02:06:33, memory = 5141.70 (MB), peak = 6036.29 (MB)

=========  ==========  ==============
Iteration  Violations  Elapsed (min)
=========  ==========  ==============
0          67,582      34
1          38,964      30
2          35,882      29
3          4,516       19
4          1,691       13
=========  ==========  ==============

Against the first pass (first_route.rst: 2,189 after iteration 4 and
1,904 during its sixth), the frozen RTL, with channel B 15 um taller and
Metal1 at 0.3 reserved in the final global route, ended its fifth
iteration at 1,691. The violations left::

    Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
    Metal Spacing        5    384     39     34      4
    Short                6    755    235    168     61

Shorts on Metal2 are the most, as the global route gave the router every
Metal2 track. Wire length was 4,444,358 um, with 548,461 vias.

Antenna repair
--------------

The router's check then found antenna violations, and their repair
stopped the stage::

    flow: 137 nets break the antenna rules after routing
    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    Total Placement Failures:        288
    [ERROR DPL-0036] Detailed placement failed.
    Error: route_detail.tcl, 45 DPL-0036

With the fill cells placed, none of the 288 diodes found a site. The stage
writes its database only at the end, so the routed design was lost, and
there is no GDS, extraction or sign-off run of it. The DRC column of the
run table is the router's own count.

Commit 6ea7197 writes ``route_first.odb`` as soon as the route ends,
removes the fill cells for the antenna repair and places them again
before the second route, which is bounded at iterations 0 and 1. The route
stage was started again on that commit at the same thread count and
stopped during pin access, since its five iterations could not end within
the session; it has no result.
