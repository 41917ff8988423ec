Integration notes
=================

Tamalpais-DDB compares the sensor's image of a photomask die with the
reference that the rasterizer renders from the mask data, one 2,048-pixel line
every 134 core cycles, and sends a record for every pixel whose residual
exceeds its threshold. It is delivered as one hard macro, ``ddb_top``,
hardened in ASAP7 for 1.40 GHz (and, as the grade of release 1.4, for 1.50
GHz: section The 1.50 GHz grade), which contains 16 hardened ``ddb_tile``
instances in a row and 16 ``fakeram7_64x256`` SRAMs.

Hand-off views
--------------

``make handoff`` builds the views of both levels, the tile first, for
release 1.7 and then the 1.50 GHz grade (sections Release 1.7 and The 1.50
GHz grade below say where each lies). Only the pin order is committed
(``views/``). Every other view is rebuilt from the repository into
``build/``. The table below is release 1.3's. Release 1.3's tile is built in
a folder of its own, ``build/ddb_tile_r13`` (``make tile-r13-X``), with the same RTL, pins,
pin order and outline as the tile of releases 1.0 to 1.2 (``build/ddb_tile``,
``make tile-X``), and its scan chains regrouped by clock leaf (Scan, below).
Below, ``LEVEL`` stands for ``ddb_top`` or ``ddb_tile_r13``, and ``make
top-X`` or ``make tile-r13-X`` builds target ``X`` of one level.

.. csv-table::
   :header: file, made by, corner or mode, used for
   :widths: 34, 26, 14, 26

   ``build/ddb_top/final/ddb_top.gds``, "``gds``, ``flow/stream_gds.py``", , "chip assembly, tile layouts merged"
   ``build/ddb_tile_r13/final/ddb_tile.gds``, "``gds``, ``flow/stream_gds.py``", , the tile alone (already in the top GDS)
   ``build/ddb_top/handoff/ddb_top.lef``, "``handoff``, ``flow/handoff.tcl``", , placing and routing the chip
   ``build/ddb_tile_r13/abstract/ddb_tile.lef``, "``abstract``, ``flow/abstract.tcl``", , a hierarchical view of the top
   ``build/LEVEL/final/LEVEL.v``, "``final``, ``flow/final.tcl``", , "chip timing, gate-level simulation, equivalence"
   ``build/LEVEL/final/LEVEL.spef``, "``final``, ``flow/final.tcl``", one extraction for SS and FF, chip timing
   "``build/LEVEL/handoff/LEVEL_func.sdc``, ``LEVEL_shift.sdc``", "``handoff``, ``flow/handoff.tcl``", "``func``, ``shift``", clocks and port budgets
   "``build/ddb_tile_r13/abstract/ddb_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``", "``abstract``, ``flow/abstract.tcl``", "SS, TT, FF in ``func``", timing the top with the tiles as cells
   "``build/LEVEL/final/report_slow.log``, ``report_fast.log``", "``report``, ``flow/report.tcl``", "SS, FF in ``func``", the flow's own timing of the final layout
   ``views/LEVEL_pins.csv`` (committed), "``pins``, ``flow/pin_order.tcl``", , "edge, layer and centre of every signal pin"

For the top, the folder ``final`` in these paths stands for the released
stage: ``build/ddb_top/r13_final`` in release 1.3, ``rec_final`` in release
1.2 and ``grid_final`` in release 1.1; the top's LEF and SDC in
``build/ddb_top/handoff`` are written from the released stage. Release 1.3's
top is release 1.2's, held: its DEF, netlists, SPEF and SDC are release 1.2's
byte for byte (``make check-held_layout``), its database is that DEF read
with the new tile's LEF, and its GDS merges in the new tile's layout.

