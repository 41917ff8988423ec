Top routing
===========

Global route stopped (p3)
-------------------------

Global routing ended with congestion over the whole tile row::

    [WARNING GRT-1285] 214 nets must cross the edge of the area from (612.8, 0.0)
    to (618.5, 103.7) um ... Macros there: u_tile_8, u_tile_9.
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put 13,479 of 14,533 overflowing gcells on vertical
layers at y = 80 to 100 um, above the pins of every tile. Its nets were
tile-to-tile hops, such as ``u_tile_12/win_out[685]``, which now ran through a
buffer in the strip at y = 107 um. Placement's ``repair_design`` had put 4,952
buffers on them, because the tile's outputs were driven by registers over long
wires inside the tile and the top saw their slew at up to 281 ps.

The nets between tiles are now held from repair (``hold_block_nets``), and a
port that meets logic gets a buffer beside its pin in both levels. Global
routing then converged with no edge short of tracks.

Router violations (p4, p5)
--------------------------

The detailed router left 312 violations. 268 of them were between the
reference and clock pins on the leg's east edge and the notch of the L, which
the router counts as wide metal::

    [WARNING DRT-9950] 268 violations lie between ports or fixed metal and a
    notch of the die, which counts as an obstruction (first: core_clk).

The rest were tile-to-tile wires against the top's M6 stripes in two
channels, whose stripes ran 0.27 um off the tiles' own. The pins on that edge
now stop 96 nm short of the notch (the spacing to wide metal is 72 nm; 48 nm
left 134 violations), the top's M6 stripes take their offset from the tile's
supply pins, and a halo east of every tile keeps the top's grid out of the
channels. The router then ended with none.

Hold after routing (p6, p7)
---------------------------

Hold met at global route, but after detailed routing it was -6.9 ps (TNS
-58 ps) at the fast corner, on leg registers whose routed clock branches came
up to 86 ps apart. Hold is now repaired once more on extracted wires, and the
changed nets are routed incrementally.

.. list-table::
   :header-rows: 1

   * - run
     - router violations
     - SS setup WNS
     - FF hold WNS
   * - p4
     - 312
     - +4.8 ps
     - -13.3 ps
   * - p6
     - 0
     - +10.9 ps
     - -6.9 ps
   * - p7
     - 0
     - +12.1 ps
     - +0.2 ps

The figures of p7 are from the flow's own report, one corner a session, on
its extraction with the tile's routed views. The SRAM is timed by its
typical-only model with a 10% derate, so its paths are estimates.
