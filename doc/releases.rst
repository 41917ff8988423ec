Releases
========

Each release of Tamalpais-DDB, newest first: what changed, how it was judged,
and on which layouts. The README gives the signed-off release's status and
figures; ``runs/`` holds the record of each run that decided something.
Every earlier release stays buildable, byte for byte, and is judged by its
own configuration. The known weaknesses of each release are listed in its
section, and those of an earlier layout still hold for every release that
keeps it.

Release 1.7: an ERROR response keeps its two cycles through a fabric reset
----------------------------------------------------------------------------

What changes: the ERROR response of both parts' register files, as a
functional ECO on each part's release 1.6 top. An ERROR whose first cycle a
fabric reset met kept that first cycle through the whole reset, nine edges
or more, and gave its second only after ``fabric_rst_n`` rose.
``eco/ahb_error.patch`` gives the second cycle at the first edge of the
register file's reset, and the master's next transfer, accepted at that
edge, is held over the reset as release 1.6 holds any transfer accepted
during one (Tamalpais-DDB interface, AHB-Lite; design review R17-01). A new
flop, ``rst_n_before``, limits the second cycle to the reset's first edge,
so the outputs are known after reset from an unknown start (R17-02). The
assertion ``error_second_cycle`` checks every first ERROR cycle again. The
tiles, outline, pins, pin order, tile row, SRAM places and M8/M9 mesh stay
as in release 1.6.

