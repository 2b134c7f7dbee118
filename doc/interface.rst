Brume-CFG interface
===================

Brume-CFG takes an AES-256-GCM encrypted bitstream on its configuration
port, decrypts and authenticates it, and writes only authenticated frames
to configuration memory. This page gives everything that can be seen at the
ports and registers. You can verify the block from it alone.

Clocks and resets
-----------------

==============  =========  ========================================================
Port            Direction  Description
==============  =========  ========================================================
``core_clk``    in         Core clock, 120 MHz (8.333 ns)
``core_rst_n``  in         Core reset, active low, asserted asynchronously
``cfg_clk``     in         Configuration port clock, 60 MHz (16.666 ns)
``cfg_rst_n``   in         Configuration port reset, active low, asserted
                           asynchronously
``hclk``        in         AHB clock, 100 MHz (10.0 ns)
``hresetn``     in         AHB reset, active low, asserted and released
                           synchronously to ``hclk`` by the AHB system
==============  =========  ========================================================

The three clocks are mutually asynchronous. ``core_clk`` must be at least as
fast as ``cfg_clk``. Nominal pacing is one port word every two ``core_clk``
cycles.

Minimum reset lengths:

==============  ================================================================
Reset           Minimum asserted length
==============  ================================================================
``core_rst_n``  8 periods of the slower of ``core_clk`` and ``cfg_clk``
                (133 ns at the nominal clocks)
``cfg_rst_n``   8 periods of the slower of ``core_clk`` and ``cfg_clk``
                (133 ns at the nominal clocks)
``hresetn``     4 ``hclk`` cycles and 4 ``core_clk`` cycles, whichever is
                longer (40 ns at the nominal clocks)
==============  ================================================================

All clocks run during reset. ``cfg_clk`` must run continuously, since a word
taken at one edge enters the block at the next. ``hclk`` may stop between AHB
transfers. Reads in the first 8 ``hclk`` cycles plus 6 ``core_clk`` cycles
after it restarts may show state from before the stop.

The resets can be asserted and released in any order and at any time, alone
or together.

Configuration port
------------------

==================  =========  =====================================================
Port                Direction  Description
==================  =========  =====================================================
``cfg_valid``       in         A word is offered (``cfg_clk``)
``cfg_data[31:0]``  in         The word
``cfg_ready``       out        The block takes the word at a rising ``cfg_clk``
                               edge where ``cfg_valid`` and ``cfg_ready`` are both 1
==================  =========  =====================================================

``cfg_valid`` may be raised at any time and may fall without a transfer.
``cfg_ready`` does not depend combinationally on ``cfg_valid``.

``cfg_ready`` is 0 while any of these holds:

- ``cfg_rst_n`` or ``core_rst_n`` is asserted, or the block has not yet
  finished the reset handshake between the two sides of the port;
- the key has not been read from the fuse bank, or the hash subkey H has not
  been computed;
- a rollback is latched. ``cfg_ready`` falls at most 4 ``cfg_clk`` cycles
  after ``zeroize_req`` rises, and words taken meanwhile are discarded;
- ``test_mode`` is 1, or the scan lock is set (see `Test`_);
- the words accepted and not yet hashed exceed what nominal pacing needs
  (the backlog limit, which keeps the tag verdict within its budget when
  ``cfg_clk`` is faster than half of ``core_clk``);
- the input FIFO is full, which happens when no slot is free at a header.

Segment format
--------------

A segment is a header, the ciphertext and a 128-bit tag, sent as 32-bit
words. Four consecutive words form a 128-bit block, first word in bits
127:96. Bytes are in GCM order: the first byte of a block is bits 127:120.

==============================  ==============================================
Block                           Contents
==============================  ==============================================
header block 0                  word 0 bits 15:0: frame count N, 1 to 128.
                                Word 0 bits 31:16 and words 1 to 3 are 0.
header block 1                  J0, the initial counter block (128 bits)
header blocks 2 to 1+ceil(N/4)  frame addresses: word k of block 2+j is the
                                address of frame 4j+k. Entries past frame N-1
                                are sent as 0 and are not checked.
