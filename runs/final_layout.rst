Final revision, first layout to global route
============================================

The final revision was laid out for the first time with ``make final-grt``
on commit 1329310: the RTL of commit 50a69d5 with ``eco/final.patch``, run
through the base's flow scripts unchanged. Its floorplan is copied from the
base's floorplan database (die, core, 584 rows, the 12 SRAM places and 327
pins), and the power grid is built by the base's script on it. The run went
side by side with the base's detailed route on a loaded machine, so the
stage times below are longer than the base's.

Placement
---------

``make final-check-floorplan`` on the placed database::

    check: ok   synthesized cell area 749416 um2 over 1486463 um2 free, utilization 50.4%
    check: regions west column 69.6%, channel A 44.3%, channel B 44.3%, east column 77.1%, north band 74.5%, band under the address block 71.4%, address channel 49.3%

The starting utilization is 50.4% against the specification's 54%. The
placement picture (runs/final_place.png) shows the same arrangement as the
base: engine 1 in the west column, engine 0 in clusters along the north
band, GHASH in the north band beside the frame-address block, the frame
writer in the east column. The placement report's early global route
estimate had 184 overflowing GCells, 162 of them on Metal2. 381 SRAM pin
fields were buffered (373 in the base).

Clock tree and global route
---------------------------

=====================================  ==============  ===============
Figure                                 Base (50a69d5)  Final
=====================================  ==============  ===============
Placed cells                           n/a             68,410
Hold repair cells at the tree stage    783             684
``core_clk`` skew at slow, ideal wire  n/a             0.171 ns
Global route overflow                  0               0
Final global route setup WNS, slow     +0.006 ns       -0.050 ns
Final global route hold WNS, fast      +0.050 ns       +0.024 ns
Slew / capacitance misses              0 / 0           3 / 3
Stage times (place, cts, grt, final)   262, 646,       533, 1110,
                                       1319, 849 s     1872, 952 s
=====================================  ==============  ===============

The worst setup paths at slow are the recovery checks from ``hresetn`` to
the ``hrdata`` registers, which the routed ECO repairs in the base. The
slew and capacitance misses are on the staging capture registers
(``staging.capture_low_q[34]``, 0.41 pF against 0.30) and one
``cipher_block`` register, the class that the trim ECO sizes in the base.

Not run
-------

The detailed route, the ECOs, the GDS and the sign-off of the final
revision have not run: the detailed route alone takes about two hours at
fourteen threads, and the base's held the machine. The congestion was read
only as the tools' layer tables, not as a map by region.
