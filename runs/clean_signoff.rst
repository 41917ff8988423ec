Clean make signoff
==================

Release 1.7
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
8aae9c7 (release 1.7's layouts) beside the project's checkout, so the lock
check applies, with an empty build folder, at the pinned thread counts and
nothing else running on the machine (run ``r17 c``). It took 71 min 7 s and
ended with ``make signoff: every step passed`` (exit 0)::

    SIGNOFF PASS ddb_tile_r15: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  faults       15 of 15 items passed, 663 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS ddb_top_r17: 33 passed; not applicable: antenna
    ddb_tile: Verdict: EQUIVALENT (exit 0)
    ddb_top: Verdict: EQUIVALENT (exit 0)      (against release 1.6's RTL with the ERROR response's patch)
    PASS  rec_ready setup at SS: worst 101.9 ps at u_merge.rec_valid$_DFFE_PP_/D, at least 100 ps asked (5 endpoints)
    PASS  rec_ready hold at FF: worst 21.0 ps at u_merge.rec_valid$_DFFE_PP_/D, at least 12 ps asked (5 endpoints)
    four-state reset RTL: build/ddb_tile_r15/rtl and build/ddb_top/r17_rtl
    PASS  scan shift: 12 chains, 89273 flops, 19408 cycles
    make signoff: every step passed

``make -k checks`` printed 72 PASS lines and no FAIL, and ``rec-checks``,
the scan flush of both levels and the four-state reset check 44 more (the
log's 179 PASS lines count sign-off's 63 too). The top's report gives
263.2 mW, setup +14.521 ps (SS), hold +2.66 ps (FF), drop VDD 1.7226% and
VSS 1.5457%, mutants 28 of 30 and 18 of 20, and coverage 98.87% of lines
and 98.59% of branches; the tile's, coverage 98.68% and 98.23% and mutants
28 of 30 and 20 of 20. The new faults were caught in the ``fabric_reset``
run: ``ahb_error_behind_lost`` by the bench (``BENCH FAIL: 59 errors``),
``ahb_error_kept_in_reset`` and ``ahb_error_second_dropped`` first by the
assertion ``error_second_cycle``. Every layout that the run built is byte
for byte the checkout's (DEF MD5): release 1.7's top (ddb38ef5...), release
1.6's (c26fbe55...), release 1.5's top (4c963a6c...) and tile
(f0cdecb9...), the tile of releases 1.0 to 1.2 (7a63e1fe...), release 1.3's
tile (bd26e8a3...), the top's final layout (57475066...), release 1.1's
(da865f5d...) and release 1.2's and 1.3's (1c4a0918...).

``make signoff GRADE=1500 SIGNOFF_FLAGS=--release`` ran from another fresh
clone of commit 8aae9c7 (run ``g17 c``), beside a CI run for its first 61
minutes. It took 75 min 21 s and did not pass every step: the kernel's
out-of-memory killer ended the top's sign-off in its faults check, eight
minutes after CI had ended, when the 15 faults had started their bench
builds together beside the 10.8 GB sign-off process::

    SIGNOFF PASS ddb_tile_1500: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  goals        5 of 5 items passed, 0 s
    make[1]: *** [ci.mk:148: signoff-top] Killed
    Out of memory: Killed process 15543 (python3) total-vm:15464028kB, anon-rss:10824948kB   (kernel log)

The top's 31 other checks had passed (faults and record did not finish).
Both equivalence proofs, ``make -k checks`` (72 PASS lines, no FAIL) and
``rec-checks`` (44 more; ``rec_ready`` 54.3 ps of setup at SS and 18.8 ps of
hold at FF) passed in the same run, and every layout that it built equalled
the checkout's: the grade's release 1.7 top (30dfd3a7...), its release 1.6
and 1.4 tops (762e2734..., 0c4271b5...) and its tile (052c9fc2...).

A second run of the grade with ``SIGNOFF_FLAGS="--release -j 8"`` (run
``g17 c2``, from a fresh clone of 8aae9c7, alone on the machine) gave
``SIGNOFF PASS ddb_tile_1500: 30 passed`` and passed the top's checks up to
gatesim; it ended with its session, before faults and record, and gave no
verdict.

A third, the same command from a fresh clone of commit 5899d5e (release
1.7's records on the layouts of 8aae9c7), with an empty build folder,
alone on the machine (run ``g17 c3``), took 112 min 36 s and ended with
``make signoff: every step passed`` (exit 0)::

    SIGNOFF PASS ddb_tile_1500: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  mutants      2 of 2 items passed, 2524 s
    PASS  faults       15 of 15 items passed, 1164 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ddb_top_g17: 33 passed; not applicable: antenna
    PASS  rec_ready setup at SS: worst 54.3 ps at u_merge.record_taken$_SDFF_PP0_/D, at least 52 ps asked (5 endpoints)
    PASS  rec_ready hold at FF: worst 18.8 ps at u_merge.rec_valid$_DFFE_PP_/D, at least 12 ps asked (5 endpoints)
    PASS  scan shift: 12 chains, 89273 flops, 19408 cycles
    make signoff: every step passed

Both equivalence proofs gave ``Verdict: EQUIVALENT``. ``make -k checks``
printed 72 PASS lines and ``rec-checks`` 44 more, with no FAIL (the log's
179 PASS lines count sign-off's 63 too). The top's report gives 308.89 mW,
setup +12.648 ps (SS), hold +2.067 ps (FF), drop VDD 1.9334%, coverage
98.86% of lines and 98.59% of branches, and mutants 29 of 30 and 18 of 20;
the tile's, 11.64 mW, setup +26.76 ps, hold +4.59 ps, coverage 98.62% and
98.21%, and mutants 28 of 30 and 20 of 20. The bench's runs took 48 s. The
ERROR response's faults were caught in the ``fabric_reset`` run as in r17
c: ``ahb_error_behind_lost`` by the bench (``BENCH FAIL: 59 errors``),
``ahb_error_kept_in_reset`` and ``ahb_error_second_dropped`` first by the
assertion ``error_second_cycle``. Every layout that it built equalled the
checkout's (DEF MD5): the grade's release 1.7 top (30dfd3a7...), its
release 1.6 and 1.4 tops (762e2734..., 0c4271b5...) and its tile
(052c9fc2...).

CI (``.ci/run``) passed on commit 8aae9c7 in a fresh clone with an empty
``HOME`` in 61 min 10 s (exit 0), run at ``CI_PARALLEL=2 CI_JOBS=2`` beside
run g17 c. Its released layouts equal the checkout's (r17_final ddb38ef5...,
g17_final 30dfd3a7...). CI passed on commit 5899d5e as well, in 42 min 36 s.

Release 1.6
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
2079e42 beside the project's checkout, so the lock check applies, with an
empty build folder, at the pinned thread counts (run ``r16 c``). It took
79 min 56 s of wall time, beside the grade's record runs, and ended with
``make signoff: every step passed`` (exit 0)::

    SIGNOFF PASS ddb_tile_r15: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  faults       12 of 12 items passed, 500 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS ddb_top_r16: 33 passed; not applicable: antenna
    ddb_tile: Verdict: EQUIVALENT (exit 0)
    ddb_top: Verdict: EQUIVALENT (exit 0)      (against release 1.5's RTL with the register file's patch)
    four-state reset RTL: build/ddb_tile_r15/rtl and build/ddb_top/r16_rtl
    PASS  rec_ready setup at SS: worst 101.5 ps at u_merge.rec_valid$_DFFE_PP_/D, at least 100 ps asked (5 endpoints)
    PASS  rec_ready hold at FF: worst 20.9 ps at u_merge.rec_valid$_DFFE_PP_/D, at least 12 ps asked (5 endpoints)
    make signoff: every step passed

The run's log holds 179 PASS lines (sign-off's checks among them) and no
FAIL. Every layout is byte for byte the checkout's (DEF MD5): release 1.6's top (c26fbe55..., GDS
31a33dd4...), release 1.5's tile (f0cdecb9...) and top (4c963a6c...), the
tile of releases 1.0 to 1.2 (7a63e1fe...), release 1.3's tile
(bd26e8a3...), the top's final layout (57475066...), release 1.1's
(da865f5d...) and release 1.2's and 1.3's (1c4a0918...), which the
changed ECO script of release 1.2 rebuilt.

``make signoff GRADE=1500 SIGNOFF_FLAGS=--release`` from a fresh clone of
commit 1441f80 (the tree of 95d4714, run ``g16 c``) took 57 min 34 s and
ended with ``make signoff: a step failed`` (exit 2): SIGNOFF PASS
ddb_tile_1500 (30 passed) and ddb_top_g16 (33 passed), both equivalence
proofs and the project's checks passed (the log's PASS lines, sign-off's
among them, were 138, and no FAIL), and
``rec-checks`` failed::

    FAIL  rec_ready setup at SS: 51.4 ps at u_merge.rec_valid$_DFFE_PP_/D, at least 52 ps asked (5 endpoints)