Release 1.3's tile views against release 1.2's: the LEF abstract is the same
file byte for byte, since the abstract covers each routing layer with one
obstruction, and the pins, their order and the outline are held by sign-off's
frozen check. The Liberty views, GDS, netlist, SPEF and SDC are rebuilt from
the new tile. Its mean clock arrival moved by 0.7 ps at FF and 0.8 ps at SS
(sign-off's figures, ``runs/tile_hold_recovery.rst``), and the top's slack,
VDD drop and clock figures on the new views equal release 1.2's; the chip's power
fell by 0.38 mW with the tiles' own.

The PDK has no layout for ``fakeram7_64x256``, so each SRAM stands in the top
GDS as the pins and obstructions of its LEF only. The top netlist instantiates
``ddb_tile`` and the SRAM as cells, and the tile netlist comes separately.

Each level has one SPEF, from the flow's extraction with one set of RC rules.
Sign-off also uses one set of RC rules for the slow and the fast corner, so the
same SPEF serves both. Each SDC is written
flat from ``constraints/LEVEL_MODE.sdc`` in a session of its own mode, at the
slow corner with the clock tree built. Its port budgets are therefore
referenced to the register clock pin nearest the mean arrival, as sign-off
timed them. Each tile Liberty view is written in a session with only its own
corner loaded, from the ``func`` constraints without ``set_driving_cell``, so
no driving cell is counted into its arcs. The top's constraints add the driver
again.

``make pins`` writes ``build/LEVEL/final/LEVEL_pins.csv`` from the final
layout, and sign-off compares it with the committed copy under ``views/``.

Physical
--------

Outline
~~~~~~~

The outline is an L, set by ``flow/ddb_top_floorplan.tcl`` from the settings in
``flow/ddb_top.mk``. Its bounding box is 945.648 x 270.000 um, or 255,325 um2
(``die_area_um2`` in ``runs/signoff.csv``), with the origin at the south-west
corner. The west leg is 190.080 um wide over the full height and holds the
SRAMs and the top's logic. East of it, a band 114.750 um high runs along the
south edge and holds the tile row and a 10 um strip above it. The notch, from
x = 190.080 um eastward above y = 114.750 um, is outside the macro and is left
for the rasterizer. The L itself covers about 138,000 um2.

Each tile is 42.768 x 104.760 um, 4,480.38 um2 (``runs/signoff.csv``), sized
from its scan-inserted netlist at 62% utilization and an aspect ratio of 2.5
(``flow/ddb_tile.mk``). Tile i stands at x = 194.400 + 47.088 i um on the
south edge, so every channel between tiles is 4.32 um wide and the row ends at
x = 943.488 um. The gap of the same width west of tile 0 belongs to the leg,
where the window bank meets the tile.

Inside the macro, no cell is placed in a channel between tiles or east of the
row's end. A soft blockage keeps the strip above the row for the clock trunk,
the reset and ``scan_en`` trees and the return of scan chains 0 to 3. The
SRAMs have a halo of 2 um.

The pins on the leg's east edge stop 0.096 um short of the notch, because the
router counts the notch as wide metal. Chip wires in the notch must keep the
wide-metal spacing to them. The LEF abstract gives the bounding box as the
macro's size and is written with every occupied layer obstructed over the
block, M9 included. Check that its obstructions follow the L before anything
is placed in the notch.

Pins
~~~~

The top has 447 signal pins, 0.192 um long and two tracks apart, on two layers
an edge (``views/ddb_top_pins.csv``). The south edge, under the tile row, has
none.

.. csv-table::
   :header: edge, pins, layers, interfaces
   :widths: 14, 8, 18, 60

   west, 133, "M4 79, M6 54", "die pixels, y = 100.0 to 170.0 um"
   east (facing the notch), 134, "M4 76, M6 58", "``core_clk`` at y = 116.1 um, reference pixels at y = 150.0 to 229.9 um"
   north, 180, "M5 106, M7 74", "AHB-Lite with ``fabric_clk`` and ``fabric_rst_n`` at x = 6.0 to 76.0 um (88 pins), ``core_rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` at x = 82.1 to 118.0 um (26), records at x = 124.0 to 184.0 um (66)"

Inside the macro, every tile has 1,004 pins on each side edge (610 on M4, 394
on M6, at y = 23.2 to 81.7 um), each east pin at the offset and layer of its
west partner, and ``clk``, ``rst_n`` and ``scan_en`` on M5 at the middle of its
north edge (``views/ddb_tile_pins.csv``).

Layers and supply
~~~~~~~~~~~~~~~~~

The top routes its signals on M1 to M7 and crosses the tiles only on M7. The
tiles route on M1 to M6. M8 and M9 carry nothing but the supply mesh, which
spans the whole L, and the top's supply pins are its M9 straps. The grid below
is the one that ``flow/ddb_top_floorplan.tcl`` and
``flow/ddb_tile_floorplan.tcl`` build, with ``M7_PITCH``, ``MESH_PITCH`` and
``PDN_M5_PITCH`` from the ``.mk`` files, and the supply ECO of release 1.1
(``flow/grid_eco.tcl`` with ``flow/ddb_top_eco.mk``) adds to it.

.. csv-table::
   :header: layer, direction, width, pitch of each net, role
   :widths: 10, 14, 12, 20, 44

   M2, horizontal, 0.018 um, 0.54 um, "rails over the cell rows; in the window bank's column from y = 38 to 66 um carried on to the M5 strap over the last SRAM column's halo (release 1.1)"
   M5, vertical, 0.12 um, 5.4 um (tile 2.7 um), straps over the cell rails
   M6, horizontal, 0.288 um, 5.4 um, in step with the tiles' M6 supply pins
   M7, vertical, 0.544 um, "10.8 um over the leg, 2.7 um over the tile row and strip (release 1.1)", "straps across the tiles, landing on their M6 pins; over the tile row and strip cut where they would cross clock wires on M6 (release 1.1)"
   M8, horizontal, 1.6 um, 21.6 um, "mesh, VDD and VSS 1.0 um apart"
   M9, vertical, 1.6 um, 21.6 um, "mesh and supply pins, VDD and VSS 1.0 um apart"

The block is signed off on the specification's bump model (Tamalpais-DDB
specification, Layers and power). The sources are in
``signoff/ddb_top_bumps.toml``, generated by ``flow/bumps.py`` from the M9
straps, and the release configuration ``signoff/ddb_top_eco.toml`` includes
them. The bump plan that the block needs, and that release 1.1 is signed off with (run e3 of the supply ECO):

