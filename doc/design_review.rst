Design review
=============

The plan was reviewed before design work against the requirements alone, and
again later on a second reading of the plan. Each row gives a failing case
that was shown on the plan, how the design answers it, and the test or run
that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A full header of 133 words leaves a one-word AAD block that costs
       GHASH 8 cycles but the port only 2, so GHASH falls behind by 6 cycles
       a segment and the verdict grows without bound. The crossing had been
       budgeted at 3 cycles instead of 6.
     - serious
     - The header is a whole number of blocks, so GHASH time equals port
       time. The length block is hashed while the tag crosses. The input
       unit closes the port when the backlog ahead of GHASH exceeds nominal
       pacing. The crossing is budgeted at 6 cycles.
     - ``workload`` checks the verdict of every segment of back-to-back full
       segments. ``fastport`` runs ``cfg_clk`` faster than half the core
       clock.
   * - A one-block segment with one frame leaves a frame open or sends stale
       rows of the slot.
     - serious
     - The length is counted in frames of four blocks, so every segment is
       whole frames.
     - ``backpressure`` sends one-frame segments and odd frame counts and
       checks every address, beat and ``fw_last``.
   * - With all resets released together and the host sending at once, the
       header is hashed with H = 0 before the fuse read ends, and a valid
       bitstream fails.
     - serious
     - ``cfg_ready`` stays low until the key is loaded and H is computed.
     - ``startup`` offers the first word in the first cycle after reset.
   * - ``core_rst_n`` alone in mid-segment resets one FIFO pointer while the
       other side keeps its own, so stale words are popped and ciphertext is
       parsed as a header. ``cfg_rst_n`` alone is the mirror case.
     - serious
     - Each reset is synchronized into the other side. Both sides stop, clear
       their own pointers on their own clock and reopen only after both have
       acknowledged. The segment in flight is aborted without a tag failure.
     - ``resetalone`` applies each reset alone in mid-segment, ``resetmin``
       at the minimum length, alone and together, from random states, and
       ``resetsweep`` at each half cycle around a segment's last tag word.
       A full segment must pass after each.
   * - Segment n fails its tag while n+1 is filling, and n+1 later passes and
       is written after the zeroize request.
     - serious
     - The rollback latches until ``core_rst_n``. Every slot is discarded,
       the filling slot is never verified and the port stays closed.
     - ``tagfail`` with ``fw_ready`` low checks that no later beat is sent
       and that the hold rule stays true.
   * - At scan entry a key clear through D is bypassed by the scan mux, an
       asynchronous clear held by ``test_mode`` stops the chain, and after
       scan K = 0 and H = 0 make any forged segment verify. Scan flops drive
       ``zeroize_req`` and ``fw_valid`` during shift.
     - serious
     - The first core edge in test mode clears every secret before the core
       chains can shift. A scan lock on no chain keeps the port closed until
       ``core_rst_n``. Functional outputs are held inactive in test mode.
     - ``scan`` offers a segment after scan. The scan shift simulation
       (``make scan-shift``) reads the first unload after entry on the
       netlist of the global-route database and finds no key bit
       (runs/halves_tree_route.rst). It has not run on a routed netlist.
   * - With ``hresetn`` released through a synchronizer, an AHB write in the
       first cycle after reset is lost while ``hreadyout`` is already 1.
     - serious
     - ``hresetn`` resets the ``hclk`` logic directly. It is synchronized only
       into the core half of the handshakes.
     - ``ahb`` writes and reads back in the first cycle after ``hresetn``.
   * - Channels, gaps and corners take so much of the free area that the
       north band and west column reach 67% in the final revision before
       repair and the clock tree.
     - serious
     - Pin channels are 60 um wide (75 um for channel B since the freeze)
       and hold all staging-side logic, and the north band is about 450 um
       tall. Region densities are measured at
       placement.
     - Trial placement records the density by region, the congestion map and
       the layout picture in runs/. The bank's channels decide the global
       route (runs/bank_floorplan.rst). With the read pairs by column it
       fitted once (runs/pair_columns_route.rst) but not on the frozen RTL,
       whose regions reach 65.0% to 79.6% in the final estimate
       (runs/freeze_place.rst).
   * - SRAM input hold at the slow corner is 1.0 ns on ``A_DIN`` against a
       launching flop's 0.38 ns, which needs hundreds of delay cells with a
       small clock advance.
     - serious
     - The SRAM clock pins are taken about 0.8 ns early at the slow corner,
       and ``A_BM`` is tied high.
     - Hold at the slow and fast corners on every SRAM input after the clock
       tree, and the advance measured by the project's clock script
       (``make check-clock``). At global route, after the stage's hold
       repair, the SRAM inputs hold +0.101 ns at slow and miss by 22 ps at
       fast (runs/pair_columns_route.rst).
   * - Choosing the engine count nearest a cell target can select one engine,
       which halves the throughput.
     - minor
     - The throughput limit follows the engine count that the first
       synthesis selects.
     - The first synthesis records the cell counts of both engine counts in
       runs/.
   * - Nine core chains of 500 flops hold exactly the planned registers, and
       the final revision adds parity registers while the scan pins are
       frozen. The FIFO's ``cfg_clk`` registers were left out.
     - minor
     - Sixteen chains: thirteen ``core_clk``, two ``cfg_clk`` and one
       ``hclk``, at most 500 flip-flops each in both revisions.
     - The project's floorplan and scan check on both revisions.
   * - After scan, scan-loaded state (a slot marked verified, an offered beat)
       is released to the frame-write bus when ``test_mode`` falls without a
       core reset.
     - serious
     - The scan lock, as well as ``test_mode``, holds ``fw_valid``,
       ``zeroize_req`` and the fuse controls inactive until ``core_rst_n``.
     - ``scan`` shifts in test mode and lowers ``test_mode`` without a
       reset, then checks that the outputs stay inactive until
       ``core_rst_n``.
   * - A header with J0 = 0^96 || FFFFFFFF makes the first keystream block
       equal H, which lands in staging and could be read out by scan.
     - serious
     - Scan entry also clears the keystream buffer and every plaintext and
       ciphertext register. While ``test_mode`` is 1 the SRAMs are not read
       and their captured data is forced to 0.
     - The scan shift simulation of the netlist finds no key, round key, H
       or plaintext word in the first unload. ``scan`` checks that
       ``fw_valid`` stays 0 in test mode and under the lock.
   * - ``scan_en`` raised alone, with ``test_mode`` low, shifts the live key
       to ``scan_out``.
     - serious
     - The flip-flops' scan enable is ``scan_en`` and ``test_mode`` together,
       and for core chains also the end of the secret clear. ``scan_out`` is
       0 otherwise.
     - ``scan`` toggles ``scan_en`` alone during traffic and checks that the
       traffic and ``scan_out`` are unaffected.
   * - ``core_rst_n`` discards verified slots that the host believes kept,
       and leaves a partly sent frame without ``fw_last``.
     - serious
     - The interface description states that ``core_rst_n`` discards every
       slot and that the host resends every segment not wholly sent, while
       ``cfg_rst_n`` keeps complete, verified and sending slots. The receiver
       drops an incomplete frame on ``core_rst_n`` or ``zeroize_req``.
     - ``resetalone`` checks both rules.
   * - A port-side reset that clears the core's read pointer directly, or the
       write pointer in a non-Gray step, lets the core pop a stale word as a
       tag word and fail a valid segment.
     - serious
     - Each reset is synchronized into the other side, which stops pops and
       blocks the verdict, clears its pointers on its own clock and reopens
       only after both sides acknowledge.
     - ``resetsweep`` sweeps the reset instant in half-cycle steps around
       a segment's last tag word.

