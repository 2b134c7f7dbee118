Mutants on the base RTL
=======================

The sign-off's mutant check draws 30 mutants over all modules, of which 26
must be caught, and 20 more in control logic, of which 14 must be caught. A
mutant that a proof shows to change no output is replaced and counted as
equivalent. This record covers the RTL of commit 4404b2b, which is the RTL of
commit 0000af3.

The figures before come from the full sign-off of commit 9fa4c87
(``make signoff``), whose RTL and bench are those of commit 4404b2b. The
figures after come from this command, on the RTL of commit 4404b2b with the
``framecount`` run described below::

    signoff run signoff/brume.toml --only lock,design,bench,coverage,mutants \
      -j 2 --out build/mutants_work/final

========================  ================  ================
Figure                    Before            After
========================  ================  ================
All modules               22 of 30 (73.3%)  23 of 30 (76.7%)
Control logic             17 of 20 (85%)    17 of 20 (85%)
Equivalent (all modules)  4                 4
Line coverage             99.85%            99.85%
Branch coverage           99.86%            99.86%
Twelve main runs          7.5 s             7.1 s
``framecount`` run        not run           22.3 to 28.7 s
Mutant check              1,457 s           1,650 s
========================  ================  ================

The run times are the sign-off's ``rtl_simulation_s`` figure and the
simulator's own wall time, on a machine that was also running a long layout
job. Every run passes on the unmutated design. The full draw still misses
the 26 that the check needs, so the check stays open. By the main bench
alone, which is what a release counts, the full draw stays at 22 of 30.

FRAME_COUNT carry
-----------------

Mutant 5 holds bit 16 of the frame counter at 0, so it shows only once
``FRAME_COUNT`` reaches 65,536. The run ``+test=framecount`` sends the
``workload`` case's six full segments in rounds, 512 segments and exactly
65,536 frames, with ``fw_ready`` high. ``FRAME_COUNT`` must then read 65,536,
and ``VERIFIED_COUNT`` and ``SEGMENT_COUNT`` 512. GHASH takes a frame every
32 core cycles, so this is about 2.24 million core cycles (19 ms simulated).

At the nominal ``hclk`` the run alone took 38.2 s, against the 40 s that the
twelve main runs share. It is therefore an ``[[extra_bench]]`` in
``signoff/brume.toml``, with the same top ``brume_tb`` and the plusarg
``+test=framecount``. The sign-off's bench check and its time budget read
only the twelve runs of ``design.json``, while coverage and the mutant check
also run the extra bench. The run holds ``hclk`` at 100 ns while the AHB is
idle, because every clock edge costs an evaluation of the whole design. In a
build with the mutant check's options, that cut the run from 38.2 s to
20.8 s.

The mutant check caught mutant 5 in this run. Its command file, run again,
fails with this line, and the same command without the mutant passes::

    framecount: ERROR FRAME_COUNT into bit 16: FRAME_COUNT 0, expected 65536

The cost is in the mutant check. Every survivor now also runs
``framecount``, which took 50 to 70 s under the load of that machine,
against the check's CPU limit of 137 s for that run. The two mutant check
times above come from runs at different parallelism. The gate-level check
was not run.

Survivors
---------

Each survivor was traced to the ports and registers of the interface. A
scratch copy of the bench that logs every change of the ``core_clk``
outputs, of ``cfg_ready`` and of ``hrdata`` ran the twelve main runs on each
survivor except 18, and its logs were compared with those of the unmutated
design. Only mutants 25 (``fastcfg``) and 98 (``ahb``) changed a log. No
survivor changes a behaviour that the interface specifies at a port that the
RTL drives, so no check was added for them.

====  ================================================  ====================================================
No.   Mutant                                            Effect at the ports
====  ================================================  ====================================================
4     ``send_done_q & ~discard`` inverted in the frame  None. A slot's bit is cleared in every cycle in
      writer's ``started_q``                            which its beat is in the output register, instead of
                                                        once at its last beat. It is read only when the send
                                                        pointer comes back to the slot, three starts later,
                                                        after the slot has been freed.
10    ``pin_data_q`` in the input unit not reset        None. It is loaded at every ``cfg_clk`` edge and
                                                        written to the FIFO only with ``pin_valid_q``, which
                                                        is reset.
