Layout and sign-off of the port path fixes
==========================================

This run takes the RTL of commit 0000af3 through the whole flow to GDS and
runs the full sign-off on it. The RTL changes and the flow changes that
came with it each answer a miss of the sign-off of commit d1cb7a3
(runs/lock_fix_signoff.rst).

RTL changes
-----------

``cfg_ready`` missed its output setup by 0.356 ns at slow, on the scan
lock's term from the ``core_clk`` register
``test_control.scan_lock_noscan``. In the new RTL, ``test_mode`` sets both
stages of the lock's synchronizer on ``cfg_clk`` at once, and
``cfg_ready`` is taken from ``cfg_ready_q``, the second stage and
``test_mode`` alone. The port is then closed from scan entry, as before,
and no ``core_clk`` register drives it. The crossing entry of scheme
"other" for the old term is gone, and ``signoff run --only crossings``
passed 18 of 18 items on the new placement.

Setup missed by 0.185 ns at slow from ``fw_ready`` through 14 gates to the
frame writer's ``fw_valid_q``. The frame writer now chooses the next beat
for a beat taken and for one kept, from registers alone, and the take
(``fw_valid`` and ``fw_ready``) selects between the two. A first version
that selected by ``fw_ready`` itself failed crossings in shift mode,
since ``fw_ready`` then reached five registers that ``test_mode`` had held
apart from it; with the take as the select, the case analysis holds them
apart again.

The sign-off bench (17 items), the one-edge test mode run and the
four-state reset check pass on the new RTL.

Flow changes
------------

==========================================  ==========================================================
Change                                      Reason
==========================================  ==========================================================
Tree nets over 8 loads are split            Two ``hclk`` level-1 buffers drove 16 loads each
Leaf buffers for registers over 150 um      18 clock pins over 150 ps of slew at typical, behind
from their tree driver                      gated-tree nets that reached registers up to 569 um away
ECO repairs slew, capacitance and setup     The ECO could only size, since the resizer stopped on
with buffering                              RSZ-0074 when it estimated changed nets from the guides
ECO legalizes with room around changes      Locked neighbours pushed new buffers up to 272 um away
ECO antenna pass routes ten passes          Five passes left 156 violations
==========================================  ==========================================================

The tree stage put 4 buffers into the two ``hclk`` nets and 84 leaf
buffers on 49 nets. Its skew is 0.568 ns at slow and 0.429 ns at fast,
against 0.631 ns at slow on commit d1cb7a3.

Placement and global route
--------------------------

=========================  ================  ===============
Figure                     Commit d1cb7a3    This run
=========================  ================  ===============
Cell area at placement     906,318 um2       921,098 um2
Setup at placement         -0.291 ns         -0.570 ns
Overflow, final route      0                 0
Setup, final route, slow   -0.389 ns         -0.820 ns
Setup TNS, final route     -0.389 ns         -11.222 ns
Hold, final route, fast    -0.237 ns         -0.246 ns
=========================  ================  ===============

Placement reads ideal clocks; the worst path there is now the counters'
``verdict_valid`` into an SRAM enable (-0.570 ns), and no ``fw_ready``
path is among the worst five outside the SRAM reads. The final global
route's worst paths are new: they run from the second engine's result
registers in the east through channel B to the keystream result in the
west, with a weak gate (an ``sg13g2_xnor2_1``) on a 200 um net and a
hold buffer of 1.03 ns on the path. The row at 699.3 um in channel B
holds cells of that path 450 to 870 um apart from their neighbours on the
path.

Detailed route and ECO
----------------------

The route stage ran for 7,666 s at 14 threads. Its five passes left
69,518, 39,009, 36,754, 3,053 and 425 violations (556 on commit d1cb7a3),
and the antenna pass, 161 nets with two passes, 4,766.

