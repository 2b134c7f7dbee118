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
same order. A slot moves through the states free, filling, complete (tag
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

The tag verdict is counted from the ``cfg_clk`` edge that accepts the last
tag word:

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

The workload run of the mutant check on commit 2dfc573 measures 17 cycles.
The limit is 22 cycles. The margin absorbs the backlog that builds up when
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
                                                  synthesis buffers left out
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
synchronizer, a Gray-coded FIFO pointer or a bus qualified by a synchronized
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
released synchronously to ``hclk`` by the AHB system, so it resets the
``hclk`` logic directly and is synchronized only where it enters the core
domain.

==============  ============  =====================================================
Reset           Clock         Registers released by the synchronizer
==============  ============  =====================================================
``core_rst_n``  ``core_clk``  Every ``core_clk`` register outside the control
                              crossing
``core_rst_n``  ``cfg_clk``   The ``cfg_ready`` register, which ``cfg_rst_n``
                              also holds
``cfg_rst_n``   ``cfg_clk``   The port pin registers, and the port side's
                              synchronizers and reset handshake
``hresetn``     ``core_clk``  The core half of the control crossing
==============  ============  =====================================================

Every register is therefore released on an edge of its own clock. In test
mode each synchronizer passes its reset port straight to its registers.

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
the core chains shift. A scan lock that is on no chain is set by
``test_mode`` and cleared only by ``core_rst_n``. While it is set, the block
refuses segments and holds its functional outputs inactive.

Revisions
---------

The base revision is implemented first and its RTL is frozen. The final
revision adds fault detection as a patch on the base RTL, described in the
next section. It is implemented in the base's outline, with the same pins and
macro places.

Fault detection (final revision)
--------------------------------

The final revision checks the keystream engines, GHASH and the tag
comparison while they run:

- predicted parity for each byte of each engine's state and key expansion,
  checked every round;
- a parity check on every GHASH step, on its accumulator, its operand and H;
- a second tag comparison on complemented operands.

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

=======================  =====================  ==========================  ==================
Check                    Register compared      Prediction taken from       Result register
                         every cycle
=======================  =====================  ==========================  ==================
Engine round             ``state_q``, per byte  round S-box outputs,        ``engine_check_q``,
                         (16 bits)              round-key parity            one per engine
Engine key expansion     ``expansion_q``, per   key-schedule S-box          ``engine_check_q``
                         byte (32 bits)         outputs, parity register
GHASH accumulator        ``product_q``          ``product_q``, digit, H     ``ghash_check_q``
GHASH operand            ``operand_q``          block parity, carry         ``ghash_check_q``
GHASH subkey             ``subkey_q``           H at its load               ``ghash_check_q``
Tag                      both comparisons       (none)                      ``verdict_pass_q``,
                                                                            ``pass_inverse_q``
=======================  =====================  ==========================  ==================

Keystream engines
~~~~~~~~~~~~~~~~~

Each engine keeps a predicted parity bit for every byte of its state
(``state_parity_q``, 16 bits) and of its key-expansion register
(``expansion_parity_q``, 32 bits). They are written in the same cycles as
``state_q`` and ``expansion_q``, under the same selects, and are reset and
cleared with them, so the check also holds while the engine is idle. Every
cycle the parity of each register byte is compared with its predicted bit,
and any difference sets ``engine_check_q`` at the next edge.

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

The upper half of the key expansion takes the lower half's predicted bits.
Byte b of new word i (byte 16+4i+b) is predicted as the XOR of
``expansion_parity_q[4j+b]`` for j = 0 to i, which follows the prefix sums of
the RTL, and the parity of byte b of ``schedule_word``. That is the parity of
the schedule S-box output that forms the byte, inverted for byte 0 in odd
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
loop nets. If the first synthesis of the final revision misses timing on this
path, register the 40 tapped bits of each engine (the parity and bit 7 of
every S-box output) and finish the prediction one cycle later. The engine
check then runs two cycles behind, which still leaves the margins in the
budget below.

A parity function of each S-box input, separate from the S-box, would also
catch errors inside the S-boxes. The keystream unit synthesized alone gave
32,400 cells, mostly in its 40 S-boxes (run record First synthesis of the
whole RTL, commit 653f430). At about an eighth of an S-box each, 40 such
functions are estimated at 3,600 cells, which would take the added logic from
about 7% to 12% or more, beyond the 8% that the outline's starting
utilization of 54% allows. The prediction therefore taps the S-box outputs.

``engine_check_q`` is clocked by the free-running ``core_clk`` because the
engine's clock gate closes in the cycle after the final round when no block
follows. A result register on the gated clock would never check the final
round of a segment's last block, of H or of E(K, J0).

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

====================  ======================================================
Register              Contents
====================  ======================================================
``subkey_parity_q``   h\ :sub:`0` to h\ :sub:`15`, computed from ``hash_subkey`` in the
                      cycle H is loaded, cleared with H
``product_parity_q``  P(step_result) as predicted above, written with
                      ``product_q`` and cleared with it
``operand_parity_q``  At a take, the block parity XOR the carry parity. The
                      carry parity follows ``carry_value``: the predicted
                      P(step_result) for a take in the last step of a block
                      that is not the segment's last, ``product_parity_q``
                      for a take while GHASH idles with the segment open, and
                      0 otherwise. At a shift, its own value XOR P(digit).
                      Written in the same cycles as ``operand_q`` and cleared
                      with it
block parity          P(``hash_block``), accumulated by the input unit from
                      each word as it is popped (for the length block, from
                      its two length fields), so it does not read the packing
                      register
====================  ======================================================

Every cycle P(``product_q``) is compared with ``product_parity_q``,
P(``operand_q``) with ``operand_parity_q`` and P(``subkey_q``) with
h\ :sub:`0`. Any difference sets ``ghash_check_q`` at the next edge. Like the
engine's, it is clocked by the free-running ``core_clk``, because the GHASH
clock gate closes after the last step of a segment when no block waits. The
prediction is about ten XOR levels deep, far shorter than the step, and adds
one load to each accumulator, digit and H bit, none to the step itself.

Tag comparison
~~~~~~~~~~~~~~

The tag unit keeps complemented copies of both operands. ``digest_inverse_q``
is loaded with the inverted digest when ``digest_q`` is, and
``expected_inverse_q`` with the inverted ``tag_block`` XOR ``mask_q`` when
``expected_q`` is. In the verdict cycle a second comparator registers
``pass_inverse_q`` beside the base's ``verdict_pass_q``. A segment passes only
when both find equality. When they disagree, the verdict is an alarm and not
a tag failure. ``STATUS.TAG_FAIL`` is set only when both find a mismatch.

A single-bit upset in any of the four operand registers, or in either result
register, therefore leaves the verdict a failure or makes the results
disagree, and can never pass a segment. The copies are complemented so that
a fault forcing both copies of one operand to the same value cannot satisfy
both comparisons.

Alarm and the verdict
~~~~~~~~~~~~~~~~~~~~~

The alarm is the OR of the two ``engine_check_q``, ``ghash_check_q`` and a
disagreement at a verdict. It is a rollback cause in the same cycle, beside
the failed verdict. The slot unit frees every slot at the next edge, and the
frame writer's beat select, which already masks beats with the rollback,
takes no new beat in that cycle. A slot is therefore never released in or
after a cycle in which the alarm is set.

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
a+9       ``digest_q`` and ``digest_inverse_q``       ``ghash_check_q`` holds the last step's
          loaded, both comparisons made               result
a+10      Verdict. The slot is released unless the    A disagreement is an alarm in this cycle
          alarm is set
a+11      First ``fw_valid`` of the segment           (none)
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
of their own blocks, long before any verdict that uses them.

Budgets
~~~~~~~

=============================================  ======  ===========
Step                                           Cycles  Running sum
=============================================  ======  ===========
Crossing of the last tag word, while GHASH
finishes the last ciphertext block and takes
the length block                               6       6
Length block in GHASH (8 steps)                8       14
Digest register and both comparisons
(registered)                                   2       16
First ``fw_valid``                             1       17
Added by the checks                            0       17
=============================================  ======  ===========

The verdict limit stays 22 cycles, with a margin of 5. The 17 is the base's
measure (workload run of the mutant check on commit 2dfc573). The final
revision's own workload run must confirm it. The checks never stall the
input unit, the engines or GHASH, so the throughput is the base's (16.001
bits a cycle in the same run) against the limit of 15.84.

