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
so the leg's rows get a strap pair every 2.7 um), over the leg's rows only:
west of the first tile, cut at every macro, with the grid's own via stacks
to the M2 rails (VIA23, the M3 fill, VIA34, VIA45) wherever a rail of the
net runs under the new place, and the grid's own vias to the M6 stripes of
the net. Every new shape is a copy of one of the grid's, moved 2.7 um in x.
The longest rail run falls from 3.9 um to about 1.4 um at the hot spots.
Nothing over the SRAMs (their rows are cut away, and they are fed on their
pins), the strip or the tiles, and no change on M7, M8 or M9.

Wires near their timing limit keep their routes: on sign-off's extraction of
the start (``signoff run --only parasitics``), the clock network and the nets
of every path within 10 ps of hold at the fast corner or 20 ps of setup at
the slow corner are held. A via stack that would come within the layer's
spacing plus 0.06 um of a held net's wire is left out, and a strap is cut
around such a wire. The signal nets within that distance of the new metal
are displaced: their wires are removed and routed again, while every other
signal net stands in as fixed special shapes so that the router cannot
move it.
