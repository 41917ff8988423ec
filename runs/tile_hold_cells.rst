Tile hold cells by endpoint
===========================

The requirement allows hold cells up to 7% of the cell area. The tile's
layout of 25da6e4 read 6.83%, which left almost nothing for a later ECO, so we
split its hold cells by the endpoint that each one feeds and looked for the
cause of each group.

How the cells are counted
-------------------------

The hold-cell check (``make tile-check-hold_buffer_area``) counts every
instance of a delay-cell master (``HB1xp67`` to ``HB4xp67``, whatever step
placed it) and every cell that a hold step inserted, by the names that hold
repair (``hold*``), the hold ECO (``eco_hold*``) and the scan-input delay
(``scan_delay*``) give. It prints the count of each step. A delay cell under
any other name is counted as "other" with its name, so that the step can be
found. On a bad input (the tile's final layout with 150 extra delay cells
named ``pad_delay``, ``make check-hold_cells_bad_input``) the check fails at
7.30%.

The split below comes from ``make hold-cells-record`` (flow/hold_cells.tcl and
flow/hold_cells.py). Each hold cell is followed forward through buffers and
logic to the register pins and ports it feeds, and the worst fast-corner hold
path to each of those endpoints is read in func mode on the flow's
extraction. The slack without the cells is an estimate: the endpoint's slack
less the delay of the hold cells on that path, with loads and slews left as
they are.

Split on the layout of 25da6e4
------------------------------

.. include:: tile_hold_cells_table.rst

Causes
------

Scan inputs took more than half of the cells. The chains are stitched by
location after global placement, before the clock tree exists, so a hop often
joins flops on two different leaves of the tree. On the 1,760 scan inputs that
had hold cells, the capturing flop was clocked a median 21.4 ps after the
launching one (12.0 to 31.2 ps), against a clock-to-QN of about 31 ps and a
hold uncertainty of 8 ps.

The fix at the root is to regroup every chain once the tree stands. We tried
it (flow/restitch.tcl in commit c15ed1b, run in the clock tree stage before
any repair): a chain keeps its flops and its walk, but visits all flops of one
leaf together, leaves taken in the order the walk first reaches them. Each
chain then spans 55 to 95 leaves, and only the hops between them can see skew.

Edge inputs take the other half. The port budget lets each input count on
12 ps of hold from outside, measured from the mean clock arrival of the tile's
registers, but the registers behind the west edge sit on late leaves (for
example ``win_in[56]`` to ``win_out[0]``: launch reference at 117.6 ps, capture
at 141.8 ps at FF). We tried moving the hold share at the edge from 12 to
30 ps in a scratch build with the old chains. Edge inputs then needed 968
cells (2.41%) but the outputs needed 207 (0.44%), so the total fell only from
6.83% to 6.45%. We kept the 12 ps share, which the top's tile views and the
flat array check also assume.

Regrouped chains, tried and withdrawn
-------------------------------------

With the chains regrouped, the tile's hold cells fell from 2,906 to 1,235 and
the tile signed off (whole run on commit c15ed1b):

.. list-table::
   :header-rows: 1

   * - figure
     - 25da6e4
     - chains regrouped
   * - hold cells, share of cell area
     - 6.83%
     - 3.58%
   * - scan-input hold cells
     - 1,750
     - 100
   * - edge-input hold cells
     - 1,107
     - 1,110
   * - tile cell area um2 (sign-off)
     - 3,024.37
     - 2,922.56
   * - setup slack at SS (sign-off)
     - +26.6 ps
     - +25.8 ps
   * - hold slack at FF (sign-off)
     - +3.5 ps
     - +1.9 ps
   * - wire length um (sign-off)
     - 119,223
     - 124,021

The top, rebuilt on the new tile views, did not close:

* The leg's clock padding took a third delay buffer past its target, and the
  insertion delay reached 652.1 ps at SS against 650 ps. The padding now
  stops before it would pass its target (commit 84baeb9), which gave
  629.1 ps.
* The whole top sign-off on that layout then failed its IR drop: VDD 2.22%
  and VSS 2.12% against 2.1%, at the window bank's clock buffers
  (``clkbuf_2_2__f__032107_``, a BUFx16f at 186.7, 62.4 um), on M1 rails
  between M5 straps 5.4 um apart. Elsewhere the leg dropped 4 to 9 mV.
* Extra M5 straps over the bank's column moved the leg's placement, and the
  flow then read -137 ps of setup on ``rec_ready`` to ``record_count[2]``.

We withdrew the regrouping (commit c58a3ad), so the layouts are again those of
25da6e4, bit for bit. At the present port budget and with the chains
stitched by location, 6.83% is where the tile stands. Regrouping the chains
takes it to about 3.6% once the top's bank column has the denser M5 straps
and the ``rec_ready`` paths have margin against a moved placement. Both are
open.

Release 1.3 takes the regrouping up again in a tile build of its own, with
the top held as it stands rather than rebuilt, and orders the leaves by the
clock tree: ``runs/tile_hold_recovery.rst``.
