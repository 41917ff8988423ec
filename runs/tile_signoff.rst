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