* The 1.40 GHz part: ``make LEVEL=ddb_top error`` (stages ``r17_synth`` to
  ``r17_final`` on release 1.6's ``r16_final``), judged by
  ``signoff/ddb_top_r17.toml`` with the 1.40 GHz limits, on release 1.5's
  tile.
* The grade: ``make LEVEL=ddb_top error-grade`` (``g17_synth`` to
  ``g17_final`` on ``g16_final``), judged by ``signoff/ddb_top_g17.toml``
  with the grade's limits, on the grade's tile.
* The test ``ahb_error_reset`` (``eco/ahb_error_tb.patch``) runs after
  ``ahb_reset`` in the ``fabric_reset`` run of each release bench: 30 fabric
  resets aimed one edge after the address phase of five bad accesses, each
  with a write, a read or a bad access behind it. The patch also changes
  ``ahb_reset``'s expectation for its four ERROR cases. The bench fails on
  release 1.6's RTL of both parts (136 errors) and passes on release 1.7's.

The ECO, the test and the figures are in ``runs/ahb_error_eco.rst``.
Release 1.6's patches and stages stay in the build, since release 1.7 is
built on its tops.

Status: the 1.40 GHz part is signed off on the layouts of commit 8aae9c7
by ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of that
commit (run r17 c, 71 min 7 s)::

    SIGNOFF PASS ddb_tile_r15: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  faults       15 of 15 items passed, 663 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS ddb_top_r17: 33 passed; not applicable: antenna

Both equivalence proofs, the project's checks (72 PASS lines) and
``rec-checks`` (44 more, with the scan flush and the four-state reset check)
passed in the same run with no FAIL, and every release's DEF equalled the
checkout's (r17_final ddb38ef5...).

The grade's release 1.7 is signed off on the same layouts by ``make
signoff GRADE=1500 SIGNOFF_FLAGS="--release -j 8"`` from a fresh clone of
commit 5899d5e, whose layouts are those of 8aae9c7 (run g17 c3, 112 min
36 s, alone on the machine)::

    SIGNOFF PASS ddb_tile_1500: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  faults       15 of 15 items passed, 1164 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ddb_top_g17: 33 passed; not applicable: antenna

Both equivalence proofs, the project's checks (72 PASS lines) and
``rec-checks`` (44 more) passed in the same run with no FAIL, and every
layout it built equalled the checkout's (g17_final 30dfd3a7...). The
grade's first clean run (g17 c, default parallelism) had lost the top's
faults check to the out-of-memory killer, and its second (g17 c2) ended
unjudged with its session. CI passed on commit 8aae9c7 in a fresh clone
with an empty ``HOME`` (61 min 10 s at ``CI_PARALLEL=2 CI_JOBS=2``, beside
run g17 c) and on commit 5899d5e (42 min 36 s).

Figures: the 1.40 GHz top 263.23 mW, setup +14.5 ps (SS), hold +2.66 ps
(FF), drop VDD 1.7226%, 8,156.4 um2 of cells, hold cells 4.82%,
``rec_ready`` 101.9 ps of setup and 21.0 ps of hold; the grade's top 308.89
mW, +12.65 ps, +2.067 ps, drop VDD 1.9334%, 8,152.5 um2, hold cells 4.85%,
``rec_ready`` 54.3 and 18.8 ps. Scan holds 89,273 flops (chain 11: 787).

Known weaknesses of release 1.7:

* The test aims each reset by the bench's model of the two-stage
  synchronizer, as ``ahb_reset`` does. Sign-off's gate-level runs have no
  delays, so a reset that falls 15 ps before an edge is not tried against
  real setup times there.
* Two of the three new faults first trip the RTL's own assertion in
  sign-off's bench. The bench alone catches them as well (136 and 126
  errors with the assertion put back to release 1.6's form), but sign-off's
  faults check does not show that.
* Sign-off notes that the twelve bench runs take 48 to 55 s together
  (release 1.6's took 50 s), over its 40 s guide, which slows its
  gate-level and mutant checks. The new test makes the ``fabric_reset`` run
  about a sixth longer (19 us of simulated time against 16 us).
* At sign-off's default parallelism the top's 15 faults start their bench
  builds together. In run g17 c that ran the machine out of memory beside
  the 10.8 GB sign-off process; the grade's passing run g17 c3 used
  ``-j 8``, and its faults check took 1164 s against r17 c's 663 s.
* Every weakness of release 1.6 stands for its part.

Release 1.6: the register file holds a transfer over a fabric reset
-------------------------------------------------------------------

What changes: the AHB-Lite register file of both parts, the 1.40 GHz part
(release 1.5) and the 1.50 GHz grade (release 1.4), as a functional ECO on
each part's routed top. A transfer accepted at the edge where a fabric reset
reaches the register file used to end with OKAY after the reset with its
write lost, its read data taken from the master's next address, or its
ERROR missing. ``eco/ahb_reset.patch`` holds the decode and word address of
such a transfer over the reset, and the transfer then ends as one made
after it (Tamalpais-DDB interface, AHB-Lite). Only the reset of both domains
clears it, as at power-up (design review R16-02). The tiles, outline, pins,
pin order, tile row, SRAM places and M8/M9 mesh stay as in each part's
release.

* The 1.40 GHz part: ``make LEVEL=ddb_top ahb`` (stages ``r16_synth`` to
  ``r16_final`` on release 1.5's ``r15_final``), judged by
  ``signoff/ddb_top_r16.toml`` with the 1.40 GHz limits, on release 1.5's
  tile (``signoff/ddb_tile_r15.toml``).
* The grade: ``make LEVEL=ddb_top ahb-grade`` (``g16_synth`` to
  ``g16_final`` on ``g15_final``), judged by ``signoff/ddb_top_g16.toml``
  with the grade's limits, on the grade's tile
  (``signoff/ddb_tile_1500.toml``).
* The test ``ahb_reset`` (``eco/ahb_reset_tb.patch``) runs after the
  ``fabric_reset`` test in each release bench: 47 fabric resets aimed at a
  write, reads and bad accesses, at their neighbours and into an ERROR's
  first cycle, with the master going on. It fails on release 1.5's RTL (59
  errors) and passes on both parts' RTL and final netlists.

The ECO, its two faults found before the whole runs and the figures are in
``runs/ahb_reset_eco.rst``.

Status: the 1.40 GHz part is signed off on the layouts of commit 43d72be by
``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
2079e42 (run r16 c, 79 min 56 s)::

    SIGNOFF PASS ddb_tile_r15: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  faults       12 of 12 items passed, 500 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS ddb_top_r16: 33 passed; not applicable: antenna

Both equivalence proofs, the project's checks and ``rec-checks`` passed in
the same run (the run's log holds 179 PASS lines, sign-off's among them, and
no FAIL), and every release's DEF equalled the checkout's.

The grade is signed off on the layouts of commit d96e2a4 by ``make signoff
GRADE=1500 SIGNOFF_FLAGS=--release`` from a fresh clone of commit 6cccb9e
(run g16 c3, 62 min 36 s)::

    SIGNOFF PASS ddb_tile_1500: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  faults       12 of 12 items passed, 499 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ddb_top_g16: 33 passed; not applicable: antenna

Both equivalence proofs, the project's checks and ``rec-checks`` passed in
the same run (``make -k checks`` 72 PASS lines, ``rec-checks``, scan and
four-state reset 44 more, no FAIL), and every layout that it built equalled
the checkout's (g16_final 762e2734...). Two earlier clean runs of the grade
did not pass every step: g16 c, on the layout before d96e2a4, gave
``SIGNOFF PASS ddb_top_g16: 33 passed`` and failed only ``rec_ready``'s 52
ps bound (51.4 ps), which d96e2a4 mends; g16 c2, on d96e2a4, lost the
top's faults check to a full disk (``runs/clean_signoff.rst``).

Figures: the 1.40 GHz top 263.23 mW, setup +14.5 ps (SS), hold +2.66 ps
(FF), drop VDD 1.7226% and VSS 1.5457%, 8,155.7 um2 of cells (release 1.5:
8,146.0), hold cells 4.82%, ``rec_ready`` 101.5 ps of setup and 20.9 ps of
hold; the grade's top 308.89 mW, +12.65 ps, +2.067 ps, drop VDD 1.9334% and
VSS 1.8947%, 8,151.9 um2, hold cells 4.85%, ``rec_ready`` 54.3 and 18.8 ps.

Known weaknesses of release 1.6:

* A master that addresses the block while both resets are held loses that
  transfer (it ends with OKAY after the resets, with no effect); the
  interface forbids it (R16-02).
* The ECO's netlist difference matches nets by simulation. The second look
  under 2^18 vectors found the first layout's fault, and equivalence is the
  proof; a rarer false match than the one found would again show only
  there.
* The ECO cost the grade's ``rec_ready`` 1.2 ps of setup at SS (52.6 to
  51.4 ps against 52), and the cause was not split further. A swap of its
  last gate back to SLVT in the ECO's route step gives 54.3 ps, with 18.8
  ps of hold at FF.
* Every weakness of releases 1.4 and 1.5 stands for its part.

Release 1.5: power recovery at 1.40 GHz
---------------------------------------

What changes: the 1.40 GHz part with its power recovered, as a drop-in for
release 1.3: the same function and port behaviour, outline, pins, pin order,
tile row, SRAM places and M8/M9 mesh, judged by the 1.40 GHz limits. Two
patches in ``eco/``, each applied to a copy of the frozen RTL (the top's
after release 1.2's): ``sram_clock_gate.patch`` puts a clock gate in front of
each strip's SRAM, enabled by the registered ``ram_ce`` that drives its
``ce_in``, and ``tile_power.patch`` moves six groups of seldom-loaded tile
registers (69 flops) onto gates enabled by their load condition, open in
reset where the group has a reset value. Every flop whose setup slack allows
it takes the RVT twin of its scan flop, which spends about 5% less energy a
clock edge (``flow/vt_recovery.tcl``).

* The tile: a build of its own from the patched RTL (``make
  tile-r15-final``, folder ``build/ddb_tile_r15``), inside release 1.3's
  outline and pins, with the flops' threshold recovery as a stage on the
  routed tile (4,677 of its 4,833 flops at RVT), port buffers on inputs over
  7.5 fF, and its chains holding release 1.2's and 1.3's flops.
* The top: a scripted ECO on release 1.3's routed top (``make LEVEL=ddb_top
  power``, stages ``r15_start``, ``r15_eco``, ``r15_final``), since no
  flop of the top moves to a new gate: the 16 SRAM gates (SLVT
  ``ICGx8DC``) each in place of its SRAM's leaf buffer, release 1.4's drop
  fixes, the flops' threshold recovery (11,892 of 11,930), the routed
  database's repair and delay cells at input-port endpoints. The clock nets
  that the ECO does not touch route as FIXED.

The breakdown, the trials and the split of the saving are in
``runs/power_recovery.rst``.

Status: signed off on the layouts of commit 3ce695e. ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 755ef9f (run r15 c,
47 min 6 s)::

    SIGNOFF PASS ddb_tile_r15: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS ddb_top_r15: 33 passed; not applicable: antenna

Equivalence of both final netlists with their patched RTL, the project's
checks and ``rec-checks`` passed in the same run, and every release's DEF
equalled the checkout's (``runs/clean_signoff.rst``). The tile's whole run
s2 in the checkout passed too.

Figures: tile 10.371 mW (release 1.3: 10.907), setup +13.8 ps (SS), hold
+5.8 ps (FF), 2,911.8 um2 of cells, hold cells 3.41%; top 263.22 mW
(289.03), setup +14.5 ps (SS), hold +2.66 ps (FF), drop VDD 1.7226% (12.1
mV at tile 4) and VSS 1.5457% (10.8 mV), 134 cycles a line. The saving,
25.81 mW: 16.78 mW at the SRAMs' clock pins (a saving of the SRAM model's
clock charge, R15-01), 8.58 mW in the tiles and 0.46 mW in the top's logic.