Two paths grow. The prediction in each engine is described above. The path
from the tag unit's result registers to the frame writer's output flops gains
one AND for the two results, and the alarm OR enters the rollback causes
beside the failed verdict at the same depth. That path already has about ten
logic levels and has not yet been timed on a layout.

Coverage
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Detected
     - Not detected
   * - Every odd-weight error within a byte of an engine's ``state_q`` or
       ``expansion_q``, in the cycle after it appears.
     - Even-weight errors within one byte of an engine register.
   * - Odd-weight errors that arise after the S-box outputs, in ShiftRows,
       MixColumns, AddRoundKey, the load select and the key-schedule XORs.
     - Errors inside the round and key-schedule S-boxes, which the prediction
       taps.
   * - A single-bit upset of the key register, at the next engine load.
     - Faults in the round control (``round_q``, ``final_q``, ``busy_q``,
       start and cancel) and the round constant, which steer the datapath and
       the prediction alike. Setting ``final_q`` early writes a block of fewer
       rounds as plaintext under a passing tag.
   * - Odd-weight errors in the GHASH accumulator, operand or H, and in a
       step's H x\ :sup:`k` terms or reduction, in the cycle after.
     - Even-weight errors across all 128 bits of a GHASH register, since
       each has one parity bit.
   * - A single-bit upset in any of the four tag operand registers or the
       two result registers.
     - The counter block, J0, the mask ``mask_q`` and the received tag before
       the copies are made, ``fuse_data`` and the fuse read control. These
       give a consistent wrong value, which fails the tag or, for the counter,
       gives a wrong keystream under a passing tag.
   * -
     - The keystream buffer, the plaintext register, the staging SRAMs and the
       frame writer.
   * -
     - The release control. A single-bit upset of a slot state turns
       complete (2) into verified (3), or filling (1) into verified, and a
       flip of ``passed_q`` or the verdict pointer releases a slot without a
       passing verdict. Beats of an unverified segment are then offered until
       its failing verdict rolls back, about seven beats for a forged
       segment.
   * -
     - The check registers, the alarm OR and the sticky alarm bit themselves.

