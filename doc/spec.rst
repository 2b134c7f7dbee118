Brume-CFG specification
=======================

Brume-CFG is the bitstream decrypt and load block of a radiation-tolerant
FPGA's configuration controller. It takes segments of an AES-256-GCM
encrypted bitstream from a 32-bit configuration port, decrypts them, checks
their tags, and writes only authenticated frames to configuration memory. A
failed tag discards everything that is not yet written and requests
zeroization. The block is one flat level on IHP SG13G2, with a core clock of
120 MHz, about 55,000 synthesized cells and twelve SRAMs in the base revision.

The ports, registers and the segment format are given in the interface
description (doc/interface.rst). This page describes how the block is built
and derives its main sizes and margins.

Data flow
---------

Data moves from west to east through these units. All cycle counts are
``core_clk`` cycles.

==================  ===========================================================
Unit                Function
==================  ===========================================================
Input unit          Registers the port at the pins, crosses words into the
                    core clock through an asynchronous FIFO of 16 words with
                    Gray pointers, packs four words into a block, parses the
                    header and sequences the segment through the other units.
                    It is the only control-heavy unit.
Key loader          Reads the 256-bit key once from the fuse bank after each
                    core reset.
Keystream engines   Two AES-256 engines, each one round a cycle with
                    on-the-fly key expansion: a load cycle and 14 rounds, so
                    a block every 15 cycles. They compute H = E(K, 0) once,
                    E(K, J0) for each segment, and the keystream in counter
                    order through a buffer of two blocks an engine.
GHASH               A digit-serial GF(2^128) multiplier, 16 bits a step,
                    most significant digit first, so a block takes 8 steps.
Tag unit            T = GHASH xor E(K, J0), compared with the received tag.
Staging memory      Four slots of decrypted, unverified data. Slot *n* is one
                    row of two 512x64 SRAMs (the low and high halves of each
                    block) and one 256x32 SRAM for its frame addresses and
                    received tag.
Frame writer        Sends verified slots in arrival order on the 128-bit
                    valid/ready bus.
Control and status  AHB-Lite registers on ``hclk``, with request and
                    acknowledge synchronizers into the core and status
                    snapshots back.
==================  ===========================================================

GHASH absorbs the header and the ciphertext as they arrive, without waiting
for the keystream, then the length block. The port delivers one block every
8 cycles, which is exactly the GHASH rate, so GHASH never has a spare cycle.
Header blocks, ciphertext blocks, the length block and the next segment's
header follow one another with no bubble. The length block needs no tag, so
it is hashed while the tag words are still crossing, in the port time that
the tag occupies. A full segment is 547 hashed blocks, 4,376 cycles, exactly
its port time.

Slots are allocated in the order 0, 1, 2, 3, 0 and so on, and are sent in the
same order. Allocation starts at slot 0 after ``core_rst_n``, and a slot freed
by an abort is allocated next. A slot moves through the states free, filling, complete (tag
received and every plaintext block written), verified, sending, and back to
free.

The frame writer starts to read a slot once it is complete, through a buffer
of three beats in front of its output register. The output register takes
only beats of verified slots and holds 0 otherwise, so decrypted data and
frame addresses reach ``fw_data`` and ``fw_addr`` only once their slot has
verified. Until then at most three beats of the slot are read, which is what
the buffer holds. A beat taken is replaced by the next verified beat or by 0.
Both choices are made from registers, so the late ``fw_ready`` input reaches
the output register only through its clock gate enable.

Throughput and verdict budgets
------------------------------

The port carries 32 bits every ``cfg_clk`` cycle, which is 16 bits a core
cycle at the nominal clocks. Two engines give 2 x 128 / 15 = 17.1 bits a
cycle, so they keep ahead of the port with a margin of 7%. One engine would
give 8.5 bits a cycle. The workload must reach 15.84 bits a cycle, 99% of the
port rate.

The steps of the tag verdict are counted here from the ``cfg_clk`` edge that
accepts the last tag word:

=============================================  ======  ===========
Step                                           Cycles  Running sum
=============================================  ======  ===========
Crossing of the last tag word, while GHASH
finishes the last ciphertext block and takes
the length block                               6       6
Length block in GHASH (8 steps)                8       14
Digest register and tag compare (registered)   2       16
First ``fw_valid`` (the first beat is
prefetched)                                    1       17
=============================================  ======  ===========

The workload run of the mutant check on commit 2dfc573 measures 17 cycles,
counted from the same edge. The limit of 22 cycles is counted from the next
``cfg_clk`` edge, which at the nominal clocks comes two ``core_clk`` cycles
later. The margin absorbs the backlog that builds up when
``cfg_clk`` runs faster than half of ``core_clk``. The input unit closes
``cfg_ready`` when the words accepted but not yet hashed exceed what nominal
pacing needs, so the backlog and the verdict stay bounded at any port clock up
to ``core_clk``. The final revision's checks add no cycle (see
`Fault detection (final revision)`_).

Floorplan
---------

The die is a 3:2 rectangle. Its size follows from the synthesized area of
the base RTL at its freeze and from the final revision's starting
utilization of 54%, with about 8% more logic than the base. The outline is
fixed at the base RTL freeze and the final revision keeps it.

========================  ======================  =================================
Item                      Size                    Derivation
========================  ======================  =================================
Base synthesized area     738,559 um2             base RTL at its freeze, two
                                                  engines, 54,467 cells,
                                                  synthesis buffers left out,
                                                  before scan insertion
Final estimate            797,644 um2             8% more than the base
Free area needed          1.477 mm2               final estimate over 54%
512x64 SRAM               784.48 x 191.34 um      kit macro, eight of them
256x32 SRAM               416.64 x 118.78 um      kit macro, four of them
Die                       2,177.28 x 1,451.52 um  smallest 3:2 die on whole rows
                                                  and sites that gives the free
                                                  area
