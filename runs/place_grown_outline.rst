Placement in the grown outline
==============================

The base revision keeps two engines (first_synthesis.rst), so the outline
was sized again for 740,400 um2 of synthesized cell area less buffers.
``make flow-place check-floorplan`` then ran the whole flow with 8 threads,
synthesis 97 s, placement 325 s and the check 15 s. The reports and the
picture were then written from the same placed database by
``flow/report_place.tcl`` and ``flow/picture.py``.

Outline
-------

The final revision must start at 54% utilization with about 8% more logic
than the base. Its cells need 740,400 x 1.08 / 0.54 = 1,480,800 um2 of free
area, which is the core less the SRAMs and the keep-out.

============================  ===================  =================================
Item                          Size                 Derivation
============================  ===================  =================================
Die                           2,177.28 x 1,451.52  3:2, the smallest whole step of
                                                   60.48 um in height at which the
                                                   insets are equal on both sides
Core                          2,142.72 x 1,413.72  inset 17.28 um (36 sites) and
                              um                   18.9 um (5 rows)
SRAMs                         1,398,773 um2        8 x 512x64 and 4 x 256x32
Keep-out                      359.04 x 440.16 um   5.0% of the die, 143,970 um2 of
                                                   it inside the core
Free area                     1,486,463 um2        core less SRAMs and keep-out
Base utilization              49.8%                740,400 um2 synthesized
Final estimate                53.8%                8% more logic
============================  ===================  =================================

The next step down (2,086.56 by 1,391.04 um) leaves only 1.25 mm2 free.

The keep-out keeps the shape of the estimate's 340 by 420 um. Its top
stands 1.9 um below a row edge. In a first run it ended on the row edge at
442.26 um, the rail of the row above then lay half inside the keep-out's
obstructions, and ``check_power_grid`` stopped on the cells of that row
above the keep-out, which had no VSS (PSM-0069).

The floorplan comes from the same data-flow plan: the bank in the south-east
with a 60 um east column and two 60 um channels, the frame-address block in
the north-east, a west column of 484 um and a north band of 526 um.

Rows and pins
-------------

The macro halo in x is now 4.8 um instead of 20 um, which gives the west
column, the east column and the north band back about 27,000 um2 of rows.
The TopMetal1 straps alternate between VDD and VSS every 37.8 um, so a row
shorter than 40 um is not sure to reach a strap of each net, and pdngen
stops on such a row (pdn_channels.rst). The floorplan removes those rows,
278 in all, which closes the 30 um column gap of the bank and the 40 um gap
of the frame-address block to cells, as the 20 um halo did. The gaps still
carry the write data in routing.

The 163 frame-write pins now lie between the middles of channel A and
channel B (240 to 685 um on the east edge, 2.7 um apart) instead of along
the whole bank, with ``fw_valid``, ``fw_ready`` and ``fw_last`` in the
middle. ``zeroize_req`` stays on the east edge, 20 um above them.

Results
-------

=================================  ===================  ===================
Figure                             2,070 x 1,380 um     2,177.28 x 1,451.52
=================================  ===================  ===================
synthesized area less buffers      740,756 um2          736,042 um2
utilization, synthesized           61.6%                49.5%
cells after placement              66,108               66,149
cell area after placement          910,081 um2          907,637 um2
utilization, placed                75.7%                61.1%
global placement target density    0.88                 0.67
worst core_clk setup slack         -0.379 ns            -0.048 ns
core_clk setup TNS                 -3.442 ns            -0.086 ns
worst SRAM read setup slack        -0.372 ns            -0.048 ns
worst other core_clk setup slack   -0.379 ns            +0.114 ns
worst hold slack at SRAM inputs    -0.503 ns            -0.473 ns
worst hold slack elsewhere         not reported         +0.198 ns
densest region, final estimate     94.6%                77.8%
global route overflow, 5 rounds    21,269               11,540
slew and capacitance faults        1 and 1              0 and 0
=================================  ===================  ===================

Timing is at the slow corner with placement parasitics and ideal clocks.
The report keeps the SRAM reads and the SRAM input hold apart, since the
0.8 ns advance of the SRAM clock pins comes with the clock tree::

    setup slack core_clk: -0.048 ns
    setup tns: -0.086 ns
    setup slack core_clk, SRAM reads: -0.048 ns
    setup slack core_clk, other paths: 0.114 ns
    path core_clk, not SRAM: 0.114 ns from counter_mask[105]$_DFF_PN0_/Q to counter_mask[39]$_DFF_PN0_/D
    path core_clk, not SRAM: 0.234 ns from keystream.engine_result[80]$_DFF_PN0_/Q to keystream.engine_result[116]$_DFF_PN0_/D
    path core_clk: -0.048 ns from staging.slot[2].low.memory/A_DOUT[34] to staging.capture_low_q[98]$_DFF_PN0_/D
    hold slack at SRAM inputs: -0.473 ns
    hold slack elsewhere: 0.198 ns

The worst core_clk slack meets the target of -0.42 ns (5% of the period).
The only negative paths are two SRAM reads of slot 2, which the 0.8 ns
clock advance is to clear. The ``fw_ready`` paths into the output registers,
which led before, are no longer among the five worst: ``fw_ready`` passes
one gate before the load enables, and the output registers sit by the
compact pins. The hold miss is the SRAM input hold on ``A_DIN`` that the
same advance is to clear. Every other endpoint meets hold by 0.198 ns.

Region density
--------------

Every region is over the limit of 65% once the final revision's 8% is
added::

    density west column: 63.3%, final revision estimate 68.4%
    density channel A: 64.5%, final revision estimate 69.6%
    density channel B: 63.8%, final revision estimate 68.9%
    density east column: 66.9%, final revision estimate 72.3%
    density north band: 66.9%, final revision estimate 72.2%
    density band under the address block: 65.1%, final revision estimate 70.3%
    density address channel: 72.1%, final revision estimate 77.8%

Scan flops, tie cells and repair buffers take the placed area to 61.1% of
the free area, and placement spreads cells at a density of 0.67 in the rows
(GPL-0302). The requirement's starting utilization of 54% wins over the
region limit, so the miss stands in ``signoff/pending`` as
``brume_region_density``. ``scripts/check_floorplan.tcl`` prints it as
pending and does not fail on it. Any other failing item still fails the run
(check_floorplan_bad_input.rst)::

    check: PEND regions over 65.0% with the final revision's area: west column 68.4%, ...
    check: every floorplan and scan check passed but 1 pending items

Every other check passed, among them utilization (736,042 um2 over
1,486,463 um2, 49.5%), the pins' sides, the bank and the sixteen chains.

``signoff run signoff/brume.toml --early build/flow/place.odb`` passed its
four checks on the same database, with SIGNOFF PARTIAL. Placement was not
applicable, since this kit needs no taps, and it again notes that
``cfg_rst_n`` and ``core_rst_n`` are timed by their ``set_max_delay`` alone.

Scan
----

The scan lock register now keeps its name
(``test_control.scan_lock_noscan$_DFFE_PN0P_``) and stays a plain flop off
the chains, as does ``clear_done_noscan``.

Open
----

Region density is over the limit in every region. The column gaps hold no
cells. The RTL changed twice during this work, so a rerun synthesizes
again and its figures can differ slightly from these. Not run yet: the clock tree with the SRAM clock advance, routing,
parasitic extraction, IR drop and the fast corner.
