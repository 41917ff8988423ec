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

Whole runs and the hold ECO
---------------------------

The first whole ``signoff run signoff/ddb_top.toml`` (p10, on the tile with
its new grid) passed DRC, LVS, IR drop, power, clocks, crossings and
equivalence, and failed three checks::

    fail hold/func/FF: -0.002467 ns ... ref_data[76] to u_linebuf.u_ref_port.taken[76]$_DFF_P_/D; 3 of 43837 endpoints miss
    fail hold/shift/FF: -0.006835 ns ... scan_in[10] to u_status_xfer.lost_high[15]$_DFF_P_/SI; 5 of 43849 endpoints miss
    fail synth/test=workload: ... ddb_tile_link.sv: ... link: more credits returned than buffer entries

The hold misses are all paths from input ports. Their budgets count from the
register nearest the mean clock arrival (about 317 ps at FF), while the input
registers of the line-buffer ports sit behind a clock gate and four more
buffer levels (about 395 ps). Sign-off's extraction puts those branches some
8 ps later than the router's own, and sign-off times one corner a session,
where the reference register is not the one chosen with both corners loaded.
The flow read the same paths at +4 to +8 ps.

The gate-level runs simulate the tiles as RTL behind the synthesized reset
tree. From a random start, the tree can pass a short low pulse to a tile
before the real reset arrives, and the tile's credit assertion then judged
state that no reset had cleared. The tile assertions now wait until a reset
has lasted 8 cycles (commit 561bd6f). The synthesized tile netlist is the same
as before.

The fix for hold is a scripted ECO stage on the routed top (``flow/eco.tcl``,
commit 25da6e4). A pass at the slow corner lists the port endpoints within
60 ps of setup. Then, in a session of the fast corner alone for each mode,
every endpoint that an input port reaches with less than 12 ps of hold gets an
HB1 delay cell in front of it, and only the changed nets are routed again. A
first version judged both corners in one session and left one endpoint
0.36 ps short at sign-off (p11). The single-corner version put in 170 cells
for func and 3 for shift and left 6 endpoints of the merge alone, which are
within 60 ps of setup and keep 6.4 ps of hold.

.. list-table::
   :header-rows: 1

   * - run
     - sign-off setup (SS)
     - sign-off hold (FF)
     - gate-level runs
     - levels
   * - p10
     - +12.2 ps
     - -6.8 ps (shift), -2.5 ps (func)
     - 0 of 24 (synthesized netlist)
     - pass
   * - p11, two-corner ECO
     - +10.1 ps
     - -0.36 ps (func and shift)
     - 12 of 24 (final netlist, seed 3)
     - fail, tile RTL changed after its run
   * - p12, single-corner ECO
     - +12.2 ps
     - +3.2 ps (func and shift)
     - 24 of 24
     - pass

The whole run on p12 (layout of commit 25da6e4, RTL of commit 561bd6f, the
tile's whole run passing on the same GDS and RTL) ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  crossings    8 of 8 items passed, 122 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  grid         7 of 7 items passed, 256 s
    PASS  bench        16 of 16 items passed, 259 s
    PASS  parasitics   3 of 3 items passed, 294 s
    PASS  electrical   13 of 13 items passed, 298 s
    PASS  slack        36 of 36 items passed, 308 s
    PASS  corners      11 of 11 items passed, 310 s
    PASS  rtl          7 of 7 items passed, 438 s
    PASS  coverage     3 of 3 items passed, 463 s
    PASS  lvs          7 of 7 items passed, 513 s
    PASS  macros       11 of 11 items passed, 517 s
    PASS  power        4 of 4 items passed, 644 s
    PASS  exceptions   3 of 3 items passed, 782 s
    PASS  clocks       16 of 16 items passed, 782 s
    PASS  constrained  19 of 19 items passed, 782 s
    PASS  sdc          21 of 21 items passed, 782 s
    PASS  routing      6 of 6 items passed, 846 s
    PASS  gatesim      24 of 24 items passed, 989 s
    PASS  ir           2 of 2 items passed, 1002 s
    PASS  mutants      2 of 2 items passed, 1979 s
    PASS  drc          3 of 3 items passed, 2613 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ddb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in runs/signoff.csv: static drop 1.78% (12.5 mV) against the
top's 2.1%, 289.3 mW with each tile at its own run's power, clock latency
548 ps and skew 46.6 ps over the top's own registers, 88,336 timed endpoints.