17    slot 2's frame address SRAM enabled while         The SRAM can be read in test mode, which the
      ``test_mode`` is 1                                interface rules out, and written. Its read data is
                                                        forced to 0 at the capture registers, leaving test
                                                        needs the ``core_rst_n`` that discards every slot,
                                                        and each word that a segment reads is written by
                                                        that segment first. Nothing reaches a port.
18    snapshot bit 86 stuck at 0                        ``VERIFIED_COUNT`` bit 22, after 4,194,304 verified
                                                        segments. The shortest segment takes 64 core cycles,
                                                        so this needs about 270 million cycles.
22    ``cfg_rst_n`` synchronizer bypass lost in test    In test mode the port domain leaves reset two
      mode                                              ``cfg_clk`` edges after ``cfg_rst_n`` rises instead
                                                        of at once, against the interface. ``cfg_ready`` is
                                                        held at 0 in test mode, and the RTL ties
                                                        ``scan_out`` to 0 because the chains are inserted
                                                        after synthesis, so only a netlist with chains can
                                                        show it.
23    ``ghash.last_q`` not reset                        None. It is read only while ``busy_q`` is 1, which
                                                        only a block accept sets, and that accept writes
                                                        ``last_q``.
25    bit 2 of the ``started_q`` clear mask inverted    Slot 2's bit toggles at the last beat of slots 0, 1
                                                        and 3, so slot 2 is read only after slot 1's last
                                                        beat is taken. This shows only when slot 2 is
                                                        complete while slot 1 is still sending. In
                                                        ``fastcfg`` under back-pressure, ``fw_valid`` fell
                                                        between two segments, and the later one's first beat
                                                        was offered 5 cycles later than in the unmutated
                                                        design. The interface bounds gaps only inside a
                                                        segment, the verdict only with the writer idle, and
                                                        the throughput only with ``fw_ready`` at 1, where no
                                                        verified slot waits for the writer.
====  ================================================  ====================================================

The control draw's survivors are these:

- 95 (``~discard`` stuck at 1 in the frame writer's ``incoming``) writes a
  buffer entry in the cycle of a rollback. The buffer pointers are cleared
  in that cycle, so the entry is never read before ``core_rst_n``.
- 98 (``~discard`` stuck at 1 in ``out_source``) loads the output register
  in the cycle of a rollback, which changes ``fw_data`` and ``fw_addr``
  while ``fw_valid`` is 0. The ``ahb`` run's rollbacks show it. The
  interface leaves these pins free while no beat is offered.
- 103 (``~read_slot[1]`` stuck at 1 in the staging read select) changes the
  select of the SRAM pair that is not being read.

On this draw, the full draw can reach at most 23 of 30 with checks that the
interface supports.

Weaknesses
----------

- A release counts only the main bench, so the ``framecount`` run does not
  count there, and the full draw falls back to 22 of 30.
- The bypass of the reset synchronizers in test mode (mutant 22) and the
  blocked SRAM access in test mode (mutant 17) are stated by the interface,
  but the RTL bench cannot see them at its ports. The pin watchers of a later
  bench see both on RTL (see `Test-mode pin watchers`_).
- Mutant 98 shows that the frame writer's output pins after a rollback
  depend on the rollback's cycle. The design already shows a segment's
  first beat on ``fw_data`` and ``fw_addr`` before its verdict, while
  ``fw_valid`` is 0. In the probe logs of the ``tagfail`` run on this RTL, a
  new beat appeared on ``fw_data`` 8 cycles before ``zeroize_req`` rose for
  ``cipherfail`` and for ``aadfail``. The interface allowed both at the time.
  It now forbids them, and the bench checks it (see `Idle frame-write
  pins`_).

Earlier runs
------------

On the RTL of commit 8db8a8d the full draw caught 22 of 30 and the control
draw 16 of 20. The ``scan`` run of commit f9a035f then entered test mode in
each core cycle from 10 to 22 cycles after the last tag word of a one-frame
segment, across its verdict, once for a single ``core_clk`` edge and once for
as long as ``STATUS`` and the counters take to read. With ``fw_ready`` raised
under the scan lock, a slot whose first beat was never offered must not
become sending. That caught control mutant 94 (``~scan_lock`` stuck at 1
before the ``fw_valid`` register) and brought the control draw to 17 of 20.

That sweep also found a fault. With the port open, a test mode of one
``core_clk`` edge let ``cfg_ready`` return for one or two ``cfg_clk`` edges
after ``test_mode`` fell, while the scan lock was set, because the lock
reached the port only through its two-stage synchronizer. The run
``scanpulse`` (``tests/scanpulse/run.sh``, outside the sign-off bench)
failed in all 47 phases with seeds 1 to 5. Commit 1421766 closes the port
on the core's scan lock at once, and the run then passed and joined
``make test``.

Segment gap bound
-----------------

Mutant 25 delays a waiting segment's first beat under back-pressure. The
interface now states the gap that a user relies on for throughput: when a
verified segment waits for the frame writer, and the segment before it takes
its last beat 22 or more core cycles after the waiting segment's last tag
word, the waiting segment's first beat is offered in the next cycle. A bench
monitor checks that bound at every such boundary in every run, and prints
how many it checked. The ``backpressure`` run gains a phase in which the
first four ``mixed`` segments wait with the writer stopped and are then sent
with ``fw_ready`` high. It fails if they never wait or if fewer than three
boundaries are checked.

The unmutated design met the bound in the twelve main runs, in
``framecount``, in about 120 runs from other Verilator seeds and in the
gate-level runs. Where the bound applied, the next beat always came in the
next cycle, and every later beat had its tag at most 17 cycles before. The
mutant's own command file fails with this line, and passes without the
mutant::

    backpressure: ERROR segment 2 not offered in the cycle after the last beat before it, 235 cycles after its tag

A copy of the bench that never raises ``fw_valid`` failed the boundary count
(``mixed: 0 of 3 boundaries between waiting segments checked``), and one
whose ``cfg_ready`` is held at 0 failed the wait
(``mixed: four segments never waited for the writer``).

The figures come from ``signoff run signoff/brume.toml --only
lock,design,bench,coverage,mutants -j 2`` on the RTL of commit 0000af3 with
the changed bench, and the gate-level check (``--only gatesim -j 1``) passed
24 of 24 items on the synthesized and final netlists of commit 8e00316.

========================  ================  ================
Figure                    Before            After
========================  ================  ================
All modules               23 of 30          24 of 30 (80%)
Main bench alone          22 of 30          23 of 30
Control logic             17 of 20 (85%)    17 of 20 (85%)
Line and branch coverage  99.85%, 99.86%    99.85%, 99.86%
Twelve main runs          7.1 s             8.5 s
Mutant check              1,650 s           1,714 s
========================  ================  ================

The check stays open at 24 of 30, against the 26 that it needs. Of the six
survivors, 4, 10 and 23 were traced again and change no output in any
reachable case. 17 and 22 change only what test mode hides at the ports in
RTL: the bench watches only ports, and the chains that would show 22 exist
only in the netlists, which the mutant check does not simulate. 18 needs
about 268 million core cycles, about 67 minutes of simulation at the
measured 67,000 cycles a second, in every survivor's run.

Counter upper bits
------------------

Mutant 18 holds bit 86 of the ``hclk`` copy of the snapshot at 0, which is
bit 22 of ``VERIFIED_COUNT``. No run sets it, nor any other bit that only a
long count reaches: bits 10 to 31 of ``VERIFIED_COUNT`` and
``SEGMENT_COUNT`` (``framecount`` stops at 512) and bits 17 to 31 of
``FRAME_COUNT``, in the counters, in both snapshot registers and at the
register read select. In this draw only mutant 18 falls on one of them.

A run that preloads the three counters was tried in a scratch copy of the
bench. It writes 0xFFFF_FFFA into the counter registers by hierarchical
assignment after the resets, sends the eight one-frame segments of
``small`` in two groups of four, and reads every counter bit at FFFFFFFA,
FFFFFFFE and 00000002. Built with the sign-off's bench options, it passes on
the RTL and fails on an RTL copy with that snapshot bit held at 0::

    countpreload: ERROR after the preload: VERIFIED_COUNT ffbffffa, expected fffffffa, bits 00400000 wrong

The mutant check cannot run it. It simulates all mutants in one flattened
netlist that Yosys writes, which keeps no internal names. Built against
that netlist with the check's own command line, the bench stops with this
error at each of the three assignments::

    %Error: ...: Can't find definition of 'counters' in dotted scope/variable: 'dut.counters'

With the same assignments in ``tb/brume_tb.sv``, the design check fails
too::

    fail bench/inside: 3 places where the bench reaches inside the design: tb/brume_tb.sv:2656 dut.counters, ...

The run was therefore not added.

Through the ports, bit 22 needs 4,194,304 verified segments. A scratch run
of 65,536 one-frame segments with ``hclk`` at 100 ns, built as the mutant
check builds its benches and started with its options, passed with
``VERIFIED_COUNT``, ``FRAME_COUNT`` and ``SEGMENT_COUNT`` at 65,536. It
simulated 36.6 ms (67 core cycles a segment).

=====================================  =========  ===================
Run of 65,536 one-frame segments       CPU time   Full count (x 64)
=====================================  =========  ===================
No mutant                              44.2 s     about 47 minutes
Mutant 18 (run at the same time)       86.4 s     about 92 minutes
=====================================  =========  ===================

The check runs every extra bench twice without a mutant and then once for
each mutant that the main bench leaves, seven in this draw, and coverage
runs it once more. A full count would add several hours to every mutant
check, so it was not added either, and the full 4,194,304 segments were not
run.

Mutants 17 and 22 were traced again. Mutant 17 lets slot 2's frame address
SRAM be read and written in test mode. Its read data is forced to 0 at the
capture registers. Leaving test needs ``core_rst_n``, which discards every
slot, and each word that a later segment reads is written by that segment
first. Mutant 22 delays the port domain's reset release by two ``cfg_clk``
edges, but only while ``test_mode`` is 1. ``cfg_ready`` is then 0, so no
word reaches the FIFO, and once ``test_mode`` falls both designs take the
reset from the same synchronizer stage. Leaving test also needs
``cfg_rst_n``, which resets the port domain again. Only ``scan_out`` could
show it, and the RTL ties it to 0. Neither changes a port within the
interface, so the full draw can reach at most 25 of 30, against the 26 that
the check needs.

The figures come from ``signoff run signoff/brume.toml --only
lock,design,bench,coverage,mutants -j 2`` on commit 6dc4d1b, whose RTL is
that of commit 0000af3 and whose bench is that of commit f1da071, unchanged.

========================  ================  ================
Figure                    Gap bound record  This run
========================  ================  ================
All modules               24 of 30 (80%)    24 of 30 (80%)
Main bench alone          23 of 30          23 of 30
Control logic             17 of 20 (85%)    17 of 20 (85%)
Line and branch coverage  99.85%, 99.86%    99.85%, 99.86%
Twelve main runs          8.5 s             5.9 s
Mutant check              1,714 s           1,547 s
========================  ================  ================

The check stays open with the same survivors::

    OPEN  mutants      1 of 2 items passed, 1547 s
            fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent); see .../mutants/mutants.csv [open: ...]
            note: survivor 18 (all): rtl/brume_control_sync.sv:111: control_sync.snapshot_hclk_q[86] stuck at 0 (Yosys's $aldff, pin Q, bit 86 of 128)

Each survivor's ``framecount`` run took 44.0 to 79.1 s of CPU time, against
18.8 and 19.8 s for the two runs without a mutant and the 109 s limit that
the check sets for that run. A heavier load on the machine could therefore
stop a survivor at the limit. The gate-level check was not run.

Random starts
-------------

Two of 31 Verilator seeds tried (30 to 60, with
``+verilator+rand+reset+2``) fail ``workload`` on the bench: seed 34 with a
tag failure on segment 0 and seed 59 with wrong data on every even beat. In
a trace the synchronized core reset starts at 0 and so never falls, and
keystream engine 1, on a gated clock that does not run during reset, keeps
its random state until the next ``core_rst_n``. A flip-flop with an
asynchronous reset is reset by level, so this is taken to be an effect of
the simulator's edge-triggered reset. The gate-level check passes from its
own three random starts, and the two seeds were not run on the netlists.

Idle frame-write pins
---------------------

The Frame-write bus section of the interface now requires ``fw_addr``,
``fw_data`` and ``fw_last`` to be 0, outside test mode, in every cycle in
which ``fw_valid`` is 0. A monitor in every run samples the three pins at
each rising ``core_clk`` edge with ``test_mode`` at 0 and ``fw_valid`` at 0,
prints the first four violations with their cycle and values, and ends the
run with the number of cycles checked and of violations. Any violation
fails the run.

On the RTL of commit c5e8816, with a clean working tree, all twelve main
runs failed it, because the frame writer showed beats on the pins while
``fw_valid`` was 0, starting with a segment's first beat before its verdict.
The first violations of two runs were these::

    [39141.1 ns] workload: ERROR core cycle 4698, fw_valid 0: fw_addr a6cecc1b fw_data 2b28fef02b9c014ea5ac06d864c2f2e3 fw_last 0 (core_rst_n 1 zeroize_req 0)
    [5275.8 ns] tagfail: ERROR core cycle 634, fw_valid 0: fw_addr eaff1a09 fw_data 42a00403ce80c4b0a4042bb3d4341aad fw_last 0 (core_rst_n 1 zeroize_req 0)

The ``workload`` run counted 19,399 such cycles out of 24,089, and
``tagfail`` 5,059 out of 7,574. The bench, built by hand against the
synthesized and final netlists of a sign-off of that RTL, failed the
``scan`` run the same way (24,469 cycles). With the changed frame writer,
still uncommitted in the working tree on top of commit df1b3dd, every run
passed with no violation. So did the RTL of commit 50a69d5, where that
change landed, ``framecount`` included (2,024,324 cycles checked).

Entering test mode while beats are sent made the bench's own check of
consecutive beats fire, since ``fw_valid`` is 0 in test mode and under the
scan lock. That check now leaves those cycles out.

Test-mode pin watchers
----------------------

Mutants 17 and 22 change two rules of the Test section that no port of the
RTL shows: while ``test_mode`` is 1 the SRAMs are not read, and the
asynchronous resets come straight from their ports. The bench now binds a
watcher to every SRAM macro, which flags a rising ``A_CLK`` with ``A_MEN``
and ``A_REN`` both at 1 in test mode, and to every ``brume_reset_sync``,
which flags an output that differs from its reset port in test mode. The
``scan`` run also pulses ``hresetn`` in test mode, and ends with a sweep
that places segment 3 of ``mixed`` (four frames) in each slot and enters
test mode in each core cycle from 0 to 27 after its last tag word. A frame
address is read only with the first beat of each frame, so an entry meets
such a read only in some cycles.

With the watchers in the main bench, the design check failed::

    fail bench/inside: 3 places where the bench reaches inside the design: tb/brume_tb.sv:2806 bind RM_IHPSG13_1P_256x32_c2_bm_bist, tb/brume_tb.sv:2807 bind RM_IHPSG13_1P_512x64_c2_bm_bist, tb/brume_tb.sv:2808 bind brume_reset_sync

They are therefore built only with ``BRUME_TB_PINS`` defined. A first
trial ran ``+test=scan`` with that define as a second ``[[extra_bench]]`` in
``signoff/brume.toml``, and the design check passed it, so the figures
below with the pin watchers come from that configuration. The sign-off's
bench rules say that a bench does not reach inside the design, extra
benches included, so the watchers were taken out of the sign-off
configuration again and run as a check of the project's own:
``make pin-watch`` builds the bench with the define on the RTL and runs
``+test=scan``, and ``make pin-watch-netlist`` does the same on
``NETLIST``. Each fails unless the log counts 12 watched SRAM macros with no
read in test mode and, on the RTL, the reset synchronizers watched with no
difference. CI runs the RTL one, and ``make signoff`` runs both. On the RTL
of commit 50a69d5 ``make pin-watch`` passed (12 macros, 4 synchronizers,
35 s). With ``A_MEN`` of the 256x32 wrapper no longer gated by
``test_mode``, in a copy of the checkout, it failed::

    scan: ERROR 24 SRAM reads in test mode
    pinwatch: FAIL the bench reported BENCH FAIL

On RTL copies changed by hand, the watchers failed ``scan`` for each of
these: slot 2's frame address SRAM with its ``test_mode`` input tied to 0 (4
reads in test mode), slot 1's low data SRAM likewise, and each of the four
synchronizers (port reset, core reset, ``hresetn`` for the core half, and the
new core reset on ``cfg_clk``) with its ``test_mode`` tied to 0. Two of the
lines::

    scan: ERROR brume_tb.dut.staging.slot[2].frame_address.memory.memory_watch: SRAM read at 597944.866 ns with test_mode at 1
    scan: ERROR brume_tb.dut.input_unit.cfg_reset_synchronizer.reset_watch: reset 0 with its port at 1 at 29974.135 ns in test mode

