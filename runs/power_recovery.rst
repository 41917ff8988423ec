Release 1.5: power recovery of the 1.40 GHz part
================================================

Release 1.5 is release 1.3 with its power recovered: the same function and
port behaviour, outline, pins, pin order, tile row, SRAM places and M8/M9
mesh, judged by the 1.40 GHz limits. Release 1.3 drew 289.03 mW in sign-off
(run h1); the targets are at most 272 mW for the chip and 10.6 mW for the
tile, with the drop at most 2.0% on each rail. The plan is in the
specification (Clocking; Threshold voltage), the review in the design review
(R15-01 to R15-04).

Runs were made at the pinned thread counts (4, 8 for detailed routing; the
sign-off runs at 4 to 8). Releases 1.0 to 1.4 are untouched; their DEFs
rebuild byte for byte (the clean run below).

The breakdown before
--------------------

Sign-off's power of release 1.3's layouts, ``signoff run
signoff/ddb_tile_r13.toml --only parasitics,power --out build/power/p0_tile``
and the same for ``ddb_top_r13`` (run p0, the same figures as h1), read by
``flow/power_breakdown.py``. A flop is on the free-running clock when its
clock pin toggles in at least 95% of the cycles of the workload; a free flop's
change rate is the share of cycles in which its output changes, and a gated
flop's edge rate the share in which its gate passes an edge.

**Tile, 10.907 mW.** By group: clock 2.406, sequential 5.940, combinational
2.561, leakage 0.034, internal 6.958 and switching 3.915 mW.

.. csv-table::
   :header: row, unit, mW, flops, gated, free, "free: change rate", "gated: edge rate"

   T1, "window bus (``win_out``)", 2.635, 896, 0, 896, 0.239, -
   T2, "clock tree buffers", 2.376, -, -, -, -, -
   T3, "datapath (``u_datapath``)", 2.364, 1781, 1095, 686, 0.026, 0.523
   T4, "logic outside named units", 2.016, -, -, -, -, -
   T5, "hold delay cells", 0.373, -, -, -, -, -
   T6, "link (``u_link``)", 0.341, 477, 384, 93, 0.036, 0.014
   T7, "configuration node (``u_cfg``)", 0.191, 301, 256, 45, 0.195, 0.000
   T8, "records (``u_records``)", 0.134, 66, 0, 66, 0.061, -
   T9, "slice register", 0.118, 56, 0, 56, 0.075, -
   T10, "record FIFO (``u_record_fifo``)", 0.090, 532, 512, 20, 0.000, 0.000
   T11, "shift banks (``u_shift_banks``)", 0.081, 119, 96, 23, 0.000, 0.000
   T12, "send buffer (``u_send_buffer``)", 0.016, 605, 600, 5, 0.000, 0.000