* one VDD and one VSS bump every 45 um in x and y, VSS offset from VDD by
  22.5 um in both (58 VDD and 52 VSS bumps over the L);
* 16 um pads, each centred on the nearest M9 strap of its net;
* each pad feeding its M9 strap at points every 4 um along the strap under the
  pad (232 VDD and 208 VSS points).

A sparser plan, or one that feeds the straps at one point a bump, is not
covered. The drops of the two levels add, and their shares of the 2.5% limit
are 2.1% in the top and 0.4% in the tile; each tile's own run feeds it over
its M6 pins.

With that model the top reads 2.09% on VDD, at the large clock root buffer
``clkbuf_0__032091_`` beside the third SRAM column (133.4, 161.2 um), and 1.96%
on VSS, at tile 14's supply pins, with each SRAM at about 5.1 mW and each tile
at 10.93 mW (its own run): 2.0856% and 1.9586% in release 1.1 (run e3),
2.0861% and 1.9586% in release 1.2 (run r4). The VDD worst point is that
buffer's own current into the M1 rail, so its load decides it: a net on the
track beside its output wire moves the drop by about 0.02 points
(``runs/rec_ready_eco.rst``). Release 1.0, with the same model, read 2.49% and
2.26%; fed along every M9 strap, as release 1.0 was signed off, it read 1.78%.

Power is taken in the ``func`` mode at the typical corner with ``core_clk`` at
0.714 ns, the sign-off defaults, since ``[power]`` sets no mode, corner or
workload. The top's activity comes from the top testbench's ``workload`` run,
two swaths back to back (70 and 66 lines of mask-like images with 60 planted
defects each, Test cases). Each tile copy counts at its own sign-off run's
power, whose activity comes from the tile testbench's first run, ``flat``
(100 lines with no shift, noise and 30 planted defects).

.. csv-table::
   :header: figure, limit, value, run
   :widths: 36, 10, 18, 36

   "static drop, top, bump model", 2.1%, "VDD 2.09% (14.6 mV), VSS 1.96% (13.7 mV)", "``signoff run --release`` of the supply ECO's configuration (run e3), check ir"
   "static drop, top, fed along every M9 strap (release 1.0)", 2.1%, 1.78% (12.5 mV), "``signoff run`` of the release 1.0 configuration, check ir"
   "static drop, tile", 0.4%, 0.26%, "``signoff run`` of the tile, check ir"
   "power of the macro, tiles and SRAMs included", , 289.3 mW, "``signoff run`` of the top, check power"
   power of one tile, , 10.93 mW, "``signoff run`` of the tile, check power"

Clocks
------

.. csv-table::
   :header: clock, pin, ``func``, ``shift``
   :widths: 14, 40, 32, 14

   ``core_clk``, "east edge of the leg, M6, x = 189.888, y = 116.112 um", "0.714 ns signed off, at least 1.4003 GHz", 10 ns
   ``fabric_clk``, "north edge, M5, x = 75.276, y = 269.904 um", up to 500 MHz (2.0 ns), 10 ns

A 10.45 MHz sensor delivers a line every 95.694 ns, and the block takes 134
core cycles for each. At 0.714 ns those take 95.676 ns, which leaves 186 ppm
between the sensor's line clock and ``core_clk`` (Tamalpais-DDB specification,
Line rate). ``core_clk`` must therefore stay between 1.4003 GHz and the
signed-off 1.4006 GHz. Below 1.4003 GHz the sources stall on ``die_ready`` and
``ref_ready`` and lines are lost at the input.

``fabric_clk`` is asynchronous to ``core_clk``. Every crossing between them is
a two-stage synchronizer or handshake data held stable behind one, bounded to
one core period in ``func`` and one shift period in ``shift``, so the chip
need not relate the two clocks. In scan shift both run at 100 MHz.

Both modes use 25 ps of setup and 8 ps of hold uncertainty on every clock and
5% early and late derates on cells and nets, with 10% on the SRAM's cells.
Jitter on either clock must fit within these uncertainties.

``core_clk`` enters beside the strip, runs in a buffered trunk on M6 and M7 to
the middle of the row, and branches there as a balanced binary tree to the 16
tile ``clk`` pins. The leg's registers are balanced to the same arrival, and
``fabric_clk`` has its own tree in the leg. The chip's clock should arrive
from the notch side, since the insertion delay counts from the ``core_clk``
pin. The targets below are those of the Tamalpais-DDB specification, Clocking.

