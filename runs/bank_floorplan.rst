Staging bank floorplan and global route
=======================================

The first global route (grt_first_route.rst) overflowed by 13,750, and the
placement report's estimate by 10,626. Nine floorplans were placed to find
the cause. Each was judged by the placement report's global route (five
rip-up rounds) and, where noted, by the router's second engine
(``global_route -use_cugr``), which takes seconds on a placed database.

Cause
-----

Over an SRAM only Metal5 is free, and it runs across, so no net can cross
a bank row upright except in the column gap or at the ends of the
channels. The congestion report put 9,713 of the 10,626 units of overflow
in upright gcells of no capacity over the SRAMs. The nets there were the
write data of the staging SRAMs: slot n used row n + 1 with its low half in
the west column, so each write-data bit went to two SRAMs in channel A and
two in channel B, three rows apart. Counted from the placed DEF, 284 nets
with every pin inside the bank's width crossed rows 2 and 3, and 124 of
them were write data.

Trials
------

All trials use the same netlist and the outline of the specification. The
adjustments are those of Metal2, Metal3, Metal4 and Metal5.

======================  ================================================  ===================  ========  ========
Trial                   Floorplan                                         Adjustments          5 rounds  Second
======================  ================================================  ===================  ========  ========
place_output_gate       slots by row, gap 30, channels 60, east 60 um     0.65 0.5 0.15 0.15   10,626    15,010
same placement          as above                                          0.3 0.5 0.15 0.15    8,316 *   -
wide gap                gap 100 at 30% density, channels 90, east 80 um   0.65 0.5 0.15 0.15   30,256    30,186
wider channels          gap 60, channels 75, east 60 um                   0.3 0.5 0.15 0.15    9,102     16,329
halves by channel       low halves in channel A, high in B, as first      0.3 0.5 0.15 0.15    12,199    8,551
halves, low adjustment  as above, same placement                          0.1 0.1 0 0          1,764     4,252
halves, soft channels   channels closed to global placement               0.3 0.3 0.15 0.15    41,252    -
halves, wider           gap 50, channels 75, east 60 um                   0.3 0.3 0.15 0.15    8,512     11,086
upright pairs           SRAMs turned R90 in four pairs, channels 64 um    0.3 0.3 0.15 0.15    99,434    -
======================  ================================================  ===================  ========  ========

With the halves by channel, the nets crossing rows 2 and 3 fell from 284
to 121, and those crossing row 4 into the north band were 262. The wide gap
narrowed the corridor between the keep-out and the bank to 52 um and
overflowed there. The figure marked * is the congestion report's sum, since that run printed no table. Closing the channels to global placement moved the
capture registers out of reach of the SRAM pins (read paths -2.73 ns). The
upright pairs put 290 pins of two SRAMs on each 64 um channel, which its
tracks cannot carry; timing-driven placement also stopped there with
``[CRITICAL RSZ-2008] buffering pin staging.data_select_q[1]: wire step
options empty``. A run of 30 rounds on the wider halves ended at 11,815,
worse than after five, so more rounds alone do not converge.

Choice
------

The flow keeps the first outline of the bank (gap 30, channels 60, east
column 60 um), puts the low halves of all slots in channel A and the high
halves in channel B, and gives the global router nearly all tracks
(adjustments 0.1, 0.1, 0 and 0). The 1,764 left after five rounds lay at
the column gap where channel B meets the north band. The stage records that
follow take the flow from there.