The flops take 5.94 of the 10.907 mW, and a flop on the free-running clock
costs about 1.85 uW whatever its data (0.1 to 0.4 uW behind a gate that
seldom opens). Most of the stores that the plan expected on free clocks
(thresholds, shift banks, record and word FIFOs, link and send buffers) were
already gated in the RTL: 2,352 of the tile's 4,833 flops sit behind 45
gates. The free flops are the window bus hop registers (896, which pass
``win_in`` to ``win_out`` every cycle), the datapath pipeline (686, in every
streaming cycle: 88% of the workload's cycles carry a column) and 246 others,
of which 69 load seldom.

**Top, 114.5 mW of its own** (289.03 mW with the tiles' 16 x 10.907 mW). By
group: clock 11.391, sequential 11.589, combinational 9.463, macro 256.585
(the tiles and the SRAMs), leakage 2.280, internal 80.242 and switching
12.798 mW.

.. csv-table::
   :header: row, unit, mW, flops, gated, free, "free: change rate", "gated: edge rate"

   S1, "SRAMs (16 ``fakeram7_64x256``, besides the limits' 1.2 mW each)", 62.878, -, -, -, -, -
   P1, "clock tree buffers", 11.187, -, -, -, -, -
   P2, "line buffer strips (``u_linebuf.g_strip``)", 7.951, 6736, 5856, 880, 0.051, 0.496
   P3, "logic outside named units", 4.634, -, -, -, -, -
   P4, "repair buffers", 4.469, -, -, -, -, -
   P5, "window bank (``u_linebuf.u_bank``)", 1.508, 778, 0, 778, 0.050, -
   P6, "pixel ports (``u_die_port``, ``u_ref_port``)", 1.138, 794, 518, 276, "0.135, 0.051", 0.446
   P7, "hold delay cells", 0.357, -, -, -, -, -
   P8, "sequencer (``u_linebuf.u_seq``)", 0.286, 150, 0, 150, 0.039, -
   P9, "status transfer", 0.246, 271, 138, 133, 0.000, 0.056
   P10, "merge (``u_merge``, its records and sums)", 0.278, 1314, 1212, 102, 0.011, "0.003, 0.000"
   P11, "solver (with multiplier and divider)", 0.163, 629, 602, 27, 0.016, "0.011 to 0.100"
   P12, "register file (``u_regs``)", 0.044, 438, 438, 0, -, 0.055

Each SRAM draws 3.78 mW of internal power: the model charges 1.345 pJ to its
clock pin on every edge, accessed or not (row S1). The solver, merge and
register file are already gated (row P10 to P12: 2,252 of 2,381 flops, whose
gates pass an edge in at most 10% of the cycles). The strips' free flops
(P2) are their SRAM controls and selects, registered every cycle from the
sequencer's next values.

What was changed, and why
-------------------------

.. csv-table::
   :header: change, reason row, where

   "A clock gate per strip in front of the SRAM's clock, enabled by the strip's registered ``ram_ce`` (the same bit as ``ce_in``), open on ``scan_en``", S1, "``eco/sram_clock_gate.patch``; the ECO puts the gate in place of the SRAM's own leaf buffer (``flow/sram_gate_eco.tcl``)"
   "Six groups of seldom-loaded tile registers (69 flops) behind gates enabled by their load condition, each group with a reset value open while ``rst_n`` is low; their hold paths removed", "T8, T10, T11, T12", "``eco/tile_power.patch``"
   "Every flop with the setup slack takes the RVT twin of its scan flop, on the routed database", "T1, T3 (tile), P2, P5 (top)", "``flow/vt_recovery.tcl``: the tile's stage ``vt``, the top's ECO"
   "Release 1.4's drop fixes: four clock buffers over their rails' via stacks, nine VSS M8 straps", "the drop (R15-03)", "``flow/grade_supply.mk``, the top's ECO"

Not changed, with the reason:

* The window bus (T1) and the datapath pipeline (T3) load in nearly every
  streaming cycle, and the bus's enable would come from a port. The datapath's
  first stage is already behind the column-valid gate.
* ``u_cfg``'s index and enumerated flags (T7) and the link's output data (T6)
  load from a port or reach one in cycles in which a gate would change what
  it shows.
* The strips' selects (P2: ``ref_sel``, 480 flops changing in 0.1% of cycles,
  0.81 mW) could move behind a gate enabled by a change of the sequencer's
  next value. That takes 480 flops onto new gates with a compare on each
  strip, which is a functional ECO like release 1.2's in every strip, and
  the targets were met without it. It is the next saving at the top.
* Logic cells keep their thresholds: trial v40 on release 1.3's tile (every
  cell with 40 ps of setup slack swapped to RVT, timing broken) saved 0.392
  mW, of which 0.301 in the flops, 0.037 in logic and 0.026 in hold cells.

The SRAM gates' own cell. A gate is slower than the BUFx12f leaf that it
replaces. In trial p1 the LVT ``ICGx4`` cut the SRAMs' mean lead over their
address registers from 72.5 to 47.8 ps at SS and from 44.5 to 35.7 ps at FF
(``make LEVEL=ddb_top sram-lead``). Sizes and thresholds timed in place on
p1's layout gave (mean lead, SS and FF): ``ICGx5`` 51.3 and 36.5, LVT
``ICGx8DC`` 60.9 and 42.0, SLVT ``ICGx4`` 59.3 and 39.2, SLVT ``ICGx8DC``
69.0 and 44.1 ps. The release takes the SLVT ``ICGx8DC``; on its final
layout the lead is 67.7 ps at SS and 42.9 ps at FF (least 50.9 and 35.3 ps),
and the SRAM inputs keep 751 delay cells (59.9 um2), as in release 1.3
(``checks/sram_input_delays.py`` on both final netlists; the specification's
earlier estimate of 993 counted otherwise).