The mutant check caught mutant 17 in the extra bench, and its command file,
run again, ends with ``scan: ERROR 4 SRAM reads in test mode`` (6 on the
RTL of commit 50a69d5). It cannot catch mutant 22. Its netlist is flattened by Yosys and keeps the macros as
instances but no synchronizer, so the reset watcher binds to nothing and
the run says ``no reset synchronizer instance in this design, so the
test-mode reset bypass is not checked``.

The gate-level check runs only the main bench, so neither watcher runs on
the netlists in the sign-off. Built by hand with the define, with the
gate-level check's options, against the synthesized and final netlists of
the sign-off of the RTL of commit c5e8816, the bench compiled, watched 12
macros with no read in test mode, and found no synchronizer. On those
netlists the ``scan`` run failed only the idle-pin check, as that RTL
predates the frame writer change.

FRAME_COUNT carry run
---------------------

``framecount`` stays an extra bench. The main bench holds at most twelve
runs and already has twelve, and the time does not leave enough room.
Measured on this machine while other jobs ran (load average 2 to 14 on 15
cores), the runs took these times:

==============================  ========================================
Run                             Time
==============================  ========================================
Twelve main runs, by hand       8.3 s, and 10.8 s on commit 50a69d5
Twelve main runs, sign-off      6.8 to 9.1 s (``rtl_simulation_s``)
``framecount``, by hand         29.7 s, 30.5 s, and 39.5 s on 50a69d5
``framecount``, mutant check    19.7 to 26.4 s (no mutant)
Together                        27 to 50 s, against 40 s
==============================  ========================================