With a valid segment, a single-bit flip in an engine or GHASH register of
the Detected column sets ``STATUS.ALARM`` in the cycle after the flip (the key
register at the next engine load). A flip in a tag operand register between
its load and the verdict, or in a result register in the verdict cycle, sets
it at the verdict. When the flip hits work for the segment (its keystream,
its E(K, J0), its hash or its tag comparison), no beat of the segment is
offered. Without
injected faults the alarm never sets. The fault-injection simulation checks
both rules.

Size
~~~~

These are estimates for the first synthesis of the final revision to
measure. Areas use 52.6 um2 a flip-flop (``sg13g2_dfrbp_1``) and about 13.5
um2 for the other cells, which are mostly XOR gates.

==============================  =====  ===========  ============
Item                            Flops  Other cells  Area (um2)
==============================  =====  ===========  ============
Engine parity, two engines      98     1,460        24,900
Counter block and key parity    32     180          4,100
GHASH parity                    23     600          9,300
Tag copies and comparison       257    175          15,900
Alarm                           1      10           200
Total                           411    2,425        54,400
==============================  =====  ===========  ============

That is 7.4% of the base's 738,559 um2, within the 8% (59,085 um2) that the
outline is sized for, and about 5% of its cells. The 411 flip-flops join the
thirteen ``core_clk`` chains, which stay at most 500 flip-flops each.

Scan and clears
~~~~~~~~~~~~~~~

Every new register is reset by ``core_rst_n``. The predicted parities are
cleared with the registers they follow. ``key_parity_q``,
``subkey_parity_q``, ``expansion_parity_q``, ``digest_inverse_q`` and
``expected_inverse_q`` hold parities of the key, H and round keys, or E(K, J0)
in the expected tag, so the scan-entry clear clears them too. The scan-shift
check looks for whole words, not parity bits, so this rule is what keeps them
out of the unload.

Shifted values make the checks fire in test mode, so ``STATUS.ALARM`` and
the rollback can be set after scan. The ``core_rst_n`` that ends the scan
lock clears them.
