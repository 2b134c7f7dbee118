Integration notes
=================

These notes are for the top level that places Brume-CFG. The ports and their
behaviour are given in the interface description (doc/interface.rst).

Placement and pins
------------------

The block is a 3:2 rectangle. Pins are placed by side:

=========  ===================================================================
Side       Pins
=========  ===================================================================
West       ``cfg_clk``, ``cfg_rst_n``, ``cfg_valid``, ``cfg_data``,
           ``cfg_ready``; ``fuse_sense``, ``fuse_shift`` and ``fuse_data``
           directly above the keep-out
East       ``fw_*`` and ``zeroize_req``
North      AHB-Lite and ``hclk`` in the west half, ``core_clk`` and
           ``core_rst_n`` at the centre, test pins west of the AHB pins
=========  ===================================================================

The south-west keep-out is left free of every cell, wire and strap of the
block, so that the top level can place the fuse bank and its programming
supply there.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Its grid ends on TopMetal1
vertical straps, which are the block's supply pins. The top level joins them
from TopMetal2 straps that cross them. The block's static IR drop is judged
with supply fed only at the crossings of TopMetal2 straps on a 100 um pitch,
and the block may use at most 3% on each rail. The check takes the ``VDD``
straps at 25 um above the die's lower edge and every 100 um above that, and
the ``VSS`` straps half a pitch higher. If the top level sets its straps
elsewhere, the feed points in ``signoff/power.toml`` must be written again
by ``make power-sources``. The top level's own drop adds
to this, so the top level must budget its share from what remains of its
total. Nothing of the block is drawn on TopMetal2. Where the top level runs
TopMetal2 straps wider than 5 um side by side for over 50 um, they must stand
5 um apart.

Reset and key-load sequence
---------------------------

#. Start all three clocks.
#. Assert ``core_rst_n``, ``cfg_rst_n`` and ``hresetn`` for at least their
   minimum lengths, then release them in any order.
#. The block reads the key over the fuse interface (260 core cycles) and
   computes H (about 15 cycles). ``STATUS.PORT_OPEN`` then reads 1 and
   ``cfg_ready`` rises.
#. Send segments back to back. Each verified segment's frames appear on the
   frame-write bus in the order of the segments.

After a ``zeroize_req``, the block refuses further segments until
``core_rst_n`` is pulsed. The configuration memory controller must drop any
frame that it has received without ``fw_last`` when ``zeroize_req`` rises or
when ``core_rst_n`` is asserted.

Scan protocol
-------------

#. Hold ``scan_en`` low and raise ``test_mode``.
#. Give at least one ``core_clk`` edge. This clears the key material.
#. Shift at 25 MHz on every clock with ``scan_en`` high. There are sixteen
   chains of at most 500 flip-flops: 0 to 12 on ``core_clk``, 13 and 14 on
   ``cfg_clk``, 15 on ``hclk``.
#. Capture with ``scan_en`` low. While ``test_mode`` is high, the resets come
   straight from the reset ports and every clock gate is open.
#. To leave test, lower ``test_mode`` and pulse ``core_rst_n`` and
   ``cfg_rst_n``. Until ``core_rst_n`` is pulsed, the scan lock keeps the
   port closed and the functional outputs inactive.