Review of the landed base
-------------------------

The base was reviewed again after its first full sign-off. These findings
changed the RTL after the freeze or the project's records.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The frame writer loads a segment's first beat into its output
       register before the verdict, so decrypted, unauthenticated data and
       its frame address sit on ``fw_data`` and ``fw_addr`` with
       ``fw_valid`` low, after a tag failure too. One fault on ``fw_valid``
       then writes unauthenticated frames.
     - serious
     - The output register takes only beats of verified slots and holds 0
       otherwise, and at most three beats of a slot are read ahead of its
       verdict (commit 50a69d5). The interface requires the three outputs
       to be 0 whenever ``fw_valid`` is 0 outside test mode.
     - Every bench run checks at every ``core_clk`` edge that ``fw_addr``,
       ``fw_data`` and ``fw_last`` are 0 while ``fw_valid`` is 0,
       ``tagfail``, ``badheader``, ``ahb`` (with its rollback writes) and
       the reset runs included. On the RTL
       before commit 50a69d5 all twelve runs failed this check (19,399
       cycles in ``workload``).
   * - ``cfg_ready_q`` on ``cfg_clk`` is reset by the core reset
       synchronized to ``core_clk``, so its release is asynchronous to its
       own clock.
     - moderate
     - The core reset reaches the port side through a synchronizer of its
       own on ``cfg_clk``, bypassed in test mode (commit 50a69d5).
     - ``resetsweep`` and ``resetalone`` pass on the changed RTL, and the
       input unit's own bench sweeps the core reset across a segment's last
       tag word (48 points). The crossings check has not yet run on a
       netlist of this RTL.
   * - The region density bound of 65% was set before the outline was sized
       from the 54% starting utilization, and the final revision's estimate
       is 65% to 80%.
     - moderate
     - The bound is to be restated from the final revision's global route
       in this outline with zero overflow and timing nearly met.
     - The final revision's first placement in the base's outline reached
       77.1% in the east column, and its global route had no overflow and
       -0.050 ns of setup slack at slow (flow of commit 1329310). The
       specification now bounds every region at 78%, and the floorplan
       check measures both revisions as placed against it. On the RTL of
       commit 649b9b7 the final revision reached 78.7% in the east column,
       and its placement now holds that column with a partial blockage at
       90%: base 73.4% and final 74.1% (north band) at most (commit
       f80756a). The pending row is gone. The base has been routed at this
       density and passes every sign-off check but the mutants' tool row;
       the bound rests on the final revision's global route until its
       detailed route ends.
   * - The README reads as a run-by-run history.
     - minor
     - The README gives the design, one picture, the targets with the run
       and commit of each figure, what is closed and open, and how to
       build. The history is in runs/history.rst.
     - Read on the README of commit d1bd9ea.
   * - The layout picture shows only fill.
     - minor
     - The picture leaves out fill and colours the standard cells by unit.
     - runs/base_units.png, drawn by flow/picture.py from the routed layout
       of commit 0eb5252.