The ECO read setup at -2.605 ns at slow (TNS -178.046 ns) and hold at
-0.074 ns at fast on the route's extraction with sign-off's scaling. Its
repairs found 46 slew, 22 fanout and 52 capacitance misses, inserted 53
buffers and resized 14 cells for them, then inserted 60 buffers and resized
91 cells for setup, and added 15 hold buffers. The resizer's last estimate
read +0.004 ns of setup at slow with no endpoint missing, and +0.050 ns of
hold. 225 cells were new or resized; 19,756 cells around them were free to
move, and 1,422 nets were routed again.

The first route of the ECO left 81 violations after seven passes, with 21
nets over the antenna ratio. The antenna pass's ten passes left 2,345,
421, 307, 167, 156, 151, 145, 145 and then 138 violations, with no net
over the ratio.

What the ECO did to the rerouted nets
-------------------------------------

Sign-off read setup far worse than the ECO's estimate, and more slew and
capacitance misses than before. The nets behind the worst misses were
rerouted by the ECO, and their extracted capacitance grew several times
over. In the nominal units of the route stage's extraction and of
sign-off's slow extraction:

==========================================  ===========  ==========
Net                                         Route stage  Sign-off
==========================================  ===========  ==========
``net24266`` (``place24267``, 700 um)       0.146 pF     0.894 pF
``frame_writer.read_index[3]``              0.203 pF     0.679 pF
==========================================  ===========  ==========

Legalization moved 503 of the cells that were free to move, none by more
than 38 um, so the growth is not from placement. Every net with a moved
pin loses its wires and is routed again incrementally among the wires
that stay, and 1,422 nets were, against 204 in the ECO of commit d1cb7a3,
which locked every unchanged cell and whose sign-off read -0.185 ns. The routes found
among fixed wires detour, and the resizer, which estimated those nets
from placement, could not see it. Room around the changes therefore
costs more than it gives, and the ECO's legalization should go back to
moving only new and resized cells, while keeping the repairs with
buffering.

Sign-off
--------

``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` on commit 9fa4c87
ended in SIGNOFF FAIL. Against the sign-off of commit d1cb7a3:

=================================  =======================  ========================
Figure                             Commit d1cb7a3           Commit 9fa4c87
=================================  =======================  ========================
Setup, slow                        -0.185 ns, 3 endpoints   -6.162 ns, 130 endpoints
Output setup, slow                 -0.356 ns (cfg_ready)    met
Hold                               met                      met
Slew and capacitance, slow         69 and 24 pins over      105 and 28 pins over
Fanout                             16 at two hclk buffers   met
Clock pin slew, typical            242 ps, 18 pins over     143 ps, met
Routing rule markers               99, 46 shorts            62, 22 shorts
Antenna                            1 net                    none
LVS                                20 shorts                7 shorts
DRC                                20 spacing errors        4 (M1.b 3, M5.b 1)
crossings                          failed (configuration)   passed, 18 of 18
core_clk skew, routed              0.715 ns, 0.409 at fast  1.010 ns, 0.609 at fast
SRAM clock advance, slow           0.409 to 0.887 ns        0.410 to 0.876 ns
=================================  =======================  ========================

Sign-off's electrical check also finds 71 ports that meet logic with no
buffer between, which it passed on commit d1cb7a3; the cause is not yet
traced. Hold is +0.067 ns at worst, power 87.8 mW, IR drop 0.14% on VDD
and 0.15% on VSS, and the cell area 1,032,564 um2.

The routed skew and advance are ``make check-clock`` on sign-off's
extraction of each run. The worst setup path runs from
``frame_writer.read_index[3]``, whose net the ECO routed again, through an
``sg13g2_inv_1`` that drives 612 fF at a slew of 5.3 ns.

The project's own checks passed, but for the clock check: the four-state
reset check, the floorplan and scan check (with the region density
pending), the TopMetal2 check, the one-edge test mode run, and the scan
shift simulation of the final netlist, which flushed all sixteen chains
and found no key bit in the first unload after scan entry.

Next
----

The ECO should again move only its new and resized cells, and keep its
repairs with buffering, so that only the repaired nets are routed again.
The routed skew is almost twice the tree stage's (0.568 ns), which is not
yet traced. The global route's long paths through channel B, with cells
of one path up to 870 um apart in a row, call for soft placement
blockages over the bank's channels.
