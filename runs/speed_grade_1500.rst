The 1.50 GHz grade (release 1.4)
================================

The grade is the same block at a core period of 0.666 ns (1.5015 GHz), with
the same RTL (release 1.2's patched RTL at the top), the same outline and
pins as release 1.3, and every other target of the specification unchanged.
Its limits are ``signoff/ddb_tile_1500.limits.toml`` and
``signoff/ddb_top_1500.limits.toml`` (the core period, and 1.29 mW of SRAM
power for the drop); its configurations are ``signoff/ddb_tile_1500.toml``
and ``signoff/ddb_top_1500.toml``; its budgets are in the specification
(Budgets, The 1.50 GHz grade). Releases 1.0 to 1.3 are untouched: every
one of their DEFs rebuilt byte for byte after each change below (tile
7a63e1fe..., tile r13 bd26e8a3..., top final 57475066..., grid_final
da865f5d..., rec_final and r13_final 1c4a0918...).

Runs were made at the pinned thread counts (4, 8 for detailed routing and
the top's sign-off runs, 4 or 6 for the tile's).

Worst paths at 0.666 ns on release 1.3's layouts
------------------------------------------------

**Tile datapath.** Release 1.3's tile (run s4's layout and extraction),
timed at 0.666 ns at SS by the flow's timer on sign-off's SS parasitics:
worst -15.7 ps, total -206.5 ps over 31 endpoints, all in the datapath:

.. csv-table::
   :header: class, endpoints, worst (ps)

   "patch sums, load path (``u_sums.bank0``)", 14, -15.7
   "resampler, first adder stage (``u_vertical_b.u_tree_first``)", 9, -10.4
   "resampler, first adder stage (``u_vertical_a.u_tree_first``)", 5, -10.9
   "``level5``", 2, -7.5
   "gradient (``u_gradient.gradient_x``)", 1, -7.5

**Top.** Release 1.3's top as it stands (stage ``g15_start``, release
1.2's DEF read with the grade's tile views), signed off at 0.666 ns with
``signoff run signoff/ddb_top_1500.toml -D stage=g15_start --only
parasitics,slack,power,ir`` (run ``g15 before``, on tile trial t15d's
views and sign-off run; an earlier such run, before the tile had a sign-off
run of its own, counted the tiles at their pins' power alone, 122.6 mW, and
was set aside):

.. csv-table::
   :header: class, worst path, slack at 0.666 ns (ps)

   "solver", "``u_solver.syy[1]`` to ``u_solver.axis_ok``", -14.2 (setup SS)
   "merge (credit to tile 0)", "``u_merge.stage_valid[1]`` to ``u_merge.lnk_credit[0]``, 216 um", -9.1 (setup SS)
   "solver divider", "``u_solver.divide_check`` to ``remainder[45]``", +0.9 (setup SS)
   "ports", "``die_eos`` to ``u_linebuf.u_die_port.taken[130]``", +2.9 (setup SS)
   "solver multiplier", "``stage_rows[1][38]`` to ``result[54]``", +4.9 (setup SS)
   "crossing tile 0 to the merge", "``u_tile_0/lnk_out_data[29]`` to ``u_merge.in_data[29]``", -12.5 (hold FF; 3 endpoints)
   "SRAM read / write", "``g_strip[2]`` ``rd_out[239]``; ``g_strip[13]`` ``wd_in[83]``", +350.8 / +34.1 (setup SS; flow's timer on sign-off's parasitics, estimates)

Two setup endpoints and three hold endpoints missed. The record outputs
were not among sign-off's five worst core-clock paths (the specification's
budget gives them about 15 ps at 0.666 ns). Power 308.11 mW. Drop on the
bump model: VDD 2.2337% (15.6 mV at the clock buffer ``clkbuf_0__032091_``),
VSS 2.0939% (14.7 mV at ``clkbuf_leaf_0__032108_``, the leg's south-west
corner), with tile 14 at 14.5 mV on VSS.

