Tamalpais-DDB interface
=======================

This document gives what is seen at the ports and registers of ``ddb_top``
and ``ddb_tile``. The function behind them is in the specification
(``doc/plan.rst``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``core_clk``
     - ``core_clk`` (tile: ``clk``)
     - 0.714 ns
     - 10 ns
     - line buffers, solver, merge, tiles
   * - ``fabric_clk``
     - ``fabric_clk``
     - 2.0 ns
     - 10 ns
     - AHB-Lite registers

The two clocks are asynchronous. Modes are ``func`` and ``shift`` (scan shift,
``scan_en`` high). ``fabric_clk`` may stop while neither reset is held. The
core goes on, and a commit or snapshot under way completes when the clock runs
again.

Ports of the top
----------------

All streaming ports use valid/ready: a beat is transferred in a cycle in which
both are high. A valid beat must stay unchanged until it is transferred.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``die_valid``, ``die_ready``
     - in, out
     - 1, 1
     - core
     - die pixel handshake
   * - ``die_data``
     - in
     - 128
     - core
     - byte k is pixel 128k + c of beat c
   * - ``die_sol``, ``die_sof``, ``die_eos``
     - in
     - 1 each
     - core
     - first beat of a line, first beat of a swath, last beat of a swath
   * - ``ref_valid``, ``ref_ready``, ``ref_data``, ``ref_sol``, ``ref_sof``, ``ref_eos``
     - as die
     - as die
     - core
     - reference pixels from the rasterizer, same order
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1, 1
     - core
     - defect record handshake
   * - ``rec_data``
     - out
     - 64
     - core
     - defect record (format in the specification)
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - fabric
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - fabric
     - AHB-Lite slave outputs
   * - ``core_clk``, ``fabric_clk``
     - in
     - 1 each
     - 
     - clocks
   * - ``core_rst_n``, ``fabric_rst_n``
     - in
     - 1 each
     - asynchronous
     - resets, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - 
     - chains 0 to 3 through the tiles, 4 to 10 the top's core flops, 11 its
       fabric flops

Pixel streams
~~~~~~~~~~~~~

A line is 128 beats, with ``*_sol`` on beat 0. ``*_sof`` marks beat 0 of a
swath's first line and ``*_eos`` beat 127 of its last line. Both sources must
deliver the same lines with the same flags; the top uses the die stream's
flags once the streams are joined.

Each port has its own input register and two-entry buffer, and ``die_ready``
and ``ref_ready`` come straight from registers. Every input goes straight into
the input register, so the pixel inputs see no logic before a flop. The top
joins the two streams beat by beat, so one source may run up to three beats
ahead of the other. Sustained, each port takes 128 beats in every 134 cycles.

After every core reset, each port accepts and discards beats until a beat with
its own ``*_sof``, which it keeps. The streams are joined from there on. Both
sources must therefore resume with the same swath after a core reset. The
ports do not accept any beat during core reset, nor until the tiles have been
enumerated and the settings replayed (``STATUS.READY``).

Records
~~~~~~~

Records leave in the order the top receives them: in order within a tile, with
no order between tiles. A record moves on every rising ``core_clk`` edge where
both ``rec_valid`` and ``rec_ready`` are high, and it is held until
``rec_ready`` takes it. ``rec_valid`` comes from a register. From release 1.2
on, ``rec_data`` comes from registers through one 2:1 multiplexer whose select
is a register (release 1.1 drove it straight from a register). While
``rec_ready`` is low the top's record FIFO and output stage fill (18 records
from release 1.2 on, 17 in release 1.1), then the tiles', and further records
are dropped and counted in the tile that made them. Sums and shifts are not
affected.

AHB-Lite
~~~~~~~~

The slave takes 32-bit word accesses only. A transfer with ``hsize`` other than
word, or to an address outside the register map, gets a two-cycle ERROR
response and has no effect. The ERROR takes exactly its two cycles, whatever
a reset does. OKAY responses have no wait state unless a fabric reset
stretches the transfer. Reads return the register in the data phase.