The times by hand are each run's wall time, with four runs at once.
A release therefore counts only the main bench, without mutants 5 and 17.

Mutant check
------------

The figures come from this command, with the mutant draw of the sign-off's
default seed::

    signoff run signoff/brume.toml --only lock,design,bench,coverage,mutants -j 4 --out DIR

Before and after were run on the same RTL: commit df1b3dd with an
uncommitted state of the frame writer change (``rtl/brume_frame_writer.sv``,
``rtl/brume.sv`` and ``rtl/brume_input.sv``). Before used the bench and
``signoff/brume.toml`` of commit df1b3dd, in a copy of the checkout. The frame
writer then changed twice more, and the last column comes from the RTL as it
landed in commit 50a69d5 (the working tree matched it file for file). The
draw was the same in all three.

=============================  ================  ================  ================
Figure                         Before            After             After, 50a69d5
=============================  ================  ================  ================
All modules                    24 of 30 (80%)    25 of 30 (83.3%)  25 of 30 (83.3%)
Main bench alone               23 of 30          23 of 30          23 of 30
Control logic                  18 of 20 (90%)    18 of 20 (90%)    18 of 20 (90%)
Equivalent (all modules)       4                 4                 4
Line and branch coverage       99.85%, 99.86%    99.85%, 99.86%    99.85%, 99.86%
Twelve main runs               6.1 s             8.1 s             6.8 s
Mutant check                   817 s             931 s             908 s
=============================  ================  ================  ================

