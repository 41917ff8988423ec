Top against sign-off's slack check
==================================

The flow's own report, one corner a session on its own extraction, read the
top at +21.9 ps setup and +5.1 ps hold (p8). Sign-off's slack check on the
same layout gave::

    fail hold/func/FF: -0.000271 ns ... stage[13]$_DFF_P_/QN to right_columns[13]$_DFF_P_/D
    fail hold/shift/FF: -0.007609 ns ... scan_in[8] to u_linebuf.u_die_port.taken[106]$_DFF_P_/SI
    setup/func/SS pass 0.000741 ns ... u_cfg_source.cfg_payload[27]$_DFF_P_/QN to u_tile_0/cfg_in[27]

The flow's extraction reads some 20 ps of setup and 5 ps of hold better than
sign-off's, and the shift constraints were not timed in the flow at all,
because the functional ones take the scan ports out of hold.

Fixes (p9):

* A shift-mode hold pass runs after the clock tree against the shift
  constraints, with scan enable left free, since held at 1 it stops every
  clock gate's edge in the flow's timer. Each scan input of the top takes one
  HB4 delay cell, because routing took up to 8 ps from these paths.
* The routed hold margin of the top is 8 ps.
* The window bank's registers and tile 0's link registers are held against
  tile 0's west edge through placement, which shortened the leg-to-tile-0
  paths (the cfg_in path above gained 8 ps at sign-off).
* The leg's padding never passes its target, which took the insertion delay
  at the slow corner from 649.5 ps to 609.5 ps.

.. list-table::
   :header-rows: 1

   * - run
     - sign-off setup (SS)
     - sign-off hold
     - insertion (SS)
     - skew (SS)
     - tile clk spread (SS / FF)
   * - p8
     - +0.7 ps
     - -7.6 ps (shift, FF)
     - 649.5 ps
     - 69.1 ps
     - 2.0 / 13.0 ps
   * - p9
     - +8.4 ps
     - +1.2 ps
     - 609.5 ps
     - 73.8 ps
     - 5.4 / 4.7 ps

Only the slack and electrical groups of sign-off were run. The project's
neighbour-net check still fails on p9: 552 window bank nets are longer than
1.5 times the 4.32 um channel west of tile 0 (longest 61 um), because the
bank's registers and their hold cells legalize over some 15 um of the leg,
and three scan-enable nets serve two tiles and some top registers together.