Known weaknesses of release 1.5:

* 16.78 mW of the saving is the SRAM model's charge for edges at which the
  SRAM is not accessed; a real macro may give back as little as 4.6 mW
  (design review R15-01), and the chip would then be near 280 mW.
* ``rec_ready`` keeps 101.6 ps of setup at SS against its 100 ps bound and
  20.6 ps of hold at FF; its registers kept their thresholds.
* The strips' selects (``ref_sel`` and its kin, 480 flops that change in
  0.1% of the cycles, 0.81 mW) stay on the free-running clock: gating them
  needs a compare in every strip, a functional ECO of release 1.2's kind.
* The SRAM gates are slower than the leaf buffers that they replace: the
  SRAMs' mean lead over their address registers is 67.7 ps at SS and 42.9
  ps at FF (least 50.9 and 35.3 ps), against release 1.3's 72.5 and 44.5
  ps. The SRAM inputs keep release 1.3's 751 delay cells.
* The top's hold at FF is +2.66 ps.
* Holding the ECO's untouched clock nets as FIXED serves release 1.5's ECO
  only; the grade's layout is built as before, so its merge clock nets are
  routed again as recorded for release 1.4.

Release 1.4: the 1.50 GHz grade
-------------------------------

What changes: a speed grade of the same block at a core period of 0.666 ns
(1.5015 GHz, for a sensor line of up to 11.2 MHz), with the same RTL and
release 1.3's outline, pins and pin order, beside release 1.3, which stays
the signed-off 1.40 GHz part. The grade has its own locked limits (the
period, and 1.29 mW of SRAM power for the drop), its own configurations
(``signoff/ddb_tile_1500.toml``, ``signoff/ddb_top_1500.toml``) and
constraints that take the period from ``constraints/grade_1500.sdc``.
``GRADE=1500`` on make's command line points ``make signoff``, ``make
checks``, ``make handoff`` and the rest at the grade.

