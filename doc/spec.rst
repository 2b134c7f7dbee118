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
Pin register, FIFO write, pointer
synchronizer, pop and packing of the tag
block                                          6       6
Length block in GHASH, started before the
tag block is complete                          0       6
Tag compare (registered)                       2       8
First ``fw_valid`` (the first beat is
prefetched)                                    1       9
=============================================  ======  ===========

The limit is 22 cycles. The margin absorbs the backlog that builds up when
``cfg_clk`` runs faster than half of ``core_clk``. The input unit closes
``cfg_ready`` when the words accepted but not yet hashed exceed what nominal
pacing needs, so the backlog and the verdict stay bounded at any port clock up
to ``core_clk``. The final revision adds one cycle for the second tag
comparison.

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
revision adds fault detection as a patch on the base RTL:

- predicted parity for each byte of each engine's state and key expansion,
  checked every round;
- a parity check on every GHASH step, with parity prediction as in *Error
  Detection Schemes for Finite Field Multipliers* (Sargunam and
  Dhanasekaran);
- a second tag comparison on complemented operands.

Every alarm latches the rollback and sets ``STATUS.ALARM``. The checks are
registered and run one cycle behind the datapath, so they add nothing to the
round and GHASH loops. The final revision is implemented in the base's
outline, with the same pins and macro places.
