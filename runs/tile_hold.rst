Tile hold cells
===============

The first tile run to GDS (t1) met timing and routed clean, but hold repair
had put in 4,967 cells, 10.7% of the cell area against the limit of 7%.

Cause
-----

Most of the cells sat on the tile's input ports. Each input is a hop from the
neighbour tile, and the constraints took the neighbour's data as changing at
the mean clock arrival with nothing outside. At the fast corner the register
behind a port is clocked about 10 ps after the mean, the 5% derates add 12 ps,
and the hold uncertainty and the flop's hold time add 15 ps, so every one of
about 1,350 port registers was 35 to 38 ps short::

    win_in[642] (in)                          117.24
    win_out[586]$_DFF_P_/D                    117.84
    library hold time                           6.43   required 152.21
    slack (VIOLATED)                          -34.78

The repair strung two or three of the smallest buffers per endpoint, and
then padded 1,160 endpoints that already met hold ("meet hold too narrowly
for coupling and variation").

Fix
---

* The hop's hold is split at the edge (tile constraints, "Tile edges"):
  every output must hold its value for 12 ps past the mean arrival, which the
  output registers' clock-to-output covers with about 3 ps to spare, and every
  input counts on those 12 ps. The sum over the hop is unchanged, and the
  8 ps hold uncertainty is still counted on both sides, which covers the tile
  clk spread of the top (0.8 ps measured, 15 ps allowed).
* Hold repair takes only the platform's delay cells (HB1 to HB4), which give
  about twice the delay per area of BUFx2.
* Padding of endpoints that meet the margin is off. Shift paths are repaired
  to 2 ps, then functional paths to 6 ps, which covers the 4 to 6 ps that flat
  timing of the array loses inside a tile.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - hold cells
     - share of cell area
     - SS setup WNS
     - FF hold WNS
   * - t1
     - 4,967
     - 10.7%
     - +21.7 ps
     - +7.7 ps
   * - t2
     - 2,933
     - 6.95%
     - +18.4 ps
     - +3.8 ps
   * - t3 (port buffers added)
     - 2,813
     - 6.59%
     - +19.9 ps
     - +3.8 ps

Sign-off's slack check on t3 gives +28.7 ps setup and +3.2 ps hold. A sweep of
early clocks on the port registers (``set_clock_latency`` on their clock pins)
was tried at -20 to -80 ps and gave 7.6% to 11% with no trend, so it was
dropped. The split of the hop's hold is a change to the plan's tile port
budget and needs its review entry. Flat timing of the array has not been run
here.
