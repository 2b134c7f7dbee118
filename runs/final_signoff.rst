Final revision, sign-off checks on the RTL
==========================================

The final revision's RTL (the RTL of commit 50a69d5 with eco/final.patch)
was judged by the sign-off checks that need no layout::

    signoff run signoff/brume_final.toml --only lock,design,bench,coverage,mutants -j 2 --out OUT

Coverage
--------

The first run (commit b6ed9c2) failed coverage on one exclusion only::

    fail exclude/brume_slots/state_next[s]_=_passed_next[s]_?_VERIFIED_:_COMPLETE;: this exclusion matches 0 points

The patch writes that line as ``state_next[s] = (passed_next[s] &
~passed_inverse_next[s]) ? VERIFIED : COMPLETE;``, and its reason holds
unchanged, since the second comparison runs in the same cycle as the first.
signoff/coverage_final.toml now holds the final revision's exclusions, the
base's with that line as the patch writes it. The second run (commit
939b0e3 with that file, committed as f6be86a) passed coverage with 99.8%
of lines and 99.7% of branches by the design's own bench.

Mutants
-------

Both runs gave the same counts::

    fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
    note: all: 76.7% by the design's own bench alone, which is what binds at a release
    note: control: 85.0% by the design's own bench alone, which is what binds at a release

The six survivors over all modules are the base's (runs/mutants.rst),
numbered 5, 10, 17, 18, 22 and 23 on the final RTL. The control survivors
are 94 and 103, the base's 94 and 101, and 102::

    survivor 102 (control): brume_slots.sv:102: 'verdict_pass ^ pass_inverse' stuck at 0, in the logic of slots.verdict_split

Mutant 102 loses the disagreement between the true and the complemented tag
comparison. In a run without faults the two always agree, so no run of the
main bench can see it. The fault-injection check (runs/fault_injection.rst)
is built to see this class: with the complemented comparison turned off by
disable_tag_pair.patch, 872 upsets of the tag operands escaped. The
mutant itself was not run through the fault-injection check. The main
bench's throughput and verdict figures are those of the base, 16.001 bits
per cycle and 17 cycles.

Layout
------

The final revision's layout reached global route on commit 1329310
(runs/final_layout.rst). Its pins are those of the base: the project's pin
comparison of the base's routed database of commit 424bb24 with the final
revision's global-route database read::

    pins: PASS 327 pins identical in name, layer, edge, position, shape and status

The placement report's early congestion estimate (183 overflowing GCells,
164 of them vertical) was read by 100 um tile. Every such GCell lies in two
strips, x = 800 to 900 um and 1,100 to 1,200 um, between y = 700 and
1,000 um, over slot 1's high SRAM (y = 730 to 922 um) and the rows just
above it, or at the pin fields of the slot 0 and 1 low SRAMs between
x = 1,100 and 1,300 um. Their cause was not traced. None lies in the engines' or GHASH's regions. The global
route and the final global route of that layout ended with no overflow, so
nothing was changed in the placement or floorplan for it.

Its detailed route started at commit b6ed9c2 with 14 threads, beside the
base's trim ECO and sign-off. Its first two passes left 78,194 and 46,553
violations (the base's 65,888 and 37,860), about an hour each on the loaded
machine. The route, the ECOs, the GDS and the sign-off of the final layout
had not ended when this record was written.