**Flat array** (``make GRADE=1500 check-array_timing`` with the top's
netlist and extraction of ``g15_start``, the flow's extraction): setup -22.9
ps over 9 endpoints inside the top at SS, hold -14.5 ps at FF on the tile 0
to merge crossing; tile-to-tile crossings +165 ps of setup and +34.7 ps of
hold.

The tile
--------

A build variant of its own (``make tile-1500-STAGE``, settings
``flow/ddb_tile_1500.mk`` on top of release 1.3's, folder
``build/ddb_tile_1500``): synthesis, placement, tree and repair aim at
0.666 ns, and the chains are regrouped by clock leaf as in release 1.3.
Synthesizing at the grade's period was enough to close the paths above: it
maps the sums' load path and the adders' first stages faster (with SLVT and
sizing, 8.1% of the tile's cells against release 1.3's 3.8%), so neither
useful skew nor a retimed RTL stage was needed. Each trial is the whole tile
flow (about 30 s), judged by ``signoff run --only parasitics,slack,power``
and ``make tile-1500-check-hold_buffer_area``:

.. csv-table::
   :header: trial, change, "setup SS (ps)", "hold FF (ps)", power (mW), hold cells, note

   t15a, "release 1.3's settings at 0.666 ns", +33.7, +3.9, 11.810, , "die 4,503.3 um2: the floorplan sized the core from the new netlist, over the goal and off release 1.3's outline"
   t15b, "release 1.3's core size held (``CORE_SIZE``)", +18.3, +4.7, 11.595, 3.58%, "scan check: chain 0's end flop drives ``win_out[104]`` through its port buffer"
   t15c, "no chain ends on a flop whose output reaches a port", +26.7, +4.6, 11.606, 3.60%, over the 3.6% bound
   t15d, "hold margin 5 ps at the tree (6)", +26.6, +4.2, 11.588, 3.49%, "chain sets: the chains hold other flops than release 1.2's"
   t15e, "each chain keeps release 1.2's flops (``SCAN_CHAIN_SETS``)", +28.0, +3.7, 11.607, 3.51%, kept

The chain-end rule changes nothing in release 1.3's tile (its chains' end
flops drive no port; its DEF rebuilt byte for byte). The grade's chains
take their flops from ``views/ddb_tile_chain_sets.txt``, generated by
``flow/chain_membership.py`` (``make chain-sets-view``) from the scan
check's listing of release 1.2's tile, so ``make check-chain_sets`` finds
each chain with release 1.2's flops; only their order is the grade's.

The tile's timing views are written from constraints without the driving
cell. The grade's constraints source the period and the tile's own file, so
``flow/abstract.tcl`` now takes the project's sourced files in line and
leaves their ``set_driving_cell`` lines out too (release 1.2's and 1.3's
views are the same files as before).

The top
-------

**Route chosen: a scripted ECO on release 1.3's routed top.** The paths
that miss at 0.666 ns are few and local (two setup endpoints, the worst
14.2 ps, three hold endpoints on one crossing), the clock tree is within
its skew and insertion limits with 30 ps to spare, and the drop's hot spots
have local causes (below). A fresh implementation would rebuild the floorplan,
trees and routes that release 1.3 already holds at the grade's drop-in
place, with release 1.1's supply and release 1.2's record stage to design
in again, for no path that needs them. The ECO keeps the pins, pin order,
outline, tile row, SRAM places and M8/M9 mesh by construction.

``make LEVEL=ddb_top grade`` (``flow/ddb_top_grade.mk``,
``flow/grade_supply.mk``, ``flow/grade_eco.tcl``, then ``flow/final.tcl``):

* ``g15_start``: release 1.3's top (``r13_final``) copied as it is and read
  with the grade's tile LEF.
* ``g15_eco``, in order: the supply metal, the supply cells and their nets
  routed again, the router's repair of the routed database in rounds (setup
  margin 15 ps, hold margin 5 ps, on the router's own extraction; slew and
  load repair left out, since the routed layout meets sign-off's limits), and
  a delay cell in front of every input-port endpoint under 9 ps of hold.
* ``g15_final``: fill, views and extraction.

**The drop, at its causes.**

* VDD: the hot spot is a clock buffer (``clkbuf_0__032091_``, a BUFx24) at
  the west end of a row in the third SRAM column's pair channel. Those rows
  begin past the SRAM's halo, so the nearest via stack of VDD stands 3.2 um
  east, and the buffer's current runs that far along one M1/M2 rail pair
  (7.9 mV of its 15.6 mV; ``flow/drop_map.py``). The ECO centres each of the
  leg's large clock buffers that stood highest on VDD over the nearest via
  stack of its rail, in its own row: ``clkbuf_0__032091_``,
  ``clkbuf_1_0_0__032107_``, ``clkbuf_0__032089_`` and
  ``clkbuf_leaf_5_clk_leg_root9057`` (moved 3.2 to 3.5 um east) and
  ``clkbuf_1_0_0__032108_`` (2.8 um); the cells in their way were legalized
  around them (13 cells moved in all, 57 nets routed again).
