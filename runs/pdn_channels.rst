Power grid channels
===================

The first grid had Metal1 rails, Metal5 horizontal straps over the whole
core, TopMetal1 vertical straps and an SRAM grid. pdngen stopped::

    [WARNING PDN-0178] Remaining channel (17.2800, 415.5800) - (383.5200, 431.1400) on Metal1 for nets: VSS, VDD
    ... 50 such channels, in the west column and in every full-width band of rows
    [ERROR PDN-0179] Unable to repair all channels.

Trials on the same database, each a single change:

==================================  ===================================
Grid                                pdngen
==================================  ===================================
as above                            PDN-0179, 50 channels
without the SRAM grid               PDN-0179, 50 channels
without the keep-out obstructions   PDN-0179, 61 channels
without core Metal5 straps          PDN-0179, 2 channels in the column gap
==================================  ===================================

The channels lie between the core grid's Metal5 straps. Those straps run
parallel to the Metal1 rails, which connect to the TopMetal1 straps through
via stacks, and pdngen then finds the rails without a connection to Metal5
and cannot repair it. The two remaining channels were the 9.6 um of rows
left in the 30 um gap between the bank's columns, where no TopMetal1 strap
falls.

The fix puts the Metal5 straps only over the SRAMs, in the SRAM grid (2.2 um
at a pitch of 25.2 um, so that a strap of each net crosses the short VDD!
pins of the periphery), and cuts the rows 20 um around each macro, which
closes both column gaps to cells. The grid then builds in 7 s and
``check_power_grid`` finds every shape on VDD and VSS connected, with every
cell and SRAM pin at placement::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Not done yet: Metal5 straps over the rows, which the plan has. They need a
grid that pdngen accepts (for instance Metal4 vertical straps between the
rails and Metal5), and static IR drop has not been analysed.
