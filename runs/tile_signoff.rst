Tile: first whole sign-off run
==============================

The first whole ``signoff run signoff/ddb_tile.toml`` ran on the routed tile
built at commit b31996e (RTL of commit 46e626c). It passed 25 checks and
failed two::

    FAIL  ir           0 of 2 items passed, 427 s
            fail drop/VDD: 0.53057 % (at most 0.4), 3.71 mV at clkbuf_leaf_73_clk (3.834, 53.46)
            fail drop/VSS: 0.56543 % (at most 0.4), 3.96 mV at clkbuf_leaf_50_clk (9.342, 45.63)
            note: static, with ideal supplies: VDD over its 20 pin shapes on M6; VSS over its 20 pin shapes on M6
    figures: synth_cells=13953 cell_area_um2=3023.9 power_mw=10.91 setup_slack_ns=0.025794 hold_slack_ns=0.00372

The worst drop sits under the clock tree's leaf buffers near the west edge,
where the pin band of the window bus leaves the M5 and M6 straps at 5.4 um.
The tile's share of the drop is 0.4%, so the grid needs about a third less
resistance: a denser M5/M6 strap pitch over the tree, or M6 supply pins along
the north and south edges as well. ``record`` failed only because
runs/signoff.csv has no row yet. Both stand in ``signoff/pending``.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, grid, routing, power, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions.

Second whole run: the grid
--------------------------

The M1 and M2 rails are 18 nm wide, so most of the drop was along the rails
between the clock leaf buffers and the nearest M5 strap, up to 2.7 um away.
The tile now puts its M5 straps every 2.7 um and keeps the M6 stripes, which
are its pins, at 5.4 um (t5, commit 3d62150). Routing stayed clean and the
cell area did not change.

``signoff run --record signoff/ddb_tile.toml`` on t5 ended with
``SIGNOFF PASS ddb_tile: 26 passed``. Its figures are in runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - figure
     - first run (t4)
     - second run (t5)
   * - static drop, worst rail
     - 0.57%
     - 0.26% (1.84 mV)
   * - setup slack, SS
     - +25.8 ps
     - +26.6 ps
   * - hold slack, FF
     - +3.7 ps
     - +3.5 ps
   * - power
     - 10.91 mW
     - 10.93 mW
   * - placed cells, utilization
     - 17,740
     - 17,740, 70.3% of the core

Frozen, macros, antenna, rebuilt, levels, goals, faults and record had
nothing to judge at this level (antenna: ASAP7 has no antenna rules).

The tile's assertions changed twice afterwards (commits dadef7f and 561bd6f),
which left its synthesized netlist and layout as they were (the same DEF). The
whole run was repeated on that RTL, since the top's levels check asks for the
tile's run on the same RTL, and ended::

    SIGNOFF PASS ddb_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Coverage is now 98.6% of lines and 98.2% of branches, with the assertions'
reset counters among the lines counted. 28 of 30 mutants are caught, and 20
of 20 in control logic.