* VSS: the leg's south-west corner lies 37 um west of the nearest VSS bump
  column, and tile 14 lies in a gap of the bump plan, where the bumps, drawn
  every 45 um onto the 43.2 um mesh, leave 64.8 um between two VSS columns
  (x 845.48 and 910.28). Both draw their current a long way along the M8
  mesh. The ECO adds VSS M8 straps half way between the mesh's own, as wide
  (1.6 um), with vias to every M9 and M7 strap of VSS that they cross: four
  over the corner (y 12.8 to 77.6 um, x 1.8 to 70 um) and five over tile 14
  (y 12.8 to 99.2 um, x 843 to 913 um), 160 vias in all. M8 carries only the
  supply, so nothing else moved.

.. csv-table::
   :header: run, change, "setup SS (ps)", "hold FF (ps)", "VDD drop", "VSS drop", power (mW)

   g15 before, "release 1.3's top at 0.666 ns", -14.2, -12.5, "2.2337% (15.6 mV, ``clkbuf_0__032091_``)", "2.0939% (14.7 mV, south-west corner)", 308.11
   e2, "three VDD buffers moved; repair", +12.6, +2.1, "2.0364% (14.3 mV, ``clkbuf_leaf_5_clk_leg_root9057``)", "2.1066% (14.7 mV, south-west corner): fail", 308.13
   e3, "five VDD buffers; nine VSS M8 straps", +13.9, +0.62, "1.925% (13.5 mV, tile 4)", "1.8939% (13.3 mV, SRAM ``g_strip[4]``)", 308.01
   e4, "delay cells at input-port endpoints under 9 ps", +13.8, +2.067, "1.925%", "1.8939%", 308.01

Each row is ``signoff run signoff/ddb_top_1500.toml --only
parasitics,slack,power,ir`` on the stage's layout (e2 and e3 on tile trial
t15d's views). In e3 one moved buffer (``clkbuf_1_0_0__032107_``) lies on
the reference port's capture branch: its longer output wire put that
branch's registers later, and the port's hold at FF fell to +0.62 ps in
sign-off's session, where the ECO's own timing, which counts port paths from
another reference register, read 5 ps. The port-hold step of e4 gives every
input-port endpoint under 9 ps a delay cell that drives that pin alone (22
cells); two die-port endpoints with under 60 ps of setup were left as they
are.

From run g15 before to e4 the VDD hot spot fell by 13.8% (15.6 to 13.5 mV;
the plan asked at least 7%) and the VSS one by 9.6% (14.7 to 13.3 mV), and
tile 4, in the VDD gap of the bump plan, is now the VDD worst point.

**On the kept tile (t15e), trials e5 to e9.** The tile's chains changed
their flops and its views were written again, so the ECO ran again on them.
The flow's own check of the final layout (``make GRADE=1500
top-final-check``, which CI runs, with the flow's extraction at the slow
corner) then read hold at ``u_merge.rec_valid`` at -3.8 ps (e5), where the
held release 1.3 reads +2.0 ps. That path counts from the register that the
flow's session takes as the mean clock arrival
(``u_merge.g_record[10].record[11]``), and that register arrived 3 to 5.5 ps
earlier than in release 1.3:

