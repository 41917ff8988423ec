Integration notes
=================

Tamalpais-DDB is delivered as one hard macro, ``ddb_top``, with 16 hardened
``ddb_tile`` instances and 16 ``fakeram7_64x256`` SRAMs inside it. This page
lists what the chip around it must provide and what it can rely on.

Clocks
------

``core_clk`` must run at 1.4003 GHz or faster. The block takes 134 core
cycles for each 2,048-pixel line, and the sensor delivers a line every
95.694 ns (10.45 MHz). The block is signed off at 0.714 ns (1.4006 GHz), which
leaves 186 ppm between the sensor's line clock and the core clock. A core clock
below 1.4003 GHz loses lines at the input, since the sources then stall on
``die_ready`` and ``ref_ready``.

``fabric_clk`` runs at up to 500 MHz and is asynchronous to ``core_clk``. In
scan shift both clocks run at 100 MHz.

``core_clk`` enters on the leg's east edge beside the tile row. The clock
source should sit there, since the insertion delay of 650 ps is budgeted from
that pin.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous, active low, and each must
be held for at least 16 ns. A reset of one domain alone is allowed at any time.
After a core reset the block enumerates its tiles and reloads the committed
settings before it raises ``die_ready`` and ``ref_ready``; software can poll
``STATUS.READY``.

Pixel sources
-------------

Both sources must send the same lines with the same ``*_sol``, ``*_sof`` and
``*_eos`` flags. After a core reset the block discards beats on each port until
that port's next ``*_sof``, so both sources must resume with the same swath.
To keep the line rate, each source must be able to deliver 128 beats in every
134 core cycles; the block holds up to three beats of difference between the two
ports.

Records
-------

Records from one tile leave in pixel order; records of different tiles are
interleaved in the order the merge receives them. Each record carries its line
and column. When ``rec_ready`` is held low, records are lost in the tiles and
counted (``LOST`` and the lost-count field of the next record from that tile);
comparison, sums and shifts go on.

Physical
--------

The outline is an L of about 900 x 270 um. The tile row runs along the south
edge, the top's logic and SRAMs sit in the west leg, and the notch above the
row is free for the rasterizer. Die pins are on the leg's west edge, reference
pins on its east edge facing the rasterizer, and records, AHB-Lite, resets and
scan on its north edge. The block routes signals on M1 to M7 and crosses its
tiles only on M7. M8 and M9 carry the supply mesh. The block's static IR drop
is within 2.5% of the supply with the bumps modelled as supply sources on the
M9 straps at 45 um or less a rail; the chip's bump plan must be at least that
dense over the block.

Hand-off views
--------------

``make handoff`` builds the GDS, LEF, gate netlists, SPEF, SDC by mode, and the
tile's Liberty at SS and FF, together with the pin order of both levels. None
of these are committed; they rebuild from the repository.
