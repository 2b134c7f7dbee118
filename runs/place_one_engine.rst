Placement with one engine
=========================

The same flow ran with ``NUM_ENGINES=1`` in its own build folder, on the same
RTL, floorplan and settings as place_two_engines.rst::

    make FLOW_BUILD=build/flow/engines_1 NUM_ENGINES=1 flow-place check-floorplan

It took 5 min 54 s (synthesis 54 s, placement 216 s, reports 56 s).

=================================  ==============  ==============
Figure                             Two engines     One engine
=================================  ==============  ==============
synthesized area less buffers      740,756 um2     533,804 um2
utilization, synthesized           61.6%           44.4%
cells after placement              66,108          48,521
cell area after placement          910,081 um2     681,472 um2
global placement target density    0.88            0.65
worst core_clk setup slack         -0.379 ns       -0.089 ns
core_clk setup TNS                 -3.442 ns       -0.330 ns
worst hold slack, ideal clocks     -0.503 ns       -0.488 ns
densest region, final estimate     94.6%           74.3%
global route overflow, 5 rounds    21,269          8,748
=================================  ==============  ==============

With one engine the cells fit, but the regions still run over the limit
once the final revision's 8% is added::

    density west column: 60.0%, final revision estimate 64.8%
    density channel A: 63.3%, final revision estimate 68.3%
    density north band: 65.3%, final revision estimate 70.5%
    density address channel: 68.8%, final revision estimate 74.3%

The cause is the area that placement can use. The rows, less the 20 by
4.2 um halos around the SRAMs, hold 1,063,638 um2, not the 1,202,819 um2 of
the core less the SRAMs and the keep-out, and global placement adds 10% to
the cells for pin density. It then reported 64.4% utilization and raised the
requested target of 0.60 to 0.65 (GPL-0302), and placement packs each
region to about that target. A region limit of 65% with 8% more logic needs
a density near 0.60 in the rows, so at the planned 50% utilization the
regions cannot stay under the limit in this floorplan. The outline, the
halos or the limit must change.

The worst paths are again ``fw_ready`` into the frame writer's registers.
The check fails on utilization (44.4%, under the lower bound of 46%), on
the region density, and on the renamed scan lock register. The picture is
place_one_engine.png.
