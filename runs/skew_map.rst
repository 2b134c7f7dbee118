Clock arrival map of the frozen RTL
===================================

The clock tree of the frozen RTL (commit 4586b66, ``build/pass2``, the
flow's tree stage at seven threads) has these figures, from the stage's
own report::

    tree, slow: core_clk insertion delay mean 2.324 ns, least 2.051 ns, greatest 2.680 ns over 4647 registers, skew 0.629 ns
    tree, slow: SRAM clock advance least 0.613 ns, greatest 0.896 ns
    tree, fast: core_clk insertion delay mean 1.179 ns, least 1.037 ns, greatest 1.482 ns over 4647 registers, skew 0.446 ns
    tree, fast: SRAM clock advance least 0.158 ns, greatest 0.436 ns

``scripts/skew_map.tcl`` prints the mean ``core_clk`` arrival of the
registers in each 200 um bin, at slow with placement parasitics::

    SKEW_ODB=build/pass2/cts.odb FLOW_BUILD=build/pass2 \
      openroad -threads 1 -no_init -exit scripts/skew_map.tcl

::

    skew map: mean core_clk arrival at slow in ns, 200 um bins, west to east
     1400     -  2.24  2.25  2.24  2.34  2.36  2.36     -     -     -     -
     1200     -  2.26  2.26  2.27  2.33  2.33  2.33  2.36  2.35  2.39  2.45
     1000  2.22  2.25  2.27  2.31  2.33  2.31  2.31  2.29  2.30  2.32  2.27
      800  2.25  2.24  2.26  2.35  2.35  2.32  2.34  2.34  2.41  2.28  2.14
      600  2.28  2.28  2.32  2.24  2.33  2.38     -  2.30  2.28  2.21  2.15
      400  2.28  2.26  2.28     -     -     -     -     -     -     -  2.13
      200     -  2.27  2.43  2.41  2.59  2.60  2.48  2.37  2.34  2.40  2.32
        0     -     -     -     -     -     -     -     -     -     -  2.36

The spread is mostly between regions, not within them. Channel A, the
farthest from the clock pin on the north edge (x 1,078 um) and reached only
round the bank, is latest (2.59 to 2.60 ns from x 800 to 1,200 um). The
east column beside the bank is earliest (2.13 to 2.15 ns). Most other bins
lie between 2.22 and 2.41 ns. The tree builder balances its branches by
their length without the detours round the SRAMs, which is the likely
cause.

The leaf balancing tried earlier (halves_tree_route.rst) put a delay cell
at each leaf and overshot. Since the error follows the region, the next
attempt should add delay high in the tree, on the few branches that feed
the early regions, and measure again after each round. The register skew
stays a listed miss against the specification's 150 ps.

Gated and free branches, and two tree settings
----------------------------------------------

The tree database of the flow of commit 0885bb8 (``build/flow/cts.odb``,
the tree of channel_b_trials.rst, still current) was read at slow with
placement parasitics, and each core_clk register's clock pin was traced up
to the clock pin: whether a clock gate lies on the way, and how many
cells. Arrivals in ns:

==========================  =========  =====  =====  =====
Registers                   Count      Mean   Least  Most
==========================  =========  =====  =====  =====
Behind a clock gate         2,294      2.343  2.037  2.540
On the free tree            2,353      2.457  2.237  2.933
12 cells from the pin       5          2.125  2.037  2.166
13 cells                    527        2.284  2.133  2.463
14 cells                    942        2.315  2.199  2.540
15 cells                    576        2.384  2.237  2.431
16 cells                    2,597      2.459  2.353  2.933
==========================  =========  =====  =====  =====

The 100 earliest registers are all gated, 12 or 13 cells from the pin, and
spread over the die. The 100 latest are all on the free tree, 16 cells
from the pin, and all lie in the east half of channel A (x 1,200 to
2,067 um, y 215 to 257 um). So two faults add up: the tree builder gives
the gated branches fewer levels than the free ones (0.11 ns earlier on
average), and the channel's east half is a further 0.4 ns late.

Two tree settings were tried on the committed placement, each in a build
folder of its own at four threads, with the tree stage's script otherwise
unchanged:

===============================================  ==========  ==============
Trial                                            Skew, slow  SRAM advance
===============================================  ==========  ==============
Committed (buffers every 100 um)                 0.778 ns    0.700-0.879 ns
Tree buffers sg13g2_buf_8, root sg13g2_buf_16    0.892 ns    0.644-0.887 ns
Buffers every 50 um                              0.778 ns    0.707-0.886 ns
===============================================  ==========  ==============

Neither helps: the spread follows the tree's levels and the channel, not
the buffers' strength or spacing. The next attempt should give the gated
branches the free branches' depth (a delay buffer ahead of each clock gate,
or the gates built as branches of their own and balanced), and feed the
east half of channel A from a branch of its own, then measure again.

Buffers ahead of the clock gates
--------------------------------

The design has seven clock gates (sg13g2_lgcp_1), with 2,294 registers
behind them. Two more trials, each in a build folder of its own at seven
threads on the committed placement, put sg13g2_buf_2 cells between the
tree and each gate's clock pin, right after the tree builder and before
the rest of the tree stage, which then ran unchanged. The tree stage's
own figures, before repair:

=========================  ===========  ===========  ==============  ==============
Trial                      Skew, slow   Skew, fast   Advance, slow   Advance, fast
=========================  ===========  ===========  ==============  ==============
Committed                  0.778 ns     0.558 ns     0.700-0.879 ns  0.272-0.426 ns
One buffer a gate          0.615 ns     0.492 ns     0.652-0.834 ns  0.175-0.373 ns
Two buffers a gate         0.650 ns     0.509 ns     0.611-0.875 ns  0.165-0.419 ns
=========================  ===========  ===========  ==============  ==============

One buffer a gate took the earliest arrival at slow from 2.116 to
2.231 ns and the latest from 2.894 to 2.845 ns; a second one moved the
earliest back to 2.214 ns and the latest to 2.864 ns, so one level is
about what the gated branches lack. What is left, 0.615 ns at slow, is
mostly channel A's east half. These were trials: the flow does not
insert the buffers, and nothing was routed from them.
