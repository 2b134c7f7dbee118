Reset-domain crossings
======================

The resets can be asserted at any time, so a register that one reset clears
at once must not drive a register of another reset domain, or one without
reset, whose value outlives the reset. Two such paths were found in the RTL
of commit f5be10f, in both revisions:

- ``control_sync.action_q``, cleared at once by ``hresetn`` through the core
  half's reset synchronizer, drives the rollback and counter-clear requests
  into registers that only the core reset clears. ``hresetn`` asserted
  inside the request's ``core_clk`` cycle ends the pulse between edges, so
  some of those registers could take the request and others not.
- The FIFO write enable, ``pin_valid_q && cfg_run``, was cleared at once by
  ``cfg_rst_n``, while the FIFO memory and write pointer have no reset. A
  port reset between edges could publish a word half written, which the core
  could still pop as a tag or header word.

The crossing check of the sign-off command passed both, since it judges
reset synchronizers and not reset-domain crossings, and zero-delay
simulation drops each signal before the next edge, so no bench run showed
either.

Fix
---

``action_q`` is now reset by the core reset alone, with every register that
takes the requests, so an action launched completes its cycle. The port pin
registers have no reset and are the FIFO's only write controls
(``pin_valid_q`` now also takes ``cfg_run``), so a word taken before a port
reset is written whole at the next edge, and ``cfg_ready``, which the reset
clears at once, lets no further word in. The patch of the final revision
applies to the changed files without a change of its own.

Every reset item that the crossing check lists was gone through on the
assertion side, and each waiver in signoff/logic.toml now says what the
assertion reaches. The other paths are safe for these reasons: the data path
registers without reset are reloaded before use, a FIFO pointer clear or
release step cut by a reset is cleared again by the port's reset handshake
before either side runs, and the ``hclk`` registers that capture the
snapshot are cleared by ``hresetn`` at the same moment as its core half. A
status snapshot taken as ``core_rst_n`` is asserted can mix bits from before
and after the reset, which the interface now states for reads within the
snapshot age.

Test
----

``make reset-cross`` (tests/resetcross) runs the RTL in Icarus at the
nominal clocks. Case A writes ``CONTROL.ROLLBACK`` and asserts ``hresetn``
at an ``hclk`` edge inside the ``core_clk`` cycle in which the slot unit's
``software_rollback`` is 1. Case B asserts ``cfg_rst_n`` 5 ns after a
``cfg_clk`` edge while a word waits in the pin register. Each checks that its
signal changes only at an edge of its own clock, and fails if its condition
was not met. ``final-reset-cross`` runs it on the patched RTL.

On the RTL of commit f5be10f both cases fail::

    reset_cross: ERROR slots.software_rollback changed to 0 at 3062.300 ns, off core_clk, whose last rising edge was at 3059.211 ns
    reset_cross: ERROR input_unit.fifo.write_enable changed to 0 at 6458.442 ns, off cfg_clk, whose last rising edge was at 6453.442 ns
    reset_cross: 0 passed, 2 failed

On the fixed RTL of both revisions both pass, each signal falling at the
next edge of its clock (3067.544 ns and 6470.108 ns). Each run takes under a
second. The twelve bench runs of the sign-off configuration pass on the
fixed base RTL (``signoff run signoff/brume.toml --only lock,design,bench``).

What is left
------------

The fix moves each crossing from a register's output to its input.
``action_q`` takes ``request_sync ^ request_seen_q``, which ``hresetn``
clears at once, and ``pin_valid_q`` takes ``cfg_ready`` and ``cfg_run``,
which ``cfg_rst_n`` clears at once. A reset asserted in the setup window of
one of these registers can leave it metastable, as the first stage of a
synchronizer can be. Each is a single register whose output has a full cycle
to settle before the registers that it drives take it, so they see one
value, but no failure rate has been computed for it. A probe bench outside
the test showed the inputs changing off the edge (``hresetn`` 0.253 ns
before a ``core_clk`` edge lost the request in simulation). The two cases of
``make reset-cross`` watch the register outputs and cannot see this.

Layout
------

The base's global route stage stopped on the fixed RTL when the antenna
repair placed two diodes inside the padding of pin-field buffers
(``DPL-0011`` at ``field_buffer30543`` and ``field_buffer30618``, then
``DPL-0033``). The stage now legalizes after the repair, with an
incremental global route around it.

