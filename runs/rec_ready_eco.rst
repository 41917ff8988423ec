Release 1.2: rec_ready registered at the port
==============================================

Release 1.2 is a functional ECO on release 1.1's top (``make top-rec-eco``,
settings in ``flow/ddb_top_rec.mk``). The RTL change is ``eco/rec_ready.patch``,
which gives the merge's record port a two-entry output stage (``doc/plan.rst``,
Record output stage). The ECO synthesizes the patched copy with the project's
script, applies the netlist difference inside the merge to release 1.1's
final database, and routes the touched nets with every other net held. Its
sign-off configuration is ``signoff/ddb_top_rec.toml``.

The ECO closes sign-off's slack, frozen, equivalence and electrical checks
and the stage's rule (five flops reached from ``rec_ready``, no clock-gate
enable), but not the release's own timing target. Every ``rec_ready`` path
keeps at least 12 ps of hold at FF, and the worst keeps about 20 ps of setup
at SS against the 100 ps asked. Three attempts and the cause are below.
Release 1.1 stays the signed-off release.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (make target, database)
     - what it does
   * - ``rec_synth``
     - synthesizes the patched copy (``build/ddb_top/rec_rtl``) with the
       project's script and the resynthesis budget of
       ``constraints/ddb_top_rec_synth.sdc``
   * - ``rec_plan``
     - ``flow/rec_diff.py`` simulates both netlists on 2,048 random patterns
       from the same register and port values, lists the endpoints whose
       value changed, the start cells that only those use, and the patched
       cells needed, reusing any start net of equal value (delay cells' nets
       left out)
   * - ``rec_netlist``
     - removes and adds the cells, rewires the changed pins, gives each
       changed output port a buffer, copies entry 0's clock branch for the new
       entry, joins the port control to ``rec_valid``'s leaf, stitches the new
       scan flops per clock branch after the nearest merge flop, places the new
       cells by their connections and legalizes them with every start cell
       locked, then repairs the new logic alone
   * - ``rec_hold_func``, ``rec_hold_shift``
     - delay cells on new and changed endpoints at FF, on the placed
       estimates: 4 ps, and 29 ps for the ``rec_ready`` paths, whose hold
       sign-off read 10 to 17 ps short of these estimates
   * - ``rec_route``
     - routes the touched nets and the held signal nets whose M1/M2 wires
       cross a new cell, with every other net standing as fixed shapes, then
       any net within a micron of a leftover violation
   * - ``rec_final``
     - fill, views and extraction, as for the final layout

Cells
-----

The plan on the layout of this record removes 209 start cells: the 64
inverters and port buffers that drove ``rec_data`` from the old output
register, the old count, read-pointer, valid and credit logic, and the delay
cells and repair buffers on them (release 1.0's hold ECO put delay cells on
the old ``rec_ready`` paths). It adds the 64 registers of entry 1 with their
clock gate, the two valid bits, the select and the fill pointer (68 scan
flops), the 64 mux gates and their select buffers, the new count, pointer and
credit logic and the transfer flag's logic. The old output register and its
clock gate serve as entry 0 (``flow/ddb_top_rec_registers.txt``). Sign-off's
frozen check counts cells added and removed against the start.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells removed / added (sign-off frozen)
     - 0 / 0
     - 209 / 334
   * - start cells moved or resized
     - 0
     - 0
   * - registers that ``rec_ready`` reaches
     - 12 (count, read pointer, valid, clock-gate enable and more)
     - 5 (two valid bits, select, ``rec_valid``, transfer flag)
   * - worst ``rec_ready`` setup at SS (ps)
     - 12.2
     - 24.9 (``stage_select``; 29.8 to 63.7 at the other four)
   * - worst ``rec_ready`` hold at FF (ps)
     - 6.2
     - 13.0 (the transfer flag; 18.0 to 27.2 at the other four)
   * - top setup at SS / hold at FF (sign-off, ps)
     - +14.6 / +2.1
     - +25.1 / +1.1
   * - VDD / VSS drop on the bump model
     - 2.0856% / 1.9586%
     - 2.1051% / 1.9586%
   * - power at the workload (sign-off)
     - 289.3 mW
     - 289.4 mW

Attempts
--------