ciphertext blocks, 4N of them   block 4f+b is beat b of frame f
tag block                       the 128-bit GCM tag
==============================  ==============================================

A frame is four blocks (64 bytes). A full segment (N = 128) is 34 header
blocks (136 words), 512 ciphertext blocks (2,048 words) and the tag (4
words).

The header is the GCM additional authenticated data A, and the ciphertext is
C. The block decrypts with the keystream E(K, inc32^i(J0)) for i = 1, 2, ...,
where inc32 increments the low 32 bits of the counter block modulo 2^32. The
tag is GHASH(H, A, C) XOR E(K, J0), with H = E(K, 0^128) and the length
block len(A) || len(C) in bits, as in NIST SP 800-38D (Recommendation for
Block Cipher Modes of Operation: Galois/Counter Mode), section 7.

A header whose block 0 has N = 0, N > 128 or a nonzero reserved bit is an
illegal header. It latches the rollback (see `Rollback`_) and sets
``STATUS.HEADER_ERROR``. The frame addresses are not checked. Block 0 is
checked as soon as it enters the core, whether or not a slot is free. An
illegal one latches the rollback within 22 ``core_clk`` cycles, counted as the
verdict is (see `Tag verdict and throughput`_).

Segments follow one another with no gap: the next word after a tag is the
next segment's header block 0.

Frame-write bus
---------------

==================  =========  ======================================================
Port                Direction  Description
==================  =========  ======================================================
``fw_valid``        out        A beat is offered (``core_clk``)
``fw_ready``        in         The beat is taken at a rising edge where
                               ``fw_valid`` and ``fw_ready`` are both 1
``fw_addr[31:0]``   out        The frame address, the same on all four beats
``fw_data[127:0]``  out        One plaintext block
``fw_last``         out        1 on the fourth beat of each frame
==================  =========  ======================================================

Only the frames of verified segments are sent, whole segments at a time, in
the order in which their headers arrived. A beat, once offered, holds its
``fw_addr``, ``fw_data`` and ``fw_last`` until it is taken, except when
``core_rst_n`` is asserted. ``fw_valid`` does not depend combinationally on
``fw_ready``. With ``fw_ready`` held at 1, a segment's beats follow on
consecutive cycles.

Outside test mode, ``fw_addr``, ``fw_data`` and ``fw_last`` are 0 in every
cycle in which ``fw_valid`` is 0. They carry a beat only while it is offered,
and only a beat of a verified segment, so decrypted data and frame addresses
of a segment that has not yet verified, or has failed, never reach the pins.
This holds in the cycles after a rollback, a tag failure and ``core_rst_n``
too.

Zeroize
-------

``zeroize_req`` (out, ``core_clk``) rises when a rollback is latched and stays
high until ``core_rst_n`` is asserted. It is held at 0 while ``test_mode`` is
1 or the scan lock is set.

Fuse sense interface
--------------------

================  =========  =====================================================
Port              Direction  Description
================  =========  =====================================================
``fuse_sense``    out        Senses the fuse bank into its output register
``fuse_shift``    out        Advances the bank's output register by one bit
``fuse_data``     in         The bank's current key bit
================  =========  =====================================================

All three are timed on ``core_clk``. ``fuse_sense`` rises at the third or
fourth ``core_clk`` edge after ``core_rst_n`` is released and stays high for
exactly 4 cycles. The bank then presents key bit 255 (the most significant bit
of the first key byte) on ``fuse_data``. ``fuse_shift`` rises at the edge at
which ``fuse_sense`` falls and stays high for exactly 256 consecutive cycles. At
each rising edge with ``fuse_shift`` at 1, the block samples ``fuse_data``
and the bank moves to the next lower bit, so bit 255 - i is sampled at the
i-th such edge. The block then computes H and opens the port. The key is
read once after each ``core_rst_n``. Both outputs are 0 while ``test_mode``
is 1 or the scan lock is set.

AHB-Lite slave
--------------