.. csv-table::
   :header: figure, target, value
   :widths: 50, 20, 30

   insertion delay of ``core_clk``, 650 ps, 615.6 ps at SS, 388.2 ps at FF
   skew across the array, 120 ps, 54.5 ps at SS, 47.0 ps at FF
   spread of tile ``clk`` arrivals, 15 ps, 1.4 ps at SS, 1.1 ps at FF

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low, and each
is synchronized in its own domain. Either may be asserted alone at any time.

.. csv-table::
   :header: reset, minimum low, clears, keeps
   :widths: 16, 12, 44, 28

   ``core_rst_n``, 16 ns, "line buffers, window bus, tiles, solver, merge, counters, the core side of both handshakes", the registers and the committed set
   ``fabric_rst_n``, 16 ns, "staging and committed registers, generations, the counters' fabric copies, the fabric side of both handshakes","everything in the core, with the settings in force"
   both, 16 ns, everything,

The 16 ns are 8 fabric and 23 core cycles at the functional rates, which
covers each domain's synchronizer of the other's reset and lets the
synchronous resets clear every pipeline and credit counter. Both clocks must
therefore run while a reset is held, and with a slower ``fabric_clk`` the
reset must last at least 8 of its cycles. The top testbench's ``min_resets``
run holds both resets for exactly 16 ns at power-up and then each alone.

After a core reset the ports close within 6 core cycles of ``core_rst_n``
falling (``die_ready``, ``ref_ready`` and ``rec_valid`` go low), and during the
first 6 cycles after power-up their outputs are undefined. When the reset ends,
the top enumerates the tiles, fetches the committed set from the fabric side,
sends it to the tiles, and only then opens the input ports and sets
``STATUS.READY``. Each port then discards beats until its next ``*_sof``.

After a fabric reset alone the registers return to their reset values and the
core goes on with the settings in force. ``hreadyout`` is low during the reset
and for the two or three fabric cycles after it, so an access in the first
cycle after ``fabric_rst_n`` rises gets wait states and then OKAY. From
release 1.7 on, an ERROR whose first cycle the reset meets still takes its
second cycle, with ``hreadyout`` high at the first edge of the register
file's reset. The bus master need not be reset with ``fabric_rst_n``. From
release 1.6 on, a transfer that the reset meets waits with the rest and then
ends as one made after the reset, and the master must not address the block
while both resets are held. The full behaviour is given in the Tamalpais-DDB
interface, AHB-Lite and Resets.

Scan
----

The top has 12 chains on ``scan_in[11:0]`` and ``scan_out[11:0]``, with one
``scan_en`` for all. Chains 0 to 3 run through the tiles in the RTL, from tile
0's west edge to tile 15's east edge, and return along the strip. The tile's
four chains and the top's chains 4 to 11 are stitched by location after global
placement (``flow/stitch.tcl``), with each clock's flops cut into chains of
equal count. From release 1.3 the tile's chains are then regrouped by clock
leaf once the tile's clock tree stands (``flow/restitch.tcl``): each keeps its
flops and its count, visits all flops of one leaf together and the leaves in
the tree's depth-first order (Tamalpais-DDB specification, Scan). The order of
the flops in a tile's chain therefore differs from release 1.2's; the scan
check lists it.

.. csv-table::
   :header: chains, clock, flops
   :widths: 20, 20, 60

   "0, 1, 2", ``core_clk``, "19,328 each (16 x 1,208)"
   3, ``core_clk``, "19,344 (16 x 1,209)"
   4 to 10, ``core_clk``, "the top's core flops, in equal shares"
   11, ``fabric_clk``, the top's fabric flops

The chains hold 89,263 flops in all and each tile 4,833 (Tamalpais-DDB,
Targets and results, from ``make top-check-scan_shift`` and
``make tile-r13-check-scan_shift``), which leaves 11,935 for chains 4 to 11;
release 1.2's ECO added 68 flops to chain 10. The
tile's counts follow from ``SCAN_CHAINS`` in ``flow/ddb_tile.mk``, four chains
on ``clk``. A full load of chain 3 takes 193.4 us at 100 MHz.

The scan flops are SDFH cells, which have only a QN output, so every hop
inverts. A bit loaded into the n-th flop of a chain is ``scan_in`` inverted
n - 1 times, and it leaves at ``scan_out`` inverted once for each flop of the
chain. Chains 0 to 3 have an even count, so they return their input
uninverted. The scan check writes the order and inversions of every chain to
``build/checks/ddb_top/scan/chains.txt``.

``scan_en`` must be held at 0 in functional operation, where it is timed as a
constant. During shift it is held at 1 and both clocks run at 100 MHz. There is
no separate capture mode, so the ``func`` constraints time the block with
``scan_en`` low.

Port budgets
------------