Each trial below is a scratch sign-off run (``--only parasitics,slack``) on
the rebuilt ECO, with the ``rec_ready`` paths read on sign-off's extraction.
From t4 on they are read with sign-off's own reference register for the port
budget, as ``make check-rec_ready`` does; t2 and t3 used the flow's session
reference, a few picoseconds apart.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``rec_ready`` setup at SS (ps)
     - ``rec_ready`` hold at FF (ps)
     - sign-off slack
   * - t2 (attempt A)
     - stage on the merge's leaf, logic mapped into the last gates, no delay
       cells on ``rec_ready`` paths
     - 81.7 to 96.9; the transfer flag 49.5 behind release 1.1's delay cells
     - 17.3 to 42.9
     - hold fails: 46 scan links into entry 1, stitched one by one after FIFO
       flops of other branches (-11.4 ps)
   * - t4 (attempt B)
     - the transfer flag's logic rebuilt, and the five flops clocked through a
       buffer of their own (25 ps later at FF)
     - 124.8 to 144.5
     - -32.3 to -26.3
     - hold fails (-32.2 ps); the credit path from the stage kept 1.8 ps
   * - t5 (attempt C)
     - no clock buffer, port buffer kept, no delay cells on ``rec_ready``
       paths
     - 79.5 to 108.9
     - -10.1 to -1.4
     - hold fails (-10.1 ps)
   * - t6
     - delay cells to 29 ps on the placed estimates
     - 22.9 to 61.7
     - 12.2 to 26.4
     - hold fails: four start scan paths in the reference port (-0.7 ps) after
       held nets on M1 to M3 were routed again
   * - t8
     - only held nets on M1/M2 near new cells routed again; start cells locked
       through repair (two had moved by a site)
     - 19.5 to 64.9
     - 12.5 to 30.2
     - passes (+19.7 / +1.1 ps)
   * - r1 (whole run)
     - a buffer on each changed output port (sign-off's port-buffer item had
       found 55 ports meeting the mux gates directly)
     - 24.9 to 63.7
     - 13.0 to 27.2
     - passes (+25.1 / +1.1 ps)

Cause
-----

The port budget counts from the register that sign-off takes as the mean
clock arrival, which lies in a line buffer strip. At SS that register's late
arrival (about 594 ps) stands some 80 ps after the merge leaf's early
arrival (about 514 ps), since the 5% derates act on the whole of both clock
paths. At FF the merge leaf's late arrival is 45 to 70 ps after the
reference's early arrival. A ``rec_ready`` path therefore has about 220 ps at
SS for the port buffer, the logic and the 100 ps target, and needs 70 to 95 ps
of delay at FF for hold with the 12 ps margin. The logic from the port buffer
is two to four gates (about 50 ps at FF), and each picosecond of hold that a
delay cell adds at FF costs about two of setup at SS. Setup plus twice the
hold came to 60 to 90 ps in every trial, where the two targets need 124 ps.
Moving the capture clock later (attempt B) trades the two one for one and
does not change that sum. Only a capture clock that tracks the reference
register at both corners would, and no leaf near the record pins does.

Sign-off
--------

Whole run r1 (``signoff run signoff/ddb_top_rec.toml -j 8``, layout of
commit 7e8c302, 2,630 s for DRC, all checks in about 60 minutes)::

    PASS  frozen       6 of 6 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  electrical   13 of 13 items passed, 479 s
    PASS  slack        36 of 36 items passed, 487 s
    PASS  bench        16 of 16 items passed, 741 s
    FAIL  ir           1 of 2 items passed, 1086 s
            fail drop/VDD: 2.1051 % (at most 2.1), 14.7 mV at clkbuf_0__032091_ (133.38, 161.19)
    PASS  mutants      2 of 2 items passed, 2213 s
    PASS  drc          3 of 3 items passed, 2630 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail hold_slack_ns: 0.00109 (at least 0.002067)
    PASS  faults       9 of 9 items passed, 683 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ddb_top_rec (not signed off): 30 passed; failed: ir, record; open: goals; not applicable: antenna