Trials
------

Each run is a row of ``runs/runs.csv``, named there with the prefix
``r15`` (``r15 p1`` and so on), since earlier top runs took the same names.

.. csv-table::
   :header: run, what, result

   v40, "release 1.3's tile, every cell with 40 ps of setup slack at its RVT twin", "10.515 mW (timing broken; bound on the saving)"
   vtf10, "release 1.3's tile, flops only, 10 ps of setup slack to take the twin", "10.585 mW; 4,693 of 4,833 flops RVT; flow's setup +10.3 ps"
   r15a, "tile from the unpatched RTL with the threshold stage", "10.571 mW; sign-off slack and electrical pass"
   p1, "top ECO on r15a's views, LVT ``ICGx4`` gates", "top's own cells 97.13 mW (114.5 before); slack passes, hold +0.73 ps; SRAM lead cut (above)"
   r15b, "tile from the patched RTL", "10.211 mW; ``SIGNOFF PASS ddb_tile_r15: 30 passed``"
   p2, "top ECO on r15b's views, SLVT ``ICGx8DC`` gates, held clock nets FIXED", "260.76 mW; setup +14.5 ps, hold +2.65 ps; drop VDD 1.6967%, VSS 1.5457%; electrical failed: ``win_in[185]`` of 11 tiles at 0.3072 ns of slew against 0.3069"
   p3, "tile with port buffers on inputs over 9 fF at the tree stage (94 buffers; 10.252 mW)", "electrical failed: ``win_in[195]`` of 15 tiles at 0.3012 ns against 0.2996 (11.8 fF after routing)"
   p4, "as p3, the flops that drive output ports kept at LVT (971 flops; 10.397 mW)", "electrical failed as p3 (0.3010 ns): the port driver's threshold is not the cause; undone"
   p5, "port buffers over 6 fF (243 inputs, 295 buffers)", "electrical, slack pass; the tile 10.579 mW, 2,921.1 um2"

Trials p2 to p4 failed only electrical, on one window input of every tile
but tile 0, as the grade's tile did before it took port buffers on its
heavy inputs. The input's net carries the tile's own hold cells, some of
them added after the tree stage, and the neighbour drives it with the INVx1
that the tile's 5 fF output load sizes. Release 1.3's tile passed with
inputs up to 14.1 fF, against limits that its own cells set. Buffering the
inputs over 6 fF at the tree stage (p5) passed, with every window input at
6.8 fF or less, for 0.33 mW a tile. The release takes 7.5 fF (99 inputs,
163 buffers; its widest window input 10.69 fF after routing, where the
failing one had 11.78).

The breakdown after
-------------------

The same reading of release 1.5's final layouts: the tile's whole run s2
(``signoff run signoff/ddb_tile_r15.toml --release``) and the top's
``--record`` run on its final layout (run p6, the same figures as its whole
run).

**Tile, 10.371 mW** (10.907 before). By group: clock 2.079 (2.406),
sequential 5.547 (5.940), combinational 2.745 (2.561), leakage 0.018
(0.034), internal 6.387 (6.958), switching 3.966 (3.915) mW.