Every budget counts from the mean arrival of the clock at the block's
registers, not from its clock pin. An input delay is the part of the period
that the chip takes before the pin, and an output delay the part that it takes
after. A minimum of 0 means that the chip may change an input, and must expect
an output to change, from that clock edge on. Every input is timed with a
``BUFx2_ASAP7_75t_R`` driver and every output with a load of 5 fF
(``constraints/ddb_top_func.sdc``, ``constraints/ddb_top_shift.sdc`` and
``[[timing.port]]`` in ``signoff/ddb_top.toml``).

.. csv-table:: ``func``
   :header: interface, ports, input delay, output delay, clock
   :widths: 14, 40, 17, 17, 12

   die pixels, "``die_valid``, ``die_data``, ``die_sol``, ``die_sof``, ``die_eos`` in, ``die_ready`` out", 0 to 320 ps (44.8%), 0 to 320 ps (44.8%), ``core_clk``
   reference pixels, "``ref_valid``, ``ref_data``, ``ref_sol``, ``ref_sof``, ``ref_eos`` in, ``ref_ready`` out", 0 to 250 ps (35.0%), 0 to 250 ps (35.0%), ``core_clk``
   records, "``rec_ready`` in, ``rec_valid``, ``rec_data`` out", 0 to 360 ps (50.4%), 0 to 360 ps (50.4%), ``core_clk``
   AHB-Lite, "``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready`` in, ``hreadyout``, ``hresp``, ``hrdata`` out", 0 to 1.0 ns (50%), 0 to 1.0 ns (50%), ``fabric_clk``
   resets, "``core_rst_n``, ``fabric_rst_n``", "at most 714 ps to the first synchronizer stage, no hold", , none
   scan, "``scan_in``, ``scan_out``", "at most 3 ns, no hold", "at most 3 ns, no hold", none (static)
   scan enable, ``scan_en``, held at 0, ,

.. csv-table:: ``shift``
   :header: interface, ports, input delay, output delay, clock
   :widths: 14, 40, 17, 17, 12

   "core ports, chains 0 to 10", "``scan_en``, ``scan_in[10:0]``, the pixel inputs and ``rec_ready`` in, ``scan_out[10:0]``, ``die_ready``, ``ref_ready``, ``rec_valid``, ``rec_data`` out", 0 to 3.0 ns (30%), 0 to 3.0 ns (30%), ``core_clk``
   "fabric ports, chain 11", "``scan_in[11]`` and the AHB-Lite inputs in, ``scan_out[11]`` and the AHB-Lite outputs out", 0 to 3.0 ns (30%), 0 to 3.0 ns (30%), ``fabric_clk``
   resets, "``core_rst_n``, ``fabric_rst_n``", "at most 10 ns, no hold", , none

``scan_en`` is held at 1 through the shift, and its arrival is budgeted like
the other core inputs. The tile views carry the tile's own budgets, 40% of the
period outside each edge (Tamalpais-DDB specification, Tile port budgets).

Pixel sources
-------------

All streaming ports use valid and ready, and a beat is transferred in a cycle
in which both are high. A valid beat must stay unchanged until it is
transferred. ``die_ready`` and ``ref_ready`` come straight from registers, and
every pixel input goes straight into the input register.

A line is 128 beats. Beat c carries column c of every strip, so byte k of
``die_data`` and ``ref_data`` is pixel 128k + c. ``*_sol`` marks beat 0 of
every line, ``*_sof`` beat 0 of a swath's first line and ``*_eos`` beat 127 of
its last line. A swath has at least 5 lines. The sources must follow these
rules:

* Both sources send the same lines with the same flags. The block uses the
  die stream's flags once the streams are joined and reads ``ref_sof`` only to
  find the swath start (``ref_sol`` and ``ref_eos`` are not read).
* Each source must be able to deliver 128 beats in every 134 core cycles. The
  block joins the streams beat by beat and lets one source run up to three
  beats ahead of the other.
* After a core reset each port discards beats until its own ``*_sof``, so both
  sources must resume with the same swath.
* A swath may follow the previous one directly, and the line rate is kept
  across the boundary. After the last swath of a job the block drains without
  further input.

Records
-------

``rec_valid`` and ``rec_data`` come from registers, and a record is held until
``rec_ready`` takes it. Records are made only while ``CONTROL.REC_EN`` is set.
Each record carries its column, its line within the swath and the count of
records lost before it in its tile, saturating at 255 (format in the
Tamalpais-DDB specification, Records and sums on the credit chain). Records of
one tile leave in pixel order, and records of different tiles are interleaved
in no fixed order.

The sink may hold ``rec_ready`` low at any time. The top's record FIFO then
fills, then the tiles', and further records are dropped and counted in the
tile that made them. The count comes out in the lost-count field of that
tile's next record and is summed in ``LOST``. Comparison, sums and shifts go
on unaffected.

