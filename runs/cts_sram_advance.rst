Clock tree with the SRAM clock advance
======================================

The clock tree stage ran on the placed database of place_grown_outline.rst.
The RTL had changed since that database was placed, so the stage was run
with the placed database held as it was::

    make -o build/flow/place.odb flow-cts

It loads the slow and fast Liberty together, builds the trees, hangs the
SRAMs on the register tree, repairs setup and then hold, and writes
``build/flow/cts.odb`` in 234 s. ``flow/report_cts.tcl`` then reports from
the saved database in a session of its own (148 s).

Tree
----

The SRAM clock pins are taken off ``core_clk`` before the tree is built.
The tree builder puts the six clock gates on a macro tree of their own and
builds one tree for each gated clock and one for the 2,353 free registers::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 6 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2353 sinks.
    [INFO CTS-0019]  Total number of sinks after clustering: 371.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 12.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 13.
    [INFO CTS-0016]     Fanout distribution for the current clock = 2:26, 3:15, 4:30, 5:49, 6:73, 7:21, 8:208..
    [INFO CTS-0033] Balancing latency for clock core_clk

Clusters of 8 and a root buffer every 100 um kept every net into a clock
pin at 8 loads or fewer (878 nets, counted in the saved database). The
trees added 1,219 buffers, all ``sg13g2_buf_16``.

Each SRAM then gets a ``sg13g2_buf_16`` beside a tap of the register tree
and a ``sg13g2_buf_8`` in front of its clock pin. The tap is chosen so that
the SRAM pin lies 0.8 ns ahead of the registers' mean arrival at the slow
corner, in three rounds that refit the branch delay per millimetre (0.196 ns
at the end). The taps that arrive early enough lie at the first levels of
the tree, so the branches run 190 to 1,270 um.

Results
-------

Slack is from the saved database with placement parasitics, the SDC as
read (test pins held) and propagated clocks. The first column is the placed
database of place_grown_outline.rst with ideal clocks.

=================================  ===============  ===============  ===============
Figure                             Placement, slow  Tree, slow       Tree, fast
=================================  ===============  ===============  ===============
core_clk insertion delay, mean     ideal            2.360 ns         1.180 ns
core_clk register skew             ideal            0.846 ns         0.546 ns
SRAM clock advance                 none             0.583-0.823 ns   0.196-0.439 ns
setup WNS                          -0.048 ns        +0.144 ns        +2.297 ns
setup TNS                          -0.086 ns        0.000 ns         0.000 ns
worst SRAM read setup              -0.048 ns        +0.836 ns        +5.398 ns
hold WNS                           -0.473 ns        +0.036 ns        -0.064 ns
hold TNS                           not reported     0.000 ns         -0.122 ns
worst SRAM input hold (780 pins)   -0.473 ns        +0.214 ns        +0.051 ns
cfg_clk skew                       ideal            0.229 ns         0.157 ns
hclk skew                          ideal            0.034 ns         0.043 ns
=================================  ===============  ===============  ===============

Skew is the spread of the registers' late rising arrivals at one corner,
which bounds the skew of every register pair.

Hold repair added 696 buffers (645 in the first pass, 51 after
legalization), and setup repair 2. The database holds 68,090 cells of
975,157 um2, 7.4% more than the placed 907,637 um2, most of it the 1,219
tree buffers. Every SRAM input meets hold at both
corners. The electrical report has one capacitance fault
(``frame_writer.buffer_data_q[344]$_DFFE_PN0P_/Q``, 0.30 pF at its limit)
and no slew or fanout fault.

Problems met
------------

The tree builder stopped on its dummy load cell with two corners loaded::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

so the stage builds with ``-dont_use_dummy_load``. ``-balance_levels`` is
obsolete in this version (CTS-0132) and is not given.

The first hook-up took taps within 300 um of each SRAM pin. Near the
channel A SRAMs only leaf taps lie that close, and the advance ran from
-0.536 to +1.225 ns at the slow corner. With any tap and one buffer beside it, the advance was
0.65 to 0.89 ns, but the long branches broke the SRAM clock pins' slew
limit (1.03 ns at ``staging.slot[0].high.memory/A_CLK``, limit 0.38 ns). The
repeater in front of each pin cleared all seven slew faults.

Hold repair runs with ``test_mode`` and ``scan_en`` free, so that the chain
paths are repaired. Legalization then reopened a few chain inputs, so a
second hold pass follows it. Two scan inputs still miss at the fast corner
in the operating view, where the test pins are held::

    fast: hold -0.064 ns from scan_in[9] to keystream.gen_engine[0].u_engine.expansion_q[114]$_DFF_PN0_/SCD
    fast: hold -0.058 ns from scan_in[3] to keystream.gen_engine[1].entry_q[28]$_DFFE_PN0P_/SCD

The repair itself ended at +0.051 ns with the pins free, so the held view
times these two paths differently. The next run must repair hold in both
views.

A slack search in the stage's own session, after the SRAM hook-up, crashed
the timer (signal 11), and so did a report session in which a search listed
every failing setup endpoint before a hold search. The stage therefore
reports only the tree, and ``flow/report_cts.tcl`` takes setup TNS from the
timer's total instead of a list.

Open
----

The register skew is 0.846 ns at the slow corner, far over the target of
150 ps. cts_sram_advance.png shows each register's arrival at the slow
corner, from 2.148 ns (blue) to 2.770 ns (red), the least and greatest 1%
left out, over the SRAMs tinted by their own arrival. It is drawn by
``flow/clock_picture.py`` from the report's ``cts_arrivals.csv``. Channel A
is red over its west half, and the east column is blue. A scratch build of the tree with the same options was measured
before the SRAM hook-up, with the registers grouped by name. The SRAM capture registers in the channels
arrived latest (``staging.capture_low_q``, mean 2.67 ns, up to 2.76 ns)
and part of the frame writer's buffer registers earliest
(``frame_writer.buffer_data_q``, from 2.05 ns), while most groups lay
between 2.15 and 2.45 ns. The channels lie between SRAM rows, so their leaf
buffers are likely to sit far from the tree's branch points. Every path
holds 12 or 13 buffers (CTS-0012, CTS-0013), which accounts for most of the
insertion delay. A tree with fewer root buffers and leaf buffers placed in
the channels is the next trial.

The fast-corner advance (0.196 to 0.439 ns) falls short of the planned
0.4 ns at the SRAMs on the longest branches, since wire delay does not
scale with the corner. The read path has 0.836 ns at slow, against the
planned 1.8 ns. A branch with repeaters every few hundred microns, or a
trunk of its own for the bank, would give both corners the planned ratio.

Not run: sign-off timing, the shift mode, extracted parasitics and the
antenna cells that the SRAM inputs need before routing.