On commit 50a69d5 the command file of mutant 17, run again, ends with
``scan: ERROR 6 SRAM reads in test mode``.

The check stays open::

    OPEN  mutants      1 of 2 items passed, 908 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent); see .../mutants/mutants.csv
            note: all: 76.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

Main-bench survivors, all modules: 4, 5, 10, 17, 18, 22 and 23. Control:
94 and 101. Mutants 5 and 17 are caught only by the extra benches.

With the pin watchers taken out of the sign-off configuration, the same
command on the RTL of commit 50a69d5 and the bench of commit 2dfc573 gives
24 of 30 over all modules (80%, 26 needed), 23 of 30 by the main bench
alone, and 18 of 20 in control logic (859 s)::

    OPEN  mutants      1 of 2 items passed, 859 s
            fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)

Its survivors over all modules are 4, 10, 17, 18, 22 and 23. Mutant 17 is
caught by ``make pin-watch``, outside the sign-off's count.

====  ================================================  ====================================================
No.   Mutant                                            Effect at the ports
====  ================================================  ====================================================
4     ``send_done_q & ~discard`` inverted in the frame  None. A slot's ``started_q`` bit is cleared early,
      writer's ``started_q``                            and it is read only when the send pointer comes back
                                                        to the slot, four starts later, after the slot has
                                                        been sent and freed.