Release 1.2 (built by ``make top-rec-eco``, signed off by run r4) changes the record
port inside the top alone. The pins, their order, the outline, the supply
mesh and the port budgets are those of release 1.1, and the handshake is the
same. ``rec_data`` then comes from two registers through one 2:1 mux whose
select is a register, so it can change one mux delay after the clock where
release 1.1 drove it from a register, and the top holds 18 records while
``rec_ready`` is low where release 1.1 held 17. ``rec_ready`` reaches five
control flops and no clock-gate enable, counter or data register. Those five
take their clock from a branch of their own, and the port registers stay
within 30.1 ps of their mean arrival at every corner, as the port budgets
assume. The ``rec_ready`` paths keep at least 103.0 ps of setup at SS and
20.3 ps of hold at FF, and the record outputs 63.1 ps of setup at SS and
34.4 ps of hold at FF (``runs/rec_ready_eco.rst``, release run r4). The
nets that the ECO routed carry a non-default rule of three times the
layer's spacing on M6 and M7 (``rec_eco_spacing``, as ``TAPERRULE`` on their
segments there).

The registers, their reset values and the commit protocol are given in the
Tamalpais-DDB interface, sections Registers and Commit and apply.

Estimates from the SRAM model
-----------------------------

``fakeram7_64x256`` has a typical-only timing model, so the constraints time
its cells with derates of 0.90 early and 1.10 late at both corners. Every
figure below rests on that model and is an estimate:

* setup and hold of the SRAM read paths (from an SRAM output) and of the SRAM
  input paths (address, data and write controls), which count towards the
  top's signed-off +14.6 ps of setup at SS and +2.1 ps of hold at FF (release 1.1)
  (``runs/signoff.csv``)
* the SRAM read, with 397 ps of setup slack at SS at its worst
* the SRAM's 50 ps hold, which 993 delay cells meet together with the lead of
  the SRAM clock pins over their address and data registers (about 44 ps at
  SS and 35 ps at FF)

The SRAM's Liberty view carries about 3.9 mW of its own at the signed-off
clock, and sign-off adds the 1.2 mW of the specification's limits on top, so
the power and IR-drop figures take each SRAM at about 5.1 mW, well above the
1.2 mW that the specification sets. The drop near the SRAMs is therefore
overstated.

Tile views against flat timing
------------------------------