* The tile: a build of its own (``make tile-1500-final``, folder
  ``build/ddb_tile_1500``), synthesized, placed, built and repaired at
  0.666 ns inside release 1.3's core, its chains regrouped by clock leaf and
  each holding release 1.2's flops; hold margin 5 ps at the tree.
* The top: a scripted ECO on release 1.3's routed top (``make LEVEL=ddb_top
  grade``, stages ``g15_start``, ``g15_eco``, ``g15_final``): five clock
  buffers centred over their rails' via stacks, nine VSS M8 straps where the
  bump plan leaves VSS far, the router's repair of the routed database, and
  delay cells at the input-port endpoints near hold.

The paths, the trials and the drop before and after are in
``runs/speed_grade_1500.rst``.

Status: signed off on the layouts of commit caf2c9a. ``make signoff
GRADE=1500 SIGNOFF_FLAGS=--release`` from a fresh clone (run c15)::

    SIGNOFF PASS ddb_tile_1500: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  frozen       7 of 7 items passed
            note: layer/M8: frozen.except allows 1 changes
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       9 of 9 items passed
    SIGNOFF PASS ddb_top_1500: 33 passed; not applicable: antenna

Figures: tile setup +26.8 ps (SS), hold +4.6 ps (FF), 11.642 mW, hold cells
3.52%; top setup +13.6 ps (SS), hold +2.067 ps (FF), 308.88 mW, drop VDD
1.9334% and VSS 1.8946% (release 1.3's top at 0.666 ns: 2.2337% and
2.0939%); ``rec_ready`` setup 52.6 ps at SS against 52 and hold 20.1 ps at
FF; flat setup +11.79 ps and hold +4.87 ps at FF; chip cell area 54,969 um2
and SLVT 8.6% of 304,558 cells (release 1.3: 54,849 um2 and 5.6%). The
first whole top run, h2, failed electrical on 60 tile window inputs, mended
in the tile (``runs/speed_grade_1500.rst``). The tile's whole run s6 in the
checkout passed on the same layouts. Release 1.3 stays the signed-off
1.40 GHz part, and its layouts rebuilt byte for byte.

