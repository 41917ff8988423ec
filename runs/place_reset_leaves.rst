Top placement: reset leaves over their tiles
============================================

The first top placement on the real RTL missed the clock by 141 ps. The worst
paths all ran from the reset tree's leaf registers
(``u_reset_tree.tile_leaf_n[k]``) to the ``rst_n`` pins of the tiles, up to
600 um along the row. Global placement had pulled the leaves into the leg,
next to the rest of the tree, so each leaf-to-tile wire crossed the whole
strip.

The placement stage now puts each register that drives a tile's ``rst_n`` pin
over that pin, 3 um inside the strip, and holds it there through global
placement (``PIN_DRIVERS_NEAR`` in the top's settings). Only the shared stage
before the leaves spans the row, and it has a whole cycle for that. A soft
blockage also keeps the leg's logic out of the strip above the row, which had
drawn part of the solver into it.

.. list-table::
   :header-rows: 1

   * - run
     - worst slack (ps)
     - total negative slack (ps)
     - worst path
   * - before
     - -141
     - 
     - ``tile_leaf_n[15]`` to ``u_tile_15/rst_n``
   * - after
     - +2.0
     - 0
     - ``die_sof`` to ``u_linebuf.u_die_port``

The figures are at placement, slow corner, with scan flops, clock gates, 5%
derates and 25 ps uncertainty, ideal clocks (commits a42d75a and 6e3203f).
The closest remaining paths are the die port's input logic (+2 ps), the
solver's multiplier rows and divider remainder (+22 to +27 ps), and in the
tile the first Booth stage of vertical unit A (+14 ps).
