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
     - Open: no run of the final revision has been made, so the bound is
       not yet restated and the floorplan check's region density stays
       pending.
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