Core                      2,142.72 x 1,413.72 um  insets of 36 sites and 5 rows
Keep-out                  359.04 x 440.16 um      5.0% of the die, south-west
                                                  corner
Free area                 1.486 mm2               core less 1.399 mm2 of SRAMs
                                                  and 0.144 mm2 of keep-out
========================  ======================  =================================

Utilization is the synthesized standard-cell area over the free area
(1,486,463 um2, as the placement report measures it). The base starts at
49.7% and the final revision at about 53.7%. The next smaller 3:2 die on the
same grid (2,086.56 x 1,391.04 um) leaves about 1.23 mm2 of free area, too
little for the final estimate. One engine would give about 38,700 cells,
but it cannot carry the port's rate, so two engines are used.

The staging bank fills the south-east. Rows 1 and 2 face each other across
pin channel A, rows 3 and 4 across pin channel B, and rows 2 and 3 stand back
to back. Rows 1 and 2 hold the low halves of all four slots and rows 3 and 4
the high halves, so that each half's write data and read captures stay in
one channel. The two slots of a read pair (0 and 1, 2 and 3) share a column
and face each other, so that each bit's capture mux stands between two pins
at the same x and only the captured word runs along the channel. Only
Metal5 crosses an SRAM, and it runs east-west, so a net can pass a bank
row northwards only in the 30 um gap between the columns or at the ends of
the channels. Channel A is 60 um tall and channel B, which
carries more of the traffic to the gap, 75 um. Each holds its half's read
capture registers, the write registers and the frame writer's read select.
Read data leaves the channels eastwards to the frame writer in the east
column. Write data enters from the west column and through the gap.

The four 256x32 SRAMs form a 2 x 2 block in the north-east corner, near the
frame writer, with their pins facing a shared channel. The engines, GHASH and
the tag unit fill the north band beside the AHB control. The input unit and
the key loader fill the west column above the keep-out.