``make flow-gds`` on commit 2b5865a then routed the base with no violation
(4,145 s at 14 threads), and stopped at the trim ECO::

    flow: route, extracted, slow: setup WNS -0.846 ns, TNS -8.254 ns
    flow: ECO route, extracted, slow: setup WNS -0.780 ns, TNS -5.571 ns
    flow: ECO route, extracted, fast: hold WNS 0.036 ns, TNS 0.000 ns
    flow: ECO route, extracted, slow: core_clk register arrivals 2.891 to 3.183 ns, spread 0.292 ns
    [ERROR FLW-0122] no trim fits every tap within the specification's skew of 0.15 ns

The clock tree was already off at its own stage. Its fifth balance round
left a spread of 0.161 ns at slow, and the last SRAM round then moved all
twelve SRAM branches to new taps, whose added load made the registers on
those taps later: the stage ended at 0.257 ns at slow and 0.171 ns at fast.
On the earlier RTL the same stage had ended near the bound, and the trim
ECO brought it to 101 ps. flow/cts.tcl now balances once more after the
last SRAM round.

The worst setup path after the ECO runs from
``keystream.engine_result[82]`` to ``keystream.engine_result[123]``. Its
launch clock is 0.463 ns later than its capture clock, and the launching
flop (``sg13g2_sdfrbpq_1``) drives 0.290 pF with a slew of 1.820 ns. That
net crosses an SRAM row and is one of the 578 nets that the ECOs keep as
routed, so the ECO took back the resize of its driver, as of 8 cells in
all. A better-balanced tree removes the clock part of this path. Whether
the rest closes was not known when this record was written.

Global route of both revisions on this RTL, before the tree fix:

=============================  ==============  ==============
Figure (final global route)    Base            Final
=============================  ==============  ==============
Overflow                       0               0
Setup WNS, slow                -0.118 ns       +0.013 ns
Hold WNS, fast                 +0.028 ns       +0.019 ns
Slew and capacitance pins      1 and 1         1 and 0
Region density, east column    73.4%           78.7%
=============================  ==============  ==============

With the extra balance round, the run from the tree stage (about 14
minutes to the final global route) gave:

===============================  ==============  ==============
Figure                           First run       Tree fix
===============================  ==============  ==============
Tree spread, slow / fast (ns)    0.257 / 0.171   0.165 / 0.140
SRAM advance at slow (ns)        0.625 to 0.761  0.767 to 0.903
Final global route setup, slow   -0.118 ns       +0.002 ns
Final global route hold, fast    +0.028 ns       +0.049 ns
Slew and capacitance pins        1 and 1         1 and 0
===============================  ==============  ==============

Its detailed route (4,353 s at 14 threads) left 412 violations, and 3,040
after the antenna repair's single pass, which the ECO route stage routes
again; the first run had left none. On the route's own extraction::

    flow: route, extracted, slow: setup WNS -0.441 ns, TNS -2.414 ns
    flow: route, extracted, fast: hold WNS -0.008 ns, TNS -0.008 ns

against -0.846 ns and 0.000 ns in the first run. ``make flow-gds`` went on
from that route on commit b0c0922's flow (the ECO stage 1,038 s at 14
threads, the trim ECO 840 s)::

    flow: ECO, extracted, slow: setup WNS -0.434 ns, TNS -1.233 ns
    flow: ECO, extracted, fast: hold WNS 0.039 ns, TNS 0.000 ns
    flow: ECO route, extracted, slow: core_clk register arrivals 3.035 to 3.306 ns, spread 0.272 ns
    flow: trim windows of 0.150 ns from 3.156 ns at slow and 1.299 ns at fast need 35 changed cells
    flow: trimmed, on the extraction, slow: setup WNS -0.280 ns, TNS -0.769 ns
    flow: limit round 1: 1 drivers over a limit, 1 sized up, 0 buffered
    flow: sized, on the extraction, slow: setup WNS 0.041 ns, TNS 0.000 ns
    flow: trim ECO, extracted, slow: setup WNS 0.039 ns, TNS 0.000 ns
    flow: trim ECO, extracted, fast: hold WNS 0.039 ns, TNS 0.000 ns
    flow: trim ECO, extracted, slow: core_clk register arrivals 3.161 to 3.307 ns, spread 0.146 ns
    flow: trim ECO, extracted: 0 pins over a slew or capacitance limit