Commit d96e2a4 puts the last gate of that path back on SLVT
(``runs/ahb_reset_eco.rst``), and ``make signoff GRADE=1500
SIGNOFF_FLAGS=--release`` from a fresh clone of d96e2a4 (run ``g16 c2``)
took 62 min 42 s and ended with ``make signoff: a step failed`` (exit
2): ``SIGNOFF PASS ddb_tile_1500: 30 passed``, and the top's run passed
32 checks but failed faults, whose copies of the project hit a full disk
(the clones of the earlier clean runs and of CI stood on it)::

    ERROR faults       0 of 12 items passed, 9 s
            error rec_stage_fill_reset: the project could not be copied: [Errno 28] No space left on device: ...
    SIGNOFF FAIL ddb_top_g16 (not signed off): 32 passed; failed: faults; not applicable: antenna

Both equivalence proofs, the project's checks and ``rec-checks`` passed
(the log holds 178 PASS lines, sign-off's among them, and no FAIL) (``rec_ready`` setup 54.3 ps at SS, hold 18.8 ps at
FF). The grade's top is 762e2734... (DEF), and the other layouts equal the
checkout's. With the old clones removed, ``signoff run
signoff/ddb_top_g16.toml --only faults`` on the same clone gave
``PASS  faults       12 of 12 items passed``.

