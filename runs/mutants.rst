Mutants on the base RTL
=======================

``signoff run signoff/brume.toml --only lock,design,bench,mutants`` on the
RTL of commit 8db8a8d with the bench of the following commit caught 22 of
the 30 mutants drawn over all modules, with 4 more proved equivalent. The
check needs 26. The draw over control logic passed. Every run of the bench
passes on the unmutated design.

The eight survivors of the full draw were each traced to their effect at
the ports. None of them is caught yet.

====  =============================================  ==================================================
No.   Mutant                                         Effect at the ports
====  =============================================  ==================================================
4     ``send_done_q & ~discard`` inverted in the     None found. ``started_q`` is read only when the
      frame writer's ``started_q``                   send pointer comes back to a slot, after the slot
                                                     has been freed, so the earlier clear is never
                                                     used.
5     ``frame_count_q[16]`` stuck at 0               Needs 65,536 frames, about 30 s of simulation for
                                                     one run against 40 s for all twelve.
10    ``pin_data_q`` in the input unit not reset     None. It is reloaded on every edge and used only
                                                     with ``pin_valid_q``, which is reset.
17    256x32 SRAM enabled while ``test_mode`` is 1   Only ``fw_addr`` while ``fw_valid`` is held at 0
                                                     under the scan lock, which the interface leaves
                                                     undefined.
18    snapshot bit 86 stuck at 0                     ``VERIFIED_COUNT`` bit 22, about 4 million
                                                     segments.
22    ``cfg_rst_n`` synchronizer bypass lost in      Only the release moves by two ``cfg_clk`` edges
      test mode                                      while every output is held, and leaving test mode
                                                     pulses both resets. The ``scan`` run now pulses
                                                     both resets in test mode and still cannot see it.
23    ``ghash.last_q`` not reset                     None. It is read only while ``busy_q`` is 1, which
                                                     only a block accept sets, and that accept writes
                                                     ``last_q``.
25    one bit of an AND inverted in ``started_q``    Slot 2's prefetch can wait for slot 1's last beat,
                                                     which delays a segment by 10 cycles in ``fastcfg``
                                                     while the writer is busy. The interface bounds no
                                                     such delay.
====  =============================================  ==================================================

Of the control draw, survivor 94 (``~scan_lock`` stuck at 1 before the
``fw_valid`` register) looks catchable: with a verified segment waiting at
scan exit and ``fw_ready`` at 1 under the lock, the mutant takes beats
internally, which ``FRAME_COUNT`` and the slot states would show. That test
is not written yet. Survivors 95, 98 (``~discard`` stuck at 1 in the frame
writer) and 103 (``~read_slot[1]`` stuck at 1 in the staging read select)
were not analysed.

The check stays open in signoff/pending.

Scan entry sweep
----------------

The scan run of commit f9a035f enters test mode in each core cycle from 10
to 22 cycles after the last tag word of a one-frame segment, across its
verdict, once for a single ``core_clk`` edge and once for as long as
``STATUS`` and the counters take to read. With ``fw_ready`` raised under
the scan lock, a slot whose first beat was never offered must not become
sending. That catches control survivor 94: the mutant takes no beat, since
the take is gated by the lock too, but with a test mode of exactly one edge
its slot moves to sending. With a longer test mode the output register is
reloaded every cycle and the change never shows. The read-in-test variant
catches no drawn mutant. It was seen to fail on a planted fault in which
the lock does not gate the frame writer.

``signoff run signoff/brume.toml --only lock,design,bench,coverage,mutants
-j 2`` on the files of commit f9a035f:

=====================  ===================  ===================
Draw                   Before (8db8a8d)     f9a035f
=====================  ===================  ===================
All modules            22 of 30 (73.3%)     22 of 30 (73.3%)
Control logic          16 of 20 (80%)       17 of 20 (85%)
=====================  ===================  ===================

Line and branch coverage stay at 99.85% and 99.86%. The scan run now
simulates 310 us instead of 85 us, and the twelve runs together take 8 to
9 s of the 40 s that the check allows.

Survivors traced again
----------------------

Each remaining survivor was worked through against the interface. None is
caught by a check that the interface supports:

- 4: the cleared bit is read only once the send pointer comes back to the
  slot, twelve beats later, and by then the slot has been freed.
- 5: needs 65,536 frames, at least 2.24 million core cycles, about 40 s of
  simulation for one run, against 40 s for all runs. The gate-level check
  repeats every run eight times. No such run was added.
- 10 and 23: the register is reloaded (10) or written by the accept (23)
  before anything reads it.
- 17: changes only ``fw_addr`` while ``fw_valid`` is 0 under the lock, and
  SRAM contents that the required ``core_rst_n`` discards.
- 18: needs about 4.2 million verified segments.
- 22: shows only if the port domain leaves reset during test mode, while
  every output is held, and the required ``cfg_rst_n`` after test mode
  erases it.
- 25: adds about 5 cycles between the segments of slots 1 and 2 while the
  writer is busy. The interface bounds only gaps inside a segment.
- 95, 98 (control): write a buffer entry that is never read before
  ``core_rst_n``, or change ``fw_data`` and ``fw_addr`` while ``fw_valid``
  is 0 after the rollback.
- 103 (control): changes only the select of the SRAM pair not being read.

Without a long-counter run the full draw can reach at most 23 of 30 on this
draw, below the 26 that the check needs.

Fault found by the sweep
------------------------

With the port open, a test mode of one ``core_clk`` edge lets ``cfg_ready``
return for one or two ``cfg_clk`` edges after ``test_mode`` falls, while
the scan lock is set: the lock reaches the port only through its two-stage
synchronizer. The interface forbids this. The bench's sweep holds
``cfg_rst_n`` over its one-edge pulses, so that it can judge the frame
writer. The run ``scanpulse`` (``tests/scanpulse/run.sh``, outside the
sign-off bench, since a failing run would stop the mutant check) checks the
rule with the port open at 47 phases and fails in every one of them:

=====  ==============  =========================
Seed   Phases failing  Words taken under the lock
=====  ==============  =========================
1      47 of 47        83
2      47 of 47        85
3      47 of 47        74
4      47 of 47        86
5      47 of 47        73
=====  ==============  =========================

These ran with ``+max_errors=100000``. On a scratch copy of the RTL in which
``cfg_ready`` is also gated by the core-domain lock itself, every seed
passes. Commit 1421766 makes that change in the RTL, and the run then
passes and joins ``make test``.

A probe also showed that the frame writer loads a segment's first beat into
its output register before the verdict, so unauthenticated plaintext and its
frame address sit on ``fw_data`` and ``fw_addr`` while ``fw_valid`` is 0
(in ``cipherfail``, beat 0 of the failing segment was on the pins about 8
cycles before ``zeroize_req`` rose). The interface allows this, and no check
covers it.
