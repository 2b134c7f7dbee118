Placement with two engines
==========================

``make flow-place check-floorplan`` ran the whole flow on the RTL of commit
653f430 with ``NUM_ENGINES=2``, from synthesis to the placed database, with
8 threads:

==========  ========  ==================================================
Stage       Time (s)  Result
==========  ========  ==================================================
synth       86        115,636 cells, 60,818 of them buffers
floorplan   14        60,818 synthesis buffers removed, 2,648 tie cells
scan        4         5,384 flops swapped, 1 kept off the chains
pdn         5         every shape on VDD and VSS connected
place       299       timing-driven global placement, chains, repair,
                      legalization, every supply pin on the grid
report      81        timing, density and congestion below
picture     7         place_two_engines.png
check       11        3 of 34 checks failed
==========  ========  ==================================================

The whole run took 8 min 31 s.

Timing
------

Timing is at the slow corner (1.08 V, 125 C) with the scan flops and clock
gates in place, ideal clocks, placement parasitics, 5% derates and the
specification's uncertainty::

    setup slack core_clk: -0.379 ns
    setup slack cfg_clk: 7.616 ns
    setup slack hclk: 1.643 ns
    setup tns: -3.442 ns
    hold slack with ideal clocks: -0.503 ns
    path core_clk: -0.379 ns from fw_ready to fw_data[41]$_DFFE_PN0P_/D
    path core_clk: -0.372 ns from staging.slot[2].low.memory/A_DOUT[6] to staging.capture_low_q[70]$_DFF_PN0_/D
    violations: slew 1, capacitance 1, fanout 0

The worst core_clk slack meets the target of -0.42 ns. Two kinds of path
lead. ``fw_ready`` arrives 4.2 ns into the cycle and then passes six gates
and a buffer tree to the 128 data registers of the frame writer (3.8 ns).
The SRAM read paths need the clock advance at the SRAMs that the tree is to
give. The hold figure is the SRAM input hold, which the same advance is
meant to clear. The remaining slew and capacitance faults are an SRAM
address pin, whose Liberty allows 0.6 ns.

Density and congestion
----------------------

The design does not fit. The cells take 75.7% of the free core area after
placement (910,081 um2), and global placement raised its target density
from 0.60 to 0.88 (GPL-0302). Every region is far over the limit::

    density west column: 81.7%, final revision estimate 88.3%
    density channel A: 85.0%, final revision estimate 91.8%
    density north band: 86.5%, final revision estimate 93.5%
    density address channel: 87.6%, final revision estimate 94.6%
    density limit 65%, worst final estimate 94.6%
    congestion: Total  937276  553610  59.07%  14 / 10 / 21269

The congestion figure is global routing after five rip-up rounds. With the
router's default number of rounds the same database routed for 29 minutes,
so the report stops after five.

Fixes during the run
--------------------

The first placed database had every scan enable unbuffered (214 ns of slew
on 5,387 SCE pins), because repair leaves nets that case analysis holds
alone. The place stage now lifts the case analysis on ``test_mode`` and
``scan_en`` for its own use, and the chains are stitched before repair, so
that the added SCD loads are repaired too (the first run left 88 fanout
faults of 9 loads). The check then follows each chain through the repair
buffers.

``signoff run signoff/brume.toml --early build/flow/place.odb`` passed its
constraint checks (lock, constrained, sdc, exceptions) in both modes on the
final database, with SIGNOFF PARTIAL, its best early verdict, in 1 min 40 s.
It notes that ``cfg_rst_n`` and ``core_rst_n`` are timed by their
``set_max_delay`` alone, so the ``cfg_*`` budget does not apply to
``cfg_rst_n``. An earlier early run on the netlist had failed the shift mode,
where only the scan ports have budgets: the shift SDC now gives the
functional ports a zero delay and a bound of one core period instead of the
operating budgets.

Open
----

The check fails on utilization (61.6% of synthesized area, planned 46 to
52%), on density in every region, and on ``scan_lock_noscan``, which
synthesis renames (first_synthesis.rst). Not run yet: the clock tree,
routing, parasitic extraction, IR drop and the fast corner.
