Tile hold cells recovered (release 1.3)
=======================================

Release 1.2's tile gave 6.83% of its cell area to hold cells, against the
requirement's 7%. ``runs/tile_hold_cells.rst`` split them by endpoint: 1,750
of the 2,906 cells were on scan inputs, because the chains are stitched by
location after global placement, before the clock tree exists. Release 1.3
regroups the chains once the tree stands, as a setting of the tile's own
build (``make tile-r13-final``, ``flow/ddb_tile_r13.mk``, build folder
``build/ddb_tile_r13``), and leaves the tile of releases 1.0 to 1.2 as it
was: ``make tile-final`` still rebuilds its DEF byte for byte (MD5
7a63e1fe...).

The release's own goals, in ``signoff/ddb_tile_r13.toml`` with the tile's
locked limits unchanged: hold cells at most 3.6% of the cell area, cell area
at most 2,930 um2, power no more than release 1.2's 10.93 mW, setup and hold
met in both modes, the die at most 4,500 um2 and the drop within 0.4%.

Cause
-----

A scan hop joins a flop's QN to the next flop's SI. Its hold check takes the
launching flop's early clock arrival and the capturing flop's late one, both
with the 5% derates, and credits back only the clock path that the two
share. Two flops on one leaf share the whole tree, and their hop holds with
the clock-to-output alone. Two flops on leaves of different branches share
only the top of the tree, and the derates on the rest cost about 20 ps at FF
(launch at 116 to 117 ps early, capture at 136 to 143 ps late, in the paths
of the first trial below), as much as the flop's clock-to-output leaves over
its hold time and uncertainty. The stitch by location crosses leaves at
almost every hop.

Regrouping
----------

``flow/restitch.tcl`` runs in the clock tree stage right after the tree is
built and before any repair. Each chain keeps its flops, its count (1,208,
1,208, 1,208 and 1,209) and its ``scan_in`` and ``scan_out`` pins, so the
four chains still pass tile to tile at the same lengths. Within a chain:

* all flops of one leaf are visited together;
* the leaves follow the tree's depth-first order: the branches below each
  buffer are visited one after the other, so most hops between leaves join
  two leaves of one buffer and keep most of the clock path in common;
* at each level the branches are ordered by their centres from where the
  chain enters to where it goes next, and the flops of a leaf likewise
  (nearest first, then improved by reversing runs while that shortens the
  path), since every hop hangs a wire on a functional output;
* no chain ends on a synchronizer's first stage, as before.

``make check-chain_sets`` compares the scan check's listings of release 1.2's
tile and release 1.3's: each of the four chains holds the same flops, 1,204
to 1,208 of them at another place in the chain (it fails on a listing with
one flop moved from chain 0 to chain 1, ``make
check-chain_sets_bad_input``). ``make checks`` runs it with the others.

Trials
------

Each trial is the whole tile flow from the same placement (about 20 s); the
hold cells are ``make tile-check-hold_buffer_area``'s count on the final
layout, and the sign-off figures come from ``signoff run --only`` runs on
the same layout.

.. list-table::
   :header-rows: 1

   * - trial
     - order of the leaves, and of the flops within a leaf
     - hold cells
     - cell area um2
     - result
   * - r13a
     - commit c15ed1b's regrouping: leaves in the order the old walk first
       reaches them, flops in walk order
     - 1,235, 3.58%
     - 2,922.6
     - power 10.941 mW over the 10.93 mW goal (sign-off run t_a); 2,860
       SLVT cells against release 1.2's 1,311, since the longer scan wires
       on the flops' outputs took setup repair
   * - r13b
     - leaves by their centres, flops nearest first
     - 1,322, 3.76%
     - 2,925.8
     - scan-input cells rose from 100 to 176: the short hops between
       leaves lost the wire delay that had held them
   * - r13c
     - leaves as in r13a, flops nearest first
     - 1,313, 3.74%
     - 2,927.6
     - the same: the hops between leaves decide, not those within
   * - r13d
     - leaves in bands of clock arrival (15 and 25 ps), latest first, on the
       placed estimates of the built tree
     - 1,322, 3.76%
     - 2,925.8
     - the estimates spread the leaves over 8 ps only, one band each: the
       same as r13b
   * - r13e
     - bands (6 and 10 ps) of release 1.2's routed arrivals at FF, whose
       tree is the same
     - 1,313 and 1,321, 3.74% and 3.76%
     - 2,927.2 and 2,921.4
     - the leaves' own arrivals spread over 12 ps only; the derates on the
       branches' own paths, not the leaves' spread, decide
   * - r13f
     - the tree's depth-first order (kept)
     - 1,183, 3.48%
     - 2,919.5
     - setup +32.7 ps at SS, hold +4.6 ps at FF, power 10.907 mW; whole
       sign-off PASS

Edge inputs
-----------