.. csv-table::
   :header: row, unit, mW before, mW after, flops gated before, after, free before, after

   T1, window bus, 2.635, 2.501, 0, 0, 896, 896
   T2, clock tree buffers, 2.376, 2.040, -, -, -, -
   T3, datapath, 2.364, 2.278, 1095, 1095, 686, 686
   T4, logic outside named units, 2.016, 2.087, -, -, -, -
   T5, hold delay cells, 0.373, 0.359, -, -, -, -
   T6, link, 0.341, 0.319, 384, 384, 93, 93
   -, port buffers, 0.092, 0.240, -, -, -, -
   T7, configuration node, 0.191, 0.182, 256, 256, 45, 45
   T8, records, 0.134, 0.083, 0, 28, 66, 38
   T9, slice register, 0.118, 0.113, 0, 0, 56, 56
   T10, record FIFO, 0.090, 0.059, 512, 526, 20, 6
   T11, shift banks, 0.081, 0.040, 96, 118, 23, 1
   T12, send buffer, 0.016, 0.006, 600, 605, 5, 0

The flops' own energy fell by 0.39 mW (sequential), of which the gating of
69 flops gave about 0.13 mW (rows T8 and T10 to T12) and the thresholds the
rest; the free-running clock tree lost 0.34 mW with the flops' lighter clock
pins and the 69 gated sinks. The port buffers cost 0.15 mW over release
1.3's.

**Top, 263.22 mW with the tiles** (289.03 before). By group: clock 11.339
(11.391), sequential 11.172 (11.589), combinational 9.473 (9.463), macro
231.232 (256.585), leakage 2.250 (2.280), internal 63.147 (80.242),
switching 12.684 (12.798) mW.

.. csv-table::
   :header: row, unit, mW before, mW after

   S1, SRAMs (besides the limits' 1.2 mW each), 62.878, 46.098
   P1, clock tree buffers, 11.187, 10.778
   P2, "line buffer strips (with the 16 SRAM gates)", 7.951, 8.044
   P3, logic outside named units, 4.634, 4.623
   P4, repair buffers, 4.469, 4.490
   P5, window bank, 1.508, 1.445
   P6, pixel ports, 1.138, 1.101
   P7 to P12, "every other unit: hold cells, sequencer, status, merge, solver, register file and the rest", 1.550, 1.491

The saving
----------

.. csv-table::
   :header: part, mW, rests on the SRAM model
   :widths: 50, 15, 35

   "SRAM clock pins: 16 SRAMs from 3.930 to 2.881 mW each", 16.78, yes (R15-01)
   "tiles: 16 x (10.907 - 10.371)", 8.58, no
   "the top's logic: flops at RVT, 16 leaf buffers fewer, less the SLVT gates", 0.46, no
   total (289.03 to 263.22 mW), 25.81, -

Without the SRAM model's charge on idle edges the chip would be at about
280 mW; the tile target alone gives 8.58 mW, against the 5 mW that the
review asked of it.

The drop
--------

On the bump model (the SRAMs at their model's power and the limits' 1.2 mW
each), sign-off's ir check:

.. csv-table::
   :header: rail, release 1.3 (run h1), release 1.5 (run p6), goal, limit

   VDD, "2.0861% (14.6 mV, clock root buffer of the leg)", "1.7226% (12.1 mV, tile 4)", 2.0%, 2.1%
   VSS, "1.955% (13.7 mV, a leaf buffer of the leg)", "1.5457% (10.8 mV, ``rebuffer2275`` in the leg)", 2.0%, 2.1%

The VDD hot spot moved from the clock root buffer, which release 1.4's
supply fix centred over its via stack, to tile 4, in a gap of the VDD bump
plan. The tile's own drop is 0.22% (0.27% in release 1.3).

Other targets on the final layouts
----------------------------------

``make -k checks`` (all PASS, exit 0) and ``make LEVEL=ddb_top rec-checks``
on the final layouts:

* flat setup +10.23 ps (SS); hold +15.97 ps (SS), +5.19 ps (FF);
* skew 57.1 and 51.8 ps, insertion 625.4 and 394.1 ps, tile ``clk`` spread
  1.3 and 1.0 ps (SS and FF);
* neighbour nets 1.02 times their channel at most;
* SLVT 4.1% of 302,453 cells;
* hold cells: tile 3.41% (at most 3.6%), top 4.83%;
* utilization: tile 67.0%, top 31.6%;
* scan shift through the tile's 4 chains (4,833 flops) and the top's 12
  (89,263); chain sets pass, with 66 flops under another kind of name;
* four-state reset on the RTL and both final netlists;
* macro places and the M8/M9 mesh (nine VSS straps admitted) against release
  1.3's top;
* ``rec_ready``: a cone of 5 registers, setup 101.6 ps at SS (bound 100),
  hold 20.6 ps at FF (bound 12);
* the SRAM inputs keep 751 delay cells, as in release 1.3;
* ``eq-tile-r15`` and ``eq-top-r15``: EQUIVALENT;
* coverage at least release 1.3's: tile lines 98.675% and branches 98.225%
  (98.621% and 98.214%), top 98.853% and 98.574% (98.836% and 98.571%).

Mutants
-------

The draw comes from the RTL's own text, so the patches change it. The
tile's whole run s2 caught 28 of 30 drawn and 20 of 20 in control logic,
with release 1.3's two survivors (10 and 13: a rounding and a whole-pixel
select bit of the resampler that only shifts outside the clamped range of
-16 to +16 sixteenths reach). The top's whole run caught 28 of 30 and 18 of
20 (release 1.3: 29 and 18). Its survivors:

