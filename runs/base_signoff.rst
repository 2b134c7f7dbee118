First full sign-off of the base
===============================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on commit
06e26fb. It took the route of base_route.rst through the new extraction
and ECO stages (commit d2fcd7a), wrote the final database and streamed the
GDS, then ran ``signoff run signoff/brume.toml`` (every check, both modes)
beside the project's own checks. This is the first run in which every
check judged the routed, streamed design. runs/signoff.csv holds the
figures that it recorded.

Timing ECO
----------

The ECO stage reads the route's extraction (OpenRCX with the platform's
nominal rules, both corners from one file), repairs setup and then hold
with the test pins free, legalizes only the new and resized cells, unroutes
the nets they touch and routes again to iteration 6::

    route, extracted, slow: setup WNS -1.913 ns, TNS -38.327 ns
    route, extracted, fast: hold WNS -0.122 ns, TNS -1.137 ns
    repairs added or resized 88 cells
    repairs touched 206 nets
    detailed route left 602 violations

Setup repair resized 19 cells and hold repair added 70 buffers. The router
went from 5,873 violations in its first pass to 4,409, 4,335, 1,264, 818,
611 and 602. The stage took 2,608 s. The ECO ran no ``repair_design``, and
its buffering failed on some long nets (``RSZ-0075 makeBufferedNet failed
for driver _166639_/Y``, among others).

The first GDS stream stopped with exit status 8 on eight empty bit-kit
cells inside the kit's SRAM layouts, which the platform also allows to be
empty. Commit 06e26fb names them. The failed stream had left its file,
which the relaunched run then used; its content is what the named run
writes, since naming the cells changes only the error count. Commit c0a5e0c
makes a failed stage remove its output.

Sign-off verdict
----------------

The verdict is SIGNOFF FAIL. The checks, in the order of the run::

    PASS  lock, design, bench (17 items), placement, structure, size, grid, coverage
    FAIL  antenna      0 of 1 items passed
    FAIL  crossings    17 of 18 items passed
    PASS  parasitics
    FAIL  electrical   3 of 19 items passed
    FAIL  slack        41 of 42 items passed
    PASS  corners, macros, equiv
    FAIL  clocks       20 of 22 items passed
    PASS  constrained, sdc, exceptions, gatesim (24 items), power
    OPEN  mutants      1 of 2 items passed
    FAIL  rtl          6 of 7 items passed
    PASS  ir
    FAIL  routing      4 of 15 items passed
    FAIL  lvs          10 of 11 items passed
    FAIL  drc          3 of 7 items passed
    N/A   levels, faults
    PASS  goals
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL brume (not signed off): 19 passed; failed: rtl, crossings, routing, antenna, drc, lvs, slack, clocks, electrical; open: mutants

The checks rebuilt, frozen, levels and faults had nothing to judge. The
run took about 58 minutes after the stream, 53 of them in DRC.

=====================  ===============================================================
Miss                   Figure and cause
=====================  ===============================================================
slack                  Setup -0.647 ns at slow in func, 49 of 11,555 endpoints, -8.449
                       ns in all. The worst path, engine_result[80] to
                       engine_result[121] in engine 1, spends 1.39 ns in one nand2_2
                       that drives 409 fF at a 2.0 ns slew and 1.33 ns in the xnor2_1
                       after it, and carries a hold buffer of 0.73 ns. Hold is met at
                       every corner in both modes.
electrical             Slew over the limit at 194 pins at slow (worst 5.036 ns against
                       2.507 ns), 8 at typical and 3 SRAM data pins at fast (0.437 ns
                       against 0.38 ns). Capacitance over at 90 pins at slow (worst
                       556.7 fF against 300 fF at capture_high_q[125]). One buffer
                       drives 9 loads in shift mode against 8.
clocks                 Clock pin slew 440.29 ps at the typical corner against 150 ps,
                       at 52 of 5,387 pins, worst at staging.plaintext_q[105].
routing                576 rule markers (441 short, 134 spacing, 1 cut) with 240
                       shorted net pairs and no open, from the 602 violations that the
                       router left. Most lie at the west mouths of
                       channels A and B, where the bank starts (x 440 to 525 um, y 250
                       to 275 um and 720 to 985 um).