``make signoff GRADE=1500 SIGNOFF_FLAGS=--release`` then ran from a fresh
clone of commit 6cccb9e (layouts of d96e2a4; the later commits change
records and documents only) beside the checkout, with an empty build
folder and nothing else running on the machine (run ``g16 c3``). It took
62 min 36 s and ended with ``make signoff: every step passed`` (exit 0)::

    SIGNOFF PASS ddb_tile_1500: 30 passed; not applicable: macros, antenna, levels, faults
    PASS  faults       12 of 12 items passed, 499 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ddb_top_g16: 33 passed; not applicable: antenna
    ddb_tile: Verdict: EQUIVALENT (exit 0)
    ddb_top: Verdict: EQUIVALENT (exit 0)      (against the grade's RTL with the register file's patch)
    PASS  rec_ready setup at SS: worst 54.3 ps at u_merge.record_taken$_SDFF_PP0_/D, at least 52 ps asked (5 endpoints)
    PASS  rec_ready hold at FF: worst 18.8 ps at u_merge.rec_valid$_DFFE_PP_/D, at least 12 ps asked (5 endpoints)
    four-state reset RTL: rtl and build/ddb_top/g16_rtl
    PASS  scan shift: 12 chains, 89272 flops, 19408 cycles
    make signoff: every step passed

