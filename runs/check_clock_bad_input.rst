Clock tree and TopMetal2 checks on bad inputs
=============================================

Clock tree check
----------------

``scripts/check_clock.tcl`` was run on the trial tree database of
cts_sram_advance.rst, whose register skew is known to be over the target::

    make check-clock ODB=build/flow/cts.odb

The target runs one OpenROAD session a corner, slow and then fast, with
four threads. The database holds no global route, so each session
estimated parasitics from placement. Both sessions failed with exit status
1, and make with status 2::

    check: parasitics estimated from placement, since the database holds no global route
    check: slow: core_clk insertion delay mean 2.360 ns, least 1.957 ns, greatest 2.803 ns over 4647 registers
    check: FAIL slow: core_clk register skew 0.846 ns, over the specification's 0.150 ns
    check: FAIL slow: SRAM clock advance 0.583 ns at staging.slot[2].high.memory, outside 0.600 to 1.000 ns
    check: slow: SRAM clock advance least 0.583 ns, greatest 0.823 ns over 12 SRAMs
    check: slow: 2 checks failed
    check: fast: core_clk insertion delay mean 1.180 ns, least 0.996 ns, greatest 1.543 ns over 4647 registers
    check: FAIL fast: core_clk register skew 0.546 ns, over the specification's 0.150 ns
    check: fast: SRAM clock advance least 0.196 ns, greatest 0.439 ns over 12 SRAMs
    check: fast: 1 checks failed

The figures equal those of ``flow/report_cts.tcl``, which loads both
corners in one session. The specification asks for an SRAM clock advance of
about 0.8 ns at the slow corner and gives no bounds, so the check uses a
window of its own, 0.6 to 1.0 ns at the slow corner and over 0 ns at the
fast one.

The same target on the global-route database (``ODB=build/flow/grt.odb``)
estimated parasitics from the stored route of 68,805 nets and failed in
both sessions:

======================  ===============  ===============  ===============  ===============
Figure                  Tree, slow       Tree, fast       Route, slow      Route, fast
======================  ===============  ===============  ===============  ===============
core_clk insertion      2.360 ns         1.180 ns         2.303 ns         1.070 ns
core_clk register skew  0.846 ns         0.546 ns         1.027 ns         0.700 ns
cfg_clk register skew   0.229 ns         0.157 ns         0.227 ns         0.153 ns
hclk register skew      0.034 ns         0.043 ns         0.029 ns         0.025 ns
SRAM clock advance      0.583-0.823 ns   0.196-0.439 ns   0.604-0.863 ns   0.204-0.411 ns
Failed checks           2                1                1                1
======================  ===============  ===============  ===============  ===============

Run with its default database, which the flow does not write yet, the
target failed in both sessions::

    [ERROR FLW-0111] build/flow/final.odb is missing
    check: clock tree at the slow corner ended with exit status 1

Given only one of ``SPEF_SLOW`` and ``SPEF_FAST``, it stops before any
session starts.

TopMetal2 check
---------------

``scripts/check_topmetal2.py`` reads TopMetal2's layer number (134) from
the kit's layer map and counts every shape, text and pin on any datatype of
that layer through the whole hierarchy. A scratch script in the build
folder wrote two small layouts with a Metal1 box, a TopMetal1 strap in a
child cell and a TopMetal1 pin text. One of them also has a TopMetal2 box
in the child cell::

    make check-topmetal2 GDS=build/clockir/topmetal2_planted.gds

It failed with exit status 1::

    check: 134/0: 1 shapes
    check: FAIL 1 shapes on TopMetal2 in build/clockir/topmetal2_planted.gds

The layout without the box passed::

    check: 134/0: 0 shapes
    check: ok   nothing on TopMetal2 in build/clockir/topmetal2_clean.gds

A layout with a text on 134/25 and a box on 134/7, a datatype that the map
does not name, failed with 2 shapes. A file of random bytes failed with
``Stream has unknown format``, and the default ``build/flow/final.gds``,
which does not exist yet, failed as missing. The kit's GDS of both SRAMs
and of the standard cells passed.

Supply feed points
------------------

``make -o build/flow/pdn.odb power-sources`` wrote ``signoff/power.toml``
with 400 VDD and 386 VSS feed points on 28 and 29 TopMetal1 straps. The
integration notes give the TopMetal2 pitch (100 um) but no offsets, so the
generator puts the VDD straps at 25 um above the die's lower edge and the
VSS straps half a pitch above them. ``signoff validate`` passed on a copy of
``signoff/brume.toml`` in the build folder that also includes the table.
The generator stopped without writing a file on the scan database, which
has no supply nets, and on a copy of itself with the VDD straps moved above
every TopMetal1 strap::

    [ERROR FLW-0122] no TopMetal2 strap of VDD crosses one of its 28 TopMetal1 straps

Not run
-------

No database passes the clock tree check yet, so its passing branch has not
been seen. No SPEF exists, so the check has not read extracted parasitics.
The IR drop with these feed points has not been run.

Request reset through its clear
-------------------------------

The clock check also times the control crossing's request reset through
the request registers' clear to the action register, with OpenSTA's clear
arc search on. On the base's final global route of commit 31cbbb4, at the
slow corner with global-route parasitics (``CHECK_ODB=build/flow/grt_final.odb
CHECK_CORNER=slow``), it read::

    check: ok   slow: request reset through the clear to the action register, setup slack 4.595 ns over 2 paths
    check: ok   slow: request reset through the clear to the action register, hold slack 1.714 ns over 2 paths

With ``CHECK_CLEAR_ARCS=0``, the timer's default, it found no path and
failed::

    check: FAIL slow: request reset through the clear to the action register: no max path, with the clear arc search at 0
    check: FAIL slow: request reset through the clear to the action register: no min path, with the clear arc search at 0
