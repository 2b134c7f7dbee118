Run history
===========

The full sign-off runs of the routed design are given here one after
another, with the checks that closed on the way, followed by the CI runs.
The README gives the state as of the commit that carries it.

Full sign-off runs
------------------

The earlier full runs are recorded in runs/base_signoff.rst (commit
06e26fb), runs/lock_fix_signoff.rst (commit d1cb7a3),
runs/port_paths_signoff.rst (commit 9fa4c87), runs/eco_rows.rst (commit
c850072), runs/fitted_rc_signoff.rst (commit 8e00316),
runs/eco_route_signoff.rst (commit 40f4613) and runs/trunk_signoff.rst
(commit 6dc4d1b).

Commit bf7a377
~~~~~~~~~~~~~~

The full ``make signoff`` of commit bf7a377 ran to its verdict on the RTL
of commit 0000af3 (runs/trim_eco.rst). The design was routed with the trunk
clock tree, repaired by the flow's timing ECO, routed again in a session of
its own, trimmed and sized by the clock trim ECO and streamed to GDS, and
then judged in both modes by every sign-off check and by the project's own
scripts. The verdict was SIGNOFF OPEN, so nothing was signed off. 26 checks
passed, among them antenna, clocks, routing, LVS and DRC, and every own
check passed, the clock check included. Setup (one endpoint), slew and
capacitance, and the mutants stayed open, and so did the region density of
the floorplan check.

Setup missed by 0.407 ns at slow on one endpoint, from ``verdict_valid`` to
``slot[1].frame_address``'s ``A_MEN``, after the legalizer took the trim
ECO's one resize on that path 109 um away. Slew was over at 6 pins and
capacitance at 12. The project's own checks all passed, among them the
clock check, with core_clk register skew of 139 ps at slow and 81 ps at
fast, within 150 ps, and every SRAM's clock advance within the project's
window at 0.629 to 0.829 ns at slow.

Commit b6531c0
~~~~~~~~~~~~~~

The full ``make signoff`` of commit b6531c0, whose trim ECO sizes a path
again after a put-back, then ran to SIGNOFF FAIL with 25 checks passed.
Slack failed only on its setup row, which matched nothing since setup is
met by +0.108 ns at slow (hold +0.081 ns), and antenna failed on two new
nets that had no row yet. Routing, LVS and DRC passed, every own check
passed, and core_clk skew was 99 ps at slow and 73 ps at fast, with
0.633 to 0.836 ns of SRAM clock advance. With the rows renewed, a rerun of
slack and antenna read slack PASS and antenna OPEN, and the setup row was
removed. Slew (5 pins), capacitance (2 pins), antenna (2 nets), the
mutants and the region density stayed open (runs/trim_eco.rst, section
Commit b6531c0). Every miss stands in signoff/pending with its figure.

Commits 1ee0d80 and 0eb5252
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 1ee0d80 gives the trim ECO room beside each changed cell, reads the
extraction again after each legalization and repeats antenna repair. On
its own extraction the stage reads setup +0.092 ns at slow, hold
+0.047 ns at fast, core_clk spread 0.099 and 0.079 ns and no antenna net.
Both ``staging.address_index_q`` flops keep their bigger size, while the
two wire buffers at ``A_DIN[12]`` and ``A_DIN[13]`` found no room and were
put back (runs/trim_eco.rst, section Room beside the changed cells).

