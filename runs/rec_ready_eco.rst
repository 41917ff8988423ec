Release 1.2: rec_ready registered at the port
==============================================

Release 1.2 is a functional ECO on release 1.1's top (``make top-rec-eco``,
settings in ``flow/ddb_top_rec.mk``). The RTL change is ``eco/rec_ready.patch``,
which gives the merge's record port a two-entry output stage (``doc/plan.rst``,
Record output stage). The ECO synthesizes the patched copy with the project's
script, applies the netlist difference inside the merge to release 1.1's
final database, and routes the touched nets with every other net held. Its
sign-off configuration is ``signoff/ddb_top_rec.toml``.

Release 1.2 is signed off: ``signoff run signoff/ddb_top_rec.toml
--release`` (run r4, layout of commit 6b163fc) gave ``SIGNOFF PASS
ddb_top_rec: 33 passed``. Attempt D (commit 4333732, below) closed the
release's own timing target, and whole run r3 on it passed every check but
the VDD drop on the bump model, 2.1083% against 2.1%. The drop's cause was a
new net on the track beside the hot-spot clock root's output (section The
drop's cause); with the routed nets kept a track away from held wires on M6
and M7 (trial k2), the drop reads 2.0861%, every ``rec_ready`` path keeps at
least 103.0 ps of setup at SS and 20.3 ps of hold at FF, the stage's rule
holds (five flops reached from ``rec_ready``, no clock-gate enable), and the
top's setup and hold slack are no worse than release 1.1's. The first layout
of release 1.2 (runs r1 and r2), attempts A to D and their runs are kept
below as they were run.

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
       entry, joins the port control to ``rec_valid``'s leaf, rebuilds the
       valid bits' and ``rec_valid``'s cones with ``rec_ready`` in one last
       gate, gives the five registers that ``rec_ready`` reaches a clock
       branch of their own, stitches the new scan flops per clock branch
       after the nearest merge flop, places the new cells by their
       connections and legalizes them with every start cell locked, then
       repairs the new logic alone (the own branch and the last gates held)
   * - ``rec_hold_func``, ``rec_hold_shift``
     - the delay cells that ``REC_READY_DELAYS`` names on each ``rec_ready``
       register, one on each start endpoint that ``REC_HOLD_FORCED`` lists,
       then delay cells on new and changed endpoints (those behind the five
       registers included) under 4 ps at FF, and on the five registers' scan
       inputs under 40 ps at SS, on the placed estimates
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