``make -k checks`` printed 72 PASS lines and no FAIL; ``rec-checks``, the
scan flush of both levels and the four-state reset check 44 more (the log's
179 PASS lines count sign-off's 63 too). The top's report gives 308.89 mW,
setup +12.65 ps (SS), hold +2.067 ps (FF, ``u_reset_tree.tile_leaf_n[8]`` to
``[9]``'s scan input), drop VDD 1.9334%, mutants 29 of 30 and 18 of 20, and
coverage 98.85% of lines and 98.59% of branches, as recorded. Every layout
that the run built is byte for byte the checkout's (DEF MD5): the grade's
top (762e2734...) and tile (052c9fc2...), the grade's release 1.4 top
(0c4271b5...), the tile of releases 1.0 to 1.2 (7a63e1fe...), release 1.3's
tile (bd26e8a3...), the top's final layout (57475066...), release 1.1's
(da865f5d...) and release 1.2's and 1.3's (1c4a0918...).

CI (``.ci/run``) passed on commit d96e2a4 in a fresh clone with an empty
``HOME`` in 45 min 4 s (exit 0), beside run g16 c2. Two earlier CI runs, on
95d4714, did not finish: the kernel's out-of-memory killer ended the first
one's top extraction (its processes were marked to go first) while it ran
beside the clean run g16 c, and the second was stopped by hand to give the
machine to the next clean run.

Release 1.5
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
755ef9f (its layouts are those of commit 3ce695e, the last flow change)
beside the project's checkout, so the lock check applies, with an empty
build folder, at the pinned thread counts (run ``r15 c``). It took 47 min 6 s
of wall time and ended with ``make signoff: every step passed`` (exit 0)::

    SIGNOFF PASS ddb_tile_r15: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS ddb_top_r15: 33 passed; not applicable: antenna
    ddb_tile: Verdict: EQUIVALENT (exit 0)
    ddb_top: Verdict: EQUIVALENT (exit 0)      (against release 1.2's RTL with both power patches)
    PASS  rec_ready setup at SS: worst 101.6 ps at u_merge.rec_valid$_DFFE_PP_/D, at least 100 ps asked (5 endpoints)
    PASS  rec_ready hold at FF: worst 20.6 ps at u_merge.rec_valid$_DFFE_PP_/D, at least 12 ps asked (5 endpoints)
    make signoff: every step passed

The top's run took its record check from ``runs/signoff.csv`` (26 of 26
items) and its tiles' power from the tile's run of the same GDS (levels).
Its figures equal the README's release 1.5 column: 263.22 mW, setup
+14.5 ps (SS), hold +2.66 ps (FF), drop VDD 1.7226% and VSS 1.5457%,
coverage 98.9% and 98.6%, mutants 28 of 30 and 18 of 20, 134 cycles a
line. The run's log holds 179 PASS lines (sign-off's checks among them)
and no FAIL. ``make
handoff`` in the same clone then built release 1.5's views and the grade's
(exit 0), and ``make LEVEL=ddb_top grade`` rebuilt the grade's top.

Every layout is byte for byte the checkout's (DEF MD5): release 1.5's tile
(f0cdecb9..., GDS 5da1a5aa...) and top (4c963a6c..., GDS 3ac69df3...), the
tile of releases 1.0 to 1.2 (7a63e1fe...), release 1.3's tile
(bd26e8a3...), the grade's tile (052c9fc2...), the top's final layout
(57475066...), release 1.1's (da865f5d...), release 1.2's and 1.3's
(1c4a0918...) and the grade's top (0c4271b5...).

A first clean run, from commit a399644, was stopped after its tile run
failed the record check alone: the rows of ``runs/signoff.csv`` for
release 1.5 were not yet committed. A whole ``--release`` run of the top in
the checkout, beside that clean run and CI, was ended by the kernel's
out-of-memory killer at its faults check (eight of the nine faults caught,
every check before it passed); the clean run above is the release's.

CI (``.ci/run``) passed on commit 755ef9f in a fresh clone with an empty
``HOME`` in 26 min 19 s, beside the clean run. Its first run, on a399644,
failed: release 1.5's patched RTL copy was not built before its benches,
and two equivalence proofs of the top shared a folder under ``make -j``
(fixed in commit 1879a18).

``make -n signoff`` in the checkout, with every layout up to date, exited 0,
printed the two ``signoff run`` lines and wrote no file.

The 1.50 GHz grade (release 1.4)
--------------------------------

``make signoff GRADE=1500 SIGNOFF_FLAGS=--release`` ran from a fresh clone
of commit caf2c9a (the grade's last flow change) beside the project's
checkout, so the lock check applies, with no build folder, at the pinned
thread counts. CI ran beside it for its first 20 minutes. It took 54 min 2 s of wall time
and ended with ``make signoff: every step passed`` (exit 0)::

    SIGNOFF PASS ddb_tile_1500: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS ddb_top_1500: 33 passed; not applicable: antenna
    ddb_tile: Verdict: EQUIVALENT (exit 0)
    ddb_top: Verdict: EQUIVALENT (exit 0)      (the grade's top against the patched RTL)
    PASS  rec_ready setup at SS: worst 52.6 ps at u_merge.rec_valid$_DFFE_PP_/D, at least 52 ps asked (5 endpoints)
    PASS  rec_ready hold at FF: worst 20.1 ps at u_merge.rec_valid$_DFFE_PP_/D, at least 12 ps asked (5 endpoints)
    make signoff: every step passed

Both whole runs passed the lock check (the clone stands beside the
project's checkout). The top's figures equal the README's grade column: setup
+13.6 ps (SS), hold +2.067 ps (FF), 308.88 mW, drop VDD 1.9334% and VSS
1.8946%, mutants 29 and 18, coverage 98.8% and 98.6%; the tile's +26.8 ps,
+4.6 ps, 11.642 mW. ``make handoff`` in the same clone then built release
1.3's views and the grade's beside them (exit 0): the grade's tile views in
``build/ddb_tile_1500`` (LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF,
pin order, and ``handoff_1500/`` with the SDC of each mode at 666 ps) and its
top's in ``build/ddb_top/g15_final`` and ``build/ddb_top/handoff_1500``.

Every layout that the run rebuilt is byte for byte the checkout's: the
tile of releases 1.0 to 1.2 (DEF MD5 7a63e1fe...), release 1.3's tile
(bd26e8a3...), the grade's tile (052c9fc2..., GDS d2850131...), the top's
final layout (57475066...), release 1.1's (da865f5d...), release 1.2's and
release 1.3's (1c4a0918...) and the grade's top (0c4271b5..., GDS
c42e2447...).

``make -n signoff`` and ``make -n signoff GRADE=1500`` in the checkout, with
every layout up to date, exited 0 and printed the commands, among them the
two ``signoff run`` lines of each, and no file under the checkout or its
build folder was newer after them than a marker made before (``find -newer``).
Before the change, the same dry run had run both sign-off runs for real.

CI (``.ci/run``) ran from a fresh clone of commit caf2c9a with an empty
``HOME`` and no build folder and passed (exit 0) in 20 min 23 s of wall
time, beside the clean sign-off above: release 1.3's steps as before, and the
grade's tile through routing, its top's ECO, both levels' final checks
(tile: hold +4.6 ps; top: setup +5.5 ps and hold +0.6 ps in the flow's own
timing), the grade's early checks and both equivalence proofs. The final
checks' gate fails on a negative slack that ``signoff/pending`` does not
list: on trial e5's layout it read ``FAIL  ddb_top_hold is not listed in
signoff/pending`` and stopped with an error.

Release 1.3
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
a13d9a6 (the release switch) with no ``build/`` folder, at the pinned thread
counts (4, and 8 for detailed routing), alone on the machine. It took 54 min
1 s of wall time and ended with ``make signoff: every step passed`` (exit 0).
Every DEF is byte for byte the one that runs s4 and h1 judged or that the
earlier releases' runs judged: release 1.2's tile (MD5 7a63e1fe...), release
1.3's tile (bd26e8a3...), the top's final DEF (57475066...), release 1.1's
(da865f5d...), release 1.2's (1c4a0918...) and release 1.3's held top (the
same 1c4a0918...). The GDS, now written without timestamps, are those of
runs s4 and h1 too (SHA-256 e2febf2b... for the tile, bac90d6c... for the
top)::

    SIGNOFF PASS ddb_tile_r13: 29 passed; not applicable: lock, macros, antenna, levels, faults
    SIGNOFF PASS ddb_top_r13: 32 passed; not applicable: lock, antenna
    ddb_tile: Verdict: EQUIVALENT (exit 0)
    ddb_top: Verdict: EQUIVALENT (exit 0)      (the held top against the patched RTL)
    make signoff: every step passed

The lock check is not applicable in a clone outside the project's own
checkout, which has no lock folder beside it; runs s4 and h1, in the
checkout, passed it (30 and 33 passed).

Figure by figure against the README: tile setup +32.7 ps (SS), hold +4.6 ps
(FF), 2,919.5 um2 of cells, 10.907 mW, drop 0.27%, mutants 28 and 20,
coverage 98.6% and 98.2%; top setup +33.8 ps (SS), hold +2.067 ps (FF),
power 289.03 mW, drop VDD 2.0861% and VSS 1.955%, port registers within
30.1 ps of their mean arrival, 386 cells added, 209 removed and 0 moved
against release 1.1's layout, mutants 29 and 18, coverage 98.8% and 98.6%.
The project's checks in the same run, all PASS: flat setup +25.07 ps (SS),
hold +7.91 ps (SS) and +4.61 ps (FF); skew 58.2 / 46.6 ps, insertion 626.8 /
390.2 ps, tile clk spread 1.4 / 1.1 ps (SS / FF); neighbour nets 1.02 times
at most; utilization tile 67.2%, top 31.6%; hold cells tile 3.48% (at most
3.6%), top 4.81%; SLVT 5.6% of 301,979 cells; scan shift through the tile's
4 chains (4,833 flops) and the top's 12 (89,263); the four-state reset on
the RTL, the patched RTL and both final netlists; the M8/M9 mesh as in
release 1.1; the held layout byte for byte; ``rec_ready``'s cone 5
registers, setup at least 103.0 ps at SS and hold at least 20.3 ps at FF on
the run's own extraction, 102 records lost behind a held ``rec_ready``
against release 1.1's 103. No figure differs from the README's. The chain-set
check (``make check-chain_sets``) came after commit a13d9a6 and ran in the
project's checkout on the same layouts (pass).

CI (``.ci/run``) then ran from a fresh clone of commit 36f82f8 with an empty
``HOME`` and no build folder, alone on the machine, and passed (exit 0) in
15 min 25 s of wall time: the model, both levels' benches with coverage and
mutants and the layouts side by side, then equivalence of five netlists,
the early checks, release 1.3's benches and the project's checks side by
side (``CI_PARALLEL`` 4, ``CI_JOBS`` 4).

``make handoff`` ran in the clean sign-off's clone on the same build (exit 0): the
tile's views from ``build/ddb_tile_r13`` (LEF, Liberty at SS, TT and FF,
GDS, netlist, SPEF, SDC of func and shift, pin order) and the top's from
``build/ddb_top/r13_final`` and ``build/ddb_top/handoff``.

Release 1.2
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
9c48f05 with no ``build/`` folder, at the pinned thread counts (4, and 8 for
detailed routing), while CI (``.ci/run``, another fresh clone) shared the
machine for most of it. It took 55 min 37 s of wall time and ended with
``make signoff: every step passed`` (exit 0). The tile's final DEF (MD5
7a63e1fe...), the top's final DEF (57475066...), release 1.1's supply-ECO
DEF (da865f5d...) and release 1.2's DEF (1c4a0918...) are byte for byte
those that runs e3 and r4 judged::

    SIGNOFF PASS ddb_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS ddb_top_rec: 33 passed; not applicable: antenna
    ddb_tile: Verdict: EQUIVALENT (exit 0)
    ddb_top: Verdict: EQUIVALENT (exit 0)      (the ECO'd top against the patched RTL)
    make signoff: every step passed

Figure by figure against the README: top setup +33.8 ps (SS), hold
+2.067 ps (FF) and +5.0 ps (SS), power 289.4 mW, drop VDD 2.0861% (14.6 mV)
and VSS 1.9586% (13.7 mV), port registers within 30.1 ps of their mean
arrival, 386 cells added, 209 removed, 0 moved, 1,094 nets routed again;
tile setup +26.6 ps, hold +3.5 ps, 10.93 mW. The project's checks in the same
run, all PASS: flat setup +20.58 ps (SS), hold +7.91 ps (SS) and +3.77 ps
(FF); skew 56.9 / 46.6 ps, insertion 625.5 / 390.2 ps, tile clk spread 1.4 /
1.1 ps (SS / FF); neighbour nets 1.02 times at most; utilization tile 69.6%,
top 31.6%; hold cells tile 6.83%, top 4.81%; SLVT 4.9% of 330,683 cells;
scan shift through 4 tile and 12 top chains (89,263 flops); the four-state
reset on the RTL, the patched RTL and the final netlists; the M8/M9 mesh as
in release 1.1; release 1.2's own: ``rec_ready``'s cone 5 registers, setup
at least 103.0 ps at SS and hold at least 20.3 ps at FF, 102 records lost
behind a held ``rec_ready`` against release 1.1's 103. No figure differs from
the README's.

``make handoff`` then ran in the same clone on the same build (exit 0) and
built the top's views from release 1.2's layout (``build/ddb_top/rec_final``:
GDS, netlist, SPEF, pin order; ``build/ddb_top/handoff``: LEF and the SDC of
func and shift) and the tile's.

A first try, from a fresh clone of commit 6319983, ended with ``make signoff:
a step failed`` in 42 min 22 s: the layouts were the same byte for byte and
the tile's run, both equivalence checks and ``make -k checks`` passed, but
``ddb_top_rec`` failed every check that runs its bench (design, bench,
coverage, mutants, gatesim, power, ir, goals, faults, record: "there is no
file build/ddb_top/rec_tb/ddb_top_tb.sv"), since nothing in ``make signoff``
built release 1.2's bench copy, and the tile's scan-chain check inside
``rec-checks`` took the top's list of ECO flops. Commit 9c48f05 mends both.

Release 1.1
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
65acf9b with no ``build/`` folder, at the pinned thread counts (4, and 8 for
detailed routing). It took 56 min 30 s of wall time (3,390 s; a whole
``--record`` run of the top shared the machine for most of it) and ended
with ``make signoff: every step passed`` (exit 0). The tile's final DEF and
the top's final and ECO'd DEFs are byte for byte those that release run e3
judged (``runs/supply_eco.rst``, layouts of commit bb3f27f)::

    SIGNOFF PASS ddb_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS ddb_top_eco: 32 passed; not applicable: antenna, faults
    make signoff: every step passed

The equivalence check gave EQUIVALENT (exit 0) for the tile and for the
ECO'd top.

Figure by figure against the README: drop VDD 2.0856% (14.6 mV) and VSS
1.9586% (13.7 mV) on the bump model; top setup +14.6 ps (SS), hold +2.1 ps
(FF), 289.3 mW; tile as in ``runs/signoff.csv``. The project's checks in the
same run, all PASS: flat setup +20.58 ps (SS), hold +9.30 ps (SS) and
+3.77 ps (FF); skew 56.9 / 43.2 ps, insertion 625.5 / 390.0 ps, tile clk
spread 1.4 / 1.1 ps (SS / FF); neighbour nets 1.02 times at most; utilization
tile 69.6%, top 31.4%; hold cells tile 6.83%, top 4.88%; SLVT 4.9% of
330,506 cells; scan shift through 4 tile and 12 top chains; the four-state
reset; the M8/M9 mesh against release 1.0's (114 wires and 1,962 vias kept,
2,047 new M7-to-M8 vias inside its M8 straps). No figure differs from the
README's.

``make handoff`` then ran in the same clone on the same build (exit 0) and
built the top's views from the ECO'd layout (``build/ddb_top/grid_final``:
GDS, netlist, SPEF, pin order; ``build/ddb_top/handoff``: LEF and the flat
SDC of func and shift) and the tile's.

Release 1.0
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
fb266bf with ``build/`` an empty folder, at the pinned thread counts (4, and
8 for detailed routing). It took 37 min 5 s of wall time and ended with
``make signoff: every step passed`` (exit 0). Both final DEFs are byte for
byte those of commit 25da6e4.

::

    SIGNOFF PASS ddb_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS ddb_top: 31 passed; not applicable: frozen, antenna, faults
    ddb_tile: Verdict: EQUIVALENT (exit 0)
    ddb_top: Verdict: EQUIVALENT (exit 0)

Both sign-off runs were release runs, with the goals (die area), the
committed pin orders ([[rebuilt]]) and the record check included. Every
figure in ``runs/signoff.csv`` was measured again and equals its recorded
value (tile setup +26.6 ps, hold +3.5 ps, 10.93 mW; top setup +12.2 ps,
hold +3.2 ps, 289.3 mW), so no figure moved and no stage failed to repeat.

The project's checks in the same run, all PASS:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - flat array timing
     - setup +20.58 ps (SS), hold +9.30 ps (SS) and +3.77 ps (FF)
   * - skew and insertion delay
     - 54.5 / 47.0 ps; 615.6 / 388.2 ps (SS / FF)
   * - neighbour nets
     - 0 of 15,060 over 1.5 times the channel, longest 1.02 times
   * - utilization
     - tile 69.6%, top 31.4%
   * - SLVT share
     - 4.9% of 330,506 cells
   * - hold cells
     - tile 6.83%, top 4.88%
   * - scan shift
     - tile 4 chains; top 12 chains, 89,195 flops
   * - four-state reset
     - RTL and final netlists of both levels

``make handoff`` then ran in the same clone on the same build and built every
view of both levels (exit 0): both GDS, ``ddb_top/handoff/ddb_top.lef`` and
``ddb_tile/abstract/ddb_tile.lef``, both final netlists and SPEF, the flat
SDC of func and shift at both levels, the tile's Liberty at SS, TT and FF,
and both pin orders.