The ``ir`` row went into ``signoff/pending`` after r1 had read the list, and
r1 had no ``--record``; run r2 below is the ``--record`` run of the same
layout with the goals on cells added and removed. Frozen counted 209 cells
removed, 334 added, none moved or resized, and 989 nets routed again (the
touched nets and the held nets whose M1/M2 wires crossed a new cell). The
hold goal misses on a start path, the reference port's scan input
``u_linebuf.u_ref_port.entry_0[3]``, whose clock branch shares buffers with
the leaves that gained the new sinks. The VDD drop rose by 0.02 points at the
same clock root buffer in the leg that limited release 1.1, with the power
at the workload almost unchanged.

Rebuilds and the Makefile's settings
------------------------------------

A level's sub-make used to inherit the settings that a make of the other
level had exported, so a ``make -p LEVEL=ddb_top`` call rebuilt the tile with
the top's ``FINAL_FROM`` and trunk rule. The Makefile now drops every level
setting that comes from the environment before it reads a level's files
(commit f94e506, ``Makefile: each level takes its own
settings alone``). Checked in a fresh clone of commit c268f3b with an empty
build folder:

* ``make tile-gds tile-pins top-release top-gds top-pins top-bumps`` took
  9 min 40 s and rebuilt release 1.0's and 1.1's layouts byte for byte: the
  tile's final DEF (MD5 7a63e1fe...), the top's final DEF (57475066...) and
  the top's supply-ECO DEF (da865f5d...) equal those in the working build,
  which release 1.1's runs judged.
* The same ``make -p LEVEL=ddb_top`` call then ended at once: the tile's
  sub-make printed ``FINAL_FROM = route``, nothing was rebuilt, and the
  tile's final DEF kept its hash.
* In the same clone brought to commit 8fc0f18, ``make top-rec-eco`` rebuilt
  release 1.2's DEF byte for byte (f40e848c...), as judged by run r1.

Run r2 (``signoff run signoff/ddb_top_rec.toml --record -j 8``, the same
layout, with the goals on cells added and removed and the pending rows in
place) wrote the ``ddb_top_rec`` rows of ``runs/signoff.csv``::

    OPEN  ir           1 of 2 items passed, 1151 s
    PASS  mutants      2 of 2 items passed, 2007 s
    PASS  drc          3 of 3 items passed, 2715 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail hold_slack_ns: 0.00109 (at least 0.002067)
    PASS  faults       9 of 9 items passed, 682 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ddb_top_rec (not signed off): 30 passed; open: ir, goals; not applicable: antenna, record

The worst ``rec_ready`` path after the ECO, on r2's extraction with its
reference register (``make check-rec_ready`` reads the same)::

    590.2  590.2   clock network delay (propagated)
    360.0  950.2 ^ input external delay
     23.9  976.6 ^ port_buffer12700/Y (BUFx2_ASAP7_75t_L)
     35.6 1012.2 ^ rec_eco_075116/Y (AND2x2_ASAP7_75t_L)
     46.3 1058.5 v rec_eco_078242/Y (XNOR2x2_ASAP7_75t_L)
     30.2 1088.8 v rec_eco_078243/Y (AND2x2_ASAP7_75t_L)
     26.4 1115.1 v rec_hold21886/Y (HB1xp67_ASAP7_75t_L)
     23.4 1138.6 v rec_hold21895/Y (HB1xp67_ASAP7_75t_L)
     26.0 1164.6 v rec_hold21900/Y (HB1xp67_ASAP7_75t_L)
    511.9 1225.9   clock network delay (propagated)
    -25.0 1200.9   clock uncertainty
    -11.4 1189.5   library setup time
           24.9   slack (MET)

Release 1.1's worst ``rec_ready`` path, for comparison, ran from the port to
the old output register's clock-gate enable with 12.2 ps at sign-off. The
select above keeps 27.2 ps of hold at FF, more than its 12 ps, since the
placed estimates overshot it; one delay cell fewer would give it about 25 ps
more setup and leave the conclusion above unchanged.

What was not run
----------------

No leaf of the tile row's strip tree was tried for the port control, since
the record pins are some 250 um from it. A change of the port budget's
reference would need a specification change and was not tried. Since
release 1.2 did not pass, the clean ``make signoff SIGNOFF_FLAGS=--release``
from a fresh clone was not run for it; ``make signoff`` and ``make handoff``
still build release 1.1. The top's picture was not redrawn.