Known weaknesses of the grade, which no sign-off check fails:

* ``rec_ready`` keeps 52.6 ps of setup at SS against the grade's 52 ps. Its
  last gate before ``rec_valid`` went to LVT (trial e9) so that the flow's
  own check, which counts port paths from another reference register than
  sign-off's, reads hold there at +0.6 ps. The top's hold at FF is
  +2.067 ps, the goal's bound, as in release 1.3.
* In every routing of the ECO the router routed 38 to 43 of the merge's
  clock nets again, whether or not their cells changed. The cause was not
  found (``runs/speed_grade_1500.rst``).
* Tile 4 (VDD) and tile 14 (VSS) lie in gaps of the bump plan, which draws
  bumps every 45 um onto the 43.2 um mesh. VSS over tile 14 and over the
  leg's south-west corner has M8 straps of its own.

Release 1.3
-----------

What changes: the tile's hold cells, recovered by regrouping its scan
chains by clock leaf once its clock tree stands (``flow/restitch.tcl``,
``runs/tile_hold_recovery.rst``), in a tile build of its own (``make
tile-r13-final``, settings ``flow/ddb_tile_r13.mk``, folder
``build/ddb_tile_r13``). Each chain keeps its flops, its count and its scan
pins; it visits the flops of one leaf together and the leaves in the clock
tree's depth-first order, so most hops between leaves share most of their
clock path. The tile's hold cells fall from 6.83% to 3.48% of its cell area
(1,750 scan-input delay cells to 40), its cell area from 3,024.4 to
2,919.5 um2 and its power from 10.93 to 10.907 mW; its pins, their order,
its outline and its LEF abstract are release 1.2's. The tile of releases 1.0
to 1.2 (``make tile-final``) rebuilds byte for byte.