The master need not be reset with ``fabric_rst_n``. While the fabric domain is
in reset, ``hreadyout`` is low except in one case: an ERROR whose first cycle
the reset meets gets its second cycle (``hreadyout`` and ``hresp`` high) at
the first edge of the register file's reset, two or three fabric cycles after
``fabric_rst_n`` falls. A transfer accepted at any edge of a fabric reset
alone is held over it. That is the transfer at the edge where the reset
reaches the register file, the one behind such an ERROR, or, on a bus with
other slaves, one whose address phase completes as another slave ends a data
phase. It waits with ``hreadyout`` low until the reset ends, and then ends as
a transfer made after it: a write takes effect, a read returns its register's
value after the reset, and a bad access gets its two-cycle ERROR. While
``core_rst_n`` is held as well (as at power-up) the slave keeps no such
transfer, so the master must not address the block while both resets are
held.

Ports of the tile
-----------------

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - description
   * - north
     - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, synchronous reset (active low), scan enable
   * - west
     - ``win_in[895:0]``
     - in
     - window bus, slice 0 is the tile's own
   * - west
     - ``cfg_in[35:0]``
     - in
     - configuration chain from the west
   * - west
     - ``lnk_out_valid``, ``lnk_out_kind``, ``lnk_out_data[63:0]``
     - out
     - link words to the west
   * - west
     - ``lnk_out_credit[1:0]``
     - in
     - credits from the west neighbour (bit 0 record, bit 1 sum)
   * - west
     - ``scan_in[3:0]``
     - in
     - scan chains 0 to 3
   * - east
     - ``win_out[895:0]``
     - out
     - ``win_in`` registered and rotated by one slice
   * - east
     - ``cfg_out[35:0]``
     - out
     - configuration chain to the east
   * - east
     - ``lnk_in_valid``, ``lnk_in_kind``, ``lnk_in_data[63:0]``
     - in
     - link words from the east
   * - east
     - ``lnk_in_credit[1:0]``
     - out
     - credits to the east neighbour
   * - east
     - ``scan_out[3:0]``
     - out
     - scan chains 0 to 3

``win_out`` slice k is ``win_in`` slice k + 1 of the previous cycle, and slice
15 is slice 0. ``cfg_out`` is ``cfg_in`` of the previous cycle, but for the
index of an enumerate word. Every output comes from a register and every input
goes into one. Tile 15's link input is tied inactive at the top.

Registers
---------

Registers are in the fabric domain, at byte addresses on ``haddr``. Settings
are written into a staging copy and take effect only through ``COMMIT``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0DDB0100
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] READY: the core is out of reset and the input ports are open;
       [1] BUSY: a commit is waiting or crossing; [15:8] COMMITTED: generation
       of the last commit; [23:16] APPLIED: generation in force in the core
   * - 0x008
     - ``COMMIT``
     - WO
     - 
     - a write of any value commits the staging copy and increments
       COMMITTED
   * - 0x00C
     - ``CONTROL``
     - RW
     - 0
     - [0] SHIFT_EN: apply the solver's shifts; [1] REC_EN: make records
   * - 0x010
     - ``DET_MIN``
     - RW
     - 0
     - [31:0] minimum determinant, in units of 2^22
   * - 0x014
     - ``AXIS_MIN``
     - RW
     - 0
     - [26:0] minimum Sxx or Syy for a solution along one axis
   * - 0x040 + 4i
     - ``THRESH[i]``
     - RW
     - 255
     - [7:0] threshold T(i), i = 0 to 15
   * - 0x080
     - ``RECORDS``
     - RO
     - 0
     - records delivered on ``rec_*``
   * - 0x084
     - ``LOST``
     - RO
     - 0
     - records lost in the tiles, summed from the records' lost counts
   * - 0x088
     - ``LINES``
     - RO
     - 0
     - window lines sent to the tiles
   * - 0x08C
     - ``SWATHS``
     - RO
     - 0
     - swaths whose last window line has been sent