Sign-off times the top with the tile's Liberty views, so a tile-edge path
ends or starts at the view's arcs. The flat array check (``make
check-array_timing``) reads both netlists with their parasitics at once and
notes the worst path between registers across each crossing. On the layouts
of 25da6e4 they compare as follows (worst slack in ps; sign-off from its
timing tables of the whole run, flat from the check's notes):

.. csv-table::
   :header: crossing, "setup at SS, views", "setup at SS, flat", "hold at FF, views", "hold at FF, flat"
   :widths: 24, 19, 19, 19, 19

   tile to tile, 183.4, 185.4, 33.3, 35.2
   window bank to tile 0, 109.7, 139.4, 24.0, 29.0
   tile 0 to the merge, 319.7, 284.9, 8.6, 8.2

Between tiles the views are within 2 ps of flat timing. Into tile 0 they are
pessimistic by 30 ps of setup and 5 ps of hold, since they count the tile's
inputs from its mean clock arrival. Out of tile 0 the views read 35 ps more
setup than flat timing, so that crossing has 285 ps, not 320. Sign-off judged
the views' figures. The flat check judged every path between registers
(setup +20.6 ps at SS, hold +3.8 ps at FF) and printed the crossings as
notes. All three crossings lie inside the macro.

On release 1.3's layouts (the new tile and the held top), the flat check
notes: tile to tile +188.8 ps of setup at SS and +33.8 ps of hold at FF,
window bank to tile 0 +155.3 and +23.0 ps, tile 0 to the merge +272.0 and
+17.6 ps; every path between registers keeps +25.07 ps of setup at SS and
+4.61 ps of hold at FF (``make check-array_timing``, the run of Tamalpais-DDB,
Status).

Release 1.5
-----------

Release 1.5 is the 1.40 GHz part with its power recovered, and it takes
release 1.3's place on the chip: the same function and port behaviour
cycle by cycle, L outline, pins, pin order (``views/ddb_top_pins.csv``,
``views/ddb_tile_pins.csv``), tile row, SRAM places, M8/M9 mesh and bump
plan, with the VSS M8 straps of the 1.50 GHz grade (four over the leg's
south-west corner, five over tile 14). Nothing seen at a port or register
changes, so the interface and every requirement of the clocks, resets and
ports above hold as they are.

Hand-off views: ``make handoff`` builds release 1.5's views and then the
grade's, the same kinds as the table above:

* the tile: ``build/ddb_tile_r15/`` (``final/ddb_tile.gds``, ``.v``,
  ``.spef``, ``_pins.csv``; ``abstract/ddb_tile.lef``, the same file as
  release 1.2's and 1.3's, and the Liberty views ``ddb_tile_slow.lib``,
  ``_typical.lib``, ``_fast.lib``; ``handoff/`` with ``ddb_tile_func.sdc``
  and ``ddb_tile_shift.sdc``);
* the top: ``build/ddb_top/r15_final/`` (``ddb_top.gds`` with the tile
  merged, ``.v``, ``.spef``, ``_pins.csv``) and ``build/ddb_top/handoff/``
  (``ddb_top.lef``, ``ddb_top_func.sdc``, ``ddb_top_shift.sdc``).

Power in sign-off's figures on the locked testbench's workload: the chip
263.22 mW (release 1.3: 289.03), each tile 10.371 mW in its own run
(10.907). 16.78 mW of the saving is the SRAM model's clock charge on edges
at which the SRAM is not accessed, which a real macro may not charge at all
(design review R15-01); the tiles give 8.58 mW and the top's logic 0.46 mW
that do not rest on the model. Drop on the bump model: VDD 1.7226% (12.1 mV
at tile 4, in a gap of the VDD bump plan), VSS 1.5457% (10.8 mV).

Clock: each SRAM's clock passes a gate enabled by its strip's registered
``ram_ce``, so the SRAM sees an edge only when it is accessed; the gate sits
where the SRAM's leaf buffer stood, and the SRAM clock pins lead their
address registers by 67.7 ps at SS and 42.9 ps at FF on the mean (release
1.3: 72.5 and 44.5). Insertion delay at SS is 625.4 ps (release 1.3: 626.8).

Thresholds: the flops of both levels are RVT where their setup allowed it
(the tile 4,677 of 4,833, the top 11,892 of 11,930); their Liberty views
carry the slower clock-to-output.

Release 1.6
-----------

Release 1.6 mends the AHB-Lite register file of both parts, the 1.40 GHz
part and the 1.50 GHz grade, as a functional ECO on each part's routed top,
and takes its part's place on the chip: the same outline, pins, pin order,
tile row, SRAM places, M8/M9 mesh and bump plan, and the same tiles. The only
change seen at a port is the one in the Resets section above: a transfer
that a fabric reset meets ends after it as one made then.

Hand-off views: ``make handoff`` builds the 1.40 GHz part's and then the
grade's. The tiles are release 1.5's (``build/ddb_tile_r15/``) and the
grade's (``build/ddb_tile_1500/``) as before; the tops are
``build/ddb_top/r16_final/`` with ``build/ddb_top/handoff/``, and
``build/ddb_top/g16_final/`` with ``build/ddb_top/handoff_1500/``.

Release 1.6's grade reads 54.3 ps of ``rec_ready`` setup at SS and 18.8 ps
of hold at FF (clean run g16 c3), in place of release 1.4's 52.6 and 20.1 ps
in the grade's weaknesses below; the chip must still hold ``rec_ready`` to
its 360 ps input budget. Its power (308.89 mW) and drop (VDD 1.9334%, VSS
1.8947%) are release 1.4's to within 0.02 mW and 0.0001 points.

Release 1.7
-----------

Release 1.7 mends the ERROR response of both parts' register files, as a
functional ECO on each part's release 1.6 top, and takes its part's place on
the chip as release 1.6 did: the same outline, pins, pin order, tile row, SRAM
places, M8/M9 mesh, bump plan and tiles. The only change seen at a port is
the one in the Resets section above: an ERROR whose first cycle a fabric
reset meets takes its second cycle at the reset's first edge, and the
master's next transfer is held over the reset.

Hand-off views: ``make handoff`` builds the 1.40 GHz part's and then the
grade's, as for release 1.6, with the tops in ``build/ddb_top/r17_final/``
and ``build/ddb_top/g17_final/``. Timing, power, drop and ``rec_ready``'s
margins are release 1.6's to within 0.4 ps, 0.01 mW and 0.0001 points
(``runs/ahb_error_eco.rst``).

The 1.50 GHz grade
------------------

The grade (release 1.4) is the same block for a core clock of at least
1.5008 GHz: 134 cycles must fit in the 89.286 ns line of an 11.2 MHz
sensor, so ``core_clk`` needs at least 134 x 11.2 MHz. It is signed off at
0.666 ns (1.5015 GHz), 467 ppm above that by this arithmetic (the design
review's R14-03 quotes 464 ppm); a clock of exactly 1.500 GHz would lose
lines. Every other requirement of the clocks, resets and ports above holds
unchanged in ns: the fabric clock, scan shift, uncertainties, derates, port
budgets and reset timing.

It takes release 1.3's place on the chip: the same L outline, pins, pin
order, tile row, SRAM places and M8/M9 mesh, with VSS gaining nine M8 straps
between the mesh's own (four over the leg's south-west corner, five over
tile 14). The bump plan is release 1.3's (``signoff/ddb_top_bumps.toml``),
and the pin order (``views/ddb_top_pins.csv``, ``views/ddb_tile_pins.csv``)
equals release 1.3's.

Hand-off views: ``make handoff`` builds release 1.3's views and then the
grade's beside them (``make GRADE=1500 handoff`` builds only the grade's),
the same kinds as the table above:

* the tile: ``build/ddb_tile_1500/`` (``final/ddb_tile.gds``, ``.v``,
  ``.spef``, ``_pins.csv``; ``abstract/ddb_tile.lef`` and the Liberty views
  ``ddb_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``; ``handoff_1500/``
  with ``ddb_tile_func.sdc`` and ``ddb_tile_shift.sdc``);
* the top: ``build/ddb_top/g15_final/`` (``ddb_top.gds`` with the grade's
  tile merged, ``.v``, ``.spef``, ``_pins.csv``) and
  ``build/ddb_top/handoff_1500/`` (``ddb_top.lef``, ``ddb_top_func.sdc``,
  ``ddb_top_shift.sdc``).

The grade's functional constraints are ``constraints/ddb_tile_func_1500.sdc``
and ``constraints/ddb_top_func_1500.sdc``; they read the period from
``constraints/grade_1500.sdc`` and then the level's own file.

Scan: the same 12 top chains and 4 tile chains as release 1.3, of the same
lengths, with the same scan ports. Each tile chain holds the flops of
release 1.2's and 1.3's chain of that number (``make GRADE=1500
check-chain_sets``), in an order of its own by clock leaf; the top's chains
are release 1.3's.

Drop: on the bump model, with each SRAM at its model's power and 1.29 mW
more, the grade's top reads 1.9334% on VDD (13.5 mV at tile 4, which lies in
a gap of the VDD bump plan) and 1.8946% on VSS (13.3 mV at an SRAM of the
first column), run e10b of ``runs/speed_grade_1500.rst``. Power: the chip
308.88 mW at 0.666 ns, each tile at 11.642 mW in its own run (s6).

Tile inputs: the grade's tile gives a port buffer to each input whose net
carried more than 9 fF at its tree stage (24 inputs), so that no window
input carries more than 10.6 fF for a neighbour's output to drive; the
tile's Liberty views give each pin's capacitance.

Weaknesses of the grade:

* The top's hold at FF is +2.067 ps in sign-off; the reference port's
  registers meet it with delay cells set from one extraction, and the ECO's
  own timing reads port paths from another reference register than
  sign-off's (5 ps apart at the reference port in run e3).
* ``rec_ready`` keeps 52.6 ps of setup at SS against the grade's 52 ps and
  20.1 ps of hold at FF (``make GRADE=1500 LEVEL=ddb_top rec-checks``), so
  the chip must hold ``rec_ready`` to its 360 ps input budget.
* The grade keeps release 1.3's top as it stands outside the ECO, so the
  weaknesses listed below for the top hold for it too.
* Tile 4 (VDD) and tile 14 (VSS) lie in gaps of the bump plan, where the
  bumps drawn every 45 um onto the 43.2 um mesh skip a column; a denser or
  realigned bump plan would lower both.

Open weaknesses
---------------

No check fails on these, but the chip should know about them
(Tamalpais-DDB, Status).

* The SRAMs meet hold with delay cells, since their clock pins lead the
  address and data registers by about 44 ps at SS and 35 ps at FF instead of
  the planned 60 ps.
* All SRAM timing is an estimate, as listed above.
* The top keeps only about 4.6 ps of setup slack at SS in the flow's own
  timing. Six merge registers fed from ``rec_ready`` are too close to setup for
  a delay cell and keep 6.4 ps of hold at FF. ``rec_ready`` therefore has the
  thinnest hold margin of any port, and the chip should give it some margin of
  its own beyond the minimum input delay of 0. Rebuilt tops with a moved
  placement missed setup on these paths by 23 to 137 ps in the flow.
* The top meets its 2.1% drop on the bump model with 0.014 points to spare
  on VDD (2.0861% at a clock root buffer in the leg) and 0.14 on VSS (1.96% at
  tile 14), in the whole runs of releases 1.2 and 1.3. A bump plan
  any sparser than the one above, or more current in the SRAMs or the tiles,
  takes it over.
* The tile's hold cells take 3.48% of its cell area (release 1.3; 6.83% in
  release 1.2). 1,121 of its 1,183 delay cells serve the inputs' hold share
  of 12 ps at the edge (``runs/tile_hold_recovery.rst``).
* Three top mutants survive. The runs do not reach the records counter above
  2^20 within their time limit, so ``RECORDS`` beyond about a million records
  is untested, and two control changes show at no port. Two tile mutants
  survive only for shifts outside the clamped range. The arithmetic for each is
  in Test cases.
* The window bus into tile 0 is not held to the channel rule that the
  tile-to-tile nets meet. Its longest net is 51.3 um, through the planned hold
  cells of that crossing. It lies inside the macro and needs nothing from the
  chip.