* 11, ``u_tile_6.u_records.line[8]`` stuck at 0 (new, in the patched
  records module): the line count restarts at every swath, and bit 8 is set
  only from a swath's 256th line. No case has a swath that long (the
  longest has 140 lines), so no port can show it.
* 17, bit 4 of ``records_high`` in the status transfer, 93, the solver's
  ``finish`` term inverted, and 96, ``u_link.sum_turn_own`` stuck at 1: the
  same three survivors as release 1.3's (numbered 18, 93 and 95 in its run
  h1), with their written arguments in the test cases' notes.

No mutant of an SRAM gate's enable was drawn (R15-04). Such a mutant,
holding the enable at 1, passes every edge as release 1.3 did, and the
SRAM model ignores an edge while ``ce_in`` is low, so no port can show it;
the patch's own enable is ``ram_ce`` itself.

Merge clock nets in the ECO's routing
-------------------------------------

In every ECO routing of the grade's top the router routed 38 to 43 of the
merge's clock nets again, whether or not their cells changed. Two causes
were found, on the grade's start database (release 1.2's own database of
release 1.3's layout) with do-nothing and small ECOs at 4 route threads:

* Every routed net of the start carries the router's mark for wires given
  by a file or script. The first detailed route of a session that has any
  work checks every given wire, and routes again one that does not keep its
  net's non-default rule, moving its neighbours out of the way. The merge's
  gate nets carry the tree's rule of double spacing, and release 1.3's
  layout has signal wires on the next track beside many of them
  (``_032059_`` on M4 at y 247.932 um, with ``net6967`` and ``net8682`` at
  247.980 um). A do-nothing route only tags 150 such places; routing one
  signal net 490 um east of the merge moved 46 clock nets.
* Even after the router was made to take the start's wires as they were
  (its check-only pass ahead of the ECO), the repair moved 25 held clock
  nets, 19 of them with all their cells in place, at pin access within a
  few um of cells that the repair resized, added or moved. ``set_dont_touch``
  holds nets from the repair's buffers and sizes, not from the router.

