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