The ECO of commit 4333732 (attempt D below) removes the same 209 cells. It
adds 386: beside the cells above, the two chains of the five registers' own
clock branch (13 buffers), the copies of the valid bits' and ``rec_valid``'s
cones with their last gates and two tie cells, the delay cells of the hold
step (57, eight of them on the ``rec_ready`` paths and five on start
endpoints) and the repair's buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (e3)
     - release 1.2, first layout (r2)
     - attempt D (r3)
     - release 1.2 (r4)
   * - cells removed / added (sign-off frozen)
     - 0 / 0
     - 209 / 334
     - 209 / 386
     - 209 / 386
   * - start cells moved or resized
     - 0
     - 0
     - 0
     - 0
   * - nets routed again (sign-off frozen)
     - 
     - 989
     - 1,095
     - 1,094
   * - registers that ``rec_ready`` reaches
     - 12 (count, read pointer, valid, clock-gate enable and more)
     - 5 (two valid bits, select, ``rec_valid``, transfer flag)
     - 5, on their own clock branch
     - 5, on their own clock branch
   * - worst ``rec_ready`` setup at SS (ps)
     - 12.2
     - 24.9 (``stage_select``)
     - 103.1 (``rec_valid``; 106.3 to 107.7 at the other four)
     - 103.0 (the transfer flag; 103.1 to 107.2 at the other four)
   * - worst ``rec_ready`` hold at FF (ps)
     - 6.2
     - 13.0 (the transfer flag)
     - 23.5 (``rec_valid``; 24.7 to 31.0 at the other four)
     - 20.3 (``rec_valid``; 21.6 to 29.5 at the other four)
   * - worst ``rec_ready`` hold at SS (ps)
     - not read
     - not read
     - 5.6 (``rec_valid``)
     - 5.0 (``rec_valid``; sign-off's own table)
   * - top setup at SS / hold at FF (sign-off, ps)
     - +14.6 / +2.1
     - +25.1 / +1.1
     - +33.0 / +2.067
     - +33.8 / +2.067
   * - port registers' spread from the mean arrival (sign-off, ps)
     - 31.1
     - 31.1
     - 31.2
     - 30.1
   * - record outputs: setup at SS / hold at FF (sign-off, ps)
     - 
     - 
     - 63.2 / 31.7
     - 63.1 / 34.4
   * - VDD / VSS drop on the bump model
     - 2.0856% / 1.9586%
     - 2.1051% / 1.9586%
     - 2.1083% / 1.9586%
     - 2.0861% / 1.9586%
   * - power at the workload (sign-off)
     - 289.3 mW
     - 289.4 mW
     - 289.4 mW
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

Attempt D: a clock branch of the registers' own, and one last gate
------------------------------------------------------------------

The cause above points at the capture clock. Read stage by stage on r2's
extraction, the merge leaf's clock leaves the trunk of the leg at
``clkbuf_3_0_0`` and runs through long wires up the leg (one stage takes
46 ps at SS and 37 ps at FF). Wire delay hardly changes between the corners,
so that path's delay at SS is about 1.5 times its delay at FF. The register
that the port budget counts from sits behind buffers and a high-threshold
clock gate, about 1.7 times. Against that reference the merge leaf arrives
early at SS and late at FF, the worst way round for an input port. High-
threshold (RVT) buffers are about 2.0 times slower at SS than at FF.

Attempt D gives the five registers that ``rec_ready`` reaches a clock branch
of their own (``REC_READY_CLOCK_TAP``, ``REC_READY_CLOCK_CHAIN`` in
``flow/ddb_top_rec.mk``): chains of RVT buffers tapped from the leg's trunk
at the net that ``clkbuf_4_1_0`` drives, one chain for the four registers
beside the record pins (seven buffers, the first of them LVT) and one for
the transfer flag some 55 um to the west (six). Sign-off's clock check keeps
every register on a port path within 35.7 ps of the mean arrival at every
corner, which bounds how late the branch may arrive at SS.

A later capture at SS brings in a bound of its own: the port's hold at SS.
There the reference's early arrival and the capture's late arrival stand
about 105 ps apart, so a ``rec_ready`` path must take about 120 ps at SS at
its shortest while its longest must stay under about 164 ps for 100 ps of
setup. Setup at SS plus hold at SS is about 144 ps less the spread between
the longest and the shortest path, whatever the clock and the delay cells
do. In trial d3 the synthesized cones spread by 27 ps (the select) to 42 ps
(``rec_valid``: an AND, an inverter and an OA gate on one side, a NAND
beside them on the other), which left ``rec_valid`` 102 ps for both. The netlist step therefore rebuilds the valid bits and
``rec_valid`` (``REC_READY_FORMS``): their cones are copied with
``rec_ready`` tied low and tied high, and ``rec_ready`` enters one last
gate, an AOI21 for the valid bits (the value with ``rec_ready`` high never
exceeds the one with it low) and an AND and an XOR for ``rec_valid``. The
select keeps its synthesized AND, XNOR and AND, with the last AND in SLVT,
and the transfer flag keeps its two ANDs. Equivalence proves each rebuilt
cone (``make eq-top-rec``: EQUIVALENT on every trial from d4 on).

The delay cells in front of each register are set from sign-off's own
extraction of the trial before (``REC_READY_DELAYS``) instead of a margin on
the placed estimates: two RVT delay cells for ``rec_valid``, three LVT and a
buffer for one valid bit, three for the other, one buffer for the transfer
flag, none for the select. The hold step also checks, at SS, the scan inputs
of the five registers, which arrive later at SS than the leaves feeding them
(40 ps on the estimates), and takes the endpoints behind the five registers
as changed endpoints. Five start endpoints whose hold at FF the ECO had taken
below release 1.1's worst (the reference port's scan inputs
``entry_0[3]``, ``entry_1[3]``, ``entry_1[12]`` and its ``taken[95]`` data
input, and ``g_strip[8]``'s ``stage[7]`` scan input, 1.1 to 2.05 ps at FF in
trial d8; the new wires beside the reference port's gated clock tree and the
tap's load move those branches by one to three picoseconds) take one delay
cell each (``REC_HOLD_FORCED``).

Trials, each a scratch sign-off run on the rebuilt layout (``--only
parasitics,slack`` and more where listed), with the ``rec_ready`` paths read
on that run's extraction and its reference registers. Setup at SS, hold at
SS and hold at FF are the worst over the five registers.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``rec_ready`` setup SS / hold SS / hold FF (ps)
     - sign-off
   * - d1
     - one chain of six RVT buffers and an RVT BUFx4 for all five
     - 109.0 / not read / 24.7 (the select alone)
     - setup -33.1 ps (valid bits to the credit register), hold at SS
       -67.7 ps (a scan link into ``rec_valid``), port registers 82.8 ps
       after the mean at SS (at most 35.7)
   * - d2
     - a chain for each group of registers
     - 81.6 / not read / 24.4
     - transfer flag 44.8 ps after the mean at SS; hold at SS -11.3 ps (a
       scan link into ``stage_valid[0]``)
   * - d3
     - transfer flag's chain one buffer shorter; delay cells set per
       register from d2
     - 87.0 / -8.3 / 16.6
     - clocks pass; hold at SS fails on ``rec_ready`` to the select
   * - d4
     - all five rebuilt with one last gate, a buffer and an inverter for the
       select and ``rec_valid`` (the repair took the buffer out)
     - 64.2 / -8.3 / 14.9
     - setup plus hold at SS about 70 ps on the two muxes
   * - d5
     - AOI21 for the valid bits, AND and XOR for ``rec_valid``, the others
       as synthesized
     - 96.3 / -46.6 / -2.5
     - two nets without parasitics (a cell and a net of one name)
   * - d6, d7
     - delay cells trimmed; the nets renamed; the select's last AND in SLVT
     - 105.1 / -1.4 / 18.9 (d7)
     - hold at SS -1.4 ps on ``rec_valid``
   * - d8
     - ``rec_valid`` takes two RVT delay cells
     - 103.5 / 4.6 / 20.0
     - pass; hold at FF +1.09 ps on start scan paths of the reference port
   * - d9
     - a delay cell on each of the five start endpoints
     - 104.5 / 5.8 / 21.0
     - hold at FF +2.067 ps; hold at SS +1.05 ps on a new scan link into
       ``stage_valid[0]``
   * - d10
     - the own branch's scan inputs checked at SS
     - 103.1 / 5.6 / 23.5
     - slack, clocks (31.2 ps), frozen, electrical and power pass; VDD drop
       2.1083%

Against the merge leaf of r2, the branch moves the registers' capture from
511.9 to 530.8 ps (early, SS) and from 367.8 to 344.8 ps (late, FF). In
trial d10 setup and hold at SS add up to 109 to 117 ps per register (102 to
116 ps with the synthesized cones of d3): the spread is 27 ps on the valid
bits (35 ps before) and 35 ps on ``rec_valid``, whose XOR's two arcs differ.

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

Whole run r3
------------

``signoff run signoff/ddb_top_rec.toml --record -j 8`` on the layout of
commit 4333732 (final DEF MD5 b4fb2c05..., the layout of trial d10), 50 min
49 s; it wrote the ``ddb_top_rec`` rows of ``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    OPEN  ir           1 of 2 items passed, 1046 s
            fail drop/VDD: 2.1083 % (at most 2.1), 14.8 mV at clkbuf_0__032091_ (133.38, 161.19)
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       9 of 9 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ddb_top_rec (not signed off): 31 passed; open: ir; not applicable: antenna, record

Figures: setup +33.0 ps at SS, hold +2.067 ps at FF and +5.8 ps at SS,
power 289.4 mW, VSS drop 1.9586%, port registers within 31.2 ps of the mean
arrival, 209 cells removed and 386 added, none moved or resized, 1,095 nets
routed again. ``make LEVEL=ddb_top check-rec_ready`` on r3's extraction and
reference registers: five registers, all port control (pass); worst setup at
SS 103.1 ps and worst hold at FF 23.5 ps, both at ``rec_valid`` (pass).
``make LEVEL=ddb_top rec-checks`` on trial d10's extraction of the same
layout: scan shift through all 12 chains (chain 10 at 1,653) and the
four-state reset on the ECO'd netlist (pass). The array checks on the same
layout (``make -k checks`` with ``RELEASE_STAGE_ddb_top=rec_final``): skew
56.7 ps at SS and 47.3 ps at FF, insertion 625.5 and 390.8 ps, tiles' clk
spread 1.4 and 1.1 ps, flat setup +20.58 ps and hold +9.32 / +3.77 ps, top
hold cells 4.81% of cell area, SLVT 15.8% of the top's cells and 4.9% of the
chip's, top utilization 31.6%, tile-to-tile nets at most 1.02 times their
channel (pass; the neighbour-net check now counts ``rec_final`` as a routed
stage).

The drop
~~~~~~~~

The VDD drop rose from release 1.1's 2.0856% to 2.1051% on the first layout
(r2) and to 2.1083% here, at the same clock root buffer in the leg. On
sign-off's power of the workload, the ECO's cells draw 59 uW, 47.5 uW of it
in the two chains of the own clock branch, which run up the leg from
``clkbuf_4_1_0``, 31 um north of that buffer. The start cells draw 25 uW more
than in release 1.1, the hot-spot buffer itself 2% more at the same
switching activity. The next section finds the cause in that buffer's load.

The drop's cause: trials k0 to k2
---------------------------------

**Superposition.** The drop at a point is the sum of every cell's current
times its transfer resistance to that point, so the cells whose power moved
can be put back one group at a time. A diagnostic static solve in the
router's own tool (``analyze_power_grid``, not a sign-off check) took r3's
instance powers, layer resistances and bump sources from sign-off's own IR
script of r3 and read 16.02 mV at ``clkbuf_0__032091_``, where sign-off
reads 14.76 mV; on release 1.1's layout and powers it read 15.84 mV against
sign-off's 14.60. Its solver reads this grid about 8% higher, so only its
differences were used:

.. list-table::
   :header-rows: 1

   * - powers on r3's layout
     - VDD at the hot spot (V)
   * - r3's own
     - 0.683984
   * - the ECO's 386 cells at 0 W
     - 0.683986
   * - the start cells at release 1.1's powers
     - 0.684485
   * - only the hot-spot buffer at release 1.1's power (50.92 against
       51.95 uW)
     - 0.684162
   * - release 1.1's layout and powers
     - 0.684165