Review of the final revision's plan
-----------------------------------

The fault detection of the final revision was reviewed against the
requirements and its specification alone, before its RTL, and the
specification's own derivation found further cases. Worked examples of the
engine and GHASH parity identities were checked with a short model (the
FIPS-197 AES-256 example and random operands, no mismatch). Every fix below
is now in the specification, where the idle-check finding is answered with
one rule: a check runs only while the value it guards is still to be used,
and slot state and the rollback registers are checked at all times.

The rows' fault-injection targets have run in part, in the project's
fault-injection check on the final RTL and on its global-route netlist
(runs/fault_injection.rst, commit 939b0e3). It flips every bit of each
engine's ``state_q``, expansion, parity, ``round_q``, ``round_inverse_q``,
``busy_q`` and ``final_q``, of the key, of GHASH's accumulator, operand and
subkey with their parity bits, and of the four tag operands, at random
cycles in every phase of a segment and once while live. All 10,430 upsets
that met a live value ended in the alarm with no beat of the segment
offered. Slot state bits, the pass flags, the verdict pointer, the
rollback latch and the clock-gate latches are not injected, so the rows
that name them have no test yet. The tag unit's control and counter
registers are flipped as figures only, and a flip of GHASH's
``digest_valid_q`` ends as a tag failure without the alarm (4 of 688
runs). Idle upsets of the engine and GHASH registers ended with no effect
and no alarm.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Slot release on one upset. A forged segment (a known segment's ciphertext XOR a chosen delta, with its original header and tag) is complete about 6 cycles after its last tag word and gets its failing verdict at a+10, about cycle 16. A flip of bit 0 of its slot state at cycle 7 turns complete (2) into verified (3). The frame writer then offers about seven beats of plaintext XOR delta before the verdict rolls back. No check fires. The plan lists this as not detected, but it is the cheapest single-bit path to writing chosen frame data.
     - serious
     - Keep a complemented pair of pass flags per slot, written only from ``verdict_pass_q`` and ``pass_inverse_q``, and let the beat select take a beat only when both agree on pass. Encode slot states so that verified and sending are at distance 2 from free, filling and complete. About 12 flip-flops in all.
     - Fault-injection target: slot state bits, ``passed_q`` and the verdict pointer, every cycle from complete to verdict of a forged segment. No ``fw_valid`` may rise.
   * - Round control. In round 1 of a keystream block, a flip of ``final_q`` makes the engine do a final round with K1. The prediction takes the final-round equation with the same round-key parity, so ``engine_check_q`` stays 0. The block SR(SB(ctr XOR K0)) XOR K1 is used as keystream, the tag passes because GHASH covers the ciphertext, and a wrong frame is written. Where configuration memory can be read back, two such blocks give K0 byte by byte and then K1 (round reduction).
     - serious
     - Keep a complemented copy of ``round_q`` in each engine and check every cycle that the two agree and that ``final_q`` equals (``round_q`` = 14). Feed the result into ``engine_check_q``. About 6 flip-flops and 30 cells an engine.
     - Fault-injection target: ``round_q``, ``final_q`` and ``busy_q`` in every round of a segment's last keystream block. ``STATUS.ALARM`` must set and no beat of the segment may be offered.
   * - Stale tag pair. Segment S verifies. Segment S' follows with S's header (same J0) and tag and a changed ciphertext, so its expected tag equals S's digest. At S' edge a+9, one upset in the load enable (clock-gate latch or enable flop) shared by ``digest_q`` and ``digest_inverse_q`` leaves both holding S's digest and its complement. Both comparisons find equality and S' is sent. The complement does not help because both copies follow one enable. A clear that zeroes all four operand registers also satisfies both comparisons.
     - serious
     - Load ``digest_inverse_q`` and ``expected_inverse_q`` from enable flip-flops of their own, and keep a fresh flag per operand register that is set at its load and cleared at each verdict. A verdict passes only with all four flags set.
     - Fault-injection target: the digest and expected load enables and their clock-gate latches at a+8 and a+9, with a replayed J0 and tag. No beat of S' may be offered.
   * - Counter block. A flip of bit 0 of the counter's low word between two increments makes the engines encrypt another counter. ``P(block_in)`` is taken from the same register, so nothing fires, and the segment's plaintext is wrong under a passing tag.
     - moderate
     - Keep one predicted parity bit for the counter block, loaded from the block parity of header block 1 (J0) and updated at each inc32 with the parity of the number of bits that flip (the trailing ones of the low word plus one, or 32 at the wrap to 0). Compare it with P(counter) every cycle. 2 flip-flops and about 45 cells.
     - Fault-injection target: counter block register in the header and data phases. ``STATUS.ALARM`` must set.
   * - Block parity scope. The plan accumulates the block parity from each word as it is popped. (1) Back to back, tag word 3 of segment n is popped after the length block is taken at a. If it is accumulated (0x00000001 has parity 1), header block 0 of n+1 is taken at a+8 with ``operand_parity_q`` inverted, and ``ghash_check_q`` sets at a+9. (2) ``cfg_rst_n`` after words 0 and 1 of a block are popped leaves their parity in the accumulator, and the resent header block 0 fires the same way. Both are false alarms with zeroize in fault-free operation.
     - moderate
     - State that the accumulator is loaded (not XORed) by word 0 of each hashed block, takes only words that enter ``hash_block`` (never tag words), and follows the same word count as the packing register, which the abort resets.
     - Bench run: back-to-back full segments with tag words of odd parity, and ``cfg_rst_n`` at each word position of header, data and tag blocks followed by a valid segment. ``STATUS.ALARM`` must stay 0.
   * - Rollback hold. An alarm at cycle X latches the rollback at X+1 and ``zeroize_req`` rises. A flip of the rollback latch to 0 at X+5 lets ``cfg_ready`` reopen and ``zeroize_req`` fall while ``STATUS.ALARM`` still reads 1, against the Rollback section (latched until ``core_rst_n``).
     - moderate
     - Hold the rollback as the OR of the rollback latch and the sticky cause bits (``ALARM``, ``TAG_FAIL``, ``HEADER_ERROR``, ``SW_ROLLBACK``), so that two flip-flops must flip.
     - Fault-injection target: the rollback latch after an alarm and after a tag failure. ``zeroize_req`` must stay high and ``cfg_ready`` low.
   * - Checks on dead registers. The engine and GHASH checks run while idle. After the last segment has been sent, engine 0 still holds its final-round state. One upset in ``state_q`` hours later sets ``engine_check_q``, latches the rollback and raises ``zeroize_req`` with no segment in flight. About 1,270 continuously checked bits (engine state and expansion, GHASH accumulator, operand, H) make every such upset in a configured radiation-tolerant part a zeroize.
     - moderate
     - Decide with the customer. Either qualify the engine checks with busy or an unconsumed block in ``state_q``, and the accumulator and operand checks with an open segment or a pending digest (H and the key stay checked), or write down that an idle upset zeroizes.
     - Fault-injection target: idle engine and GHASH registers after the last beat, with the outcome stated in the interface description.
   * - Area. (1) The tag row's 175 cells are the second comparator alone (128 XOR, 43 in the tree, 4 in the alarm). The 128 gates that form the inverted tag XOR mask are missing (697 um2 as inverters, 1,858 um2 as XNOR). (2) The 411 flip-flops are priced as ``sg13g2_dfrbp_1`` (52.6 um2). As ``sg13g2_sdfrbp_1`` (68.9 um2) they add 6,711 um2, so the total is 61,111 um2 (8.27%) if 738,559 um2 is a scan-inserted figure. (3) The timing fallback adds at least 80 flip-flops (4,209 um2), which gives 58,609 um2, and 59,306 to 60,467 um2 with (1), above the 59,085 um2 limit.
     - moderate
     - Say whether 738,559 um2 is before or after scan insertion and price both sides alike. Add the inverse-input gates. Cut the fallback after the five-term sum (16 flip-flops an engine, 1,684 um2 for both), leave the shallower key-expansion prediction as it is, and give the fallback's area.
     - Synthesis figure of the final revision after scan insertion, against the base's figure from the same flow.
   * - Coverage wording. Single-net faults in MixColumns and the GHASH step can be even-weight. With t = 0x9c, losing the 0x1b fold on one xtime branch changes the byte by 0x1b (weight 4), so the parity holds and a keystream byte is wrong under a passing tag. A fault on H bit 5 after its parity tap, with digit bits 0 and 3 set, gives the error 0x120 (weight 2), which is missed. The tag then fails. A fault on one reduction input bit flips 4 bits. The Detected column lists MixColumns and the reduction without this limit.
     - minor
     - Restrict the Detected entries to single-bit errors at a register or gate output, and list xtime fold nets, fanned-out H and digit nets, and reduction inputs as not detected.
     - Fault-injection target: xtime fold nets and H nets, recorded as expected misses.
   * - Key-expansion text. "The upper half of the key expansion takes the lower half's predicted bits" does not say that bytes 0 to 15 take the old bytes 16 to 31's predicted bits. The prefix-sum rule for bytes 16 to 31 is correct, and a model of the equations matches FIPS-197 C.3 with no parity mismatch in any round.
     - minor
     - Say that the lower half takes the upper half's predicted bits and that the new upper half is predicted from the old lower half by the prefix sums.
     - Bench run: fault-free random keys and blocks with ``STATUS.ALARM`` at 0.
   * - A second tag comparison registered one cycle after the verdict, with a verdict that does not wait for it, lets a faulty pass at cycle V raise ``fw_valid`` at V+1. The alarm arrives at V+1 too, but a beat once offered is held until taken, so one forged beat is written.
     - serious
     - The two comparisons run in parallel and a segment passes only when both pass (adopted in the specification).
     - Fault-injection target: the tag comparison's operands in the verdict cycle. No beat may be offered.
   * - A check register on a unit's gated clock misses the last round: an engine's gate closes at the edge after its final state appears, so the final round of H, of E(K, J0) and of a segment's last block are never checked. GHASH likewise.
     - moderate
     - Every check result register runs on the free-running ``core_clk`` (adopted in the specification).
     - Fault-injection target: engine state in the final round of a segment's last block. ``STATUS.ALARM`` must set.
   * - Independent parity S-boxes for the prediction would take the added logic to 12% or more, over the 8% that the outline allows.
     - moderate
     - The prediction taps the round's S-box outputs, so faults inside the S-boxes go undetected, which the specification lists.
     - Synthesis figure of the final revision against the base.
   * - *Error Detection Schemes for Finite Field Multipliers* names parity prediction only as earlier work (section 1) and sets it aside (section 3). Its own schemes repeat the multiplication, for which GHASH has no spare cycle.
     - minor
     - The step parity prediction is derived for this design's digit-serial multiplier from the recursion of *A Super-Serial Galois Fields Multiplier for FPGAs and its Application to Public-Key Algorithms*, section 2.1, and the specification says so.
     - A model check of the identity on random operands, and fault injection on the GHASH accumulator and step inputs.
   * - Writing the RTL: with the engine checks live while ``busy_q`` is set or one cycle after ``final_q``, a ``busy_q`` forced to 0 in round 5 of a segment's block turns the checks off. The segment hangs with 3 of its 6 verdicts and no zeroize.
     - serious
     - The engine checks are live while ``busy_q`` was set in the cycle before or ``final_q`` is set, so a dropped ``busy_q`` is itself checked (in eco/final.patch and the specification).
     - A probe on the patched RTL forcing ``busy_q`` to 0 in round 5: the alarm and rollback follow within 2 cycles and no beat of the segment is offered. The fault-injection check flips ``busy_q`` in every phase (runs/fault_injection.rst).
   * - Writing the RTL: after a rollback every slot is free, but GHASH and the tag unit are not flushed, so a verdict can still come out and the check of a verdict on a slot with no tag would set ``ALARM`` with no fault.
     - moderate
     - The verdict check stops once the rollback is latched (in eco/final.patch and the specification; found by reasoning, not tested without the change).
     - Bench runs with a rollback during a verdict (``tagfail``, ``ahb``) with ``STATUS.ALARM`` never set.
   * - The specification says that only 22 flip-flops can raise ``zeroize_req`` while idle. An idle upset of an engine's ``busy_q`` or ``final_q``, or of any check result register, raises it too, and so do ``verdict_valid_q``, the sequencer's ``header_error_q`` and the rollback request pulse in the base.
     - minor
     - The specification now lists every such flip-flop.
     - None needed beyond the correction.