The ECO route cleared the route's 3,040 violations and left none. The
trim moved 35 taps, after which one driver over its limit was sized up,
and that sizing took setup from -0.280 ns to +0.041 ns: the worst path
was the slew of one driver, as in the first run. ``make signoff
SIGNOFF_REVISIONS=base`` on commit eab72fb then read::

    PASS  slack        42 of 42 items passed, 419 s
    PASS  drc          3 of 3 items passed, 2216 s
    PASS  mutants      2 of 2 items passed, 2753 s
            note: nothing fails under the pending row brume:mutants:all in signoff 1.6d: remove the row if its fault is mended
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 11034, recorded as 11040 (within 0.02)
    SIGNOFF FAIL brume (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

with setup +0.077 ns at slow and hold +0.072 ns at fast, power 89.5 mW
and IR drop 0.13%. Every own check passed (skew 0.146 ns at slow and
0.109 ns at fast, SRAM advance 0.787 to 0.958 ns at slow). The RTL change
had moved the count of excepted endpoints, so runs/signoff.csv was renewed
for the exceptions check (``signoff run signoff/brume.toml -D
flow=build/flow --only exceptions --record``) and the sign-off run again.
On commit 5c7e135 it read::

    OPEN  mutants      1 of 2 items passed, 2546 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent); ... [open: tool: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN brume (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

with every own check passing. Mutant 23 was set aside in the first of the
two runs and a survivor in the second (runs/mutants.rst), so neither run
is a SIGNOFF PASS, and every other check passed in both.

The final revision's east column
--------------------------------

The final revision's floorplan check failed on the east column at 78.7%
against 78.0%, where the earlier RTL placed it at 77.1%. The column holds
the frame writer (14,860 um2 of flops), the output registers (9,907 um2),
repair buffers (3,959 um2 against the base's 2,847 um2) and the port
buffers. The flow's density setting cannot move it: with the partial
blockages counted as fixed area, the global placer raises any target
below 0.73 to 0.73 (GPL-0302), and trials at 0.57 and 0.54 wrote a
database identical to the one at 0.60. A partial blockage over the column,
taken out before legalization like the others, did:

=====================  ============  ==============  ==============
Region                 None          90% over east   82% over east
=====================  ============  ==============  ==============
East column            78.7%         67.8%           62.9%
North band             74.5%         74.1%           74.7%
West column            69.2%         68.7%           69.4%
Channel A / B          41.7 / 44.4%  42.6 / 44.9%    43.4 / 45.1%
=====================  ============  ==============  ==============

The final revision's make now passes ``FLOW_EAST_DENSITY=90`` (commit
f80756a). The base is placed without it: its placement run again on that
commit wrote a database with the same checksum, so none of its later
stages ran again.

The final revision's layout of commit 649b9b7's RTL
----------------------------------------------------

With the east column's blockage, the final global route had no overflow
and setup at -0.034 ns at slow. Its detailed route (5,812 s at 14 threads)
left 640 violations after its main passes and 3,330 after the antenna
repair, with setup at -0.490 ns (TNS -5.073 ns) on its own extraction.
The ECO (1,462 s) took setup to -0.293 ns and left 24 violations for the
ECO route, whose register spread was 0.243 ns at slow. The trim moved 30
taps (spread 0.097 ns), and one driver over its limit was sized, after
which the trim ECO's own extraction read setup +0.035 ns at slow, hold
+0.051 ns at fast, a spread of 0.100 ns at slow and 0.081 ns at fast and
no pin over a slew or capacitance limit (925 s). runs/final_units.png
shows this layout, drawn by flow/picture.py from its final DEF.

``make signoff SIGNOFF_REVISIONS=final SIGNOFF_JOBS=10`` on commit d518c9a
failed slack in the shift mode, at the slow corner::

    recovery/shift/slow_1p08V_125C: -0.413 ns, core_rst_n to cipher_block[16]$_DFFE_PN0P_/RESET_B
    467 of 5259 endpoints miss, 49.12 ns in total

In the shift mode every reset synchronizer passes its port straight to the
flip-flops, so this path runs from the ``core_rst_n`` port through the
test-mode select and the whole core reset tree, under the port's maximum
delay of one core period. The flow repairs it only at placement, where the
test pins are freed, and its later stages time the functional mode alone.
Every other check that had ended passed (frozen, LVS, IR drop, gate-level
simulation, routing and electrical among them), and the mutants were open
under their tool row. The session ended before the DRC, faults, goals and
record checks and the own checks had finished, and that machine's build
folder was not kept, so the run left no figures beyond these lines. The
RTL change of the next section replaced this layout before it was looked
into further.

Request registers reset at core_clk edges
-----------------------------------------

The action register moved the crossing to its input, ``request_sync ^
request_seen_q``, and ``hresetn`` cleared both of those registers at once
through the core half's reset synchronizer. After any ``CONTROL.ROLLBACK``
or ``CLEAR_COUNTS`` both rest at 1, so a reset that reaches one of them some
picoseconds before the other makes the exclusive OR pulse, and a
``core_clk`` edge inside the pulse takes an action that nobody wrote. With
a request in flight the input changed between edges, so the action
register could go metastable with only the setup slack of its receivers to
settle.

The request synchronizer, a new third stage and the detector now take
``hresetn`` from a synchronizer whose two stages sample it as data, so they
clear only just after a ``core_clk`` edge. The toggle on the ``hclk`` side
still clears at once, and the request reset can take up to three edges, so
the third stage holds a cleared toggle back until the detector is cleared
too. The snapshot registers keep the synchronizer that asserts at once,
since only ``hclk`` registers under ``hresetn`` capture them. The minimum
length of ``hresetn`` is now also four ``core_clk`` cycles, which the
nominal 40 ns covers. Every path from a register that a reset clears at
once into another reset domain or a register without reset was listed
again, with its reason, in the specification's Resets section and in the
crossing entries.

Two cases join the reset-crossing test. Case C leaves the request toggles
at 1 (a ``ROLLBACK`` write and a ``core_rst_n`` pulse, or a
``CLEAR_COUNTS`` write with the counters at 8), holds ``request_seen_q`` at
its old value for 30 ps after its reset falls, as a slower reset branch
would, and asserts ``hresetn`` alone at offsets from 60 ps before to 20 ps
after a ``core_clk`` edge. Case D asserts ``hresetn`` 3 ns after each edge
of a request's crossing and watches the action register's input. On the
RTL before the change (commit d518c9a, with the test's defines naming its
reset and action input)::

    case C: ROLLBACK fails at 25, 20, 15, 10 and 5 ps before the edge: zeroize_req 1, STATUS 00000263
    case C: CLEAR_COUNTS fails at 25, 15 and 5 ps before the edge: counters 8/8/8 to 0/0/0
    case C: 21 offsets checked, 8 failed
    case D: the action register's input changed to 00 at 94558.551 ns, 3.000 ns after the core_clk edge
    case D: 4 changes checked, 1 off an edge
    reset_cross: 2 passed, 2 failed

On the changed RTL every offset of case C kept ``zeroize_req`` at 0,
``STATUS`` at 0x00000007 and the counters at 8, and case D took the
rollback whole when ``hresetn`` came with the toggle in the synchronizer's
second or third stage and not at all before that, with no change of the
action register's input off an edge (``reset_cross: 4 passed, 0 failed``,
on both revisions' RTL). The zero-delay offsets of 30 ps and 0 ps before
the edge pass on the old RTL too, since there the hold ends, or the reset
falls, in the same instant as the edge. The crossings check passed on a
netlist of the base's placement (18 of 18). The bench, the four-state
reset check and the mutant 23 proof passed.

Both revisions were laid out again on this RTL with ``make flow-gds`` and
``make final-gds`` side by side (commit 31cbbb4, detailed route at 8 and 7
threads). The tree stage of the final revision left the core reset's
shift-mode path at -0.057 ns (a probe of its database with the shift
constraints and placement parasitics): ``core_rst_n`` entered through an
sg13g2_buf_1 at 1.13 ns slew and reached ``tag.expected_inverse_q[31]``
through a chain of sg13g2_buf_1. The global route stage and the ECO now
end each setup repair with one in which ``test_mode`` is free. In the
final revision's first round that repair read -0.155 ns at the same
register and sized one cell up (+0.016 ns); in the base's it found no
violation in the first round and three in the second::

    base,  final global route, slow: setup WNS 0.019 ns; fast: hold WNS 0.006 ns; overflow 0
    final, global route,       slow: setup WNS 0.020 ns; fast: hold WNS 0.053 ns; overflow 0
    final, final global route, slow: setup WNS -0.379 ns, TNS -0.379 ns; fast: hold WNS 0.040 ns; overflow 0

The final revision's one miss is ``counters.verdict_valid`` to the
enable of ``staging.slot[0].low.memory``, whose last repeater drives
0.95 ns of wire into the bank; it is left to the ECO on the route.

The two detailed routes ran side by side at 8 and 7 threads and were much
slower than one route at 14 threads: the base's first three iterations
took 56, 46 and 43 minutes, and the final revision's first two 84 and 68
minutes. The base's route ended after 12,236 s with 2,909 violations
after its antenna repair (4 nets still breaking the antenna rules), and
its database was saved; its ECO was stopped with the session before its
first report. The final revision's route had finished four iterations
(578 violations). Runs in the same outline route one revision at a time
at 14 threads.

The base revision's layout of the request-reset RTL
---------------------------------------------------

``make flow-gds`` ran the base again from its final global route on
commit 986a532 (RTL of commit 421d24c; the stages' scripts as at commit
31cbbb4), with the detailed route alone at 14 threads. The route's input
record holds its thread count, so asking for 14 threads where the saved
route had run at 8 routed again, and the stage removed the saved database
as it began: the earlier route of 12,236 s was lost that way. The route
took 7,589 s (its first iteration 49 minutes, its second 30) and left the
same counts as the 8-thread route: 589 violations after its main passes,
148 antenna nets, 2,909 violations after the antenna repair and 4 antenna
nets. Running the other revision's ECOs beside a route now needs only
``FLOW_ECO_THREADS``, which leaves the route's record as it is.

The stages read::

    flow: route, extracted, slow: setup WNS -0.622 ns, TNS -0.622 ns
    flow: route, extracted, fast: hold WNS -0.001 ns, TNS -0.001 ns
    flow: route, repaired, test_mode free, slow: setup WNS 0.005 ns, TNS 0.000 ns
    flow: took back the resizes of 1 cells on the kept nets
    flow: ECO, extracted, slow: setup WNS -0.596 ns, TNS -0.597 ns
    flow: ECO, extracted, fast: hold WNS 0.049 ns, TNS 0.000 ns
    flow: eco took 3608 s, exit status 0
    flow: eco_route took 1960 s, exit status 0   (0 violations, 0 antenna nets)
    flow: ECO route, extracted, slow: setup WNS -0.581 ns, TNS -0.581 ns
    flow: ECO route, extracted, slow: core_clk register arrivals 3.034 to 3.245 ns, spread 0.211 ns
    flow: trim windows of 0.100 ns from 3.121 ns at slow and 1.311 ns at fast need 24 changed cells
    flow: trimmed, on the extraction, slow: setup WNS -0.593 ns, TNS -0.612 ns
    flow: limit round 1: 0 drivers over a limit, 0 sized up, 0 buffered
    flow: sized, on the extraction, slow: setup WNS 0.072 ns, TNS 0.000 ns
    flow: trim ECO, extracted, slow: setup WNS 0.066 ns, TNS 0.000 ns
    flow: trim ECO, extracted, fast: hold WNS 0.050 ns, TNS 0.000 ns
    flow: trim ECO, extracted, slow: core_clk register arrivals 3.121 to 3.225 ns, spread 0.104 ns
    flow: trim ECO, extracted, fast: core_clk register arrivals 1.327 to 1.409 ns, spread 0.083 ns
    flow: trim ECO, extracted: 0 pins over a slew or capacitance limit
    flow: eco_trim took 1524 s, exit status 0

The ECO's one miss, read on its database with its slow extraction, runs
from ``keystream.gen_engine[0].read_pointer_q`` to
``staging.plaintext_q[32]``, through an sg13g2_xor2_1 that drives 0.167 pF
at 2.14 ns of slew and an sg13g2_buf_1 that drives 0.253 pF: nets across
the SRAM rows, which the ECO keeps as routed and whose one resize it took
back. The trim ECO's sizing pass, which may size the drivers of kept
nets, repaired it. runs/base_request_reset.png shows this layout, drawn
by flow/picture.py from its final DEF.

``make signoff SIGNOFF_REVISIONS=base SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` on commit 986a532 (its last check, the DRC, ended
3,151 s after the start) read::

    PASS  slack        42 of 42 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 1253 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: nothing fails under the pending row brume:mutants:all in signoff 1.6d: remove the row if its fault is mended
    PASS  drc          3 of 3 items passed, 3151 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS brume: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup at slow is +0.163 ns in the functional mode (``fw_ready`` to the
frame writer's output gate) and shift-mode recovery +0.745 ns
(``core_rst_n`` to ``counter_mask[78]``); hold is +0.069 ns at fast and
+0.137 ns at typical, power 89.99 mW and IR drop 0.16%. The run was given
``--record`` because the RTL change had moved its figures: excepted
endpoints from 11,034 to 11,042, timed endpoints from 36,469 to 36,431,
synthesized cells from 114,714 to 115,058, setup and hold slack by 0.015
and 0.003 ns, cell area by +0.3%, wire length by -0.4% and power by
+1.1%. So its record check compared nothing; the next sign-off run
compares against these figures. The mutants read 26 of 30 with 4, 16, 17
and 23 surviving. The draw follows the RTL, so its numbers name other
mutants than on earlier RTL: its mutant 22 holds ``control_sync.status[2]``
at 0 and was caught by the ``startup`` run, and the reset synchronizer's
test-mode bypass, mutant 22 of earlier draws, was not drawn. The pending
row stays, since earlier runs of the same command read 25. Every own check passed: register skew 0.104 ns at slow
and 0.083 ns at fast, SRAM advance 0.717 to 0.859 ns at slow, and the
request reset through the clear arcs to the action register +4.737 ns of
setup and +1.581 ns of hold at slow. ``make handoff-base`` then wrote and
checked the hand-off views (doc/integration.rst).

The final revision's layout of this RTL was not run further this time:
its detailed route alone takes about two hours at 14 threads, and a
route beside the base's would have slowed both.

``make signoff SIGNOFF_REVISIONS=base SIGNOFF_JOBS=6`` on commit d1ac3ac,
without ``--record``, ran beside the final revision's route and ECO (58
minutes, its DRC ending 3,672 s after the start) and compared the record::

    PASS  mutants      2 of 2 items passed, 3139 s
    PASS  drc          3 of 3 items passed, 3672 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brume: 31 passed; not applicable: frozen, rebuilt, levels

Every recorded figure came out equal to the run of commit 986a532 (setup
+0.163 ns, hold +0.069 ns, 89.987 mW, 11,042 excepted endpoints), as did
the mutant draw's survivors (4, 16, 17 and 23 of all modules, 94 and 101
of the control draw), and every own check passed again.

The final revision's layout of the request-reset RTL
----------------------------------------------------

The final revision's detailed route of this RTL had run at 7 threads to
its first save (``route_first.odb``, 578 violations after iteration 4)
when an earlier session ended. ``make final-route-resume
FLOW_ROUTE_THREADS=7`` (commit d1ac3ac) ran the route stage's antenna
part from that database in 1,062 s (160 antenna nets, 317 diodes, 953
violations after the second route, 3 antenna nets), and ``make final-gds
FLOW_ROUTE_THREADS=7 FLOW_ECO_THREADS=14`` went on from there::

    flow: route, extracted, slow: setup WNS -0.343 ns, TNS -9.658 ns
    flow: route, repaired, test_mode free, slow: setup WNS 0.019 ns, TNS 0.000 ns
    flow: eco took 3878 s, exit status 0
    flow: ECO, extracted, slow: setup WNS -0.067 ns, TNS -0.067 ns
    flow: ECO, extracted, fast: hold WNS -0.006 ns, TNS -0.006 ns
    flow: eco_route took 968 s, exit status 0   (0 violations)
    flow: ECO route, extracted, slow: core_clk register arrivals 3.007 to 3.266 ns, spread 0.259 ns
    [ERROR FLW-0122] no trim fits every tap within the specification's skew of 0.15 ns

The trim ECO measured every tap's trims on the extraction (a probe script,
not committed, that runs the stage up to its choice). ``clock_tap_10``
(11 registers, no pad above it) arrived at 3.007 to 3.011 ns at slow, and
its smallest buffer moves it only to 3.091 ns, while ``clock_tap_24``
(an sg13g2_buf_16 tap) can come no earlier than 3.256 ns: 0.165 ns apart.
Commit 87a9dcf lets the taps take delay cells, which are as wide as the
tap buffer, when no trim of the taps' own sizes fits, and then takes the
window of 0.10 to 0.12 ns that needs the fewest changed cells. The
probe's counts were 58 changed cells at 0.10 ns (the registers' mean
0.146 ns later, past the SRAM advance window), 21 at 0.11 ns and 17 at
0.12 ns. The stage then read::

    flow: trim windows of 0.120 ns from 3.136 ns at slow and 1.309 ns at fast need 17 changed cells
    flow: trimmed, on the extraction, slow: core_clk register arrivals 3.140 to 3.256 ns, spread 0.116 ns
    flow: trim ECO, extracted, slow: setup WNS 0.062 ns, TNS 0.000 ns
    flow: trim ECO, extracted, fast: hold WNS 0.049 ns, TNS 0.000 ns
    flow: trim ECO, extracted, slow: core_clk register arrivals 3.140 to 3.256 ns, spread 0.116 ns
    flow: trim ECO, extracted, fast: core_clk register arrivals 1.335 to 1.426 ns, spread 0.091 ns
    flow: trim ECO, extracted: 0 pins over a slew or capacitance limit
    flow: eco_trim took 2241 s, exit status 0

The base's trim ECO ran again with the changed script (``make
flow-gds``), chose the same 24 cells in the same windows as before, and
wrote an ``eco_trim.odb`` with the same SHA-256 as the signed-off one
(77b62d23...), so the base's layout and sign-off are unchanged.
runs/final_request_reset.png shows the final revision's layout, drawn by
flow/picture.py from its final DEF.

``make signoff SIGNOFF_REVISIONS=final`` called ``make final-gds``
without ``FLOW_ROUTE_THREADS=7``: the route's input record then read 14
threads, and the route stage started and removed ``route.odb`` before it
was stopped. The record was written back to its 7-thread content and
``make final-route-resume FLOW_ROUTE_THREADS=7`` was started again to
rebuild that database. A sign-off run on commit f8bb173 with the stage
marked done (``make -o final-gds signoff SIGNOFF_REVISIONS=final``) was
started twice: the first, started under ``make -n`` by mistake, ran to
its end but its output was lost, since the second run emptied the folder;
the second was stopped at the session's end. Its checks that ended
before the stop, every one a pass, read::

    PASS  bench        17 of 17 items passed, 43 s
    PASS  placement    3 of 3 items passed, 55 s
    PASS  antenna      1 of 1 items passed, 133 s
    PASS  macros       11 of 11 items passed, 227 s
    PASS  coverage     7 of 7 items passed, 241 s
    PASS  electrical   19 of 19 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  crossings    18 of 18 items passed, 274 s
    PASS  slack        42 of 42 items passed, 276 s
    PASS  corners      12 of 12 items passed, 278 s
    PASS  clocks       22 of 22 items passed, 452 s
    PASS  exceptions   3 of 3 items passed, 455 s
    PASS  sdc          24 of 24 items passed, 456 s
    PASS  frozen       4 of 4 items passed, 618 s
    PASS  gatesim      24 of 24 items passed, 934 s
    PASS  power        5 of 5 items passed, 953 s
    PASS  routing      6 of 6 items passed, 1278 s
    PASS  mutants      2 of 2 items passed, 1448 s
            note: nothing fails under the pending row brume_final:mutants:all in signoff 1.6d: remove the row if its fault is mended
    PASS  ir           2 of 2 items passed, 1496 s
    PASS  rtl          6 of 6 items passed, 1591 s
    PASS  lvs          11 of 11 items passed, 1607 s

The mutants of the final revision's draw survive as 5, 16, 17 and 23
(the base's 4, 16, 17 and 23) and 94, 102 and 103 of the control draw.
The final revision is not signed off: its DRC and the checks after it
(goals, faults, record), its own checks, the clock check and its hand-off views have not been read
on this layout. The own checks that run beside it had ended from
``final-reset-x`` to ``final-fault-inject`` without a failure (reset
crossing 4 of 4, scan pulse 0 of 47 phases failed, scan shift flush
passed, pin comparison among them), and ``final-fault-inject-netlist``
was stopped while it built. The rebuilt ``route.odb`` came out with the SHA-256 that
the ECO's input record holds (6a81da48...), so the later stages stand.

Both layouts rebuilt from the committed files on a new machine
--------------------------------------------------------------

The layouts above were built on a machine that has since been replaced,
and the new machine's build folder began empty, so both revisions'
layouts are rebuilt from the committed files. Commit fc9bd14 gives the
base's detailed route 8 threads and the final revision's 7
(``FINAL_ROUTE_THREADS``, which every ``final-*`` target passes), with
the ECO stages at 14, so that both routes run side by side and ``make
signoff`` asks the final revision's stages for the counts that their
records hold. The stages up to the final global route ran side by side
at four threads each, and each revision's figures came out equal to its
earlier build's (base: setup +0.019 ns at slow, hold +0.006 ns at fast;
final: setup -0.379 ns, hold +0.040 ns; overflow 0)::

    base:  flow: place took 266 s; cts 613 s; grt 1515 s; grt_final 898 s
    final: flow: place took 280 s; cts 623 s; grt 1498 s; grt_final 880 s
    base:  flow: final global route, slow: setup WNS 0.019 ns, TNS 0.000 ns
    base:  flow: final global route, fast: hold WNS 0.006 ns, TNS 0.000 ns
    final: flow: final global route, slow: setup WNS -0.379 ns, TNS -0.379 ns
    final: flow: final global route, fast: hold WNS 0.040 ns, TNS 0.000 ns

The two detailed routes then ran side by side from commit fc9bd14. The
base's, at 8 threads, left the counts of its 14-thread route of commit
986a532, and its extraction and repair read the figures of that build::

    flow: detailed route left 589 violations
    flow: 148 nets break the antenna rules after routing
    flow: detailed route left 2909 violations after antenna repair
    flow: 4 nets break the antenna rules after repair
    flow: route took 11259 s, exit status 0
    flow: route, extracted, slow: setup WNS -0.622 ns, TNS -0.622 ns
    flow: route, extracted, fast: hold WNS -0.001 ns, TNS -0.001 ns
    flow: route, repaired, test_mode free, slow: setup WNS 0.005 ns, TNS 0.000 ns

The base's ECO (4,149 s at 14 threads, beside the final revision's
route) read the figures of its earlier build as well::

    flow: ECO, extracted, slow: setup WNS -0.596 ns, TNS -0.597 ns
    flow: ECO, extracted, fast: hold WNS 0.049 ns, TNS 0.000 ns

The final revision's route, at 7 threads, reached its first save with
the counts of its earlier 7-thread route (578 violations after iteration
4, 160 nets breaking the antenna rules). Its antenna part, run on in the
same session, then left more than the earlier build's part resumed from
the saved database (``make final-route-resume``, commit d1ac3ac), which
had left 953 violations and 3 antenna nets::

    flow: detailed route left 578 violations
    flow: 160 nets break the antenna rules after routing
    flow: detailed route left 3656 violations after antenna repair
    flow: 6 nets break the antenna rules after repair
    flow: route took 15954 s, exit status 0
    flow: route, extracted, slow: setup WNS -0.343 ns, TNS -9.578 ns
    flow: route, extracted, fast: hold WNS 0.004 ns, TNS 0.000 ns
    flow: route, repaired, test_mode free, slow: setup WNS 0.019 ns, TNS 0.000 ns

So the route stage does not give the same database when run whole as
when resumed from its first save, and the final revision's layout from
here on is not the one of commit 87a9dcf; its ECO, ECO route and trim
ECO must clear the violations and antenna nets again, and their figures
replace that layout's. Neither revision's layout had reached GDS on this
machine when these records were written, so neither is signed off here:
the base's sign-off stands on commit 986a532, and the final revision's
sign-off needs the base's routed database as well, for its
frozen-outline check and the pin comparison.

Both layouts built again on a second new machine
------------------------------------------------

The machine of the rebuild above was replaced in turn, before either
revision reached GDS, and the new machine's build folder began empty.
Commit 2b800c3 routes the base at 6 threads and the final revision at 9,
so that the two routes, run side by side (``make -j2 flow-gds
final-gds``), end nearer each other; the stages before the route ran at
four threads each. Each revision's stages to the final global route
gave the figures of both earlier builds::

    base:  flow: place took 206 s; cts 523 s; grt 1125 s; grt_final 667 s
    final: flow: place took 214 s; cts 528 s; grt 1113 s; grt_final 647 s
    base:  flow: final global route, slow: setup WNS 0.019 ns, TNS 0.000 ns
    base:  flow: final global route, fast: hold WNS 0.006 ns, TNS 0.000 ns
    final: flow: final global route, slow: setup WNS -0.379 ns, TNS -0.379 ns
    final: flow: final global route, fast: hold WNS 0.040 ns, TNS 0.000 ns

The final revision's route stage at 9 threads left the counts of its
7-thread run of commit fc9bd14 at both saves, in 13,603 s against
15,954 s, and its extraction and repair read that run's figures::

    flow: detailed route left 578 violations
    flow: 160 nets break the antenna rules after routing
    flow: detailed route left 3656 violations after antenna repair
    flow: 6 nets break the antenna rules after repair
    flow: route took 13603 s, exit status 0
    flow: route, extracted, slow: setup WNS -0.343 ns, TNS -9.578 ns
    flow: route, extracted, fast: hold WNS 0.004 ns, TNS 0.000 ns
    flow: route, repaired, test_mode free, slow: setup WNS 0.019 ns, TNS 0.000 ns

The router's violations after each of the five passes of the first
route, and each pass's time, were (from the route logs)::

    final, 9 threads: 71,267 (63 min), 41,041 (55), 39,940 (51), 3,486 (25), 578 (8)
    base,  6 threads: 66,419 (67 min), 36,876 (58), 35,396 (59), 3,060 (22), 589 (12)

so the third pass, which cleared under 4% of the violations, took about
a quarter of the first route's time, and the antenna part after the first
save took 20 minutes on the final revision (11,506 violations after its
first pass, 3,656 after its second). The base's route stage at 6
threads left the counts of its 8- and 14-thread routes at both saves, in
15,276 s, and its extraction and repair read the figures of its earlier
builds::

    flow: detailed route left 589 violations
    flow: 148 nets break the antenna rules after routing
    flow: detailed route left 2909 violations after antenna repair
    flow: 4 nets break the antenna rules after repair
    flow: route took 15276 s, exit status 0
    flow: route, extracted, slow: setup WNS -0.622 ns, TNS -0.622 ns
    flow: route, extracted, fast: hold WNS -0.001 ns, TNS -0.001 ns
    flow: route, repaired, test_mode free, slow: setup WNS 0.005 ns, TNS 0.000 ns

Both revisions' ECOs were running, at 14 threads each, when these
records were written.