lvs                    38 shorts, from the same unrepaired violations.
antenna                9 nets over the ratio of 200, up to 280.51 on Metal4.
drc                    81 spacing errors: M2.b 42, M3.b 20, M4.b 16, M5.b 3, at the same
                       places. Density was not checked.
crossings              In shift mode the scan lock's crossing into the port domain
                       (scan_lock_noscan to lock_stage1_noscan) has no entry; the
                       existing entry names only the functional mode.
rtl                    design.json calls hresetn synchronous, and the RTL resets its
                       registers asynchronously on it.
mutants                22 of 30 caught over all modules, 26 needed (mutants.rst).
=====================  ===============================================================

Own checks
----------

================  ======  ==========================================================
Check             Result  Figures
================  ======  ==========================================================
reset-x           pass    1 passed, 0 failed
check-floorplan   pass    region density pending, as before
check-clock       fail    core_clk skew 0.445 ns at slow and 0.193 ns at fast; SRAM
                          advance 0.705 to 0.930 ns at slow, 0.311 to 0.410 ns at
                          fast (global-route estimates on the final database)
check-topmetal2   pass    no shape on layer 134 in the GDS
scan-shift        pass    all sixteen chains of the final netlist traced and flushed
scan-pulse        fail    the frozen RTL fails every phase, as listed
================  ======  ==========================================================

The clock check of ``make signoff`` runs beside sign-off and so reads
parasitics that it estimates from the global route. Run again on sign-off's
own extraction (``make check-clock SPEF_SLOW=... SPEF_FAST=...`` with
the run's slow and fast SPEF), it gave::

    check: slow: core_clk insertion delay mean 2.601 ns, least 2.295 ns, greatest 3.030 ns over 4647 registers
    check: FAIL slow: core_clk register skew 0.736 ns, over the specification's 0.150 ns
    check: slow: SRAM clock advance least 0.498 ns, greatest 0.877 ns over 12 SRAMs
    check: fast: core_clk insertion delay mean 1.157 ns, least 1.007 ns, greatest 1.462 ns over 4647 registers
    check: FAIL fast: core_clk register skew 0.455 ns, over the specification's 0.150 ns

Three high-half SRAMs of the bank (slots 0, 2 and 3) fall below the
project's advance window of 0.6 to 1.0 ns at slow, at 0.498 to 0.575 ns.
The routed tree's skew is thus 0.12 ns worse than the tree stage's
placement estimate of 0.615 ns, and sign-off's clocks check reads 0.699 ns
of skew over its clock pins.

Second ECO round, with repair_design (trial)
--------------------------------------------

A copy of the ECO stage with ``repair_design`` ahead of the setup repair
ran on the final database of this run, in a scratch build folder, at eight
threads, followed by the final stage, the stream (exit status 0 with the
bit-kit cells named) and ``signoff run --only
slack,electrical,clocks,routing,antenna``. Its own extraction read setup
at -0.295 ns, against sign-off's -0.647 ns: the ECO reads the nominal
extraction, while sign-off's slow corner takes 1.12 times its capacitance.
The routing check's figures also come from that partial run.
``repair_design`` found 45 slew, 22 fanout and 66 capacitance violations
and inserted 33 buffers in 128 nets; the router then went from 2,322 to 394
violations in 44 minutes. Sign-off judged it worse:

==========================  ====================  ====================
Check                       ECO of this run       Second round (trial)
==========================  ====================  ====================
Setup at slow               -0.647 ns, 49 ends    -1.755 ns, 93 ends
Slew over at slow           194 pins, 5.036 ns    186 pins, 6.02 ns
Capacitance over at slow    90 pins, 556.7 fF     89 pins, 844.2 fF
Clock slew at typical       440 ps, 52 pins       429 ps, 50 pins
Antenna nets                9                     15
Router violations           602                   394
Routing rule markers        576, 240 shorts       379, 127 shorts
==========================  ====================  ====================

The new buffers (``fanout32132``, ``fanout32267`` and others, buf_1 and
buf_2) each drive about 333 fF in the worst path, so they ended far from
the loads that they were meant to split: with every other cell locked,
legalization moved new cells up to 272 um (263 um in the first round).
The change was not taken into the flow. A repair on sign-off's corner
capacitance, and new cells placed where there is room, come first.

What was not done
-----------------

No run has yet checked the RTL of commit 1421766 through layout.
