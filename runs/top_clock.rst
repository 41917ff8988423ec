Top clock structure
===================

The top's clock is built by hand up to the tiles and by the tree builder in
the leg. ``core_clk`` enters on the leg's east edge beside the strip. A
buffered trunk runs along the strip to its middle, where a binary tree of
BUFx12f buffers feeds the 16 tile ``clk`` pins. The leg's registers, the SRAMs
and ``fabric_clk`` get trees from the tree builder, and the leg and SRAM
branches are then padded to their targets.

Trunk too slow (p1)
-------------------

With minimum-width wires and repeaters every 47 um, the tile pins were
reached at 556 ps at the slow corner, so the tiles' registers, 201 ps further
on by the tile's view, came at 757 ps against the limit of 650 ps. A 95 um
stage of the trunk took 53 ps, of which 22 ps was the wire::

    clk_trunk_2/A   133.5      clk_trunk_2/Y   164.3      clk_trunk_1/A   186.9

The trunk and tile tree nets between buffers now use a non-default rule of
0.16 um on M6 and M7, the second step of the layers' width table, with
repeaters at most 190 um apart. The tile pins are reached at 350 ps, the
tiles' registers at 552 ps.

Gated leg registers late (p2)
-----------------------------

All trees of the leg were built in one call. The tree above the clock gates
was balanced before the gated trees existed, so ungated registers came at
about 400 ps and gated ones at about 600 ps. Setup failed by 66 ps from
``die_sof`` to ``u_linebuf.u_die_port.in_ready``, since the port budget counts
from the mean arrival (583 ps) and the register was clocked at 399 ps. The
gated nets are now built first, so the trees above see their delay. Setup
then met after the tree (+0.9 ps, later +2.8 ps).

Result after alignment (p7, placement estimates)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - tile clk pins
     - 350.2 to 351.0 ps
     - 208.7 to 209.5 ps
   * - tile registers (pins plus the view's 201 ps)
     - 552 ps
     - about 326 ps
   * - leg registers, mean
     - 543 ps
     - 331 ps
   * - SRAM clock pins, mean
     - 483 ps
     - 289 ps

After routing, the leg's registers spread from 508 to 591 ps at the slow
corner (320 to 381 ps fast), wider than the 25 ps of the estimate, because
the reset-tree leaves over the tiles and the reference port registers are
reached by shorter routed branches. Skew across the array and the insertion
delay have not been measured on the routed layout by the project's own check.
