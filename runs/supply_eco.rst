Supply ECO on the released top (release 1.1)
============================================

Release 1.0 signs off the top's static drop at 1.78% with each supply fed
along the whole length of every M9 strap. This record takes the released top
to the bump model of the specification (Layers and power; design review
DR-08) by a metal-only ECO on its final layout.

1. The bump model on the released top
-------------------------------------

``flow/bumps.py`` writes the sources from the final DEF's M9 straps:
58 VDD and 52 VSS bumps at 45 um a rail, VSS offset by half a pitch in x and
y, 16 um pads centred on an M9 strap of their net, sources every 4 um along
that strap under each pad (232 VDD and 208 VSS points). Its output is
committed as ``signoff/ddb_top_bumps.toml`` (generated; its first line names
the generator) and the ECO's configuration includes it. The M9 mesh is not
touched by the ECO, so the same file serves the start and the ECO'd top, and
``[[rebuilt]]`` compares it with the one built from the ECO'd DEF.

Run s0, ``signoff run`` with the release 1.0 configuration and these sources,
``--only power,ir``, on the layout that make rebuilds from 25da6e4's sources
(bit for bit those of release 1.0)::

    FAIL  ir  1 of 2 items passed, 719 s
        fail drop/VDD: 2.3631 % (at most 2.1), 16.5 mV at clkbuf_3_1__f__032107_ (186.732, 59.67)

The VSS item passed (13.7 mV at most, 1.96%; map below). While the ECO was
open, signoff/pending carried ``ddb_top_eco:ir`` with that figure.

In s0 the tiles draw no power: their own sign-off run was not yet in the
build folder, so sign-off took each tile at 0 mW. The tiles are fed by the
M7 straps that cross them, away from the leg. The runs after the tile's own
sign-off run take each tile at that run's power.

2. The cause
------------

