First synthesis of the whole RTL
================================

The whole RTL (commit 653f430) was synthesized twice with ``make flow-cell-count``,
once for each engine count, with the slow Liberty, the delay-oriented ABC
script and buffer removal counted out. Yosys ran with its ABC on one thread.

=============  ===========  =======  ======  ==================  ===================  ========
NUM_ENGINES    Yosys cells  Buffers  Flops   Cells less buffers  Area less buffers    Run time
                                             and ties            (um2)
=============  ===========  =======  ======  ==================  ===================  ========
1              49,140       10,381   4,731   38,729              533,040              66 s
2              115,636      60,818   5,385   54,788              740,404              107 s
=============  ===========  =======  ======  ==================  ===================  ========

Both counts are well over the planned 30,500 cells. One engine is the nearer
(38,729 against 54,788), which halves the throughput limit. The keystream
unit alone gave 32,400 cells less buffers with two engines when it was
synthesized by itself, so the two engines' 40 S-boxes and key schedules are
most of the excess.

With two engines the synthesized area is 61.6% of the free core area (the
core less the SRAMs and the keep-out) of the 2,070 by 1,380 um estimate,
against the planned 50%. With one engine it is about 44%. The outline must
therefore grow, or the engine count drop, before the outline is frozen.

Engine count
------------

``NUM_ENGINES`` stays 2. One engine is nearer the planned size, but it cannot
carry the specification's throughput limit of 15.84 bits a core cycle, and
the input unit would also have to hold back the backlog ahead of the
keystream to keep the tag verdict within 22 cycles. The planned size of the
base revision is therefore corrected to about 54,800 synthesized cells
(740,400 um2 less buffers), and the outline is sized for it in
place_grown_outline.rst.

The flops keep their register names (``rename -wire`` after ``splitnets``),
with one exception: the scan lock register ``scan_lock_noscan`` comes out as
``frame_writer.scan_lock$_DFFE_PN0P_``, the name of a port wire that it
drives, so the scan swap cannot see that it must stay off the chains. A
``(* keep *)`` on that register in the RTL keeps its own name, as a trial on
a copy showed. ``clear_done_noscan`` keeps its name.

The areas are from the check script, which multiplies the cell counts by
the LEF sizes. A later synthesis of the same RTL and scripts gave 115,750
cells (740,756 um2) for two engines, so runs were not repeatable. Two runs
with read_slang on one thread then gave identical netlists, and the flow now
parses on one thread.