* e5 (five buffers): ``clkbuf_leaf_5_clk_leg_root9057``, a leaf of the leg's
  trunk, moved over its via stack, and its parent ``clkbuf_6_2__f``, which
  also clocks the reference register, sped up by 3.7 ps. The leaf was left in
  place from e6 on (four buffers; VDD then stands at 14.3 mV or below there,
  still under the moved buffers' old 15.6 mV by 8% or more).
* e6 to e8: the reference register still arrived 2.9 ps early: the router
  routed 38 to 43 of the merge's clock nets again, among them the output of
  the reference's clock gate (``_032059_``, 2.21 to 1.75 fF of wire), in
  every trial: with the repairs and without, from the DEF read back and from
  release 1.2's own database of the same layout, and with the clock nets
  under ``set_dont_touch``, which holds them from the repairs but not from the
  router. The cause was not found. Flow hold at ``rec_valid``: -2.3, -2.4
  and -1.0 ps (the last with a repair margin of 8 ps and the clock tree left
  out of the repair's last steps).
* e9: rec_ready's last gate before ``rec_valid`` takes LVT for SLVT
  (``G15_SWAPS``), which gives its path the picoseconds back: the flow's
  check passes with setup +6.3 ps and hold +1.5 ps. On sign-off's extraction
  of e8, ``rec_valid`` kept 55.6 ps of setup at SS against the grade's 52 ps,
  so the slower gate had room (the whole run's figures below).

The last tile change: inputs over 9 fF
--------------------------------------

The grade's first whole top run, h2 (``signoff run
signoff/ddb_top_1500.toml --release`` on e9's layout, 52 min), passed every
check but electrical: 60 window inputs of the tiles (``win_in[44]`` and its
neighbours in each tile) reached 0.312 ns of slew at SS against their views'
0.296 ns. Each such input carried 13.75 fF: the tile's hold repair had put
its hold cells 40 to 50 um from the pin, and the neighbour drives the hop
with an INVx1 sized for the tile's 5 fF output load. The tile now gives a
port buffer at the pin to every input whose net carries more than 9 fF at
its tree stage (``PORT_BUFFER_MAX_CAP``, 24 inputs; trial t15g). At 6 fF
(151 inputs, trial t15f) the tile drew 11.832 mW, over its goal. The widest
window input now carries 10.6 fF.

.. csv-table::
   :header: run, "setup SS (ps)", "hold FF (ps)", other

   "s6, tile t15g, whole ``--release`` run", +26.8, +4.6, "SIGNOFF PASS ddb_tile_1500: 30 passed; 11.642 mW; drop 0.26%; hold cells 3.52%"
   "e10, top on t15g, ``--only parasitics,electrical,slack``", +13.6, +2.067, "electrical passes (13 of 13)"
   "e10b, same layout, ``--only parasitics,power,ir``", , , "VDD 1.9334% (13.5 mV, tile 4), VSS 1.8946% (13.3 mV, SRAM ``g_strip[4]``); 308.88 mW"

On the same layout, ``make GRADE=1500 -k checks`` passed every check (flat
setup +11.79 ps at SS, hold +10.14 ps at SS and +4.87 ps at FF; skew 52.2 and
51.1 ps; insertion 620.5 and 394.4 ps; tile ``clk`` spread 1.4 and 1.1 ps;
SLVT 8.6% of the chip's 304,558 cells; hold cells 3.52% in the tile and
4.86% in the top; scan shift through the tile's 4 chains and the top's 12;
chain sets; four-state reset; macro places; the mesh with its nine added
straps), and ``make GRADE=1500 LEVEL=ddb_top rec-checks`` on e10's
extraction: ``rec_ready`` reaches 5 registers, setup at least 52.6 ps at SS
(``rec_valid``, against 52) and hold at least 20.1 ps at FF; record loss 102
against release 1.1's 103. ``make eq-tile-1500 eq-top-1500``: both
EQUIVALENT.

Before and after, the chip: cell area 54,849 to 54,969 um2 (tile 2,919.5 to
2,926.7 um2, top 8,137.2 to 8,142.2 um2); SLVT 5.6% of 301,979 cells to
8.6% of 304,558; power 289.03 mW at 0.714 ns, 308.11 mW for release 1.3's
layout at 0.666 ns (run g15 before), 308.88 mW for the grade.

Whole runs
----------

The tile's whole run s6 (``signoff run signoff/ddb_tile_1500.toml
--release``, in the checkout, layout of t15g): ``SIGNOFF PASS
ddb_tile_1500: 30 passed``. The grade's whole runs c15, in ``make signoff
GRADE=1500 SIGNOFF_FLAGS=--release`` from a fresh clone of commit caf2c9a
beside the checkout (``runs/clean_signoff.rst``)::

    SIGNOFF PASS ddb_tile_1500: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  lock         3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.9334 % (at most 2.1), 13.5 mV at u_tile_4 (404.136, 52.467)
            drop/VSS: 1.8946 % (at most 2.1), 13.3 mV at u_linebuf.g_strip[4].u_strip.u_ram.u_ram (22.673, 111.984)
    PASS  mutants      2 of 2 items passed   (29 of 30, 18 of 20)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed   (build/signoff/ddb_tile_1500/report.json says PASS)
    PASS  goals        5 of 5 items passed   (134 cycles; setup 0.013565 ns at least 0; ...)
    PASS  faults       9 of 9 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ddb_top_1500: 33 passed; not applicable: antenna

The rows ``ddb_tile_1500`` and ``ddb_top_1500`` of ``runs/signoff.csv`` come
from ``--record --only`` runs on these layouts (the top's first row came
from e9's layout and c15's record check compared against it; it was then
recorded again on the final layout).

What was not done or not run
----------------------------

* No useful skew, placement change or retimed RTL stage: the tile closed
  by synthesis and repair at the grade's period.
* The M8 straps and the moved buffers were chosen from sign-off's drop maps
  of these runs; no trial took a smaller set.
* The flow's own hold and setup figures at the top's ports differ from
  sign-off's by the reference register that each session takes (5 ps at the
  reference port in e3); the margins above cover that on these layouts only.