``flow/drop_map.py`` reads sign-off's ``ir/VDD.voltage.csv`` and
``VSS.voltage.csv`` (each instance's supply pin and its voltage), the powers
that the drop was solved for, and the final DEF. It sorts the instances into
four regions (the bank column east of the last SRAM column, the SRAM columns,
the rest of the leg, the strip over the tile row), finds for each the via
stack from its M2 rail up to an M5 strap that feeds it and its rail run to
that stack, and reads the drop at that strap from the instances within
0.6 um of it. From s0 (drops in mV; "strap" is the drop at the feeding
strap)::

    VDD  bank column  16.5  clkbuf_3_1__f__032107_ (BUFx16f)  (186.73, 59.67)  strap x=190.572  run 3.84 um  strap 9.8
    VDD  leg logic    14.6  clkbuf_0__032091_ (BUFx24)        (133.38, 161.19) strap x=136.572  run 3.19 um  strap 7.0
    VDD  SRAM column   9.6  g_strip[11] SRAM                  (167.39, 161.14) fed on its own M4 pins
    VDD  strip         6.1  filler at the leg's east edge     (194.40, 107.73) strap x=195.972  run 1.57 um  strap 5.1
    VSS  bank column  14.5  clkbuf_3_1__f__032107_ (BUFx16f)  (186.73, 59.40)  strap x=190.380  run 3.65 um  strap 8.6
    VSS  leg logic    13.7  clkbuf_leaf_0__032108_ (BUFx12f)  (9.13, 35.64)    strap x=6.780    run 2.35 um  strap 12.2
    VSS  SRAM column  13.3  g_strip[0] SRAM                   (22.67, 63.22)   fed on its own M4 pins
    VSS  strip         3.6  filler at the leg's east edge     (194.40, 106.92) strap x=195.780  run 1.38 um  strap 2.9

    current by region (the powers sign-off solved for, 163.4 mA at 0.7 V on the top's own pins):
      bank column    4.71 mA   2.9%
      leg logic     40.32 mA  24.7%
      SRAM column  117.25 mA  71.7%   (16 SRAMs at 5.13 mW each, 82.1 mW)
      strip          1.15 mA   0.7%

Each VDD hot spot sits in the first rows east of an SRAM column. Those rows
begin past the SRAM's halo, so the M5 strap that runs over the halo
(x=185.172 beside the last column, x=131.172 beside the third) has no via
stack on their rails, and the cells draw from the next strap of their net,
3.2 to 3.9 um away, along a single M1/M2 rail pair. At the bank column's
BUFx16f the grid at its strap stands at 9.8 mV and the rail run adds 6.7 mV;
at the third column's BUFx24 root the grid stands at 7.0 mV and the rail
adds 7.6 mV. The rest of the leg's rows have a via stack within 2.7 um.

The SRAMs draw 72% of the leg's current. Sign-off takes each at the macro's
own 3.9 mW plus the limits' 1.2 mW (``power.macro_mw``), 5.13 mW in all. Their
current enters the grid on their own M4 pins and is shared by the M5 to M9
grid above them, so it raises the grid's part of the drop, not the rail's.
Taking the grid part at the hot spot (9.8 mV) to split as the leg's current
does, the SRAMs account for about 7.1 mV of it and the limits' 1.2 mW a SRAM
for about 1.7 mV (an estimate by proportion; no run was made with other SRAM
powers). Without that 1.2 mW the bank column would still read about 14.8 mV,
2.1%, so the rail runs are the cause to mend.

VSS at the leg's south-west corner (13.7 mV) is the grid's own drop there
(12.2 mV at the strap): that corner is the farthest from a VSS bump, and
only a denser bump plan would lower it, which the specification's model
rules out. It passes.

Planned metal
-------------

M5 straps of both nets half way between the grid's own (a shift of 2.7 um,
so the leg's rows get a strap pair every 2.7 um), over the leg's rows only,
cut at every macro, with the grid's own via stacks to the M2 rails (VIA23,
the M3 fill, VIA34, VIA45) and vias to the M6 stripes. Wires near their
timing limit keep their routes: on sign-off's extraction of the start
(``signoff run --only parasitics``), the clock network and the nets of every
path within 10 ps of hold at the fast corner or 20 ps of setup at the slow
corner are held. The signal nets within the layer's spacing plus a clearance
of the new metal are displaced, their wires removed and routed again, while
every other signal net stands in as fixed special shapes so that the router
cannot move it.

That plan was recorded before the first ECO run. The runs below changed it;
section 3 gives why.

The tiles' power changes the picture. Run s1 repeats s0 after the tile's own
sign-off run, so that each tile counts at its 10.93 mW as in ``make
signoff``::

    FAIL  ir  0 of 2 items passed, 730 s
        fail drop/VDD: 2.4916 % (at most 2.1), 17.4 mV at clkbuf_3_1__f__032107_ (186.732, 59.67)
        fail drop/VSS: 2.26 % (at most 2.1), 15.8 mV at u_tile_14 (875.016, 52.083)

With the tiles drawing 175 mW through the M7 straps that cross them, the
grid at the bank column's strap rises from 9.8 to 10.8 mV, and the tiles'
own supply points read up to 14.9 mV on VDD (tile 4) and 15.8 mV on VSS
(tile 14). Sign-off puts each tile's current onto its M6 supply pins at the
tile's centre line; from there it runs along the pins to the M7 straps of
its net, 10.8 um apart and 0.544 um wide (0.74 ohm an um), and up them to
the M8 straps. A second M7 strap of each net between the grid's own halves
that run and its current.

3. The ECO runs
---------------

Every trial below is a scratch run of ``flow/grid_eco.tcl`` on the released
final database with its settings given on the command line, then
``flow/final.tcl``, then ``signoff run --only power,ir,slack`` with the bump
sources (and the tiles at their own run's power), each with its own output
folder, and the flat array check on its netlist and parasitics. The drop is
the worst point of each net; slack is sign-off's worst setup at SS and hold
at FF (or SS where that is worse) over both modes.

.. list-table::
   :header-rows: 1

   * - run
     - metal added
     - held, displaced nets
     - VDD / VSS drop
     - sign-off slack, flat array check
   * - s1 (start)
     - none
     - none
     - 2.49% / 2.26%
     - +12.2 ps setup, +3.2 ps hold (release run)
   * - e1
     - M5 between the grid's own over the whole leg; the router free to move
       neighbours
     - 4,587 held; 10,300 displaced
     - not solved: 70 strap pieces joined nothing (grid check)
     - hold -10.3 ps (SS, a scan input), -5.4 ps (FF); flat insertion delay
       646.5 ps against 615.6 ps
   * - try9
     - as e1, pieces that join nothing left out, clock wires kept 0.2 um
       clear and not crossed on M4 and M6, the other nets fixed, the
       displaced ones routed at twice the spacing
     - 4,587; 3,874
     - 2.52% / 2.27%
     - hold -6.3 ps (FF, die port); flat passes
   * - vA
     - M5 over the leg and M7 over the tile row
     - 4,587; 9,400
     - 2.49% / 2.26% (tiles 13.8 / 14.4 mV)
     - setup -11.1 ps, hold -6.1 ps; flat setup -36.2 ps
   * - vB
     - as vA, clock crossings on M6 cut
     - 4,587; 6,553
     - 2.48% / 2.24%
     - hold -2.7 ps (FF), -2.5 ps (SS)
   * - vD
     - M7 between the grid's own over the whole top
     - 4,587; 966
     - 2.38% / 2.16%
     - not finished (stopped for vH)
   * - vE, vF
     - vD and M5 in the hot columns (vE) or over the whole leg (vF)
     - 4,587; 2,140 and 7,784
     - 2.38% / 2.16%, 2.41% / 2.19%
     - not finished
   * - vG
     - rail ends carried to the halo straps at every SRAM column, and vD
     - 4,587; 3,148
     - not run
     - the router left 3,017 violations at the SRAM pin edges
   * - vH
     - rail ends in the bank column, and vD
     - 4,587; 1,300
     - 1.97% / 2.05% (pass)
     - setup -46.2 ps (SRAM data input), hold -6.3 ps; flat setup -67.9 ps
   * - vJ
     - rail ends in the bank column, M7 over the tile row and strip
     - 4,587; 396
     - pass
     - hold -4.1 ps (FF, reference port, 27 endpoints); flat passes
   * - vK
     - as vJ, the delay cells' nets held and hold at SS
     - 13,268; 323
     - pass
     - setup -7.3 ps, hold -0.5 ps (4 endpoints); flat setup -29.1 ps
   * - vL
     - as vK with margins of 60 ps (setup) and 20 ps (hold), rail ends from
       35 to 115 um
     - 23,567; 269
     - 2.09% / 2.06% (pass)
     - hold -0.02 ps (FF, ``ref_data[95]``, 1 endpoint); flat passes
   * - vN
     - as vL, rail ends kept 0.3 um from clock wires
     - 23,567; 179
     - 2.39% / 2.18%: the hot rail was left out
     - pass; flat passes
   * - vO
     - as vL, rail ends from 38 to 66 um
     - 23,567; 125
     - 2.09% / 2.06% (pass)
     - pass (+13.1 ps setup, +1.1 ps hold); flat passes
   * - vP
     - as vO, rail ends kept 0.12 um from clock wires
     - 23,567; 125
     - 2.37% / under 2.1%: the hot rail was left out
     - pass

What the trials showed:

* M5 straps half way between the grid's own do not reach the hot spots. The
  bank column and the rows beside the SRAM columns are where the leg's clock
  tree branches (dozens of clock nets with M5 and M6 wires within a few um of
  ``clkbuf_3_1__f__032107_``) and where the SRAMs' data and address nets run;
  held, those nets cut the new straps into pieces too short to reach an M6
  stripe. Not held, they moved: the clock arrivals rose by up to 31 ps at SS
  (e1), and hold failed. Where a strap did land near the hot spot (try2,
  with nothing held and the tiles at 0 mW), the drop there moved from 16.5
  to 16.4 mV, since the strap beside the SRAM's halo carries the SRAMs'
  current and stands no lower than the rail it would relieve.
* The tiles need M7: a second M7 strap of each net over the tile row took
  tile 14 from 15.8 to 14.4 mV (VSS) and tile 4 from 14.9 to 13.8 mV (VDD).
  Over the leg the same straps gained 0.7 mV and displaced M7 routes, which
  cost up to 46 ps of setup at SRAM inputs.
* The bank column's rows stop 0.9 to 1.1 um short of the M5 strap over the
  SRAM's halo. Carrying their M2 rails on to that strap, with its own via
  stack, took the hot spot from 17.4 to 11.2 mV (vH). At the SRAM pin edges
  of the other columns the same metal hemmed in the SRAM pins (vG).
* Every new shape near a clock wire moves that net's arrival: with rail ends
  over the bank column's whole height, the reference port's clock branch
  (``clknet_0__032107_`` and ``clknet_1_0_0__032107_``, 1.7 and 2.2 fF more)
  arrived 5 ps later at FF and one port path missed hold by 0.02 ps (vL).
  Keeping the rail ends off clock wires by 0.12 um or more left out the hot
  rail itself (vN, vP). The rail ends were therefore kept to the rows from 38
  to 66 um, where the drop stood over 14 mV (vO).
* Displaced nets rerouted at the layer's own spacing beside clock wires added
  up to 10 fF to a clock root (try9); at twice the spacing, up to 5 fF. Held
  setup margins of 20 ps let rerouted nets take 30 to 70 ps from paths that
  started with more (vA, vH, vK); 60 ps held them.

4. The ECO as landed
--------------------

``make top-grid-eco`` (``flow/grid_protect.tcl``, ``flow/grid_eco.tcl``, then
``flow/final.tcl``; settings in ``flow/ddb_top_eco.mk``) runs on the final
database that make rebuilds from the frozen RTL and scripts, which is bit
for bit that of release 1.0 (its DEF hashes equal before and after this
work). The held nets come from four sessions on sign-off's own extraction of
the start (``signoff run signoff/ddb_top.toml --only parasitics``): func and
shift at SS (setup within 60 ps, hold within 20 ps) and at FF (hold within
20 ps), with every clock net and every net at a delay cell: 23,567 nets.
The make build of commit 841cfec gave, bit for bit as scratch run
vO::

    grid eco: 23567 nets held, 845889 wire shapes
    grid eco: 85 rails carried on to a strap over a halo, 88.0 um of M2, each with a via stack; 18 left out near held nets
    grid eco: 140 M7 straps, 15556.1 um, 2415 vias to M6, 823 vias to M8; left out: 0 vias near held nets, 1 pieces that joined nothing
    grid eco: 125 signal nets displaced by the new metal
    grid eco: 124 signal nets routed again, 125 of them displaced
    [INFO DRT-0199]   Number of violations = 0.

The M7 straps stand 5.4 um from the grid's own over the tile row and the
strip (x from 194.4 um), with the grid's vias onto the tiles' M6 supply pins
and the top's M6 stripes and up to the M8 straps. The rail ends carry the
bank column's M2 rails from 38 to 66 um on to the M5 strap over the last
SRAM column's halo, each with a copy of that strap's via stack. No M5 strap
was added: the trials above found none that reached the hot spots without
moving a clock arrival. No cell was added, removed, moved or resized, and no
endpoint slipped below zero, so no cell was needed to mend one; the change
is metal only. The displaced nets kept their layers (M2 to M7); only M8, the
M8 to M9 vias and M9 are unchanged, and the configuration names those.

5. The ECO's own sign-off
-------------------------

Run e2: ``signoff run signoff/ddb_top_eco.toml --record`` (whole, not a
release run) on the layout of commit 841cfec as make rebuilt it, with the
tile's own run of this session in the build folder::

    PASS  ir, slack (36 of 36), grid, routing, drc, lvs, equiv, crossings, goals (6 of 6), levels, ...
    FAIL  frozen       9 of 10 items passed
        fail layer/M8: 2 changes: VDD (via7_8_544_1600_21_7_78_78 new at 202.68 4.6), VSS (via7_8_544_1600_21_7_78_78 new at 201.88 2)
    FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 11 pins over; worst u_tile_0/win_in[270] 0.481 ns (at most 0.3198), _055860_/Y 0.4504 ns (at most 0.32)
    SIGNOFF FAIL ddb_top_eco (not signed off): 29 passed; failed: frozen, electrical

The drop passes on both nets with the bump model (VDD 2.0867% at
``clkbuf_0__032091_``, VSS 2.0571% at tile 14), setup and hold pass in both
modes at every corner (+13.1 ps setup at SS, +1.1 ps hold at FF), and no
cell was added, removed, moved or resized (126 nets rerouted). The scratch
trials judged only power, ir and slack, so the slew of the rerouted nets
was first seen here: window-bus nets into tile 0, displaced by the rail
ends and routed again at twice the spacing, ran long. The frozen check
counted two new M7-to-M8 vias on the bottom row of M8 straps as changes of
M8; the configuration now names only the M8-to-M9 vias and M9, and has not
been run since. Both stay in signoff/pending; the ECO is not signed off.

The project's checks on the ECO'd netlist and parasitics (``make -k
checks``, this session) all passed: flat array setup +20.58 ps (SS), hold
+9.32 ps (SS) and +3.77 ps (FF); skew 55.5 / 49.6 ps; insertion 620.0 /
391.5 ps; tile clk spread 11.5 / 2.7 ps; neighbour nets 1.02x; utilization
31.4%; hold cells 4.88%; SLVT 4.9%; scan shift through all 12 chains; the
four-state reset. The equivalence checker found the ECO'd netlist
EQUIVALENT to the RTL.

Before and after, from runs ddb_top (release 1.0, whole, tiles at 0 mW),
s1 (bump model, tiles at their power) and e2:
``runs/supply_eco_table.rst`` (generated by ``flow/eco_table.py``).

Not done in that session: the slew fix, a release run of the ECO, and the
clean ``make signoff`` of release 1.1. Section 6 takes them up.

6. Electrical and frozen mended
-------------------------------

Frozen
~~~~~~

Run e2 listed one via per supply net, the first by place: VDD's new
M7-to-M8 via at (202.68, 4.6) and VSS's at (201.88, 2). Read against the
start's DEF, their M8 shapes (0.522 by 1.6 um) lie wholly inside the M8
straps of their net (1.6 um wide, running from x = 2.6 to 942.8 um on those
rows), as do those of every other new via. Four ``--only frozen`` probes on
e2's layout, each with ``M8``, ``V8`` and ``M9`` named and its own output
folder, found how sign-off counts them:

.. list-table::
   :header-rows: 1

   * - probe
     - input
     - layer/M8
   * - probe_order
     - e2's DEF with the listed VDD via moved to the head of its net
     - the same two vias listed
   * - probe_minus2
     - e2's DEF without the two listed vias
     - the next two listed, at (202.68, 26.2) and (201.88, 23.6)
   * - probe_except
     - e2's DEF, ``except = ["via7_8_*"]``
     - fail, and ``frozen.except names that match no change: via7_8_*``
   * - probe_except2
     - e2's DEF, ``except = ["VDD", "VSS"]``
     - pass, with ``note: layer/M8: frozen.except allows 2 changes``

So sign-off counts every new via with a shape on M8 as a change of M8 and
names its changes by net: the two of e2 were the first of 823, not the only
ones. The ECO needs those vias (without them its M7 straps carry nothing to
the mesh), and the exception can only name nets, so
``signoff/ddb_top_eco.toml`` names M8, V8 and M9 as frozen again and excepts
VDD and VSS, with that reason. What the exception no longer sees is covered
by ``checks/frozen_mesh.py`` (``make check-frozen_mesh``, part of ``make
checks``): every M8 and M9 wire of the start and no other, every via on M8,
V8 or M9 of the start, and each new via an M7-to-M8 via whose M8 shape lies
inside an M8 strap of its net in the start. It failed on two bad inputs made
from the ECO'd DEF (``make check-frozen_mesh_bad_input``: a new via moved
1 um off its strap, and an M9 strap shortened by 1 um). The ECO stage leaves
out any M7-to-M8 via whose M8 shape would fall outside the start's M8 and
counts it in its log (12 in the landed ECO, where straps run past the mesh's
east end).

Slew
~~~~

Run e2's 11 pins over the slew limit sat on two nets: ``_032376_`` into
``u_tile_0/win_in[270]`` and ``_047332_`` from ``_070829_`` to eight gates.
Read against release 1.0, ``_032376_`` grew from 12.5 to 192.6 um and
``_047332_`` from 34.9 to 120.4 um; the 125 rerouted nets grew from 6,629 to
10,265 um in all. 118 of them lay west of the tile row, displaced by the rail
ends, whose via stacks stand in the channel that the window bus crosses from
the bank column to tile 0. At twice the spacing, with every other net fixed,
the router found no track there and went round. Routed at the layer's own
spacing (trial t1), the same nets grew by 29 um in all and by 4.3 um at most.
The stage now routes them so, logs each net's growth in
``build/ddb_top/grid_eco/detours.txt``, and fails if one grows by more than
40 um.

Clock spread and FF hold
~~~~~~~~~~~~~~~~~~~~~~~~

The tiles' clock branches (``clk_tile_*``) and the leg's clock nets that feed
them (``clknet_*_clk_leg_root*``) run on M6 in the strip over the tile row,
at y = 104 to 110 um. Run e2's new M7 straps crossed them 358 times over 33
clock nets, each crossing adding its overlap's capacitance unevenly along the
row; the tiles' ``clk`` arrivals spread over 11.5 ps at SS. Cutting the new
M7 straps where they cross clock wires on M6 (``GRID_ECO_M7_CLOCK_CROSSINGS
= M6``) took the spread to 1.2 ps (t1), but cut the straps off the top row
of M8 straps, and tile 14's VSS drop rose to 2.1067%. A strap at a quarter
and at three quarters of the grid's pitch besides the one at half
(``GRID_ECO_M7_SHIFTS = 2.7 5.4 8.1``) brought VSS to 1.96% with the cuts
(t4). The FF hold at the reference port's path stays near where e2 left it:
its clock branch runs past the rail ends, and keeping those 0.12 um or more
off clock wires left out the hot rail (vN, vP), which the VDD drop needs.

Trials of this session
~~~~~~~~~~~~~~~~~~~~~~

Each is a scratch run of ``flow/grid_eco.tcl`` and ``flow/final.tcl`` on the
released final database and the held lists of section 4, then ``signoff run
--only power,ir,slack,electrical,frozen`` (with M8, V8 and M9 frozen and
VDD and VSS excepted) and ``make check-array_clock`` on its netlist and
parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - change from e2
     - rerouted nets, growth
     - VDD / VSS drop
     - slack; electrical; tile clk spread (SS / FF)
   * - t1
     - displaced nets at the layer's own spacing; M7 straps cut at clock
       crossings on M6
     - 124; 6,548.5 to 6,577.7 um, at most +4.3 um
     - 2.0867% / 2.1067% (VSS fails, tile 14)
     - +13.4 ps setup, +2.9 ps hold (FF); pass; 1.2 / 0.7 ps
   * - t2
     - as t1, and every unheld net with a wire from x = 183 to 194.4 um and
       y = 36 to 68 um routed again too
     - 1,207; 37,970 to 37,889 um, at most +10.6 um
     - not run (t1 already kept every net short with 1,083 fewer nets moved)
     - not run
   * - t3
     - displaced nets at the layer's own spacing; M7 straps not cut
     - 124; 6,638.3 to 6,673.4 um, at most +6.8 um
     - 2.0866% / 2.0571%
     - +11.8 ps setup, +2.0 ps hold (FF); pass; not run
   * - t4
     - as t1, with M7 straps at 2.7, 5.4 and 8.1 um from the grid's own
     - 129; 7,393.5 to 7,429.3 um, at most +4.0 um
     - 2.0856% / 1.9586%
     - +14.6 ps setup, +2.1 ps hold (FF); pass; 1.4 / 1.1 ps

t4's settings are the landed ones (commit bb3f27f). ``make top-grid-eco``
rebuilt its DEF byte for byte. Its log::

    grid eco: 23567 nets held, 845889 wire shapes
    grid eco: 85 rails carried on to a strap over a halo, 88.0 um of M2, each with a via stack; 18 left out near held nets
    grid eco: 727 M7 straps, 37090.8 um, 7361 vias to M6, 2047 vias to M8; left out: 0 vias near held nets, 304 pieces that joined nothing, 12 vias to M8 whose M8 shape lies outside the grid's M8; 1444 cuts at held or clock wires
    grid eco: 130 signal nets displaced by the new metal, 0 more freed in the boxes of GRID_ECO_FREE_BOXES
    grid eco: 129 signal nets routed again, 130 of them displaced, 0 freed
    grid eco: routed nets 7393.5 um before, 7429.3 um after; the longest detour net1539 3.959; 0 nets grew by more than 40 um

The 304 pieces that joined nothing are the straps' ends above the clock
cuts in the strip with no M6 stripe or no M8 strap of their net under them;
they were left out. In the picture (``doc/images/ddb_top.png``, drawn by
``flow/picture_top.py``) some tiles show fewer new straps than others: a
strap is kept only where its vias land on the tile's M6 supply pins, and the
tile's pin pattern is not a multiple of the strap pitch.

A slip while this was built: a ``make -p LEVEL=ddb_top`` call, made to read
a variable, ran the default goal with the top's settings in the
environment, and the tile's final layout was rebuilt with the top's
``FINAL_FROM`` and trunk rule (its DEF changed; the top's trials above had
already run). The tile's ECO, final and view folders were removed and
rebuilt with plain ``make``, and the tile's final DEF again hashes as in its
signed-off run (``c72e50d7...``). The Makefile exports each level's settings
and does not clear them for the other level's sub-make; only that kind of
call exposes it.


7. Release run of release 1.1
-----------------------------

Run e3: ``signoff run signoff/ddb_top_eco.toml --release`` (whole), on the
layouts that make rebuilt from commit bb3f27f (the top's ECO'd DEF byte for
byte that of trial t4), right after the tile's own whole run
(``SIGNOFF PASS ddb_tile: 29 passed``) in the same build folder::

    PASS  frozen       11 of 11 items passed, 221 s
            note: layer/M8: frozen.except allows 2 changes
    PASS  electrical   13 of 13 items passed, 250 s
    PASS  slack        36 of 36 items passed, 253 s
    PASS  lvs          7 of 7 items passed, 493 s
    PASS  ir           2 of 2 items passed, 671 s
    PASS  drc          3 of 3 items passed, 1168 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=289.33 period_ns=0.714 setup_slack_ns=0.014557 hold_slack_ns=0.002067 ...
    SIGNOFF PASS ddb_top_eco: 32 passed; not applicable: antenna, faults

Its items: drop VDD 2.0856% (14.6 mV at ``clkbuf_0__032091_``), VSS 1.9586%
(13.7 mV at tile 14); slew at SS 0.2878 ns at worst against 0.3047
(``u_tile_4/win_in[736]``, as in release 1.0); setup +14.6 ps at SS
(``rec_ready`` to the merge's clock gate), hold +2.07 ps at FF (a reset-tree
scan path); no cell added, removed, moved or resized; 131 nets rerouted;
frozen: no change of the netlist, placement, base layers, clock tree, pins,
pin order, outline, V8 or M9, and M8 only through the excepted supply nets.
With that pass the two ``ddb_top_eco`` rows left ``signoff/pending``.

The project's checks on the same layouts (``make -k checks``, this session),
all PASS: flat array setup +20.58 ps (SS), hold +9.30 ps (SS) and +3.77 ps
(FF); skew 56.9 / 43.2 ps and insertion 625.5 / 390.0 ps (SS / FF); tile clk
spread 1.4 / 1.1 ps; neighbour nets at 1.02 times at most; utilization tile
69.6%, top 31.4%; hold cells tile 6.83%, top 4.88%; SLVT 4.9% of 330,506
cells; scan shift through all 4 tile and 12 top chains; the four-state reset
on RTL and netlists; and the M8/M9 mesh against the start
(``check-frozen_mesh``: 114 wires and 1,962 vias kept, 2,047 new M7-to-M8
vias all inside the start's M8 straps). The equivalence checker found both
final netlists EQUIVALENT to their RTL.

The same layout fed along every M9 strap, as release 1.0 was judged (run
eco_m9feed: ``signoff/ddb_top.toml`` with its ``def`` and ``gds`` pointed at
``build/ddb_top/grid_final``, ``--only power,ir``): VDD 1.4623%, VSS 1.3583%.
``runs/supply_eco_table.rst`` sets every figure beside the start's
(regenerated by ``flow/eco_table.py`` from runs ddb_top, ddb_top_start
(s1), e3 and eco_m9feed).

A whole ``--record`` run on the same layouts wrote the ``ddb_top_eco`` rows
of ``runs/signoff.csv``. The clean ``make signoff SIGNOFF_FLAGS=--release``
of release 1.1 (fresh clone of commit 65acf9b, every step passed, 56 min 30 s)
is in ``runs/clean_signoff.rst``.
