Channel blockages and port buffers at placement
===============================================

The sign-off of commit c850072 missed setup on paths from
``keystream.engine_result`` across the staging bank, and sign-off found 71
ports with no buffer (eco_rows.rst). In that placement the two channels
between the bank's SRAM rows (channel A at y 210 to 270 um, channel B at
y 655 to 730 um) held logic at 64% and 66% of their area, among it 121
``keystream`` registers in channel B. Paths from the engines west of the
bank ran into a channel and out of its mouth again, and nets that join
cells on both sides of a row can cross it only in the 30 um gap between
its SRAMs, since the SRAMs block Metal1 to Metal4.

A trial ran the flow from synthesis through global route with two changes
to the placement stage, at 4 threads in a build of its own:

- A partial blockage at 60% over each channel, taken out after global
  placement like the corner blockage.
- ``buffer_ports -inputs -outputs`` after the scan chains are stitched,
  so that the scan inputs get buffers too, and before repair and
  legalization.

The placement log reads::

    flow: partial blockage at 60% over the channel from y 210.24 to 270.24 um
    flow: partial blockage at 60% over the channel from y 655.44 to 730.56 um
    flow: buffered the ports with 284 cells

Every port buffer was legalized within 48 um of its port (the worst is
``fw_data[107]``), against up to 206.6 um when the ECO inserted them on the
routed design.

==========================================  =====================  =====================
Figure                                      Commit 0000af3 flow    Trial
==========================================  =====================  =====================
Placement, setup WNS (ideal clocks)         -0.570 ns              -0.898 ns
Placement, setup TNS                        -1.683 ns              -1.419 ns
Placement, route overflow (5 rounds)        1,001                  648
Density, channel A and B                    64.2%, 66.2%           39.9%, 42.4%
Density, east column                        61.0%                  74.9%
Density, address channel                    72.9%                  76.6%
Global route, setup WNS at slow             -1.614 ns              +0.009 ns
Global route, setup TNS at slow             -18.983 ns             0.000 ns
Global route, hold WNS at fast              -0.094 ns              +0.007 ns
Global route, overflow after repair         0                      0
Global route stage time                     2,863 s (7 threads)    1,988 s (4 threads)
Final global route, setup WNS at slow       -0.820 ns              -0.005 ns
Final global route, setup TNS at slow       -11.222 ns             -0.005 ns
Final global route, hold WNS at fast        -0.246 ns              -0.060 ns
==========================================  =====================  =====================

The global-route figures are the stages' own, after their repairs, with the
layer capacitances that the kit's platform gives. The final global route
reroutes the repaired design with 30 rounds, before detailed routing. The placement WNS is a
single path, from ``counters.verdict_valid`` to the frame-address SRAM
enable of slot 3. Moving logic out of the channels raises the density in
the east column and the address channel, which the region density item
already holds open.

Both changes are in the placement stage from the commit that carries this
record. The trial did not reach detailed routing before this record was
written, so the route, the ECO and sign-off of this placement are not yet
run.