The edge inputs keep 1,121 hold cells (3.36% of the cell area). The port
budget counts each input's 12 ps of hold from the reference register, the
register nearest the mean clock arrival. On r13f, ``win_in[0]`` into
``win_out[840]``'s register at FF: the reference's early arrival is
118.6 ps, the capturing register's late arrival 142.4 ps, against a mean
late arrival of 139.2 ps over the tile's registers. Of the 24 ps between
them, the registers' leaf lies only 3 to 5 ps after the mean; the rest is
the derates, with no common clock path credited across a port. The same
registers drive ``win_out`` in the next hop, whose outputs keep about 10 ps
of hold over their 12 ps share. A tree that clocked them earlier would move
at most those 10 ps from the outputs to the inputs, and with the 12 ps share
untouched and the smallest delay cell giving 11 to 27 ps there, it would
leave most of the cells in place. The tree was left as it is; the edge
cells stay, and are listed as open in the README.

Before and after
----------------

Hold cells by the endpoint they feed (``make hold-cells-record`` on release
1.2's tile, ``make hold-cells-record-r13`` on release 1.3's; the share is of
each tile's sign-off cell area):

.. list-table::
   :header-rows: 1

   * - endpoints
     - release 1.2
     - release 1.3
   * - edge input registers
     - 1,107 cells, 97.34 um2, 3.22%
     - 1,121 cells, 97.99 um2, 3.36%
   * - scan paths
     - 1,750 cells, 106.32 um2, 3.52%
     - 40 cells, 2.48 um2, 0.08%
   * - internal paths
     - 38 cells, 2.22 um2, 0.07%
     - 21 cells, 1.24 um2, 0.04%
   * - edge output paths
     - 1 cell, 0.06 um2
     - 1 cell, 0.06 um2
   * - all (``make tile-check-hold_buffer_area``)
     - 2,906 cells, 6.83%
     - 1,183 cells, 3.48% (goal 3.6%)

The full tables are ``runs/tile_hold_cells_table.rst`` and
``runs/tile_hold_recovery_table.rst``.

Sign-off figures of each tile's whole run (``runs/signoff.csv``, rows
``ddb_tile`` and ``ddb_tile_r13``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - cell area um2 (goal 2,930)
     - 3,024.37
     - 2,919.50
   * - placed cells
     - 17,740
     - 15,946
   * - power mW (goal 10.93)
     - 10.930
     - 10.907
   * - setup at SS, hold at FF
     - +26.6 ps, +3.5 ps
     - +32.7 ps, +4.6 ps
   * - wire length um
     - 119,223
     - 119,402
   * - drop
     - 0.263%
     - 0.273%
   * - clock latency at SS, mean arrival at FF
     - 218.6 ps, 128.3 ps
     - 219.4 ps, 129.0 ps
   * - register skew
     - 13.7 ps
     - 14.4 ps
   * - mutants, coverage
     - 28 of 30, 20 of 20 control; 98.6% lines, 98.2% branches
     - the same (the RTL and bench are unchanged)

The tile's mean clock arrival moved by 0.7 ps at FF and 0.8 ps at SS, so
the top's views of it barely move.

Views
-----

The tile's pins, their order and its outline are held to release 1.2's tile
by the ``[frozen]`` table of ``signoff/ddb_tile_r13.toml`` (start = release
1.2's final DEF), and the pin order equals the committed
``views/ddb_tile_pins.csv``. The LEF abstract that the top reads
(``build/ddb_tile_r13/abstract/ddb_tile.lef``) is the same file as release
1.2's, byte for byte: ``diff`` of the two finds no line, since the abstract
covers each routing layer with one obstruction. The Liberty views at SS,
TT and FF are written each in a session of its own from the constraints
without their driving cell, as before.

Sign-off
--------

Run s4, ``signoff run signoff/ddb_tile_r13.toml --release`` on the layout of
r13f (commit 6af5a68's build), 7 minutes at ``-j 8``::

    PASS  placement    4 of 4 items passed
    PASS  frozen       3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       14 of 14 items passed
    SIGNOFF PASS ddb_tile_r13: 30 passed; not applicable: macros, antenna, levels, faults

The top on this tile, run h1 (``doc/releases.rst``, Release 1.3): ``SIGNOFF
PASS ddb_top_r13: 33 passed``, its levels check on run s4.

The project's checks on the new tile: ``make tile-r13-check-hold_buffer_area``
gives 3.48% against the release's 3.6% (the same check with that bound fails
on release 1.2's tile at 6.83%); ``make tile-r13-check-scan_shift`` traces
the four chains (1,208, 1,208, 1,208, 1,209 flops) to their outputs as the
scan listing gives them and shifts every flop's bit through; ``make
eq-tile-r13`` gives EQUIVALENT against the RTL of commit 561bd6f.