Fix: the ECO gives every clock net that it does not touch the wire type
FIXED while it routes, and ROUTED again before the stage is written
(``ECO_FIXED_CLOCKS`` in ``flow/grade_eco.tcl``, set for release 1.5 only,
so that the grade's layout rebuilds byte for byte). A FIXED net is not
routed again if one of its cells moves, so the ECO stops if the router's
wiring check finds a fault afterwards. In the tests, the whole grade ECO
with FIXED clocks changed 9 clock nets instead of 63: the nets of the four
moved supply buffers and one leaf net whose register the supply step
legalized, all routed again by design; the other 1,290 clock nets stayed
byte for byte in DEF. In release 1.5's ECO 1,270 clock nets route as FIXED
and the wiring check reads 0 faults. The reference register of the grade's
flow still arrives about 1 ps earlier, because the repair routes its clock
wire's neighbours again (their own nets change), which lowers its coupling.

Not checked: the fix at 8 route threads in the grade's own ECO, and whether
the extraction reads the tags that change without geometry on 101 nets of
release 1.2's record ECO in a do-nothing route.

Port timing in the flow's final check
-------------------------------------

The flow's final check now takes the same port reference registers as
sign-off (``flow/check_final.tcl``, ``flow/check_timing.tcl``). Sign-off
times each corner in an OpenROAD session of its own, reads its own
extraction (with the kit's via resistances written in) before the SDC, and
the SDC picks the register nearest the mean arrival while it is read. The
old check ran in the placer's session with the slow libraries, read the
SDC before any parasitics, used the placer's extraction and timed hold at
SS only. The placer's session cannot reach sign-off's register even when set
up the same way: it counts the 16 SRAM clock pins as registers, and its
clock arrivals differ from OpenROAD's by 0.07 to 0.38 ps where the candidate
registers lie about 1 fs apart. So the check's timing runs in OpenROAD, one
session a corner, and a new verdict compares its registers with those of a
sign-off run of the same DEF.

.. csv-table:: Port groups, flow's final check against sign-off (ps)
   :header: layout, group, setup SS, hold FF, reference (core_clk), "old check, setup SS"

   release 1.3, die, 50.918, 8.788, "``read_word[77]`` (SS), ``stage[16]`` (FF)", -
   release 1.3, ref, 79.597, 3.072, the same, -
   release 1.3, rec, 63.072, 20.274, the same, 16.2
   release 1.3, ahb, 449.022, 13.068, the same, -
   grade, die, 13.565, 6.938, "``status_lost[13]`` (SS), ``stage[36]`` (FF)", -
   grade, ref, 32.806, 5.840, the same, -
   grade, rec, 51.500, 20.130, the same, -
   grade, ahb, 449.022, 13.042, the same, -

Every figure equals sign-off's (release 1.3: run h1's layout; the grade: its
``--record`` run, on the same DEF as its final layout). The old check took
``u_merge.g_record[10].record[11]`` at both corners and read the record
outputs at 16.2 ps of setup at SS where sign-off reads 63.1 ps. Given the
router's extraction instead (``CHECK_PARASITICS``), the check took four
other registers, its reference verdict failed and the target exited 1.

On release 1.5's final top (``make LEVEL=ddb_top final-check``) the check
took sign-off's registers at both corners (``g_strip[3].u_strip.read_word[176]``
at SS and ``g_strip[5].u_strip.read_word[129]`` at FF, for ``core_clk``) and
read setup +14.5 ps at SS and hold +2.7 ps at FF, against sign-off's +14.52
and +2.66 ps; ``rec_ready``'s setup at SS reads 101.68 ps there and 101.6 ps
in ``rec-checks`` on sign-off's extraction. The
check does not run sign-off's recovery, removal and clock-gating checks,
and does not time the typical corner.

Sign-off
--------

Release 1.5 is signed off by the clean run r15 c (``runs/clean_signoff.rst``):
``SIGNOFF PASS ddb_tile_r15: 30 passed`` and ``SIGNOFF PASS ddb_top_r15:
33 passed`` with ``--release``, on the layouts of commit 3ce695e, with the
top's figures equal to run p6's above.

What failed or was not run
--------------------------

* Trials p2 to p4 failed the top's electrical check (one window input of 15
  tiles, 1.6 ps of slew); p4's remedy (LVT port drivers) did not help.
* Trial p1's power counted no tile power: the tile build it used had no
  passing run of its own, which sign-off needs to take a block's power.
* A whole ``--release`` run of the top in the checkout was ended by the
  kernel's out-of-memory killer at its faults check, with two other
  sign-off runs beside it; the clean run's whole run stands for it.
* The SRAM gate's sizes were compared only on trial p1's layout, by the
  flow's timer; the SRAM-lead figures come from the flow's timer on each
  stage's own extraction, not from sign-off.
* The strips' selects were not gated (above), and logic cells were not
  moved to RVT beyond trial v40.
* The SRAM saving rests on the model (R15-01); no other SRAM model was
  tried.