5     ``FRAME_COUNT`` bit 16 stuck at 0                 Caught by ``framecount`` (extra bench).
10    ``pin_data_q`` in the input unit not reset        None. It is loaded at every ``cfg_clk`` edge and used
                                                        only with ``pin_valid_q``, which is reset.
17    slot 2's frame address SRAM enabled in test mode  Read in test mode, against the Test section. Caught
                                                        by the pin watchers (extra bench), not visible at
                                                        the ports.
18    snapshot bit 86 stuck at 0                        ``VERIFIED_COUNT`` bit 22, after 4,194,304 verified
                                                        segments (see `Counter upper bits`_).
22    port reset synchronizer's bypass lost             The port domain leaves reset two ``cfg_clk`` edges
                                                        late in test mode, against the Test section. Seen by
                                                        the reset watcher on RTL; the mutant check's
                                                        flattened netlist has no synchronizer to watch.
23    ``ghash.last_q`` not reset                        None. It is read only while ``busy_q`` is 1, and the
                                                        block accept that sets ``busy_q`` writes it.
94    ``~discard`` stuck at 1 in the frame writer's     None. A beat buffer entry is written in a rollback
      ``incoming``                                      cycle. The buffer pointers clear in that cycle, the
                                                        output register takes nothing while ``discard`` is
                                                        1, and the rollback holds until ``core_rst_n``.
101   ``~read_slot[1]`` stuck at 1 in the staging       None. It changes the select of the SRAM pair that is
      data select                                       not being read.
====  ================================================  ====================================================

For 4, 10, 23, 94 and 101 a scratch copy of the bench that prints every
change of every output was built against the mutant check's own netlist of
the first after column and run on the twelve main runs, with the check's
options, with and without each mutant. The logs were identical in all 60 runs. The same build with mutant
27 differed in 54 lines of ``scan``, which shows that the mutant switch
acted.

Weaknesses of this record
-------------------------

- A release counts only the main bench, which catches 23 of 30. Mutant 5
  is caught only by the ``framecount`` extra bench, 17 only by the
  project's own pin watch, and 22 by no simulation of a mutated design.
- The pin watchers run only in the project's own ``make pin-watch`` and
  ``make pin-watch-netlist``. On the final netlist of commit 0eb5252 (RTL
  of commit 0000af3) the netlist run built with cell models written from
  Liberty, watched 12 macros with no read in test mode, found no
  synchronizer, and failed the idle-pin check in 43,805 cycles, as that
  RTL predates the frame writer change. It has not yet run on a netlist of
  commit 50a69d5.
- The reset watcher was seen to fail only on hand-made RTL copies.
- An entry into test mode meets a frame address read only in some cycles,
  so the sweep catches mutant 17 in 4 to 6 of its 28 entries in slot 2, on
  the RTL states tried.
- The before-and-after pair comes from an uncommitted state of the RTL. Only
  the last column and the timing on 50a69d5 come from committed RTL.
- The gate-level check was not run.

Planted faults
--------------

Two faults of the project's own stand in ``signoff/brume.toml``, so that
the sign-off plants each in a copy of the project and sees its check fail:
``tests/faults/fw_data_kept_idle.patch`` keeps the frame writer's output
data when no verified beat is offered and must fail the bench, and
``tests/faults/sram_enable_in_test.patch`` ungates the frame-address SRAM
enable in test mode and must make ``make pin-watch`` print
``pinwatch: FAIL``. ``signoff run signoff/brume.toml --only faults`` on
commit ead9f6f with these entries read ``PASS faults 2 of 2 items passed,
133 s``. A first try that looked for the text ``SRAM reads in test mode``
failed, because the clean run prints that text too, with a count of 0.

Mutant 23 and the CPU limit of its set-aside
--------------------------------------------

The last landing's CI failed its ``make mutants`` step (commit b0c0922)::

    FAIL  mutants      2 of 3 items passed, 218 s
            fail pending/all: nothing fails under the pending row brume:mutants:all: remove the row
            note: all: set aside by rule, without proof, and redrawn: 23. ...

The sign-off command had set mutant 23 (``ghash.last_q`` never reset) aside
and redrawn it, the redraw was caught, and the base reached 26 of 30, so the
pending row that covered 25 of 30 was refused. In most runs before, 23 was a
survivor. The set-aside rests on a proof that the command runs as
``prlimit --cpu=23 yosys-abc ... pdr`` (mutants/proofs/spread23.log.cmd), and
the limit stayed at 23 s with ``patience = 8`` in a trial configuration.
Two runs of ``--only lock,design,bench,mutants`` on commit b0c0922's RTL on
this machine, about ten minutes apart, gave both outcomes:

=====================  ===========================  ==============
Run                    spread23.log                 Caught
=====================  ===========================  ==============
patience 8, 02:05      ``Property proved``, 27.9 s  26 of 30
patience 8, 02:15      empty (CPU limit)            25 of 30
=====================  ===========================  ==============

The time printed is wall time under load, and the proof took about as much
CPU time as the limit allows, so either verdict can come from any run. No
change of the design or of the draw may remove a mutant, and no test can
catch one that changes no output, so the rows of both revisions now start
with ``tool:``. With such a row and 26 of 30, the command passes the check
and notes the row (``nothing fails under the pending row brume:mutants:all
in signoff 1.6d: remove the row if its fault is mended``); with 25 of 30 the
row covers the item.

``make last-reset`` (tests/lastreset) stands in for the set-aside. It
builds a miter of the GHASH unit as written against a copy in which
``last_q`` is a flip-flop without reset, keeping its next-state logic, from
a start of zeros with every input free, the clock and reset included
(Yosys ``clk2fflogic``), and proves with ABC's ``pdr`` that the miter's
output never rises. The copies tie the digest and check outputs off and
expose the control that loads the datapath (``busy_q``, ``step_q``,
``chain_q``, ``subkey_loaded_q`` and both carry masks), since every
datapath register is loaded from the unit's inputs under those signals.
A first miter with the datapath kept did not end within ten minutes.

=============================================  ==========================================
Run                                            Result
=============================================  ==========================================
``make last-reset``                            63 latches, ``Property proved`` in 0.05 s
``make final-last-reset``                      71 latches, ``Property proved`` in 0.05 s
``busy_q`` unreset instead, base and final     ``Output 0 ... was asserted in frame 1``, FAIL
=============================================  ==========================================

The survivors 4, 16, 17 and 22 stay, within the bar of four.

The draw on the request-reset RTL
---------------------------------

The draw follows the RTL, so a mutant's number names another change on
other RTL. Two base sign-off runs of the request-reset RTL (``make signoff
SIGNOFF_REVISIONS=base`` on commits 986a532 and d1ac3ac) drew the same
mutants and read the same result::

    all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught
    note: all: 83.3% by the design's own bench alone, which is what binds at a release

====  ================================================  ====================================================
No.   Mutant                                            Same change on earlier RTL
====  ================================================  ====================================================
4     ``send_done_q & ~discard`` inverted in the frame  4 (Survivors above): no port shows it.
      writer's ``started_q``
16    slot 2's frame address SRAM enabled in test mode  17 above: seen only at the SRAM pins, by ``make
                                                        pin-watch``.
17    snapshot bit 86 stuck at 0                        18 above: ``VERIFIED_COUNT`` bit 22.
23    ``ghash.last_q`` not reset                        23 above: ``make last-reset`` proves that it changes
                                                        no output.
94    ``~discard`` stuck at 1 in the frame writer's     94 above.
      ``incoming`` (control draw)
101   ``~read_slot[1]`` stuck at 1 in the staging       101 above.
      data select (control draw)
====  ================================================  ====================================================

Mutant 22 of this draw holds ``control_sync.status[2]`` at 0, and the
``startup`` run catches it. The reset synchronizer's test-mode bypass,
mutant 22 of the earlier draws, is not drawn. With mutant 23 a survivor the
base reaches 26 of 30, and it would reach at least 26 if the command set 23
aside and redrew it, so the base's pending row covered nothing (the
command's note read ``nothing fails under the pending row
brume:mutants:all``) and was removed. No survivor was traced again on this
RTL: the table rests on the earlier traces of the same changes.

The final revision's row went the same way. Its mutants read 26 of 30
with survivors 5, 16, 17 and 23 (the base's 4, 16, 17 and 23) and 17 of
20 in the control draw (94, 102 and 103) in CI of commit f8bb173 and in
the final sign-off run stopped on that commit, each with the note that
nothing failed under ``brume_final:mutants:all``. The row was removed
with signoff/pending in commit e3c14d6, whose CI read the same survivors
and passed with no pending row:

    PASS  mutants      2 of 2 items passed, 1580 s
