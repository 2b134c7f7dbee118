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