Ports: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` (in); ``hreadyout``, ``hresp``,
``hrdata[31:0]`` (out). All on ``hclk``.

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are 1 at an
address phase. Every transfer completes with zero wait states and an OKAY
response (``hreadyout`` = 1, ``hresp`` = 0, also during reset). Registers are
32 bits at word addresses. ``hsize`` and ``haddr[1:0]`` are not decoded: use
word transfers. Unmapped addresses read as 0 and ignore writes.

========  ==================  ======  ======================================================
Address   Register            Access  Description
========  ==================  ======  ======================================================
0x000     ``ID``              RO      0x4252_4D43
0x004     ``CONTROL``         WO      Writing 1 to a bit requests an action, reads as 0
0x008     ``STATUS``          RO      Snapshot of the core state
0x00C     ``VERIFIED_COUNT``  RO      Segments whose tag verified, modulo 2^32
0x010     ``FRAME_COUNT``     RO      Frames taken on the frame-write bus, modulo 2^32
0x014     ``SEGMENT_COUNT``   RO      Headers accepted (legal block 0), modulo 2^32
========  ==================  ======  ======================================================

``CONTROL`` bits:

=====  ==================  ========================================================
Bit    Name                Action when written with 1
=====  ==================  ========================================================
0      ``ROLLBACK``        Latches the rollback, as a tag failure does, and sets
                           ``STATUS.SW_ROLLBACK``
1      ``CLEAR_COUNTS``    Clears the three counters
=====  ==================  ========================================================

A request reaches the core at most 5 ``core_clk`` cycles after the end of its
data phase, or 7 after ``hresetn`` is released, whichever is later.

``STATUS`` bits:

=======  =================  ==================================================================
Bits     Name               Meaning
=======  =================  ==================================================================
0        ``KEY_LOADED``     The key has been read since the last ``core_rst_n``
1        ``H_READY``        H has been computed
2        ``PORT_OPEN``      The core accepts segments (key and H ready, no rollback, no scan
                            lock, both sides of the port out of reset)
3        ``TAG_FAIL``       A segment failed its tag
4        ``HEADER_ERROR``   An illegal header was received
5        ``ROLLBACK``       The rollback is latched
6        ``ZEROIZE``        ``zeroize_req`` is requested
7        ``ALARM``          A fault-detection check fired (final revision, see `Fault
                            detection (final revision)`_). Reads 0 in the base revision
8        ``SCAN_LOCK``      The scan lock is set
9        ``SW_ROLLBACK``    The rollback was requested through ``CONTROL``
15:10    reserved           0
18:16    ``SLOT0``          Slot 0 state: 0 free, 1 filling, 2 complete, 3 verified, 4 sending
21:19    ``SLOT1``          Slot 1 state
24:22    ``SLOT2``          Slot 2 state
27:25    ``SLOT3``          Slot 3 state
31:28    reserved           0
=======  =================  ==================================================================

Bits 3 to 9 and the counters are cleared only by ``core_rst_n``
(``CLEAR_COUNTS`` aside). ``STATUS`` and the counters are read from a
snapshot of the core state that is renewed continuously, at most 8 ``hclk``
cycles plus 6 ``core_clk`` cycles old. Reads within that age after
``core_rst_n`` is asserted may show any bit from before the reset. After
``hresetn`` the snapshot reads 0 until the first renewal.

Where requests meet
-------------------

============================================  ================================================
Case                                          Outcome
============================================  ================================================
``CLEAR_COUNTS`` in the core cycle where a    The clear wins: that event is not counted.
counter also counts an event                  Later events count from 0.
Two ``CONTROL`` writes before the first       The requests are merged. Each action takes
reaches the core                              effect once.
``CONTROL.ROLLBACK`` in the cycle where a     The rollback wins: the slot is discarded with
segment verifies                              the others, is never sent and is not counted in
                                              ``VERIFIED_COUNT``.
A slot freed by the frame writer in the       The slot can be allocated from the next cycle
cycle where a header needs a slot             on. The header waits one cycle.
Rollback while a beat is offered              The offered beat stays until taken, then
                                              ``fw_valid`` falls and no later beat is sent,
                                              even inside a frame. ``zeroize_req`` is
                                              already high, and the receiver must drop the
                                              incomplete frame.
Tag failure of segment n while n+1 fills      Rollback: n+1 is discarded and never verified.
``cfg_rst_n`` alone                           The segment in flight (its tag block not yet
                                              complete in the core) is aborted: its slot is
                                              freed and GHASH cleared, with no tag failure and
                                              no zeroize request. Slots that are complete,
                                              verified or sending are kept and sent. The tag
                                              block takes up to 24 ``core_clk`` cycles plus
                                              one ``cfg_clk`` period to complete in the core
                                              after its last word is taken, so a segment whose
                                              last tag word was taken within 24 ``core_clk``
                                              cycles plus one ``cfg_clk`` period of the reset
                                              may be kept or aborted. The same holds for a
                                              header's block 0: an illegal one whose last word
                                              was taken within that time may be dropped or
                                              latch the rollback. After the port reopens, the
                                              host restarts with a header and resends a
                                              segment that was aborted. A segment cut in this
                                              window was kept if ``VERIFIED_COUNT`` counts it
                                              once its verdict time and the snapshot age have
                                              passed. Resend it otherwise.
``core_rst_n`` alone                          Every slot is discarded, verified and partly
                                              sent ones too. ``fw_valid`` falls at once;
                                              the receiver must drop an incomplete frame
                                              when ``core_rst_n`` is asserted. The key is
                                              read again. The host must resend every
                                              segment that was not wholly sent.
A ``CONTROL`` write that reaches the core     The request is dropped. Write it again once
while ``core_rst_n`` is asserted              ``STATUS.PORT_OPEN`` reads 1.
``hresetn`` alone                             The data path runs on. Pending ``CONTROL``
                                              requests are lost, and one that is reaching
                                              the core takes effect whole or not at all.
                                              No action is taken that was not written.
                                              The snapshot reads 0 until renewed.
An alarm in the cycle where a segment         The rollback wins: the slot is discarded, never
verifies (final revision)                     sent and not counted in ``VERIFIED_COUNT``.
An alarm in the cycle of a tag failure, an    One rollback. ``ALARM`` and the other cause's
illegal header or a ``CONTROL.ROLLBACK``      bit are both set.
write (final revision)
============================================  ================================================

Rollback
--------

A tag failure, an illegal header, a ``CONTROL.ROLLBACK`` write or, in the
final revision, an alarm latches the rollback until ``core_rst_n``. Every
slot is discarded, the slot being filled is never verified, ``zeroize_req``
rises and stays high, ``cfg_ready`` stays low and the frame writer stops after
the beat already offered. Once the rollback is latched, no further header is
checked, but the verdict of a segment already in the core may still set
``TAG_FAIL``.

Fault detection (final revision)
--------------------------------

This section applies to the final revision only. In the base revision no
check exists, and ``STATUS.ALARM`` reads 0 at all times.

The final revision checks its keystream engines, the counter blocks, GHASH,
the tag comparison and the release of staging slots while they work
(Brume-CFG specification, section Fault detection (final revision)). A check
that fires raises an alarm, which has these effects:

- the rollback is latched in the same cycle, with every effect listed in
  `Rollback`_, and ``zeroize_req`` rises;
- ``STATUS.ALARM`` is set and stays 1 until ``core_rst_n``, like bits 3 to 9.
  No ``CONTROL`` write, ``hresetn`` or ``cfg_rst_n`` clears it;
- if the check fired on work for a segment (its counter blocks, its
  keystream, its E(K, J0), its hash, its tag comparison or its slot), no beat
  of that segment is ever offered on the frame-write bus, whatever
  ``fw_ready`` does. A segment's work ends with its verdict and its last
  plaintext block. A check that fires later, on a register that still holds
  a value already used, stops the frame writer after the beat already
  offered, as any rollback does.

A verdict whose two comparisons disagree is an alarm and not a tag failure:
it sets ``STATUS.ALARM`` and leaves ``STATUS.TAG_FAIL`` unchanged.
``STATUS.TAG_FAIL`` is set when both comparisons find a mismatch. Once a
rollback is latched, a single upset can neither reopen ``cfg_ready`` nor
lower ``zeroize_req`` before ``core_rst_n``.

The checks follow work in flight. An upset in a register that holds no work
in flight never sets ``STATUS.ALARM``, so the block can idle between
configurations without a zeroize from a single upset. Two kinds of register
are the exceptions:

- The key and H keep their values between segments and are checked when a
  segment uses them. An upset of either while the block idles sets
  ``STATUS.ALARM`` during the next segment, before any of its beats is
  offered. That segment is rolled back and ``zeroize_req`` rises. You must
  then assert ``core_rst_n``, which reads the key again and recomputes H.
- The staging slots' state and the rollback registers are checked at all
  times. An upset there can latch the rollback and raise ``zeroize_req`` with
  no segment in flight.

Without an injected fault no check fires, so ``STATUS.ALARM`` stays 0 in
every run of the block that meets this description. Scan shifting can set it,
and the ``core_rst_n`` that ends the scan lock clears it. The checks add no
cycle to the tag verdict and do not change the throughput, so the limits in
`Tag verdict and throughput`_ hold for both revisions. No register bit is
added: ``STATUS`` bits 15:10 and 31:28 stay reserved.

Tag verdict and throughput
--------------------------

The verdict time is counted in ``core_clk`` cycles from the ``cfg_clk`` edge
after the one that accepts a segment's last tag word, to ``zeroize_req``
rising or, with the frame writer idle and ``fw_ready`` at 1, to that
segment's first ``fw_valid``. It is at most 22 cycles. At the nominal clocks
that edge comes two ``core_clk`` cycles after the accepting one. Full segments sent back to back at one word per
``cfg_clk`` cycle, at the nominal clocks, with ``fw_ready`` at 1, are
accepted at no less than 15.84 bits per ``core_clk`` cycle (32 bits times the
words accepted, over the ``core_clk`` cycles from the first to the last).

A verified segment that waits for the frame writer follows the segment before
it with no gap. When that segment's last beat is taken 22 or more cycles after
the waiting segment's last tag word was accepted, counted from the same
``cfg_clk`` edge as the verdict time, the waiting segment's first beat is
offered in the next cycle, unless a rollback, ``core_rst_n`` or test mode
comes first. When it is taken sooner, the first beat is offered within the
verdict time.

Test
----

========================  =========  ==========================================================
Port                      Direction  Description
========================  =========  ==========================================================
``test_mode``             in         Test mode: every clock gate is enabled and the
                                     asynchronous resets come straight from their ports
``scan_en``               in         Scan shift enable, effective only while ``test_mode`` is 1
``scan_in[15:0]``         in         Chain inputs
``scan_out[15:0]``        out        Chain outputs, 0 unless shifting
========================  =========  ==========================================================

There are sixteen chains: 0 to 12 on ``core_clk``, 13 and 14 on ``cfg_clk``,
15 on ``hclk``. Each holds at most 500 flip-flops. Shift runs at 25 MHz on
every clock.

Enter scan by raising ``test_mode`` and then giving at least one ``core_clk``
edge with ``scan_en`` at 0. That edge clears the key, H, E(K, J0), every
engine's state and key-expansion registers, the keystream buffer, the
plaintext registers, the GHASH accumulator and the received tag. The chains
shift only after it. While ``test_mode`` is 1, the SRAMs are not read and
their read data is taken as 0, and ``cfg_ready``, ``fw_valid``,
``zeroize_req``, ``fuse_sense`` and ``fuse_shift`` are 0. ``scan_en`` has no
effect while ``test_mode`` is 0, and ``scan_out`` is then 0.

Raising ``test_mode`` also sets the scan lock, which is not on any chain. The
lock is set at every ``core_clk`` edge at which ``test_mode`` is 1 and is
cleared while ``core_rst_n`` is asserted. While it is set, the block refuses
segments and holds ``fw_valid``, ``zeroize_req`` and the fuse controls at 0,
so state shifted in during test can never reach the ports. Leave test by
lowering ``test_mode`` and then pulsing ``core_rst_n`` and ``cfg_rst_n``.
