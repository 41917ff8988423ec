Design review
=============

Findings DR-01 to DR-12 were raised against the plan before design work, and
the cases R2-1 to R2-6 were found later by reading the plan against the
requirements. Every one of them held for the plan as written. The R3 findings
came from layout and sign-off runs of this design, R12-01 and R12-02 from
reading the plan of release 1.2 (``rec_ready`` registered at the port), and
R14-01 to R14-04 from reading the plan of release 1.4 (the 1.50 GHz grade),
R15-01 to R15-04 from reading the plan of release 1.5 (power recovery at
1.40 GHz), R16-01 to R16-03 from reading the register file against the
AHB-Lite rules for release 1.6, and R17-01 and R17-02 from reading release
1.6's ERROR response against the same rules. The table gives the failing
case, its severity, the fix now in the specification or the flow, and the test
or run that covers it. Test names are tile testbench runs (``ddb_tile_tb``),
top testbench runs (``ddb_top_tb``), generated cases in ``tests/cases`` and
flow runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The shift correction was added to S(r + 1) although the sums of row r
       were measured with S(r). A constant offset of +10/16 pixel then gives
       shifts 0, 0, 10, 16, 16, 10, 4, 4, 10 and never settles.
     - serious
     - The tile reports S(r) with its sums, and the solver writes
       S(r + 2) = clamp(S(r) + 32 num / det). Two shift banks per patch by row
       parity; a late result is dropped and the bank keeps S(r).
     - top run ``test=offset`` (case ``top_offset``: constant and slowly
       varying offset, records equal the model's, whose shifts settle by
       patch row 2); tile run ``test=results``
   * - DR-02
     - With 10% defect pixels, own/through alternation leaves tile 15 about
       1/640 of a word a cycle, and its 12 sum words miss the 4,288-cycle
       patch row.
     - serious
     - Sums have strict priority over records on every hop; records
       alternate between own and passing words.
     - top run ``test=storm`` (case ``top_storm``); tile runs ``test=link``
       and ``test=overflow``
   * - DR-03
     - A swath's last three lines and last patch row waited for the next
       swath, and the last swath of a job was never compared.
     - serious
     - After ``*_eos`` the last three windows are swept, driven by the next
       swath's first lines or, with no input waiting, by flush sweeps.
     - top run ``test=flush`` (case ``top_flush``: one swath, no further
       input)
   * - DR-04
     - Settings applied at a swath start could be caught half written. A core
       reset alone lost the tiles' settings and indices while the fabric kept
       them. An early chain source could enumerate tiles still in reset.
     - serious
     - Staging copy and one commit with a generation, crossing by a four-phase
       handshake, applied at a swath start. After every core reset the top
       enumerates the tiles and replays the committed set before the input
       ports open. The chain ends share the tiles' reset-tree depth.
     - top runs ``test=settings``, ``test=core_reset`` and
       ``test=commit_sweep``
   * - DR-05
     - Gradients and threshold index were taken from the unshifted reference,
       so at a shift of +16 the pixel beside a vertical edge was judged with
       the flat threshold (false defect) and the flat pixel with the edge
       threshold (missed defect).
     - serious
     - Gradients and magnitude are taken at the shifted position rounded to
       whole pixels.
     - tile run ``test=edges`` (case ``tile_edges``: shifts -16, 0, +16 and a
       planted defect beside the edge)
   * - DR-06
     - Near each of the 48 internal patch seams the horizontal pass mixed
       vertical results made with two different dy. A horizontal edge with
       dy 0 and +8 on either side gives 64 instead of 0 at the seam.
     - serious
     - A second vertical unit resamples every column with the neighbouring
       patch's dy, and the horizontal pass takes each tap from the unit made
       with the output column's own dy.
     - tile run ``test=seams`` (case ``tile_seams``)
   * - DR-07
     - With one read per word, the third and fourth columns of a word reached
       tile 15 20 and 21 cycles after their read, above the limit of 19.
     - serious
     - Each word is read twice (columns 0 and 1, then 2 and 3) and written
       back after the second read, 102 of 134 SRAM cycles. Every column takes
       18 or 19 cycles.
     - assertion in the line buffer on every column's latency from its read
       to the window bank, active in every top run
   * - DR-08
     - With one source point per bump at 50 um, the top's IR drop scales to
       3.4 to 5.1%, over its share.
     - serious (estimate)
     - Each bump is modelled as sources across its pad on the M9 straps at
       45 um or less a rail; the limit is split 0.4% tile and 2.1% top.
     - Closed with release 1.1. The release run of the supply ECO's
       configuration (``signoff/ddb_top_eco.toml``, run e3 in the record of
       the supply ECO, ``signoff run --release``), which feeds the top at the
       bump model's sources, passes whole: VDD 2.0856% and VSS 1.9586% with
       the tiles at their own runs' power, against 2.49% and 2.26% on
       release 1.0.
   * - DR-09
     - Two credits per kind cannot keep a hop busy over a three- to
       four-cycle credit loop.
     - minor
     - Four-entry record buffers, two-entry sum buffers, registered credits.
     - tile run ``test=link``; top run ``test=storm`` (records at one a
       cycle with ``rec_ready`` high)
   * - DR-10
     - 134 cycles at exactly 1.40 GHz take 95.714 ns against a 95.694 ns
       line.
     - minor
     - The core clock must be at least 1.4003 GHz; the signed-off 0.714 ns
       leaves 186 ppm, stated in the integration notes.
     - timing at 0.714 ns in every flow run and ``signoff run``
   * - DR-11
     - A tile of 38 x 96 um at 62% leaves 0.119 um2 a cell while scan flops
       alone take about 43% of the area.
     - minor
     - The tile is sized from the scan-inserted netlist, about 40 x 101 um.
     - tile placement run, utilization measured by the floorplan check
   * - DR-12
     - From the leg's far corner the tree reaches 570 to 695 ps against
       650 ps, and the window bank to tile 0 crossing shares only the port.
     - minor
     - ``core_clk`` enters on the leg's east edge beside the strip, with a
       trunk on M6 and M7 and a tile tree of about 200 ps; about 1,000 hold
       buffers budgeted at that crossing.
     - top clock-tree runs (``runs/top_clock.rst``: insertion 610 ps, skew
       74 ps at SS) and the project's flat-array clock and timing checks
       (``make check-array_clock check-array_timing``)
   * - R2-1
     - The solver's results for a swath's last patch row arrive during the
       next swath's first rows and are written into banks that the new swath
       uses, so rows that must have zero shift get the old swath's shift.
     - serious
     - Sums and results carry the swath parity. Tiles clear both banks at a
       swath's first line and drop results of another swath.
     - top run ``test=swaths`` (case ``top_swaths``); tile run
       ``test=results``
   * - R2-2
     - After a core reset in mid-line the two streams continue at different
       beats, and die column c + 1 is compared with reference column c from
       then on.
     - serious
     - After a core reset each port discards beats until its own ``*_sof``;
       both sources must resume with the same swath.
     - top run ``test=core_reset`` (reset in mid-line, each port discards
       beats until its own ``*_sof``, then records equal the model's)
   * - R2-3
     - Three flush sweeps after ``*_eos`` take 402 cycles without input, so a
       swath that follows directly loses three lines of rate, which 186 ppm
       cannot recover.
     - serious
     - The next swath's first three lines drive those sweeps; flush sweeps
       run only with no input waiting.
     - top run ``test=workload`` (two swaths back to back, line rate measured
       across the boundary)
   * - R2-4
     - A patch with edges in one direction only has det = 0 and is never
       realigned, which gives a stream of false defects along its lines.
     - serious
     - Below the determinant minimum, a patch whose larger axis sum reaches
       AXIS_MIN is solved along that axis and the other axis is held.
     - top run ``test=vlines`` (case ``top_vlines``); model self-check. The
       solver also takes the one-axis rule for a zero determinant when
       DET_MIN is 0.
   * - R2-5
     - A short last patch row makes the tiles copy new sums into the send
       buffer while the previous row's 192 words are still being sent.
     - serious
     - The last patch row of a swath is neither copied nor sent; no row of the
       swath uses its result.
     - tile run ``test=shortrow`` (case ``tile_shortrow``: a 65-line swath)
   * - R2-6
     - A fabric reset in the middle of a commit changes the crossing data just
       before the core captures it, so the core applies a mixed or reset set.
     - serious
     - The crossing register has no reset and is loaded only while both sides
       of the handshake are idle.
     - top runs ``test=fabric_reset`` and ``test=commit_sweep`` (minimum-length
       resets started in each cycle of the commit handshake)
   * - R3-1
     - With each side of a tile crossing assuming no delay outside, every
       tile input flop needed hold cells for the whole clock uncertainty and
       derate, and hold cells reached 10.7% of the tile's area against the
       limit of 7%.
     - serious
     - Hold at a crossing is split at the edge: a tile output holds its data
       for 12 ps past the mean clock arrival, and a tile input counts on those
       12 ps. Hold cells fell to 6.8%.
     - tile layout runs (``runs/tile_hold.rst``); ``signoff run`` hold slack
       at both levels; the flat-array timing check
   * - R3-2
     - At power-up the synthesized reset tree can pass a short random low
       pulse to a tile before the real reset arrives. The tile's credit
       assertion then judged state that no reset had cleared, and every
       gate-level run of the top stopped at its start.
     - minor
     - The tile's assertions wait until a reset has lasted 8 cycles, longer
       than any pulse that the tree's six stages can hold from a random start.
       The logic is unchanged.
     - ``signoff run`` of the top, check gatesim (24 runs from three random
       starts and from all ones)
   * - R3-3
     - Paths from input ports to registers behind a clock gate and four more
       buffer levels met hold in the flow's timing but missed it at sign-off
       by up to 6.8 ps, since sign-off extracts those branches later and
       times one corner a session.
     - serious
     - A scripted hold ECO on the routed top gives every such endpoint with
       under 12 ps of hold a delay cell, judged one corner a session
       (``runs/top_signoff.rst``).
     - ``signoff run`` of the top, check slack, modes func and shift
   * - R12-01
     - The stage's two entries, added to a credit check still bounded at 16,
       leave the merge 16 records where release 1.1 holds 17 (its output
       register sits outside the count). With ``rec_ready`` low from reset
       and a long defect run in tile 0 alone, the 25th record is kept by
       release 1.1 (17 in the merge and 8 in tile 0's FIFO) and dropped by
       release 1.2. Raising the bound to 18 without counting the stage
       overruns the FIFO instead. The bench's stall cases hold ``rec_ready``
       low about 3% of the time, so neither fault would be seen.
     - minor
     - The credit check counts the FIFO, the stage and the credits out, and
       gives a credit while their sum is below 18. The merge holds 18
       records and the FIFO never passes 16.
     - top bench run with ``rec_ready`` held low from reset through a long
       defect run in tile 0 alone, on the patched and the frozen RTL (loss
       counts compared); the merge's FIFO and stage overrun assertions
   * - R12-02
     - A hold-or-advance select on a single 64-bit output register puts
       ``rec_ready`` on about 260 select pins (ASAP7 has no 2:1 mux cell, so
       AO22 gates of both polarities). From the slow corner's tables that
       path keeps about 75 to 90 ps with LVT against the 100 ps target, and
       each delay cell that hold at the fast corner may need on those
       endpoints costs about 45 ps at the slow corner.
     - serious (target at risk)
     - Two 64-bit entries used in turn, filled under clock-gate enables from
       registered state, and a registered select that drives ``rec_data``
       through one 2:1 mux. ``rec_ready`` reaches at most eight control
       flops.
     - the fan-out cone check of ``rec_ready`` on the ECO'd netlist; the
       worst-path record of the release 1.2 runs (``runs/rec_ready_eco.rst``)
   * - R14-01
     - The record-port check still asks 100 ps of setup at SS on every
       ``rec_ready`` path. Release 1.3's worst has 103.0 ps, so 55 ps at
       0.666 ns. Setup plus hold at SS on those registers is about 144 ps
       less their spread at 0.714 ns and loses the whole 48 ps, so 100 ps of
       setup would need about -31 ps of hold at SS.
     - serious
     - The grade keeps the same arrival inside the period: at least 52 ps of
       setup at SS and 12 ps of hold at FF on every ``rec_ready`` path, the
       bound taken from the grade's settings (``REC_READY_SETUP_PS`` under
       ``GRADE=1500`` in the Makefile).
     - ``make GRADE=1500 LEVEL=ddb_top rec-checks`` on the grade's top, with
       sign-off's extraction and reference registers of the grade's whole
       run (``runs/speed_grade_1500.rst``)
   * - R14-02
     - Power caps at the pure clock ratio fail before any closure work:
       289.027 x 1.072 = 309.87 mW is over a 309.8 mW cap, and the tile's
       10.9067 x 1.072 = 11.693 mW is at 11.69 mW. Leakage is about 0.03 mW
       a tile, so no SLVT or upsizing fits.
     - serious
     - Clock-scaled power plus at most 1% for closure: tile 11.81 mW, chip
       313 mW. The drop is judged at whatever that spends.
     - sign-off's power goals in ``signoff/ddb_tile_1500.toml`` and
       ``signoff/ddb_top_1500.toml``, in the grade's whole runs
   * - R14-03
     - A core clock of exactly 1.500 GHz runs 134 cycles in 89.33 ns against
       an 89.29 ns line at 11.2 MHz, 530 ppm short, so lines would be lost at
       the input.
     - minor
     - The grade is 0.666 ns (1.5015 GHz). The integration notes state the
       clock as at least 1.5008 GHz.
     - timing sign-off at 0.666 ns in the grade's whole runs; the grade's
       section of ``doc/integration.rst``
   * - R14-04
     - With the drop scaled, VSS near tile 14 reaches about 2.096% against
       2.1%, and 2.1% at about 11.72 mW a tile, so the closure allowance of
       R14-02 breaks VSS unless it is fixed too.
     - serious
     - The VSS hot spots are lowered as well as the VDD one, at their
       causes: M8 straps of VSS over the leg's south-west corner and over
       tile 14, which lies in a gap of the bump plan; the VDD clock buffers
       at the row ends moved over their rails' via stacks
       (``flow/grade_supply.mk``).
     - sign-off's ir check on the grade's top, both rails, in its whole run;
       the drop before and after in ``runs/speed_grade_1500.rst``
   * - R15-01
     - The 272 mW target is met mostly through the SRAM model's clock charge
       (1.345 pJ an edge, accessed or not). The requirements' 1.2 mW for an
       SRAM accessed every cycle is about 0.86 pJ an access, a third of the
       model's 2.69 pJ for two standby edges, so a real macro would give back
       at most about 4.6 mW. Fill and flush sweeps read and write all 34
       words, so only waits for input are idle.
     - serious
     - The target stays in sign-off's figures. The record splits the saving
       into the SRAM clock pins, the tiles and the top's logic, and the tiles
       alone must give about 5 mW that does not rest on the model.
     - sign-off's power at both levels, with the breakdown before and after
       and the split (``runs/power_recovery.rst``)
   * - R15-02
     - Resets are synchronous, so a gate whose enable is a load decode held
       at 0 in reset stays shut through it: a register written to 0x5 and
       then reset alone would read 0x5 in the first cycle after reset.
     - serious
     - Every gated flop with a reset value has its gate open while its reset
       is low and loads its reset value then (the tile's row counters, lost
       count, FIFO fill level and word sequence); the others have no reset
       value in release 1.3 either.
     - the locked testbenches' reset runs (each reset alone, in mid-traffic,
       and an access in the first cycle after it) in both levels' whole
       runs; the four-state reset check on both final netlists
       (``make check-reset_4state``)
   * - R15-03
     - The drop is taken with each SRAM at its model's power and the limits'
       1.2 mW, and the VDD hot spot is the clock root buffer on the ungated
       trunk, so gating alone leaves VDD near 2.015%, over the 2.0% goal.
     - minor (the locked 2.1% holds)
     - Release 1.4's supply path at the clock buffers and its VSS straps
       are carried over as a written frozen exception, and the release
       holds the drop to 2.0% on each rail as a goal.
     - sign-off's ir check and the goal on ``ir_drop_pct`` in release 1.5's
       top runs; ``make check-frozen_mesh`` on the straps
   * - R15-04
     - The SRAM gate's enable is the same ``ram_ce`` that drives ``ce_in``,
       so a mutant holding the enable at 1 behaves as release 1.3 at every
       port. A tile gate in front of a register that keeps its hold path is
       invisible in the same way.
     - minor
     - A gated register loses its hold path, so a gate held open corrupts
       it. A surviving SRAM-gate mutant gets a written argument
       (``runs/power_recovery.rst``).
     - sign-off's mutant check on the patched RTL at both levels, in their
       whole runs
   * - R16-01
     - A fabric reset alone, with the bus master running, reaches the
       register file at an edge where ``hreadyout`` still shows 1. The
       address phase accepted there has its decode cleared by the same
       edge, and its data phase, stretched by the reset, ends with OKAY
       after it: a write is lost, a read returns the register that the
       master's next address names, and a bad access gets no ERROR.
     - serious
     - The decode and word address of a transfer accepted while the reset
       holds ``hreadyout`` low are held over the reset, and the transfer
       ends as one made after it, at the first edge out of reset
       (``eco/ahb_reset.patch``, both parts).
     - top testbench run ``ahb_reset`` (the reset's synchronized edge on a
       write, reads and bad accesses, with the master going on); faults
       ``ahb_hold_fabric_reset``, ``ahb_read_bus_address`` and
       ``ahb_error_dropped`` in release 1.6's top runs
   * - R16-02
     - At power-up nothing tells a held transfer from the random state of
       the flops that hold it, so a held transfer cannot survive every
       reset. Kept over both resets, it would write a random register
       with whatever ``hwdata`` shows at the first edge out of reset.
     - serious
     - The held transfer is cleared while both resets are held, as at
       power-up, and the interface asks that the master not address the
       block then. A fabric reset alone keeps it.
     - the four-state reset check on release 1.6's RTL and final netlists
       (``make check-reset_4state``); ``ahb_reset`` for the fabric reset
       alone
   * - R16-03
     - The ECO's netlist difference matches nets by their values under
       2,048 random vectors. A good access is about one vector in 10,000,
       so the bad-access decode matched the bare access term, and the first
       layout answered every access with ERROR.
     - serious
     - Every match and every endpoint in the register file is checked
       again under 2^18 vectors of other seeds (``flow/rec_diff.py
       --verify-width``), and a match that fails is built from the patched
       netlist.
     - ``make eq-top-r16 eq-top-g16`` (the first layout was not
       equivalent); the top testbench on both final netlists
       (``runs/ahb_reset_eco.rst``)
   * - R17-01
     - A fabric reset alone, with the bus master going on, reaches the
       register file one edge after the address phase of a bad access. The
       ERROR's first cycle (``hresp`` high, ``hreadyout`` low) is then held
       at every edge of the reset, nine edges or more, and its second cycle
       comes only after ``fabric_rst_n`` rises. A master or monitor that
       follows the two-cycle rule meets a first cycle that never ends.
     - serious
     - At the first edge of the register file's reset a first ERROR cycle
       takes its second, and the transfer accepted at the next edge is held
       over the reset as any other (``eco/ahb_error.patch``, both parts).
       The assertion ``error_second_cycle`` checks every first cycle, the
       reset's included.
     - top testbench run ``ahb_error_reset`` after ``ahb_reset`` in the
       ``fabric_reset`` run; faults ``ahb_error_kept_in_reset``,
       ``ahb_error_second_dropped`` and ``ahb_error_behind_lost`` in
       release 1.7's top runs
   * - R17-02
     - Taken from ``hresp`` and ``hreadyout`` alone, the second cycle in
       reset keeps them unknown from an unknown start: a netlist so built
       leaves both outputs unknown after a 16 ns reset.
     - serious
     - The second cycle is given only at the reset's first edge, told by
       ``rst_n`` as sampled at the edge before (``rst_n_before``, one new
       flop on chain 11), so both outputs are low from the reset's second
       edge on.
     - the four-state reset check on release 1.7's RTL and netlists (a
       synthesized netlist without ``rst_n_before`` fails it,
       ``runs/ahb_error_eco.rst``)