The ECO's own cells, the clock chains included, move the hot spot by 2 uV.
The buffer itself is the hot spot: a BUFx24 that draws 52 uW into one point
of the M1 rail, so 1.03 uW more of it is all of the 0.16 mV that the ECO
added.

**Load.** In sign-off's typical extraction the buffer's output net
``clknet_0__032091_`` (eight BUFx12f loads, the same wires as in release
1.1) went from 28.51 to 30.30 fF, its coupling part from 8.94 to 11.15 fF.
Of that, 3.35 fF is ``rec_eco_net_048689``, a new net from the rebuilt cone
(``rec_eco_072062`` to the start buffer ``load_slew21828``) that ran about
10 um on M7 at x = 148.88 um, the track beside the clock net's own M7 wire at
x = 148.82 um. Over all 1,185 clock nets of the top, the re-routed ECO
added 85 fF, 70 fF of it coupling to new nets. The
held clock wires are special shapes while the touched nets route, so their
own rule's spacing did not apply to them.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - k0
     - bands of obstruction on the tracks beside every held clock wire on
       M6 and M7 while the touched nets route
     - the router's final check counts the held nets' wires under the bands
       as shorts (3,502 violations after the first pass, 1,474 left after
       the stage's two passes of routing again); withdrawn
   * - k1
     - every routed net takes a rule of three times the layer's spacing on
       M6 and M7 (``REC_ROUTE_SPACING``), so it keeps the track beside any
       held wire free
     - 0 router violations; the hot-spot net 28.59 fF; VDD 2.0869%; but
       ``rec_ready`` setup 92.7 to 98.2 ps at SS: the own branch's chain
       nets lost 2 fF, and the registers' clock arrived at 592 ps at SS,
       against 603 ps in k2
   * - k2
     - as k1, with the ECO's 25 own clock nets at the layers' spacing, at
       which the branch was set
     - VDD 2.0861%, VSS 1.9586%; setup +33.8 ps at SS, hold +2.067 ps at
       FF; port registers within 30.1 ps of the mean arrival; ``rec_ready``
       setup 103.0 to 107.2 ps at SS, hold 20.3 to 29.5 ps at FF and 4.9
       to 11.5 ps at SS

Trials k1 and k2 ran sign-off's parasitics, power, ir, slack and clocks
(``--only``, 13 min each). ``rec_ready``'s figures are read on each trial's
extraction with its reference registers, as ``make check-rec_ready`` reads
them. k2 is committed as 6b163fc (flow/rec_eco.tcl, ``route_touched``); its
final DEF has MD5 1c4a0918..., and the routed nets carry the rule as
``TAPERRULE rec_eco_spacing`` on their M6 and M7 segments. The VDD row was
taken out of ``signoff/pending`` on k2's figures (c3edd99), and a
``--record --only parasitics,slack,power,size,routing`` run (rec4) renewed
the ``ddb_top_rec`` rows of slack, power and wire length (85bbf4e).

Release run r4
--------------

``signoff run signoff/ddb_top_rec.toml --release -j 8`` on the layout of
commit 6b163fc (trial k2's layout, final DEF MD5 1c4a0918...), 52 min::

    PASS  frozen       6 of 6 items passed, 269 s
    PASS  placement    4 of 4 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  electrical   13 of 13 items passed, 373 s
    PASS  slack        36 of 36 items passed, 378 s
    PASS  bench        16 of 16 items passed, 437 s
    PASS  coverage     3 of 3 items passed, 568 s
    PASS  lvs          7 of 7 items passed, 629 s
    PASS  power        4 of 4 items passed, 762 s
    PASS  clocks       16 of 16 items passed, 961 s
    PASS  ir           2 of 2 items passed, 1015 s
    PASS  routing      6 of 6 items passed, 1095 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 1128 s
    PASS  mutants      2 of 2 items passed, 1851 s
    PASS  drc          3 of 3 items passed, 2462 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 642 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ddb_top_rec: 33 passed; not applicable: antenna

From its report: drop/VDD 2.0861% (14.6 mV at ``clkbuf_0__032091_``),
drop/VSS 1.9586% (13.7 mV at tile 14's pins); frozen: pins, pin order,
outline, M8, V8 and M9 0 changes; goals: 0 cells moved, 386 added (at most
386), 209 removed (at most 209), setup 0.033779 ns (at least 0.014557), hold
0.002067 ns (at least 0.002067); port skew of ``core_clk`` 24.8, 26.8 and
30.1 ps at SS, TT and FF (at most 35.7); 1,094 nets routed again; 0 router
violations and 0 DRC violations; mutants 96.7% (90.0% control); lines 98.8%,
branches 98.6%. The record output paths, from sign-off's timing table of
the same run: 63.1 ps of setup at SS (``rec_data[33]`` from the select) and
34.4 ps of hold at FF (``rec_valid``).

``make LEVEL=ddb_top rec-checks`` on r4's extraction and reference
registers: ``rec_ready``'s cone 5 registers, all port control, no clock-gate
enable; setup at SS at least 103.0 ps (the transfer flag), hold at FF at
least 20.3 ps (``rec_valid``); scan shift through all 12 chains (chain 10 at
1,653 flops) and the four-state reset on the ECO'd netlist and the patched
RTL (pass). ``make eq-top-rec``: EQUIVALENT. ``make -k checks`` on the same
layout, with ``rec_final`` now the top's first stage (all PASS): skew 56.9 ps
at SS and 46.6 ps at FF, insertion 625.5 and 390.2 ps, tiles' clk spread 1.4
and 1.1 ps, flat setup +20.58 ps and hold +7.91 ps (SS) and +3.77 ps (FF),
top hold cells 4.81% (5,368 cells, the ECO's ``rec_hold`` cells counted as
a hold step), SLVT 15.8% of the top's 46,843 cells and 4.9% of the chip's
330,683, top utilization 31.6%, tile-to-tile nets at most 1.02 times their
channel, scan shift through 12 chains and 89,263 flops, the M8/M9 mesh as
in release 1.1.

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

A fresh clone of commit bf75d5a with an empty build folder rebuilt, by
``make tile-gds tile-pins top-release top-gds top-pins top-bumps`` and then
``make top-rec-eco`` (9 min 35 s in all), the tile's final DEF (7a63e1fe...),
the top's final DEF (57475066...), release 1.1's DEF (da865f5d...) and
release 1.2's DEF of run r3 (b4fb2c05...), each byte for byte.

What was not run
----------------

No leaf of the tile row's strip tree was tried for the port control, since
the record pins are some 250 um from it. A change of the port budget's
reference would need a specification change and was not tried. A strap or
rail below M8 by the hot-spot buffer and a shorter own branch were not
tried, since the drop's cause was the load of that buffer (trial k2). The
top's picture was not redrawn: the own clock branch and the rebuilt cones lie
inside the leg and the merge and do not show at its scale.
