First detailed route
====================

The first pass, commit cdcfce7, went into detailed routing from the global
route of pair_columns_route.rst (0 overflow, setup -0.272 ns at slow, hold
-0.022 ns at fast), with ``make flow-gds`` and the route stage at fourteen
threads. Fill cells were placed first (60,800 of them), and every global
route adjustment above Metal1 is 0, with half of Metal1's tracks reserved.

Iterations
----------

The detailed router's own counts::

    [INFO DRT-0199]   Number of violations = 65065.
    [INFO DRT-0199]   Number of violations = 38135.
    [INFO DRT-0199]   Number of violations = 35484.
    [INFO DRT-0199]   Number of violations = 4287.
    [INFO DRT-0199]   Number of violations = 2189.
        Completing 90% with 1904 violations.

=========  ==========  ==============
Iteration  Violations  Elapsed (min)
=========  ==========  ==============
0          65,065      32
1          38,135      28
2          35,484      27
3          4,287       23
4          2,189       13
5          1,904 *     17 (90%)
=========  ==========  ==============

The count of iteration 5 (*) is the router's running count at 90% of that
iteration.

The first three iterations took about half an hour each, and the count
fell slowly until the router's third iteration, which widened the rip-up,
cut it by eight. The global router was given every track above Metal1
because the bank leaves few upright ones, and the detailed router cannot
use them all, so the route is slow where the global route was full: the
channels and the column gap.

At that rate, about 15% fewer violations an iteration at 10 to 15 minutes
each, the route would not have ended within the session, so it was stopped
during its sixth iteration. The router writes its database only at the
end, so there is no routed database, GDS or sign-off run of it. The DRC
count of the run table is the router's own.

The next route should leave the detailed router room: global-route
adjustments above 0 on Metal2 and Metal3 (0.65 and 0.5 halved the routing
time on another block of this kit), which the bank can take only with more
horizontal room in channel B (freeze_place.rst).