No placement region may hold more than 78% of its row area in standard
cells. The regions are the west and east columns, the two bank channels,
the north band, the band under the frame-address block and its channel. The
bound is the densest region of the final revision's first placement in this
outline (the east column at 77.1%, north band 74.5%, west column 69.6%),
whose global route had no overflow and met hold, with a worst setup slack of
-0.050 ns at the slow corner before the routed ECOs (flow of commit 1329310
on the RTL of commit 50a69d5 with the final revision's patch). A region over
that density has not been shown to route. The base, placed in the same
outline, reaches 73.4% in the east column. On the current RTL the final
revision reached 78.7% there, so its placement holds the east column to 90%
of the placer's density with a partial blockage, which leaves it at 67.8%
and the north band, now the densest region, at 74.1%.

The keep-out in the south-west corner holds the fuse bank and its
programming supply. It is blocked for cells and for every routing layer and
strap of the block. The fuse pins sit on the west edge directly above it.

Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so only
Metal5 crosses them. The grid uses Metal5 (horizontal straps, which also
cross each SRAM's Metal4 supply pins) and TopMetal1 (vertical straps), and the
block's supply pins are on TopMetal1. Nothing of the block is drawn on
TopMetal2, which belongs to the top level.

Clocks
------

=============  ============  ===================================================
Clock          Period (ns)   Domain
=============  ============  ===================================================
``core_clk``   8.333         Everything but the port side of the FIFO and the
                             AHB registers: about 4,700 registers and the SRAMs
``cfg_clk``    16.666        Port pin registers and the FIFO's write side
``hclk``       10.0          AHB-Lite registers and the control handshakes
=============  ============  ===================================================

The clocks are mutually asynchronous. Every crossing is a two-stage
synchronizer (three stages for the control requests, see `Resets`_), a
Gray-coded FIFO pointer or a bus qualified by a synchronized
handshake, and is bounded by a maximum delay of one core period with the hold
check cut.

Units that can idle have a clock gate (``sg13g2_slgcp_1``): each engine,
GHASH, the packer, the staging write registers and the frame writer. The kit
limits fanout to 8, which binds the clock tree too. Register-to-register skew
in ``core_clk`` is held under 150 ps.

The ``core_clk`` tree has two levels. The upper level is a set of trunks
built by the flow's own script. Each trunk starts at a root buffer, beside the
port for the free registers and beside each clock gate for its registers, and
runs through ``sg13g2_buf_16`` repeaters at most 300 um apart to one tap
buffer in every region that holds its registers. The channels are cut into
four taps along their length, the side columns into three or four, the
band north of the bank into five and the address block's channel into two. A
trunk crosses the SRAM rows only in the column gap, west of the bank or in the
east column, so its wires take no detour. Clock nets route on Metal3 to
Metal5, which have less resistance per um than Metal1 and Metal2. Below each
tap the tree builder clusters the registers by eight. The taps are then
balanced on a global route, first by whole stages of ``sg13g2_buf_4`` and
then by the size of each tap buffer. Each SRAM's clock leaves the free tree at
the tap whose arrival gives the planned advance, within 500 um of the SRAM's
clock pin. A pad stage takes about 0.14 ns at slow, so once the design is
routed, a trim ECO on the extraction sets the tap buffer and the one or two
pads above each tap to other sizes or to delay cells
(``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``), in steps of 0.01 to
0.2 ns, until every tap's registers fit a window of 0.1 ns at both corners. The
same stage gives an SRAM branch whose advance is short a bigger branch
buffer.

The SRAM read path is the tightest on the SRAM side. Clock to ``A_DOUT`` is
6.4 ns on the 512x64 at the slow corner, against a period of 8.333 ns with
0.25 ns of uncertainty. Input hold on ``A_DIN`` is about 1.0 ns at the slow
corner, against about 0.4 ns of clock to output of a launching flip-flop. The
SRAM clock pins are therefore taken about 0.8 ns early at the slow corner
(about 0.4 ns at the fast one). This clears input hold with few delay cells
and leaves about 1.8 ns between ``A_DOUT`` and the capture register, which
stands beside the SRAM's pins with at most a two-way select in front of it.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in each domain that they reset. ``hresetn`` is
asserted and released synchronously to ``hclk`` by the AHB system, so it
resets the ``hclk`` logic directly and is synchronized only where it enters
the core domain. There it has two synchronizers: the snapshot registers take
it at once, and the request registers of the control crossing take it only
at ``core_clk`` edges.

==============  ============  ========  ==========================================
Reset           Clock         Asserts   Registers
==============  ============  ========  ==========================================
``core_rst_n``  ``core_clk``  At once   Every ``core_clk`` register outside the
                                        control crossing, and the crossing's
                                        action register
``core_rst_n``  ``cfg_clk``   At once   The ``cfg_ready`` register, which
                                        ``cfg_rst_n`` also holds
``cfg_rst_n``   ``cfg_clk``   At once   The port side's synchronizers, reset
                                        handshake and ``cfg_ready`` register
``hresetn``     ``hclk``      At edge   Every ``hclk`` register
``hresetn``     ``core_clk``  At once   The snapshot registers of the control
                                        crossing
``hresetn``     ``core_clk``  At edge   The request synchronizer, its third
                                        stage and the request detector
==============  ============  ========  ==========================================

Every register is therefore released on an edge of its own clock. A
synchronizer that asserts at the edge samples its reset port as data in both
stages, so it asserts two or three edges after the port. In test mode each
synchronizer passes its reset port straight to its registers.

A reset that asserts at once clears its registers between clock edges. A
register that one reset clears must not drive a register of another reset
domain, or one without reset, whose value outlives the reset. The table
lists every such path and why it holds. Paths into the first stage of a
synchronizer are left out, since that stage is built to sample a value that
changes at any time.

=====================  ==============================  =============================================
Cleared at once by     Receiver                        Why the path holds
=====================  ==============================  =============================================
``core_rst_n``         Data path registers without     Every slot is discarded, the key is read again
                       reset and the SRAMs             and H recomputed, so each value is loaded
                                                       again before it is used.
``core_rst_n``         FIFO release pointer (no        The port's reset handshake clears both
                       reset)                          pointers again before either side runs.
``core_rst_n``         Snapshot bus (``hresetn``)      A snapshot taken as the reset asserts can mix
                                                       bits from before and after it. The snapshot is
                                                       renewed within its age (8 ``hclk`` plus 6
                                                       ``core_clk`` cycles, 130 ns), which is shorter
                                                       than the reset's minimum length, and the
                                                       interface allows reads within that age to show
                                                       bits from before the reset.
``core_rst_n``,        Port pin registers (no reset)   The valid pin register samples the take
``cfg_rst_n``                                          condition, which holds ``cfg_ready`` and the
                                                       handshake's run state. Under a reset both only
                                                       fall, so it can take no word that the host did
                                                       not see accepted, and it has a full
                                                       ``cfg_clk`` cycle to settle before the FIFO
                                                       writes the word whole or not at all.
``cfg_rst_n``          FIFO write pointer and memory   The pointer clear can pulse only while the
                       (no reset)                      core side has stopped and pops nothing, and the
                                                       reset handshake clears both pointers again
                                                       before either side runs.
``hresetn``            Snapshot capture (``hclk``)     Both sides are cleared by ``hresetn`` and held
                                                       while it is asserted.
=====================  ==============================  =============================================

The control crossing's action register, which drives the rollback and
counter-clear requests, is reset by ``core_rst_n`` with every register that
takes them, so ``hresetn`` cannot end an action pulse in mid-cycle. The
registers it samples take ``hresetn`` only at ``core_clk`` edges, so its
input changes only just after an edge and settles within the cycle. A
request is then taken whole or not at all, and ``hresetn`` alone is never
taken as a request. Because ``hresetn`` clears the request toggle at once
but the request registers up to three edges later, the toggle passes a third
stage after the synchronizer, which holds a cleared toggle back until the
detector has been cleared too.

Each side of the configuration port learns of the other side's reset through
a synchronizer. The core side then stops popping and aborts the segment in
flight, the port side closes ``cfg_ready``, and each side clears its own FIFO
pointers on its own clock. The port reopens only after both sides have
acknowledged the clear, so no pointer changes in a non-Gray step while the
other side may sample it.

Test
----

Full scan uses mux-D flip-flops in sixteen chains: thirteen on ``core_clk``,
two on ``cfg_clk`` and one on ``hclk``, each at most 500 flip-flops long in
both revisions. The scan enable that reaches the flip-flops is ``scan_en``
and ``test_mode`` together, and for the core chains also the completion of
the secret clear. The first ``core_clk`` edge after ``test_mode`` rises clears
every register that holds key material, keystream or plaintext. Only then can
the core chains shift. A scan lock that is on no chain is set at every
``core_clk`` edge at which ``test_mode`` is 1 and is cleared while
``core_rst_n`` is asserted. While it is set, the block
refuses segments and holds its functional outputs inactive.

Revisions
---------

The base revision is implemented first and its RTL is frozen. The final
revision adds fault detection as a patch on the base RTL, described in the
next section. It is implemented in the base's outline, with the same pins and
macro places.

Fault detection (final revision)
--------------------------------

The final revision checks the keystream engines, GHASH, the tag comparison
and the release of staging slots while they work:

- predicted parity for each byte of each engine's state and key expansion,
  checked every round, and a complemented round counter;
- a predicted parity bit for the counter block, checked at each engine load;
- a parity check on every GHASH step, on its accumulator, its operand and H;
- a second tag comparison on complemented operands, each operand register
  with its own load enable and a flag that shows it was loaded for this
  verdict;
- slot state codes at distance 2 and a complemented pair of pass flags per
  slot, both of which the frame writer needs before it takes a beat.

Each check compares registered values and registers its own result on the
free-running ``core_clk``. Any set result is an alarm. The alarm drives the
slot unit's existing ``alarm`` input, which the base ties to 0, so it latches
the rollback in the cycle it appears, exactly as a failed verdict does, and it
sets the sticky ``STATUS.ALARM``. The checks add no stage to the round or
GHASH loops and no cycle to the tag verdict.

Below, the parity of a field (the XOR of its bits) is written P(x). Bytes are
numbered from the most significant end, as in the RTL: byte *n* of
``state_q`` is bits 127-8n to 120-8n, byte *m* of ``expansion_q`` is bits
255-8m to 248-8m.

=======================  ===========================  ==========================  ===================
Check                    Register compared            Prediction taken from       Result register
=======================  ===========================  ==========================  ===================
Engine round             ``state_q``, per byte        round S-box outputs,        ``engine_check_q``,
                         (16 bits)                    round-key parity            one per engine
Engine key expansion     ``expansion_q`` bytes        key-schedule S-box          ``engine_check_q``
                         16 to 31                     outputs, parity register
Round control            ``round_q``, ``final_q``,    ``round_inverse_q``         ``engine_check_q``
                         ``busy_q``
Counter block            ``engine_block``             J0's block parity, inc32    ``engine_check_q``
GHASH accumulator        ``product_q``                ``product_q``, digit, H     ``ghash_check_q``
GHASH operand            ``operand_q``                block parity, carry         ``ghash_check_q``
GHASH subkey             ``subkey_q``                 H at its load               ``ghash_check_q``
Tag                      both comparisons             fresh flags                 ``verdict_pass_q``,
                                                                                  ``pass_inverse_q``
Slot state               state codes, pass flags,     (none)                      ``slot_check_q``
                         verdict slot
=======================  ===========================  ==========================  ===================

Every copy that a check adds beside an existing register (an enable
flip-flop, a complemented register) carries a keep attribute. Synthesis
merges flip-flops that have the same inputs, which would put both copies
back on one flip-flop.

Keystream engines
~~~~~~~~~~~~~~~~~

Each engine keeps a predicted parity bit for every byte of its state
(``state_parity_q``, 16 bits) and of its key-expansion register
(``expansion_parity_q``, 32 bits). They are written in the same cycles as
``state_q`` and ``expansion_q``, under the same selects, and are reset and
cleared with them. While the engine is live (see `Checks in idle time`_),
the parity of each state byte and of bytes 16 to 31 of the key expansion is
compared every cycle with its predicted bit, and any difference sets
``engine_check_q`` at the next edge.

Bytes 0 to 15 of ``expansion_q`` are not compared themselves. They feed only
the prefix sums of the next expansion step, so an error in one of them shows
in bytes 16 to 31 one cycle later, before any round key derived from it is
added to the state. Their predicted bits stay, because the prediction and the
fallback below use them.

The prediction taps the outputs of the round and key-schedule S-boxes and
ends at the predicted-parity registers. It feeds nothing back into
``state_next`` or ``expansion_next``, so the round loop keeps its length. For
the byte in column c and row r of the state, let t\ :sub:`j` be the ShiftRows
output in row j of that column (``shifted[4c+j]``), and t\ :sub:`j`\ [7] its
most significant bit. Because 0x1b has even weight, P(2t) = P(t) xor t[7], and
MixColumns gives (rows modulo 4, k the round-key byte):

::

   normal round  P(state_next[4c+r]) = P(t_r) ^ P(t_r+2) ^ P(t_r+3) ^ t_r[7] ^ t_r+1[7] ^ P(k)
   final round   P(state_next[4c+r]) = P(t_r) ^ P(k)
   load          P(state_next[n])    = P(block_in[n]) ^ key_parity_q[n]
   clear         P(state_next[n])    = 0

In a round, P(k) for state byte n is ``expansion_parity_q[16+n]``. P(t) is the
parity of the S-box output that ShiftRows places there, and t[7] is that
output's bit 7. P(block_in) is taken from the counter block, once for both
engines.

In each expansion step the lower half (bytes 0 to 15) takes the old upper
half's predicted bits (bytes 16 to 31), and the new upper half is predicted
from the old lower half by the prefix sums of the RTL. Byte b of new word i
(byte 16+4i+b) is predicted as the XOR of ``expansion_parity_q[4j+b]`` for
j = 0 to i and the parity of byte b of ``schedule_word``. That is the parity
of the schedule S-box output that forms the byte, inverted for byte 0 in odd
rounds because the round constant has exactly one bit set. A load takes
``key_parity_q`` and a clear gives 0.

``key_parity_q`` (32 bits, one per key byte) is accumulated by the key loader
from ``fuse_data`` as the key shifts in (key bit 255-i into byte i/8), not
from the key register. A later upset of the key register therefore shows at
the next engine load, in the parity of both the state and the key expansion,
before any block computed with it is used.

The prediction path runs from the S-box outputs through a byte parity (three
XOR levels), the five-term sum (three) and the select with the round-key
parity (two), about three XOR levels more than the round's MixColumns and
AddRoundKey. It is estimated at 6.5 to 7 ns at the slow corner, against about
7.9 ns available. Each tap adds one load to an S-box output bit and each
parity tree one load to a state bit, so you should buffer the taps off the
loop nets.

If the first synthesis of the final revision misses timing on this path, cut
the prediction after the five-term sum. ``state_parity_q`` then takes the
sum without P(k) (P(t_r) alone in the final round, P(block_in[n]) at a load,
0 at a clear), and the compare adds ``expansion_parity_q[n]``. In the cycle
after a round or a load, that bit is the parity of the round-key byte that
was added, because the lower half has just taken the upper half's predicted
bits, and after a load it is ``key_parity_q[n]``. The register keeps its 16
bits, the check keeps its cycle, and the two XOR levels move from the
prediction to the compare, so the fallback adds no flip-flop and about no
cells. The key-expansion prediction is shallower and stays as it is.

A parity function of each S-box input, separate from the S-box, would also
catch errors inside the S-boxes. The keystream unit synthesized alone gave
32,400 cells, mostly in its 40 S-boxes (run record First synthesis of the
whole RTL, commit 653f430). At about an eighth of an S-box each, 40 such
functions are estimated at 3,600 cells, which would take the added logic
from about 7.5% to about 14%, beyond the 8% that the outline's starting
utilization of 54% allows. The
prediction therefore taps the S-box outputs.

``engine_check_q`` is clocked by the free-running ``core_clk`` because the
engine's clock gate closes in the cycle after the final round when no block
follows. A result register on the gated clock would never check the final
round of a segment's last block, of H or of E(K, J0).

Round control
~~~~~~~~~~~~~

The round control steers the datapath and the prediction alike, so a flip of
``final_q`` in round 1 would make the engine do a final round with K1 that
the parity cannot see. Each engine therefore keeps ``round_inverse_q``, a
complemented copy of ``round_q`` on the same gated clock. It is loaded with
1110 at a start and 1111 at a clear, a cancel and after the final round, and
counts down while ``round_q`` counts up, from its own value.

While the engine is live, three conditions are checked every cycle, and a
miss sets ``engine_check_q`` at the next edge:

- ``round_inverse_q`` is the complement of ``round_q``;
- ``final_q`` equals (``round_q`` = 14);
- ``busy_q`` equals (``round_q`` is not 0).

An upset of any bit of these four registers therefore sets the alarm before
the block that it changes is taken. The round
constant is decoded from the checked ``round_q``.

Counter block
~~~~~~~~~~~~~

The engines take ``engine_block``, which is ``j0_high_q`` with
``start_counter_q`` (0 for H). ``issue_counter_q`` holds the next counter.
The keystream unit keeps one predicted parity bit beside each counter
register:

====================  ================================================================
Register              Contents
====================  ================================================================
``issue_parity_q``    P(``j0_high_q``, ``issue_counter_q``). Loaded at a segment
                      start from the block parity of header block 1 (J0), and XORed
                      at each inc32 with the parity of the number of bits that flip
``start_parity_q``    P(``engine_block``). Loaded when an item is issued, from J0's
                      block parity at a segment start and from ``issue_parity_q``
                      otherwise, and with 0 for H
====================  ================================================================

J0's block parity is taken in the ``segment_start`` cycle, as J0 itself is
taken from the packing register, and before the next block's word 0 can
reload it. The increment of a counter c flips its t trailing ones and the
next bit, or all 32 bits at the wrap to 0, so the parity of the flipped bits
is the XOR of the 32 carries of c + 1 (the carry into bit k is the AND of bits
0 to k-1, and into bit 0 it is 1). These carries are formed by a prefix chain
of their own beside the adder.

In every cycle in which an engine loads ``engine_block`` (its ``start_q``),
P(``engine_block``) is compared with ``start_parity_q`` and a difference sets
that engine's ``engine_check_q`` at the next edge. P(``engine_block``) is the
XOR of the 16 byte parities that the load prediction already takes. An upset
of any counter register or of either parity bit between two loads therefore
shows at the next load, before that block's round 1.

GHASH
~~~~~

Each step computes W' = W x\ :sup:`16` mod P + D H, with W the accumulator
(``product_q``), D the digit (``operand_q[127:112]``), H the hash subkey
(``subkey_q``), all in polynomial order, and P = x\ :sup:`128` + x\ :sup:`7` +
x\ :sup:`2` + x + 1. This is the most-significant-first recursion of *A
Super-Serial Galois Fields Multiplier for FPGAs and its Application to
Public-Key Algorithms*, section 2.1, equation (2), taken 16 bits of the
multiplier at a time, with the reduction by identity (3).

For any A of degree below 128 and 0 <= k <= 16, A x\ :sup:`k` mod P is A
shifted left by k and truncated to 128 bits, XOR the k overflow bits w times
x\ :sup:`7` + x\ :sup:`2` + x + 1 (``fold_overflow``). That term is four
copies of w, shifted by 0, 1, 2 and 7 and all inside 128 bits, so its parity
is 0 and

::

   P(A x^k mod P) = P(A[127-k:0])

Summed over the step, the predicted parity of ``step_result`` is

::

   P(step_result) = (not first_step and P(product_q[111:0]))
                    xor  XOR over k = 0..15 of (digit[k] and h_k)

   h_k = P(subkey_q[127-k:0])

The prediction depends only on the even weight of x\ :sup:`7` + x\ :sup:`2` + x + 1
and on the digit being no wider than 121 bits. *Error Detection Schemes for
Finite Field Multipliers* lists parity prediction among the concurrent error
detection schemes for polynomial-basis multipliers (section 1) but gives no
prediction for a multiplier of this form. Its own schemes repeat the
multiplication, by time redundancy (section 2.1) or modular inversion
(section 3), for which GHASH has no spare cycle. The prediction above is
derived for this multiplier.

The step parity alone cannot see an error in the operand, because a flipped
digit bit changes the product and its prediction alike. The operand and H
therefore have parity bits of their own:

=====================  ======================================================
Register               Contents
=====================  ======================================================
``subkey_parity_q``    h\ :sub:`0` to h\ :sub:`15`, computed from ``hash_subkey`` in the
                       cycle H is loaded, cleared with H
``product_parity_q``   P(step_result) as predicted above, written with
                       ``product_q`` and cleared with it
``operand_parity_q``   At a take, the block parity XOR the carry parity. The
                       carry parity follows ``carry_value``: the predicted
                       P(step_result) for a take in the last step of a block
                       that is not the segment's last, ``product_parity_q``
                       for a take while GHASH idles with the segment open, and
                       0 otherwise. At a shift, its own value XOR P(digit).
                       Written in the same cycles as ``operand_q`` and cleared
                       with it
``block_parity_q``     P(``hash_block``), kept by the input unit from the words
                       it pops into the packing register. Word 0 of a block
                       loads it and words 1 to 3 are XORed in, counted by the
                       packer's own word count, which the abort resets. Tag
                       words never enter it. For the length block the parity
                       of its two length fields is used instead
=====================  ======================================================

``block_parity_q`` does not read the packing register, so an upset there
between a word's pop and the block's take shows at the take. Because every
block starts with a load, neither a tag word popped after the length block
is taken nor a block cut short by ``cfg_rst_n`` can carry into the next
segment's header block 0.

While GHASH is live, P(``product_q``) is compared with ``product_parity_q``,
P(``operand_q``) with ``operand_parity_q`` and P(``subkey_q``) with
h\ :sub:`0` every cycle. Any difference sets ``ghash_check_q`` at the next
edge. Like the engine's, it is clocked by the free-running ``core_clk``,
because the GHASH clock gate closes after the last step of a segment when no
block waits. The prediction is about ten XOR levels deep, far shorter than
the step, and adds one load to each accumulator, digit and H bit, none to the
step itself.

Tag comparison
~~~~~~~~~~~~~~

The tag unit keeps complemented copies of both operands. ``digest_inverse_q``
is loaded with the inverted digest, and ``expected_inverse_q`` with the
inverted output of the XOR that forms ``tag_block`` XOR ``mask_q`` for
``expected_q``, through 128 inverters each. Sharing that XOR adds no common
cause, since both copies already take the same ``mask_q`` and ``tag_block``. Each copy
is loaded by an enable flip-flop of its own, ``digest_inverse_load_q`` beside
GHASH's ``digest_valid_q`` and ``tag_inverse_load_q`` beside the input
unit's ``tag_valid_q``, with the same inputs as those. One upset in a load
enable therefore leaves at most one copy of an operand stale.

Each of the four operand registers also has a fresh flag
(``digest_fresh_q``, ``expected_fresh_q``, ``digest_inverse_fresh_q``,
``expected_inverse_fresh_q``). A flag is set by its own register's enable in
the cycle that register loads, and is cleared at every verdict, at the abort
and by the secret clear. ``verdict_pass_q`` needs equality and the flags of
``digest_q`` and ``expected_q``, and ``pass_inverse_q`` equality and the flags
of the two copies. A segment passes only when both results pass, which takes
all four flags, so a register that was not loaded since the last verdict, or
was cleared, can never pass a segment. A replayed J0 and tag with one missed
load enable makes the results disagree.

When the two results disagree, the verdict is an alarm and not a tag
failure. ``STATUS.TAG_FAIL`` is set only when both find a mismatch. A
single-bit upset in any of the four operand registers, their fresh flags and
load enables, or either result register, therefore leaves the verdict a
failure or makes the results disagree, and can never pass a segment. The
copies are complemented so that a fault forcing both copies of one operand to
the same value cannot satisfy both comparisons.

Slot release
~~~~~~~~~~~~

A slot is released to the frame writer by its state and its pass flags. The
state codes keep verified and sending at distance 2 from free, filling and
complete, so no single upset turns a complete slot into a released one.
``STATUS`` still reports the state by its number.

=========  ======  ==================
State      Code    ``STATUS.SLOT*``
=========  ======  ==================
free       0000    0
filling    0001    1
complete   0010    2
verified   1100    3
sending    1101    4
=========  ======  ==================

Each slot has ``passed_q``, set only from ``verdict_pass_q`` at that slot's
verdict, and ``passed_inverse_q``, which is 1 until it is cleared only from
``pass_inverse_q`` at the same verdict. Both return to their reset values
when the slot is freed. The frame writer's beat select takes a beat of a
slot only when its code is verified or sending, ``passed_q`` is 1 and
``passed_inverse_q`` is 0. In the verdict cycle itself the two results stand
in for the flags that they are about to write, and a complete code counts as
verified, as in the base, so the first beat keeps its cycle. One upset of
either result in that cycle makes them disagree, which is an alarm in the
same cycle.

``slot_check_q`` sets at the next edge when any slot holds a code that is
not in the table, when the two pass flags of a slot that is not free hold the
same value (a consistent pair is always one 0 and one 1), or when a verdict
finds its slot without a received tag or in a state other than filling or
complete. The last condition catches an upset of the verdict
pointer at the next verdict. Until then a misdirected verdict cannot release
anything, because the frame writer sends in order and waits at the slot that
missed its verdict.

Alarm and the verdict
~~~~~~~~~~~~~~~~~~~~~

The alarm is the OR of the two ``engine_check_q``, ``ghash_check_q``,
``slot_check_q`` and a disagreement at a verdict. It is a rollback cause in
the same cycle, beside the failed verdict. The slot unit frees every slot at
the next edge, and the frame writer's beat select, which already masks beats
with the rollback, takes no new beat in that cycle. A slot is therefore never
released in or after a cycle in which the alarm is set.

The rollback is held as the OR of the rollback latch and the sticky cause
bits (``ALARM``, ``TAG_FAIL``, ``HEADER_ERROR``, ``SW_ROLLBACK``), and
``zeroize_req`` as the OR of its own latch and that hold. A single upset can
then neither reopen ``cfg_ready`` nor lower ``zeroize_req`` before
``core_rst_n``. ``STATUS.ROLLBACK`` reads the hold.

The verdict does not wait for the checks, because every check on a
segment's data has its result registered no later than that segment's
verdict. The cycles below are counted from edge a, at which GHASH takes the
segment's length block, and from edge e, at which an engine starts the
segment's last keystream block.

========  ==========================================  ===========================================
Cycle     Datapath                                    Checks
========  ==========================================  ===========================================
a to a+7  Eight steps of the length block             Operand and H compared every cycle
a+8       ``product_q`` holds the digest              Accumulator parity of the last step
          (``digest_valid``)                          compared
a+9       ``digest_q``, ``digest_inverse_q`` and      ``ghash_check_q`` holds the last step's
          their fresh flags loaded by their own       result
          enables, both comparisons made with the
          flags
a+10      Verdict. The results write the slot's       A disagreement is an alarm in this cycle
          pass flags and stand in for them, so the
          slot is released unless the alarm is set
a+11      First ``fw_valid`` of the segment           (none)
e         ``start_q`` set, the engine takes the       P(``engine_block``) compared
          counter block
e+1       ``state_q`` holds the loaded block          ``engine_check_q`` holds the counter
                                                      block's result
e+14      Final round (``final_q`` is 1)              ``final_q`` compared with ``round_q`` = 14
e+15      ``state_q`` holds the block                 Final round compared
e+16      Block in the keystream buffer, earliest     ``engine_check_q`` holds the final
          staging write                               round's result
e+18      Earliest cycle the slot is complete or      (none)
          verified
e+22      Earliest ``fw_valid`` of the segment        (none)
========  ==========================================  ===========================================

The GHASH result of the last step comes one cycle before the verdict, the
tag comparison in the verdict cycle, and the engine result six cycles before
the segment's first beat can be offered. E(K, J0) and H are checked at e+16
of their own blocks, long before any verdict that uses them. The slot check
runs every cycle and its result enters the alarm one cycle after the upset.

Checks in idle time
~~~~~~~~~~~~~~~~~~~

A check runs only while the value it guards is still to be used. An upset in
a register that holds no work in flight therefore never sets the alarm, so a
configured part can idle for hours without a zeroize from a single upset,
while every detected fault in work for a segment still rolls it back.

==============================  ===========================================================
Check                           Runs
==============================  ===========================================================
Engine round, key expansion     While the engine is live: ``busy_seen_q`` or ``final_q``.
and round control               ``busy_seen_q`` is ``busy_q`` delayed by one cycle on the
                                free-running clock, so it covers the cycle in which the
                                block waits in ``state_q`` to be taken and a ``busy_q``
                                that falls in mid-block, and ``final_q`` covers a final
                                flag raised on an idle engine
Counter block                   In every cycle in which an engine loads it
GHASH accumulator, operand      While GHASH is live: ``busy_q``, ``chain_q`` (a segment's
and H                           partial hash waits for its next block) or
                                ``digest_valid``
Tag comparison                  At each verdict, until a rollback is latched. GHASH and
                                the tag unit are not flushed by a rollback, so a verdict
                                can still come out after it, on a slot that is free
Slot state                      Always. The pass flags only of slots that are not free,
                                since a free slot's flags are cleared every cycle
==============================  ===========================================================

The key and H keep their values between segments and are checked when a
segment uses them. An upset of the key register or ``key_parity_q`` while
the block idles is found at the next engine load, the E(K, J0) of the next
segment, and an upset of H or ``subkey_parity_q`` in the first step of that
segment's GHASH. Either sets the alarm, so that segment is rolled back before
any of its beats and ``zeroize_req`` rises. Only ``core_rst_n`` clears it, and
it reads the key again and recomputes H.

The slot unit's state is read every cycle, so it is checked at all times. An
upset into a code outside the table sets the alarm, and an upset that sets the
rollback latch, ``zeroize_q`` or a sticky cause bit latches the rollback.
While no segment is in flight, an upset can also raise ``zeroize_req``
through an engine's ``busy_q`` or ``final_q``, which would corrupt the next
keystream, through any check result register, and, as in the base, through
``verdict_valid_q``, the input sequencer's ``header_error_q`` and the
rollback request pulse.

Budgets
~~~~~~~

=============================================  ======  ===========
Step                                           Cycles  Running sum
=============================================  ======  ===========
Crossing of the last tag word, while GHASH
finishes the last ciphertext block and takes
the length block                               6       6
Length block in GHASH (8 steps)                8       14
Digest register with its copy and fresh
flags, both comparisons (registered)           2       16
First ``fw_valid``, the results standing in
for the new pass flags                         1       17
Added by the checks                            0       17
=============================================  ======  ===========

The table counts from the ``cfg_clk`` edge that accepts the last tag word,
and the limit of 22 cycles from the next one, which at the nominal clocks
comes two cycles later. The limit is unchanged, with a margin of 7 at the
nominal clocks. The 17 is the base's measure (workload run of the mutant check on commit 2dfc573). The final
revision's own workload run must confirm it. None of the changes adds a
register stage between the length block and the first beat: the fresh flags
and the separate enables load in the digest's own cycle, and the pass flags
are bypassed in the verdict cycle. The checks never stall the input unit, the
engines or GHASH, so the throughput is the base's (16.001 bits a cycle in
the same run) against the limit of 15.84.

Three paths grow. The prediction in each engine is described above. The path
from the tag unit's result registers to the frame writer's output flops gains
one AND for the two results and about two levels for the pass flags and
their bypass, and the alarm OR enters the rollback causes beside the failed
verdict at the same depth. That path already has about ten logic levels and
has not yet been timed on a layout. The counter's increment parity is a
32-bit prefix chain and XOR tree beside the adder, ending at
``issue_parity_q``.

Coverage
~~~~~~~~

The Detected column counts only single-bit errors at a register or at a gate
output. A fault on a net that fans out to several bits can give an
even-weight error, which a parity does not see.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Detected
     - Not detected
   * - A single-bit error in an engine's ``state_q``, bytes 16 to 31 of
       ``expansion_q`` or the predicted parities, while the engine is live,
       in the cycle after it appears. Bytes 0 to 15 of ``expansion_q`` one
       cycle later, through the bytes they produce.
     - Even-weight errors within one byte of an engine register, and across
       all 128 bits of a GHASH register, since each has one parity bit.
   * - A single-bit error at a gate output after the S-box outputs (in
       MixColumns, AddRoundKey and the load select) or in the key-schedule
       XORs that changes one bit of the next state or key expansion.
     - Gate faults that change an even number of bits of a byte. Losing the
       0x1b fold of one xtime branch changes the byte by 0x1b (with t = 0x9c,
       for example), so the parity holds and a keystream byte is wrong under
       a passing tag.
   * - A single-bit upset of ``round_q``, ``round_inverse_q``, ``final_q`` or
       ``busy_q`` while the engine is live.
     - Errors inside the round and key-schedule S-boxes, which the prediction
       taps, and in the round constant decode, start and cancel, which steer
       the datapath and the prediction alike.
   * - A single-bit upset of the key register or ``key_parity_q``, at the
       next engine load.
     - In GHASH, nets that fan out to several bits of a step. An H bit after
       its parity tap enters up to 16 shifted terms (H bit 5 with digit bits
       0 and 3 set gives the error 0x120), a digit bit enters up to 128, and
       a reduction input flips four bits. The digest is then wrong and the
       tag fails.
   * - A single-bit upset of ``j0_high_q``, ``issue_counter_q``,
       ``start_counter_q``, ``issue_parity_q`` or ``start_parity_q``, at the
       next engine load.
     - Even-weight errors of the counter increment. J0 before the input
       unit pops it, the mask ``mask_q``, the received tag before the copies
       are made, ``fuse_data`` and the fuse read control. These give a
       consistent wrong value, which fails the tag.
   * - A single-bit error in ``product_q``, ``operand_q``, ``subkey_q``, the
       block parity or the GHASH parity registers while GHASH is live, and
       at a gate output that changes one bit of ``step_result``, in the
       cycle after.
     - The keystream buffer, the plaintext register, the staging SRAMs and
       the frame writer.
   * - A single-bit upset in any of the four tag operand registers, their
       fresh flags and load enables, or the two result registers.
     - An upset of a free slot's code into filling or complete. No beat is
       offered, since its pass flags stay clear, but allocation stops at that
       slot until ``core_rst_n``.
   * - A single-bit upset of a slot's code, of the pass flags of a slot that
       is not free, or of the verdict pointer (at the next verdict). No beat
       of the segment is offered.
     - An upset that sets the scan lock, which holds ``zeroize_req`` at 0 and
       the port closed until ``core_rst_n``.
   * - A single-bit upset of the rollback latch, ``zeroize_q`` or a sticky
       cause bit after a rollback. The rollback and ``zeroize_req`` stay.
     - The check result registers and the alarm OR themselves.

With a valid segment, a single-bit flip in a register of the Detected column
sets ``STATUS.ALARM`` in the cycle after the flip, or at the time the column
gives. A flip in a tag operand register between its load and the verdict, or
in a result register in the verdict cycle, sets it at the verdict. When the
flip hits work for the segment (its counter blocks, its keystream, its
E(K, J0), its hash, its tag comparison or its slot), no beat of the segment
is offered. Without injected faults the alarm never sets. The fault-injection
simulation checks both rules, and records the gate faults of the Not detected
column (xtime fold nets, H and digit nets after their taps, reduction inputs)
as expected misses.

Size
~~~~

These are estimates for the first synthesis of the final revision to
measure. The base's 738,559 um2 is the flow's synthesized standard-cell area
of the base RTL at its freeze (commit 4586b66, run record Base RTL freeze:
outline and placement), with synthesis buffers left out. It is taken before
scan insertion, which the flow makes after synthesis, and the estimate is
made on the same side. A flip-flop is priced as ``sg13g2_dfrbpq_1`` (49.0
um2), the flip-flop that the flow's synthesis uses for the base's registers,
an inverter as ``sg13g2_inv_1`` (5.4 um2), and the other cells at about 13.5
um2, since most of them are XOR gates.

=====================================  =====  ===========  ============
Item                                   Flops  Other cells  Area (um2)
=====================================  =====  ===========  ============
Engine parity, two engines             98     1,194        20,920
Round control and live flags, two      10     70           1,306
engines
Counter block and key parity           34     270          5,311
GHASH parity                           23     606          9,308
Tag copies, comparison, fresh flags    263    441          16,775
and enables
Slot codes, pass flags and check       9      84           1,510
Alarm and rollback hold                1      14           238
Total                                  438    2,679        55,368
=====================================  =====  ===========  ============

The engine row compares 32 bytes an engine rather than 48, since bytes 0 to
15 of the key expansion are not compared, which saves about 266 cells. The
tag row holds the 256 inverters that form both complemented copies, and the
round and slot rows two inverters for each of the twelve flip-flops that reset
to 1 (``round_inverse_q``, ``passed_inverse_q``), because the flow's
synthesis has no flip-flop with an asynchronous set.

That is 7.5% of the base's 738,559 um2, within the 8% (59,085 um2) that the
outline is sized for, and about 3,100 cells, 5.7% of its 54,467. If synthesis
builds the expected copy's inputs as XNOR gates (``sg13g2_xnor2_1``, 14.5 um2)
instead of inverters after the shared XOR, the total is 56,500 um2 (7.7%).
Scan insertion later swaps each flip-flop for ``sg13g2_sdfrbpq_1``, 14.5 um2
more, in both revisions alike. For the 438 added flip-flops that is about
6,400 um2, which stays outside both sides of the comparison. The 438
flip-flops join the thirteen ``core_clk`` chains, which stay at most 500
flip-flops each.

Scan and clears
~~~~~~~~~~~~~~~

Every new register is reset by ``core_rst_n``, ``round_inverse_q`` and
``passed_inverse_q`` to all ones and the others to 0. The predicted parities
and ``round_inverse_q`` are cleared with the registers they follow, and the
fresh flags with the tag unit's registers. ``key_parity_q``,
``subkey_parity_q``, ``expansion_parity_q``, ``digest_inverse_q`` and
``expected_inverse_q`` hold parities of the key, H and round keys, or E(K, J0)
in the expected tag, so the scan-entry clear clears them too. The scan-shift
check looks for whole words, not parity bits, so this rule is what keeps them
out of the unload.

Shifted values make the checks fire in test mode, so ``STATUS.ALARM`` and
the rollback can be set after scan. The ``core_rst_n`` that ends the scan
lock clears them.