Reads of RW registers return the staging copy. Bits outside a register's
fields read as 0, and writes to them have no effect. Writes to RO registers are
ignored, and reads of ``COMMIT`` return 0. A read in the data phase of a write
to the same register returns the value being written, and a read of
``STATUS`` in the data phase of a write to ``COMMIT`` already shows the new
COMMITTED with BUSY set. Byte addresses that are not word aligned and
addresses not in the table (0x018 to 0x03C, and 0x090 and above) get ERROR. The counters are 32 bits and wrap. A read returns the latest snapshot
taken in the core; the snapshot of all counters, READY and APPLIED crosses as
one set, so the values of one read belong together, and a snapshot is at most
about 40 core and 10 fabric cycles old while the core is out of reset.

Commit and apply
~~~~~~~~~~~~~~~~

A commit copies the staging registers into the committed set. The committed set
and its generation cross to the core by a four-phase handshake. The crossing
register is loaded only while both sides of the handshake are idle and has no
reset, so the core never captures changing or reset data, even when the fabric
domain is reset in mid-transfer. A commit while BUSY is kept and sent as soon as
the handshake is idle; several commits in that time send only the last. The
core takes no new set while it is sending one to the tiles (about 19 cycles). The
core applies a set at the next swath start: the tiles' thresholds and control,
and the solver's DET_MIN and AXIS_MIN, change together between the last line of
one swath and the first of the next, and APPLIED then shows the set's
generation. A swath runs with the last set that the core has received by
three core cycles after both ports have taken beat 107 of the swath's line 1
(about 110 cycles after that line's first beat when its beats come every
cycle). A commit written while BUSY is clear reaches the core about one
fabric and three core cycles after its write ends, or once the core has
finished sending a set. Which swath a commit within about 150 core cycles of
that moment reaches is free.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``core_rst_n``
     - 16 ns
     - line buffers' state, window bus, tiles (settings, shifts, indices,
       records, sums), solver, merge, the core side of both handshakes
     - fabric registers, the committed set
   * - ``fabric_rst_n``
     - 16 ns
     - staging and committed registers and generations, counters' fabric
       copies, the fabric side of both handshakes
     - everything in the core, the settings in force
   * - both
     - 16 ns
     - everything
     - 

Each reset must be held low for at least 16 ns, which is 8 fabric and 23 core
cycles. That covers each domain's two-stage synchronizer of the other's reset
plus two cycles, and it lets the synchronous resets clear every pipeline,
buffer and credit counter after the core's reset tree.

A core reset alone stops the ports (``die_ready``, ``ref_ready`` and
``rec_valid`` go low), clears all data in flight, and returns the core side of
both handshakes to idle. The reset reaches the core logic through a two-stage
synchronizer and a registered tree of four stages. The port registers take
their reset one stage earlier than the logic behind them, so the ports are
closed within 6 core cycles of ``core_rst_n`` falling, one cycle before that
logic is reset, and no transfer completes into logic that is in reset.
Before the reset has reached them (the first 6 cycles after power-up) the
ports' outputs are undefined. When it ends, the top enumerates the tiles, asks the
fabric side for the committed set (which the fabric side sends as a commit of
its current committed generation), sends it to the tiles, and only then opens
the input ports (``STATUS.READY``), which then search for ``*_sof``.

A fabric reset alone returns the registers to their reset values and the
fabric side of the handshakes to idle. The core keeps the settings in force
and goes on processing. ``hreadyout`` stays low for the two or three fabric
cycles that the synchronized reset takes to end, so an access in the first
cycle after ``fabric_rst_n`` rises gets wait states and then completes with
OKAY.

The counters live in the core, so a core reset clears them and the fabric
copies read 0 from the next snapshot on. A fabric reset clears only the
copies, which are refilled by the next snapshot. LOST counts a record's lost
count when that record leaves on ``rec_*``. During a core reset READY reads 0
within about 6 core and 3 fabric cycles of ``core_rst_n`` falling, and the
other fields keep their last snapshot until the first one after the reset.
APPLIED then reads 0 until the first swath after the reset starts.