The top is release 1.2's final top held as it stands (``make LEVEL=ddb_top
held``, stage ``r13_final``): the same DEF, netlists, extraction and
constraints, byte for byte (``make check-held_layout``), read with the new
tile's LEF and streamed with its layout. The top's slack, VDD drop and clocks on
the new tile's views equal release 1.2's (VSS drop 1.955% against
1.9586%), so no timing ECO was needed; the
chip's power falls from 289.4 to 289.03 mW and its cell area from 56,527 to
54,849 um2 (the top's 8,137.2 um2 and 16 tiles).

Each level has its own configuration, ``signoff/ddb_tile_r13.toml`` (the
tile's locked limits, a ``[frozen]`` table that holds its pins, pin order and
outline to release 1.2's tile, and goals of at most 2,930 um2 of cells and
10.93 mW) and ``signoff/ddb_top_r13.toml`` (the same limits, common and bump
files as release 1.2, its tile views from ``build/ddb_tile_r13``, goals of
release 1.2's slack and 289.4 mW). Sign-off's frozen check refuses a start
equal to the final layout ("frozen.start is the final layout itself"), so the
top's table keeps release 1.2's start (release 1.1's layout: pins, pin order,
outline and the M8/M9 mesh, no cell moved, release 1.2's counts of cells
added and removed), and the project's check of the held layout stands in
for the rest.

Status: signed off, on the layouts of commit 6af5a68. The tile's whole run
s4 (``signoff run signoff/ddb_tile_r13.toml --release``)::

    PASS  frozen       3 of 3 items passed
    PASS  slack        30 of 30 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       14 of 14 items passed
    SIGNOFF PASS ddb_tile_r13: 30 passed; not applicable: macros, antenna, levels, faults

and the top's whole run h1 (``signoff run signoff/ddb_top_r13.toml
--release``, 58 min 40 s)::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ddb_top_r13: 33 passed; not applicable: antenna

Tile: setup +32.7 ps at SS, hold +4.6 ps at FF, 2,919.5 um2 of cells,
10.907 mW, drop 0.27%. Top: setup +33.8 ps at SS, hold +2.067 ps at FF and
+5.0 ps at SS, drop VDD 2.0861% (14.6 mV) and VSS 1.955% (13.7 mV, now at a
leaf buffer of the leg rather than at tile 14), 289.03 mW, port registers
within 30.1 ps of their mean arrival, cells added, removed and moved against
release 1.1's layout 386, 209 and 0, as in release 1.2. The levels check
found run s4 on the same GDS. The ``runs/signoff.csv`` rows
``ddb_tile_r13`` and ``ddb_top_r13`` come from ``--record --only`` runs on
the same layouts, and both whole runs' record checks passed. A first whole
tile run on the same layout failed only its record check, three figures of
the constraint checks being unrecorded; a second passed but was judged on a
GDS whose timestamps a rebuild then changed, so GDS are now written without
them (commit af8b155) and run s4 judged the GDS that a rebuild makes.

The project's checks on the same layouts (``make -k checks``, 71 PASS and no
FAIL; ``make LEVEL=ddb_top rec-checks``): flat setup +25.07 ps at SS, hold
+7.91 ps at SS and +4.61 ps at FF; skew 58.2 and 46.6 ps, insertion 626.8 and
390.2 ps, tile clk spread 1.4 and 1.1 ps (SS and FF); neighbour nets 1.02
times at most; utilization tile 67.2%, top 31.6%; hold cells tile 3.48%
(at most 3.6%), top 4.81%; SLVT 5.6% of 301,979 cells; scan shift through
the tile's 4 chains (4,833 flops) and the top's 12 (89,263, with release
1.2's flops); the four-state reset on the RTL, the patched RTL and both final
netlists; the M8/M9 mesh as in release 1.1; the held layout byte for byte;
``rec_ready`` at least 103.0 ps of setup at SS and 20.3 ps of hold at FF on
run h1's extraction, and 102 records lost behind a held ``rec_ready``
against release 1.1's 103. ``make eq-tile-r13 eq-top-r13``: EQUIVALENT for
both.

Known weaknesses of release 1.3, beside those of release 1.2's top, which it
keeps:

* The tile's edge inputs keep 1,121 delay cells (3.36% of its cell area) for
  the ports' 12 ps hold share. Their registers sit only 3 to 5 ps after the
  mean arrival and drive the next hop's outputs, so the clock tree was left
  as it is (``runs/tile_hold_recovery.rst``).
* Sign-off's frozen check judges the held top against release 1.2's start,
  as above. ``make check-held_layout`` proves the held top byte for byte,
  as ``make check-frozen_mesh`` proves release 1.1's M8/M9 mesh shape by
  shape.
* Three top mutants survive (29 of 30, 18 of 20 control), and two tile
  mutants survive only for shifts outside the clamped range (Test cases,
  section Mutants that no case can catch).


Release 1.2
-----------

What changes: the merge's record port, by a functional ECO on release 1.1's
final database (``make top-rec-eco``; settings in ``flow/ddb_top_rec.mk``,
record in ``runs/rec_ready_eco.rst``). The patched RTL gives the port a
two-entry output stage, so ``rec_ready`` reaches five control flops and no
clock-gate enable, pointer, count or credit (``doc/plan.rst``, Record output
stage), and the merge holds 18 records where release 1.1 held 17. The ECO
removes 209 cells of the merge and adds 386 (sign-off's frozen count), locks
every other start cell in place, routes the touched nets with every other net
held, and keeps the pins, their order, the outline and the M8/M9 mesh. The
five ``rec_ready`` registers take their clock from chains of high-threshold
buffers tapped from the leg's trunk, the valid bits and ``rec_valid`` take
``rec_ready`` in one last gate, and each register's delay cells are set from
sign-off's extraction (``doc/plan.rst``, Record port budget). The routed
nets keep a free track beside every held wire on M6 and M7, so that none
adds to a start clock net's load. The ECO'd netlist is EQUIVALENT to the
patched RTL (``make eq-top-rec``).

Status: signed off. Run r4 (``signoff run signoff/ddb_top_rec.toml
--release``, layout of commit 6b163fc)::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ddb_top_rec: 33 passed; not applicable: antenna

Setup +33.8 ps at SS, hold +2.067 ps at FF (release 1.1's figure, the goal's
bound) and +5.0 ps at SS; drop on the bump model VDD 2.0861% (14.6 mV), VSS
1.9586% (13.7 mV); power 289.4 mW; port registers within 30.1 ps of their
mean arrival (35.7 allowed); 0 cells moved, 1,094 nets routed again. The
``ddb_top_rec`` rows of ``runs/signoff.csv`` come from run r3 and from the
``--record --only`` run rec4 on this layout (slack, power, wire length), and
r4's record check found every figure within its bound. The earlier whole
run r3 (attempt D's layout, commit 4333732) failed only the VDD drop,
2.1083%; its cause, one new net beside the hot-spot buffer's output, and the
fix are in ``runs/rec_ready_eco.rst``, section The drop's cause. The top's
picture is not redrawn: the ECO's cells lie in the leg and the merge and do
not show at its scale.

The project's checks on the same layout: ``rec_ready``'s cone ends at 5
registers, all port control; every ``rec_ready`` path keeps at least 103.0 ps
of setup at SS and 20.3 ps of hold at FF, on r4's extraction and reference
registers; scan shift through all 12 chains with the new flops (chain 10 at
1,653) and the four-state reset on the ECO'd netlist and the patched RTL
(``make LEVEL=ddb_top rec-checks``, pass); ``make -k checks`` all pass
(skew 56.9 and 46.6 ps, insertion 625.5 and 390.2 ps, flat setup +20.58 ps,
hold +7.91 ps at SS and +3.77 ps at FF, hold cells 4.81% at the top). Records lost behind a held ``rec_ready``: 102 against release 1.1's
103 (pass, run r2; the RTL has not changed since). The first layout (runs r1
and r2), attempts A to D, run r3 and the trials of the drop are in
``runs/rec_ready_eco.rst``.

Known weaknesses of release 1.2's top, which no sign-off check fails:

* The VDD drop of 2.0861% leaves 0.014 points of the 2.1% limit. It is set
  at the clock root buffer ``clkbuf_0__032091_`` by that buffer's output
  load (``runs/rec_ready_eco.rst``, section The drop's cause).
* The top's hold at FF is +2.067 ps, the goal's bound. The ``rec_ready``
  registers keep 5.0 to 11.5 ps of hold at SS with delay cells and a clock
  branch set from one extraction, so a re-layout of the merge must set them
  again.
* Sign-off's routing check holds the ECO's nets, which keep three times the
  spacing on M6 and M7, to the LEF's spacing and not to their rule's.

Release 1.1
-----------

What changed: the top's supply, by a metal-only ECO on release 1.0's final
layout (``make top-grid-eco``; settings in ``flow/ddb_top_eco.mk``). M7
straps stand at a quarter, a half and three quarters of the grid's pitch over
the tile row and the strip (727 pieces, 37,091 um, with 7,361 vias onto the
tiles' M6 pins and the top's M6 stripes and 2,047 up to M8), cut where they
would cross the tiles' clock wires. The window bank column's M2 rails from
38 to 66 um are carried on to the M5 strap over the last SRAM column's halo,
each with that strap's via stack (85 rails, 88 um). The 130 signal nets that
the new metal displaced were routed again at the layer's own spacing (the
longest grew by 4.0 um), no other net moved, and no cell was added, removed,
moved or resized. The tile and the M8/M9 straps are unchanged, and the pin
order is the same. The release configuration ``signoff/ddb_top_eco.toml``
feeds the top at the bump model's sources (``signoff/ddb_top_bumps.toml``,
generated by ``flow/bumps.py``) and holds the ECO to release 1.0's layout by
a ``[frozen]`` table and four no-cell goals.

Status: signed off. Run e3 (``signoff run signoff/ddb_top_eco.toml
--release``, layout of commit bb3f27f, tile run of the same session in the
build folder)::

    PASS  frozen       11 of 11 items passed
            note: layer/M8: frozen.except allows 2 changes
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS ddb_top_eco: 32 passed; not applicable: antenna, faults

Drop on the bump model: VDD 2.0856% (14.6 mV), VSS 1.9586% (13.7 mV); fed
along every M9 strap as release 1.0 was judged, 1.46% and 1.36%
(``runs/supply_eco_table.rst``). Release 1.0's top stays buildable (``make top-final``) and its
configuration ``signoff/ddb_top.toml`` judges it with the supply fed along
every M9 strap, at 1.78%.

Release 1.0
-----------

Release 1.0 was the layouts of commit 25da6e4, rebuilt bit for bit and judged
by ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
fb266bf (``SIGNOFF PASS ddb_tile: 29 passed``, ``SIGNOFF PASS ddb_top: 31 passed``). To rebuild the hand-off views, run ``make handoff``; to sign off, run
``make signoff`` with ``build/`` empty. The views and their uses are listed
in ``doc/integration.rst``.

Known weaknesses of the first layouts, which every later release keeps:

* SRAM timing rests on the macro's typical-only model. The SRAM clock pins
  lead their registers by about 44 ps at SS and 35 ps at FF, and 993 delay
  cells meet the rest of the SRAM's hold.
* The window bus into tile 0 is not held to the channel rule that the
  tile-to-tile nets meet. Its longest net is 51.3 um.