The full ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` of commit
0eb5252 on this layout then read SIGNOFF OPEN, with 27 checks passed and
only the mutants and electrical open. Antenna, slack (setup +0.156 ns at
slow, hold +0.083 ns), clocks, routing, LVS and DRC passed, and every own
check passed. core_clk skew was 99 ps at slow and 79 ps at fast, and the
SRAM advance 0.642 to 0.837 ns at slow. Electrical stayed open with slew at
``A_DIN[12]`` and ``A_DIN[13]`` of the slot 1 and 3 frame-address SRAMs
(worst 0.732 ns against 0.595) and, new, the net of
``staging.plaintext_q[82]`` (398 fF against 300, slew 2.597 ns against
2.507 at its loads, two of which are antenna diodes), whose cause is not
analysed. The README's layout picture was then still that of commit
b6531c0 (runs/trim_eco_final.png). It now shows the routed design of this
build (runs/base_units.png).

Commits b6ed9c2 and 424bb24
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base layout of the RTL of commit 50a69d5, with a buffer at each far
SRAM pin field, was routed for the first time on commit b6ed9c2, after the
routed stages dropped the pin-field buffers' padding (commit 25006b5). Its
detailed route took 8,777 s at 14 threads and left no violation. The full
sign-off cleared every slew miss at the SRAM pins of the earlier layouts,
and failed electrical on two nets that the trim ECO had routed again.
Commit 424bb24 keeps the cells of those nets in place in the trim ECO's
room step. The sign-off of that layout read SIGNOFF FAIL on the stale
electrical pending row alone, with 28 checks passed and the mutants open,
and every own check passed (runs/trim_kept_cells.rst). The row was removed
in the same commit.

The final revision's checks on RTL (coverage, mutants and fault injection)
ran on commits b6ed9c2 to f6be86a (runs/final_signoff.rst,
runs/fault_injection.rst), and its detailed route started on commit
b6ed9c2.

The README before commit 424bb24 gave the history of each closed item,
now kept here and in the records: the setup, antenna and slew misses of
commits bf7a377, b6531c0 and 0eb5252 (runs/trim_eco.rst), the pin-field
buffers (runs/pin_fields.rst), and the mutant and pin watch work
(runs/mutants.rst).

Commits 649b9b7 and 2b5865a
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 649b9b7 changed the RTL of both revisions for the reset-domain
crossings (runs/reset_crossing.rst), so the base layout of commit 424bb24
and its sign-off are of the earlier RTL. Commit 2b5865a ran the final
revision's RTL checks among its own checks and in CI
(runs/final_rtl_checks.rst). Both revisions were laid out again through
global route on the new RTL. The base was routed, and its trim ECO
stopped on the clock spread, so the clock tree stage now balances after
its last SRAM round (runs/reset_crossing.rst).

Commits f80756a to d518c9a
~~~~~~~~~~~~~~~~~~~~~~~~~~

The base of the current RTL was taken through its ECOs to GDS and passed
every sign-off check but the mutants, whose rows became ``tool:`` rows
with a proof of the project's own for mutant 23 (runs/mutants.rst). The
final revision's placement got a partial blockage over the east column
for the floorplan check, and was routed (runs/reset_crossing.rst).

CI runs
-------

CI (``.ci/run``, which runs ``make test`` step by step) ran on fresh
clones with an empty HOME, with placement at four threads, on these
commits:

=======  ======  ======  =============
Commit   Passed  Failed  Time
=======  ======  ======  =============
1421766  7       0       687 s
770d4f3  7       0       900 s
78a7a52  7       0       not recorded
9fa4c87  7       0       926 s
b1d6039  7       0       1,074 s
51efc4d  7       0       1,049 s
119fd4c  7       0       1,037 s
f9565e5  7       0       973 s
f1da071  7       0       797 s
bf7a377  7       0       about 1,050 s
e13d186  7       0       1,137 s
f5be10f  8       0       1,280 s
2b5865a  14      1       1,801 s *
20303cf  15      0       1,847 s
d518c9a  17      0       1,667 s
31cbbb4  17      0       2,176 s
986a532  17      0       2,056 s
f8bb173  17      0       2,146 s
e3c14d6  17      0       2,269 s
=======  ======  ======  =============

The run of commit 2b5865a (*) ran on five cores beside a layout run, with
the final revision's steps added. Its one failure was the base's mutants
step: the sign-off command's analysis set aside survivor 23 in that run
and the check passed at 26 of 30, so it reported the pending row as stale.
Three later runs of the same RTL left 23 a survivor (runs/final_rtl_checks.rst),
as did the CI run of commit 20303cf, also on five cores beside a layout
run. The landing CI of commit b0c0922 failed the same way, which led to
the ``tool:`` rows (runs/mutants.rst). The run of commit d518c9a, on five
cores beside the final revision's layout run, added the two mutant 23
proofs and read the base's mutants as open under its tool row at 25 of 30. The run of commit 31cbbb4, on six
cores beside both revisions' global routes, ran the reset-crossing test
with its cases C and D. The run of commit 986a532, on five
cores beside the base's sign-off run, is the last before the base's
sign-off records, which change only documents, run records, a picture
and runs/signoff.csv. The run of commit f8bb173, on five
cores beside the final revision's sign-off run, is the first without the
base's mutant pending row. The run of commit e3c14d6, on five cores
beside both revisions' placement, clock tree and global route on a new
machine, is the first without any pending row: the final revision's
mutants passed at 26 of 30 (survivors 5, 16, 17 and 23; control 17 of
20, survivors 94, 102 and 103). The landing CI of commit 0e9c895 passed
in 943 s.
