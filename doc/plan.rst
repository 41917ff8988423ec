Tamalpais-DDB specification
===========================

Tamalpais-DDB compares the image of a photomask die, as the sensor sees it, with
the reference image that the rasterizer renders from the mask data. One block
handles one light path (transmitted or reflected). It takes one 2,048-pixel line
of 8-bit pixels from each source every 134 core cycles, resamples the reference
with a shift that it measures itself, patch by patch, and reports every pixel
whose residual exceeds a threshold chosen by the local gradient.

The line is cut into 16 strips of 128 pixels. Strip k covers columns 128k to
128k + 127. Each strip has its own line buffer in the top (``ddb_top``) and its
own hardened tile (``ddb_tile``) in a row of 16 identical tiles. The top reads
a window column for every strip in every cycle and sends it east on a
registered window bus. Each tile resamples the reference, compares it with the
die, and sends defect records and patch sums west on a credit chain. A shared
solver in the top turns each patch's sums into a new shift, which goes back
east on the configuration chain together with the settings.

Interfaces, registers and reset behaviour are given in the interface
specification (``doc/interface.rst``). Integration notes are in
``doc/integration.rst``.

Coordinates and swaths
----------------------

A swath is a run of lines with the same mask area under the sensor. Lines of a
swath are numbered y = 0 to R - 1 and columns x = 0 to 2047. A swath has at
least 5 lines. Patches are 32 x 32 pixels: patch row r holds lines 32r to
32r + 31 (the last patch row of a swath may be shorter), and patch number
p = x >> 5 runs from 0 to 63 along the line, four to a tile.

Where a computation reaches outside the swath, the edge pixel is repeated: a
line index below 0 reads line 0, one above R - 1 reads line R - 1, a column
below 0 reads column 0 and one above 2047 reads column 2047.

Data flow and timing
--------------------

Beat c of a line (c = 0 to 127) carries column c of every strip: byte k of
``die_data`` and ``ref_data`` is pixel 128k + c. The top joins the die and
reference streams beat by beat. While line y + 3 of the input arrives, the top
sweeps the line buffers and sends the window of line y east: reference lines
y - 2 to y + 2 and die line y, for each column from -3 to 130 of each strip
(134 columns, with three halo columns on each side taken from the neighbouring
strips). One sweep takes 134 cycles, so a line takes 134 cycles end to end
(``FIGURE line_cycles``), and the input ports take 128 beats in each 134
cycles.

The three sweeps after a swath's last line produce its last three windows. A
sweep writes an input line if that line's first beat is waiting when the sweep
starts, so when the next swath follows directly its first three lines drive
these sweeps and the line rate is kept across swaths. When no input is waiting,
the sweep runs without input (a flush sweep). The last swath of a job therefore
drains without any further input. Within a swath, a sweep takes the next line
even when its first beat is late, and waits for its beats.

Window bus
~~~~~~~~~~

The window bus carries one 56-bit slice per strip, 896 bits in all. Slice k of
the bus entering tile 0 belongs to strip k. Each tile registers the bus and
passes it on rotated by one slice, so that slice 0 of every tile's input is its
own strip.

.. list-table:: Window slice
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - reference line y - 2
   * - 15:8
     - reference line y - 1
   * - 23:16
     - reference line y
   * - 31:24
     - reference line y + 1
   * - 39:32
     - reference line y + 2
   * - 47:40
     - die line y
   * - 48
     - valid
   * - 49
     - first column (column -3)
   * - 50
     - last column (column 130)
   * - 51
     - first line of a patch row (y mod 32 = 0)
   * - 52
     - first line of a swath (y = 0)
   * - 53
     - last line of a swath (y = R - 1)
   * - 54
     - swath parity (0 for the first swath after a core reset, then toggling)
   * - 55
     - last line of a patch row (y mod 32 = 31, or y = R - 1)

Bits 49 to 55 mean something only while bit 48 is set, and bits 51 to 55 are
the same on every column of a line. The 134 columns of a line arrive in order,
and cycles with valid low may stand between any two of them. The pixel fields
already hold the repeated edge pixels where a line or column lies outside the
swath.

Window path latency
~~~~~~~~~~~~~~~~~~~

From the SRAM read of a column to the window register of tile 15, a column
passes these registers: the read register beside the SRAM (cycle 1), the
window register bank beside tile 0's west edge (cycle 2, or cycle 3 for the
second column of a read), and one register in each tile (tile 15 at cycle 18
or 19). The limit is 19 cycles.

Line buffer
-----------

Each strip has one single-port SRAM of 64 words of 256 bits
(``fakeram7_64x256``). A word holds four columns; each column has eight
one-byte row slots, five for reference lines and three for die lines.

.. list-table:: Line buffer word
   :header-rows: 1

   * - bits
     - content
   * - 64j + 8s + 7 : 64j + 8s
     - column j of the word (j = 0 to 3), slot s (s = 0 to 4 reference, 5 to 7
       die)

Word 0 holds the left halo (columns -3, -2 and -1, as columns 1 to 3 of the
word; column 0 of the word is unused), words 1 to 32 hold columns 0 to 127 of
the strip, and word 33 holds the right halo (columns 128, 129 and 130, as
columns 0 to 2). The other 30 words are unused.

Lines are numbered in the order they are written, from the first after a core
reset. Line n goes to reference slot n mod 5 and die slot 5 + (n mod 3). Each
sweep reads each of the 34 words twice, columns 0 and 1 first and then columns
2 and 3 (a halo word's used columns likewise), and writes the word back after
its second read with the input line in the reference and die slots of that
line. That is 102 SRAM cycles in each 134. No column waits more than one cycle
in the read register.

The left halo of strip k is columns 125 to 127 of strip k - 1, which arrive at
the end of the input line, after the sweep has passed word 0. They wait in a
register and are written at word 0 of the next sweep; that sweep reads the
newest line's halo from the register and not from the SRAM. The right halo of
strip k (columns 0 to 2 of strip k + 1) arrives at the start of the line and is
held until word 33 is written. Strip 0's left halo and strip 15's right halo
repeat columns 0 and 2047.

Tile datapath
-------------

For each strip, one column is processed each cycle in which the window slice is
valid. Output columns are x = 128k + c for c = 0 to 127. The shift applied in a
patch is (dx, dy) in sixteenths of a pixel, each from -16 to +16, taken from
the tile's shift banks (below). The steps, in order:

Shift decomposition
~~~~~~~~~~~~~~~~~~~

For each axis, the integer part is i = floor(d / 16) (from -1 to 1), the phase
is f = d mod 16 (0 to 15, so that d = 16i + f), and the rounded shift is
n = floor((d + 8) / 16) (from -1 to 1).

Gradients
~~~~~~~~~

Gradients are central differences of the unresampled reference, taken at the
shifted position rounded to whole pixels, so that the threshold and the sums
see an edge where the resampled image has it. With P(j, c) the reference pixel
of line y + j at window column c, and (nx, ny) the rounded shift of the output
column's patch:

* gx = P(ny, x + nx + 1) - P(ny, x + nx - 1)
* gy = P(ny + 1, x + nx) - P(ny - 1, x + nx)
* m = abs(gx) + abs(gy)

gx and gy are 9-bit signed (-255 to 255) and m is 0 to 510. All reads fall
within lines y - 2 to y + 2 and columns x - 2 to x + 2.

Keys coefficients
~~~~~~~~~~~~~~~~~

The resampler uses the Keys cubic convolution kernel with a = -0.5. For phase f
the four taps weigh the samples at distances 1 + f/16, f/16, 1 - f/16 and
2 - f/16 from the sample point. Each weight is scaled by 256 and rounded to the
nearest integer, and the difference from 256 is added to the largest tap (no
weight lies exactly halfway, and where two taps are largest the difference is
zero). The weights are signed 10-bit values:

.. list-table:: C(f, j)
   :header-rows: 1

   * - f
     - j = 0
     - j = 1
     - j = 2
     - j = 3
   * - 0
     - 0
     - 256
     - 0
     - 0
   * - 1
     - -7
     - 253
     - 10
     - 0
   * - 2
     - -12
     - 247
     - 23
     - -2
   * - 3
     - -16
     - 237
     - 39
     - -4
   * - 4
     - -18
     - 222
     - 58
     - -6
   * - 5
     - -19
     - 206
     - 78
     - -9
   * - 6
     - -19
     - 186
     - 100
     - -11
   * - 7
     - -18
     - 166
     - 122
     - -14
   * - 8
     - -16
     - 144
     - 144
     - -16
   * - 9
     - -14
     - 122
     - 166
     - -18
   * - 10
     - -11
     - 100
     - 186
     - -19
   * - 11
     - -9
     - 78
     - 206
     - -19
   * - 12
     - -6
     - 58
     - 222
     - -18
   * - 13
     - -4
     - 39
     - 237
     - -16
   * - 14
     - -2
     - 23
     - 247
     - -12
   * - 15
     - 0
     - 10
     - 253
     - -7

Each row sums to 256.

Vertical pass
~~~~~~~~~~~~~

For a window column t and a vertical shift (iy, fy):

  V(t) = sum over j = 0..3 of C(fy, j) * P(iy - 1 + j, t)

Line y + 3 is needed only for iy = 1 and j = 3, whose weight is C(0, 3) = 0;
it reads line y + 2 there. V is 18-bit signed (-8,670 to 73,440), with no
rounding.

Near a patch seam the horizontal taps reach columns of the neighbouring patch,
whose dy may differ. Two vertical units therefore run on every column. With
P(t) = floor(t / 32), which runs from -1 to 4 over columns -3 to 130:

* unit A uses the dy of patch clamp(P(t), 0, 3);
* unit B uses the dy of patch clamp(P(t) - 1, 0, 3) when t mod 32 < 16, and of
  patch clamp(P(t) + 1, 0, 3) otherwise.

The halo columns thus use the dy of the tile's edge patch, since only that
patch's output columns read them.

Horizontal pass, rounding and clamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For output column x in patch q = (x >> 5) mod 4, with horizontal shift
(ix, fx):

  H = sum over j = 0..3 of C(fx, j) * W(x + ix - 1 + j)

where W(t) is unit A's V(t) when clamp(P(t), 0, 3) = q and unit B's V(t)
otherwise. The taps lie in columns x - 2 to x + 3. H is 26-bit signed. The
resampled reference is

  R = clamp((H + 32768) >> 16, 0, 255)

with an arithmetic shift, which rounds half up once after both passes.

Residual and threshold
~~~~~~~~~~~~~~~~~~~~~~

* e = D - R, where D is the die pixel of line y at column x (9-bit signed).
* The threshold index is idx = min(15, m >> 5).
* The pixel is a defect when abs(e) > T(idx), where T is the 16-entry table of
  8-bit thresholds. With T(idx) = 255 no pixel can be a defect.

Patch sums
~~~~~~~~~~

Over the pixels of each patch (up to 32 x 32), the tile accumulates five sums
of products, each 27-bit signed:

* Sxx = sum of gx * gx, Sxy = sum of gx * gy, Syy = sum of gy * gy
* Sxe = sum of gx * e, Sye = sum of gy * e

The largest magnitude is 1,024 x 255 x 255 = 66,585,600, below 2^26, so the
sums cannot overflow. All pixels count, defects included.

Arithmetic structure
~~~~~~~~~~~~~~~~~~~~

Every multiplier of the datapath (the Keys taps of both passes and the five
products) is a radix-4 Booth recoding of a two's-complement operand, after the
Booth and Baugh-Wooley structures of "Evaluation of Arithmetic Circuits in
Nanometric Technologies" (section II.B, multipliers). Its partial products are
reduced by a carry-save tree of full adders (section II, equations 1 and 2 of
the same paper) and end in a parallel-prefix carry-propagate adder. The prefix
adders are Sklansky networks ("Design and Optimization of Fast Adders", section
on adder structures) built from the group generate and propagate operator of
"Fast 32-bit Arithmetic and Logic Unit" (section 2.1). Each multiplier takes two
pipeline stages at 0.714 ns.

Records and sums on the credit chain
------------------------------------

Each tile sends words west on a 66-bit link: ``valid``, ``kind`` (0 record,
1 sum) and 64 data bits.

.. list-table:: Defect record (kind 0)
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - column x
   * - 26:11
     - line y within the swath
   * - 34:27
     - die pixel D
   * - 42:35
     - resampled reference R
   * - 51:43
     - residual e, two's complement
   * - 55:52
     - threshold index
   * - 63:56
     - records lost in this tile since the previous record that it queued,
       saturating at 255; nonzero is the loss flag

A tile queues records in pixel order, line by line and column by column, in an
8-entry record FIFO. A record that finds the FIFO full is dropped and counted.
Records are only made while record output is enabled.

At the end of each patch row except the last of a swath, the tile copies its
four patches' sums and the shifts it applied to them into a send buffer and
clears the sums. The last patch row of a swath is discarded, since no row of
the swath uses its result; this also keeps a short last row from overwriting
sums that are still being sent. Each patch is sent as three sum words, patch by
patch in the order of p, and the three words of a patch are contiguous among
the sum words on every hop.

.. list-table:: Sum words (kind 1)
   :header-rows: 1

   * - word
     - bits 53:0
     - bits 55:54
     - bits 61:56
     - bits 63:62
   * - 0
     - Sxy (53:27), Sxx (26:0)
     - 0
     - patch number p
     - 0
   * - 1
     - Sxe (53:27), Syy (26:0)
     - 0
     - p
     - 1
   * - 2
     - see below
     - 0
     - p
     - 2

Word 2 holds Sye (26:0), the applied dx (32:27) and dy (38:33) as 6-bit signed
values, the patch row r (49:39, its low 11 bits), the swath parity (50), and
zeros in bits 53:51.

Flow control
~~~~~~~~~~~~

Flow control is by credits on every hop, kept apart for the two kinds. Each
tile has a four-entry record buffer and a two-entry sum buffer on its east
input, and returns a one-cycle credit pulse (``lnk_in_credit[0]`` for records,
``[1]`` for sums) for each entry that it frees. A sender starts with four
record credits and two sum credits after reset, spends one for each word it
sends and gains one for each pulse it receives. Four record entries cover the
three- to four-cycle credit loop, so records can move at one word a cycle.
Neither kind ever waits behind the other.

On each hop's output a sum, the tile's own or one passing through, goes before
any record, because a defect storm would otherwise starve the eastern tiles'
sums past the solver's deadline. Own and passing sums take turns patch by
patch, and own and passing records take turns word by word. Sums are never
dropped, and records are dropped only when they enter a full record FIFO in
the tile that made them.

The top receives tile 0's words on the same protocol, with a record FIFO of at
least four entries feeding ``rec_*`` and a sum buffer of at least two entries
feeding the solver.

Record output stage (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 on, the merge's 16-entry record FIFO feeds ``rec_*`` through
a two-entry output stage instead of a single output register. This takes
``rec_ready`` off every path but a short one, since in release 1.1 it reached
the output register's clock-gate enable, the FIFO's read pointer, its count
and, through the count, the credit check.

The stage has two 64-bit entries used in turn. A fill pointer names the entry
that the FIFO head goes into next, and a registered select names the entry at
the port. The FIFO head moves into the entry to fill when that entry is free,
under a clock-gate enable worked out from registered state alone (the FIFO
count, the stage's valid bits and the fill pointer). ``rec_data`` is the
selected entry through one 2:1 mux, and ``rec_valid`` is a flop that always
equals the selected entry's valid bit.

``rec_ready`` reaches only these control flops:

.. list-table::
   :header-rows: 1

   * - flop
     - next value with a record sent (``rec_valid`` and ``rec_ready`` high)
   * - two entry valid bits
     - the sent entry's bit clears; a loaded entry's bit sets
   * - select
     - moves to the other entry
   * - ``rec_valid``
     - the other entry's valid bit
   * - ``record_taken``
     - high for one cycle (the transfer count of the status counters)

Each of them takes a value worked out for ``rec_ready`` high and one for
``rec_ready`` low, and ``rec_ready`` picks between them in the last gate. It
reaches no clock-gate enable, data register, FIFO pointer, count, credit or
counter, and at most eight flops in all (five in the design). Because a sent
record frees its entry only at the end of the cycle, the pop that refills it
is decided a cycle later, and the other entry covers that cycle. With
``rec_ready`` held high a record still leaves on every cycle.

Credits count the stage too. The merge gives tile 0 a record credit while the
FIFO entries, the stage's valid entries and the credits out add up to less
than 18 (at most 22, a five-bit sum), and while fewer than four credits are
out. The merge therefore holds 18 records where release 1.1 held 17 (16 in
the FIFO and the output register outside the count), so it drops no record
that release 1.1 would keep, and the FIFO still never passes 16. For example,
with ``rec_ready`` low from reset and a run of 128 defects in tile 0 alone,
release 1.1 keeps 25 records (17 in the merge and 8 in tile 0's FIFO) and
release 1.2 keeps 26.

The stage's valid bits, its select and fill pointer and ``rec_valid`` take
``port_rst_n``, a tree stage ahead of the FIFO's reset, like ``rec_valid`` in
release 1.1. So no record leaves while the FIFO is being reset, and the fill
side and the select point at the same entry after any reset.

Configuration chain
-------------------

The configuration chain runs east through every tile with one register per
tile. A word has 36 bits:

.. list-table:: Configuration word
   :header-rows: 1

   * - bits
     - field
   * - 35
     - valid
   * - 34
     - broadcast
   * - 33:30
     - tile index
   * - 29:24
     - address
   * - 23:0
     - data

.. list-table:: Configuration addresses
   :header-rows: 1

   * - address
     - kind
     - action in the tile
   * - 0x00
     - broadcast
     - enumerate: the tile takes bits 33:30 as its index and passes the word on
       with the index plus one
   * - 0x01
     - broadcast
     - control shadow: data bit 0 enables shifts, bit 1 enables records
   * - 0x10 to 0x1F
     - broadcast
     - threshold shadow T(address - 0x10) from data bits 7:0
   * - 0x20 to 0x23
     - addressed
     - shift result for the tile's patch (address - 0x20)

A tile acts on a broadcast address only when the broadcast bit is set, and on
an addressed word only when the bit is clear, the tile index matches its own
and it has been enumerated since reset. Every word is passed on unchanged, except
for the index of an enumerate word. Words of other addresses are passed on and
otherwise ignored.

Each tile copies its shadow control and thresholds into the active ones at the
first column of a swath's first line. A swath therefore runs with one
settings set throughout. The top sends the whole set (the control word and the
16 thresholds) in consecutive cycles at the start of a sweep that does not
emit a swath's first line, and the chain and the window bus move one hop a
cycle, so every tile holds the complete set before that swath's first column
reaches it. Reset values are control 0 and all thresholds 255.

.. list-table:: Shift result data
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - dx, signed, -16 to 16
   * - 11:6
     - dy, signed, -16 to 16
   * - 22:12
     - target patch row, low 11 bits
   * - 23
     - swath parity

Shift banks
-----------

Each tile holds two shift banks for each of its four patches, selected by
patch-row parity: patch row r uses bank r mod 2. During row r + 1 the solver's
result for row r + 2 overwrites bank r mod 2. A result is written only when its
swath parity equals the current swath's and its target row equals the current
row plus one (modulo 2,048). The current row is the patch row of the last window
line whose first column has entered the tile, so a result that arrives with the
first column of its target row or later is late. A result that arrives after its target row has
begun, or that belongs to another swath, is dropped, and the bank keeps its
value (S(r) for a late result). A sweep sends the first columns of its window
line before it waits for a late input line, so row r + 1 has begun before the
sums of row r are sent, and no result arrives early.

Both banks of every patch are cleared at the first line of each swath, so the
first two patch rows of a swath run with zero shift, and no result from the
previous swath can reach the new one. While shifts are disabled the tile
applies (0, 0) and reports (0, 0) with its sums.

Solver
------

The solver takes each patch's three sum words and computes

* det = Sxx Syy - Sxy^2 (never negative),
* nx = Syy Sxe - Sxy Sye,
* ny = Sxx Sye - Sxy Sxe,

with one pipelined 27 x 27 signed multiplier, 26 cycles a patch when the sum
words arrive back to back.

The quotient is taken with a truncating divider that saturates at two pixels
(32 sixteenths):

  Q(n, d) = sign(n) * min(32, floor(32 * abs(n) / d)) for d > 0, and 0 for d = 0

A determinant of zero, which a patch with edges in one direction only gives,
therefore always takes the one-axis rule, even with DET_MIN at 0. The scale
32 = 16 x 2 gives sixteenths of a pixel, since a central difference
is twice the slope. With S(r) the shift that the tile applied to the patch in
row r (reported in word 2):

* when det > 0 and det >= DET_MIN x 2^22, (qx, qy) = (Q(nx, det), Q(ny, det));
* otherwise, when max(Sxx, Syy) >= AXIS_MIN and max(Sxx, Syy) > 0, the patch
  has edges in one
  direction only and is solved along the axis with the larger sum: qx = Q(Sxe,
  Sxx) and qy = 0 when Sxx >= Syy, else qx = 0 and qy = Q(Sye, Syy);
* otherwise (qx, qy) = (0, 0).

The result is S(r + 2) = clamp(S(r) + q, -16, 16) for each axis. Adding the
correction to S(r), the shift with which the sums were measured, lets the loop
settle in one step; adding it to S(r + 1) would ring. The result goes east on
the configuration chain to the tile of patch p, tagged with target row r + 2
and the swath parity of the sums. Results leave in the order that the sums
arrive.

A patch row of 64 patches takes the solver 1,664 cycles, and a full patch
row lasts 32 x 134 = 4,288 cycles, so every result reaches its tile before its
target row begins when the link is not held up. DET_MIN and AXIS_MIN are taken
from the settings in force for the swath.

Line buffer schedule across swaths
----------------------------------

With lines written continuously, the sweep that writes line n reads the window
of line n - 3. The five reference slots then hold exactly the lines that the
window needs, with the edge rule applied by slot selection, including the
three sweeps in which the next swath's first lines are written beside the end
of the previous swath. The top keeps, for each slot, the swath line it holds.

Resets
------

Both resets are asynchronous inputs and are synchronized in their own domain.
The synchronized core reset reaches all 16 tiles, and the top's ends of the
window, link and configuration chains, through a registered tree with the same
number of stages to each, so every one leaves reset in the same cycle. No link
then sees a neighbour still in reset, and the enumerate word cannot reach a
tile before it is ready. The resets and their minimum lengths are given in the
interface specification.

Floorplan
---------

The outline is an L. The tile row runs along the south edge east of the leg:
16 tiles of about 40 x 101 um with channels of 4 um, about 710 um long. A
10 um strip along the row's north side carries the clock trunk, the reset and
``scan_en`` trees and the return of the tile scan chains. The notch above the
strip is left for the rasterizer. The west leg, about 190 x 270 um, holds the
16 SRAMs in a 4 x 4 array, in pairs mirrored so that their pin edges face a
shared channel with both line-buffer datapaths. The window register bank sits
in the leg's south-east corner against tile 0's west edge. Solver, merge,
registers and synchronizers sit in the north part of the leg under the
north-edge pins. Die pins are on the leg's west edge and reference pins on its
east edge above the strip.

Tile size and pins
~~~~~~~~~~~~~~~~~~

The tile is sized from the scan-inserted netlist at 62% utilization and an
aspect ratio of 2.5:1. Each side edge carries about 1,004 pins (window bus,
configuration chain, link and scan), on M4 and M6 at two tracks apart, about
60 um of edge. Each east pin has its west partner at the same offset and layer,
so a tile-to-tile net is a straight wire across the channel. ``clk``, ``rst_n``
and ``scan_en`` are at the middle of the north edge.

Layers and power
~~~~~~~~~~~~~~~~

Tiles route on M1 to M6 and bring their supply out as M6 pins. The top routes
on M1 to M7 and crosses a tile only on M7. M7 straps join the tiles' M6 pins to
an M8 and M9 mesh over the whole L. Each bump is modelled as supply sources
spread across its pad on the M9 straps, at a pitch of 45 um or less a rail,
set from the row's power density of about 2 to 3 W/mm2. The static IR-drop
limit of 2.5% is shared as 0.4% in the tile and 2.1% in the top, since the
drops of the two levels add.

Inside the tile, the M1 and M2 rails are the main resistance. Each is only
18 nm wide, so a rail carries current to an M5 strap over at most half the
strap pitch. With M5 straps every 5.4 um a rail, the clock tree's leaf buffers
dropped 0.53% of the supply, so the tile puts its M5 straps every 2.7 um and
keeps the M6 stripes (its pins) at 5.4 um.

Clocking
~~~~~~~~

``core_clk`` enters on the leg's east edge beside the strip, runs in a buffered
trunk on M6 and M7 to the middle of the strip, and branches there as a balanced
binary tree whose 16 leaves are the tiles' ``clk`` pins, so every tile sees the
same wire length. The leg's flops are balanced to the same arrival. The tile's
own tree is held to about 200 ps of insertion delay. The SRAMs' clock pins are
planned about 60 ps ahead of their address and data registers, so that most of
the macro's 50 ps hold is met by skew. As built, they lead their own address
and data registers by about 44 ps at SS and 35 ps at FF, and 993 delay cells
on the SRAM inputs cover the rest (see Built figures below). ``fabric_clk``
has its own tree in the leg.

.. list-table:: Clock targets
   :header-rows: 1

   * - figure
     - target
   * - spread of tile ``clk`` pin arrivals
     - 15 ps
   * - skew across the array
     - 120 ps
   * - insertion delay
     - 650 ps

Clock gates (release 1.5). Every gate is the project's wrapper
(``ddb_clock_gate``), open whenever ``scan_en`` is high, and its enable comes
from registers, never from a data port. In release 1.5 each strip's SRAM
clock passes through a gate of its own, enabled by the strip's registered
``ram_ce``, the same bit that drives the SRAM's ``ce_in``, so the SRAM sees
only the edges at which it is accessed (102 of every 134 cycles while lines
stream). The gate takes the place of the SRAM branch's leaf buffer, so the
tree keeps its depth, and it is the SLVT ``ICGx8DC`` because a smaller gate
is slower than the leaf buffer and cut the SRAMs' lead. In the tile, six
groups of registers that load seldom (69 flops: the shift banks' row
counters, the record line and sums row, the lost-record count, the record
FIFO's fill level and flags, the send buffer's word sequence) move from the
free-running clock to gates enabled by their load condition. A group with a
reset value has its gate open while ``rst_n`` is low and loads its reset
value then. The gated registers have no hold path, so a gate held open
corrupts them.

.. list-table:: Clock gates added in release 1.5
   :header-rows: 1

   * - gate
     - enable
     - registers
   * - ``u_linebuf.g_strip[*].u_strip.u_ram_gate`` (16)
     - ``ram_ce``
     - the SRAM's clock pin
   * - ``u_shift_banks.u_row_gate``
     - ``!rst_n``, swath start or row start
     - ``next_row``, ``row_after_next`` (22)
   * - ``u_records.u_line_gate``
     - line start
     - ``line`` (16)
   * - ``u_records.u_sums_gate``
     - line end
     - ``sums_row``, ``sums_parity`` (12)
   * - ``u_record_fifo.u_lost_gate``
     - ``!rst_n``, a record accepted or lost
     - ``lost`` (8)
   * - ``u_record_fifo.u_fifo.g_gated_level.u_gate``
     - ``!rst_n``, a push without a pop or a pop without a push
     - ``count``, ``not_empty``, ``full`` (6)
   * - ``u_send_buffer.u_sequence_gate``
     - ``!rst_n``, a copy or a word taken
     - ``busy``, ``patch``, ``word_number`` (5)

Neighbour flops on a tile crossing see only the difference between two equal
branches, plus derating below their common point. The window bank and tile 0
share only the trunk, so that crossing of about 1,000 bits carries the most
derating. It was budgeted about 1,000 hold buffers in the top. As built, the
bank's registers sit against tile 0's west edge and the crossing needs only
4 delay cells.

Scan
~~~~

Every flop is a scan flop (SDFH, QN only, so every hop inverts), on 12
chains with one ``scan_en``: chains 0 to 3 run through the 16 tiles, four
chains of each tile in series (1,208, 1,208, 1,208 and 1,209 flops a tile),
chains 4 to 10 hold the top's core flops and chain 11 its fabric flops. Shift
runs both clocks at 100 MHz; ``scan_en`` is a constant 0 in functional
operation.

Chains are stitched by location after global placement: each clock's flops
are cut into bands of equal count, and each band is walked in 4 um columns,
up one and down the next. Before the clock tree exists, such a walk joins
flops on different leaves at almost every hop. A hop's hold takes the
launching flop's early clock arrival and the capturing flop's late one, with
the 5% derates, and credits back only the clock path that the two share, so a
hop between distant branches of the tree costs about 20 ps at FF, as much as
a flop's clock-to-output leaves over its hold. Release 1.2's tile took 1,750
delay cells on scan inputs for that.

From release 1.3, the tile's chains are regrouped by clock leaf once its
clock tree stands, before any repair. Each chain keeps its flops, its count
and its scan input and output, so the chains still pass tile to tile at the
same lengths, but it visits all flops of one leaf together and the leaves in
the tree's depth-first order: the branches below each buffer one after the
other, so that most hops between leaves join two leaves of one buffer. At
each level the branches, and within a leaf the flops, follow a short path by
location, since every hop's wire loads a functional output. The tile's
scan-input delay cells fell from 1,750 to 40, and its hold cells from 6.83% to
3.48% of the cell area. The top's chains 4 to 11 keep their stitch by
location.

Budgets
-------

Line rate
~~~~~~~~~

A 10.45 MHz sensor line lasts 95.694 ns. 134 cycles at the signed-off period of
0.714 ns (1.4006 GHz) take 95.676 ns, which leaves 186 ppm for the difference
between the sensor's clock and the core clock. 134 cycles at exactly 1.40 GHz
would take 95.714 ns, too long, so the core clock must be at least 1.4003 GHz.

Tile count and size
~~~~~~~~~~~~~~~~~~~

Sixteen is the only tile count from 10 to 16 that divides 2,048, and the port
order puts one pixel of each strip in every beat. A tile of 19,000 cells at
62% utilization, with scan flops about 40% of its cell area, comes to about
40 x 101 um (DR-11 in the design review).

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile output comes straight from a register and every tile input goes
straight into one, so each tile crossing is one register-to-register hop
across a channel of 4 um. The tile's SDC gives each input and output 40% of
the 714 ps period outside the tile (286 ps), which leaves the neighbour's
clock-to-output, the channel wire and the receiving setup about 140 ps each
side of the edge. Hold is split at the edge: every tile output holds its data
for at least 12 ps past the mean clock arrival, and every tile input counts on
those 12 ps (an input delay of -min 12 ps). With no delay assumed outside,
the inputs alone needed hold cells of 10.7% of the tile's area. These are the
block's own budgets; the specification's limits give the tile no port
budget.

Clock and hold budgets
~~~~~~~~~~~~~~~~~~~~~~

Setup uncertainty is 25 ps and hold uncertainty 8 ps at every level, with 5%
on-chip variation derates on cells and nets, early and late. Skew across the
array is held to 120 ps and insertion delay to 650 ps. A tile-crossing hop has
about 460 ps of the 714 ps period in the window bank's case. The SRAM read is
timed with the 10% derate of the macro's typical-only model, so its figures
are estimates.

Record port budget (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rec_ready`` has 360 ps of input delay counted from the register that
sign-off takes as the mean clock arrival, in the session of each corner, and
0 ps of hold delay from the same register. Of the 714 ps period, 25 ps of
uncertainty and about 11 to 26 ps of setup leave about 300 ps at SS. The 5%
derates act on the whole of both clock paths, so at SS the reference's late
and early arrivals stand about 80 ps apart, and the capture register's about
75 ps. The port therefore has two windows:

* At SS, setup asks the longest path to stay under about 164 ps (for 100 ps
  of slack), and hold asks the shortest to take about 120 ps, so setup and
  hold at SS add up to about 144 ps less the spread between the longest and
  the shortest path, whatever the clock and the delay cells do.
* Across the corners, each picosecond of hold at FF that a delay cell gives
  costs about two of setup at SS, so the capture clock decides whether the
  100 ps at SS and the 12 ps at FF fit together. A clock path that is mostly
  wire is about 1.5 times slower at SS than at FF, the reference's (buffers
  and a high-threshold clock gate) about 1.7 times, high-threshold buffers
  about 2.0 times.

The merge's leaves end in long wires up the leg and arrive early at SS and
late at FF against the reference: on them, setup at SS plus twice the hold at
FF came to 60 to 90 ps where the targets need 124. The five registers that
``rec_ready`` reaches therefore take their clock from a branch of their own,
chains of high-threshold buffers from the leg's trunk, which arrive later at
SS and earlier at FF, within the 35.7 ps of the mean arrival that sign-off
allows a port register. The valid bits and ``rec_valid`` take ``rec_ready``
in one last gate, which narrows the spread between their longest and
shortest paths at SS, and each register's delay cells are set from sign-off's
extraction. On the layout of release 1.2 every ``rec_ready`` path keeps
103.0 ps or more of setup at SS, 5.0 ps or more of hold at SS and 20.3 ps or
more of hold at FF (release run r4, ``runs/rec_ready_eco.rst``).

The ``rec_*`` outputs keep about 418 ps for clock-to-output and wire against
their 360 ps output delay. The select drives 64 mux gates through a small
buffer tree, each mux drives its pin through a port buffer. With the select
on the registers' own branch, the worst output keeps 63.1 ps of setup at SS
(``rec_data[33]``) and 34.4 ps of hold at FF (``rec_valid``) in sign-off's
timing of release run r4.

The 1.50 GHz grade (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is the same block at a core period of 0.666 ns (1.5015 GHz), set
once in ``constraints/grade_1500.sdc``, which each level's functional
constraints for the grade (``constraints/ddb_tile_func_1500.sdc``,
``constraints/ddb_top_func_1500.sdc``) read before the level's own. Every
other number below is the 1.40 GHz part's, unchanged in ns, or follows from
the period:

* Line rate: a sensor line of up to 11.2 MHz lasts 89.286 ns, and 134 cycles
  at 0.666 ns take 89.244 ns. The core clock must be at least 134 x 11.2 MHz
  = 1.5008 GHz; 0.666 ns gives 1.5015 GHz, 467 ppm above that by this
  arithmetic (the design review's R14-03 quotes 464 ppm). A core clock of
  exactly 1.500 GHz would be 530 ppm short.
* Tile ports: each input and output keeps 40% of the period outside the
  tile, 266.4 ps (285.6 ps at 0.714 ns), and the hold share of 12 ps at the
  edge is unchanged.
* Crossings: the core-to-fabric and fabric-to-core data keep a bound of one
  core period, 666 ps, and the raw resets reach every first stage within one
  core period; both follow the period in the constraints. The fabric clock
  (2 ns) and scan shift (10 ns) are unchanged.
* Top ports: the port budgets in ns are the specification's: 320 ps on the
  die stream, 250 ps on the reference stream, 360 ps on the record port, 1 ns
  on the AHB side. Each port's path inside the block therefore loses the
  whole 48 ps: ``rec_*`` outputs keep about 281 ps of the period less the
  uncertainty for clock-to-output and wire.
* ``rec_ready``: its arrival stays where release 1.2 put it inside the period.
  Setup plus hold at SS on its registers is about 144 ps less their clock
  spread at 0.714 ns and loses all 48 ps at 0.666 ns, so the grade asks every
  ``rec_ready`` path for at least 52 ps of setup at SS (100 less 48) and 12 ps
  of hold at FF, with the 360 ps input delay unchanged (R14-01). ``make
  GRADE=1500 rec-checks`` takes that bound from the grade's settings.
* Drop: the 2.5% stays split as 0.4% in the tile and 2.1% in the top, with
  each SRAM at its model's power and 1.29 mW more (1.2 mW scaled to an access
  every cycle). Release 1.3's layout at the grade reads 2.2337% on VDD at the
  clock root buffer ``clkbuf_0__032091_`` and 2.0939% on VSS at the leg's
  south-west corner, with tile 14 at 2.08% (run g15 before,
  ``runs/speed_grade_1500.rst``).
* Power: dynamic power grows with the clock (0.714 / 0.666 = 1.072), so the
  tile's 10.907 mW becomes 11.693 mW and the chip's 289.03 mW 309.87 mW.
  Closure may add 1% to that: the tile at most 11.81 mW and the chip at most
  313 mW (R14-02).
* Clock: skew at most 120 ps and insertion at most 650 ps, as before; every
  flat path across a level boundary is judged at 0.666 ns at both corners.
* Hold cells: the tile keeps release 1.3's bound of 3.6% of its cell area,
  with its chains grouped by clock leaf; each level stays under 7%.

Threshold voltage
~~~~~~~~~~~~~~~~~

Most cells are LVT. SLVT is used only on critical paths and is limited to 28%
of the cells by the chip's leakage budget. Hold buffers must stay below 7% of
the cell area. From release 1.5, every flop whose setup slack allows it is the
RVT twin of its LVT scan flop (same footprint and pins), which takes about 5%
less energy per clock edge; the flops' own clock energy is most of the
tile's power.

Built figures
-------------

The layouts of commit 25da6e4, rebuilt bit for bit by every later flow
commit, against the figures planned above. The sign-off figures are those of
the whole runs recorded in ``runs/signoff.csv``. The clock figures come from
``make check-array_clock``, the cell counts from ``make check-slvt_share``,
and the SRAM clock lead from the fast- and slow-corner hold paths into the
SRAMs with the 5% derates taken out. Figures on SRAM paths rest on the
macro's typical-only timing model and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - built
   * - tile outline
     - about 40 x 101 um
     - 42.768 x 104.760 um (4,480.38 um2)
   * - pins on each tile side edge
     - about 1,004
     - 1,004 (610 on M4, 394 on M6), and 3 on the north edge
   * - cells in a tile
     - about 19,000
     - 13,953 synthesized, 17,740 placed
   * - cells in the top
     - about 28,000
     - 35,183 synthesized, 46,666 placed
   * - cells placed in the chip
     - about 330,000 with 16 SRAMs
     - 330,506 with 16 SRAMs
   * - insertion delay of ``core_clk``
     - at most 650 ps
     - 615.6 ps at SS, 388.2 ps at FF
   * - skew across the array
     - at most 120 ps
     - 54.5 ps at SS, 47.0 ps at FF
   * - spread of the tiles' ``clk`` pins
     - at most 15 ps
     - 1.4 ps at SS, 1.1 ps at FF
   * - SRAM clock lead over the SRAMs' address and data registers
     - about 60 ps
     - about 44 ps at SS and 35 ps at FF (estimate); 61.6 ps and 45.8 ps
       over the mean of the leg's registers
   * - delay cells on the SRAM inputs
     - none planned
     - 993 (83.9 um2) (estimate)
   * - hold cells at the window bank to tile 0 crossing
     - about 1,000
     - 4
   * - power density
     - about 2 to 3 W/mm2 along the row
     - 2.44 W/mm2 in a tile (10.93 mW); 2.09 W/mm2 over the L (289.3 mW on
       138,227 um2)
   * - SRAM cycles in a line
     - 102 of 134
     - 102 of 134, held by an assertion in every top run
   * - SRAM read at SS
     - within the period with a 10% derate
     - 397 ps of setup slack at its worst (estimate)
   * - static IR drop
     - 0.4% tile, 2.1% top
     - 0.26% tile, 1.78% top, with the supply fed along every M9 strap

Release 1.3's tile, with its chains regrouped by clock leaf, has 15,946
placed cells (2,919.5 um2, 1,183 delay cells at 3.48% of the cell area) and
draws 10.91 mW; the chip then holds 301,979 placed cells with 16 SRAMs
(``make check-slvt_share``), and the insertion delay of ``core_clk`` is
626.8 ps at SS and 390.2 ps at FF over a skew of 58.2 and 46.6 ps (``make
check-array_clock``). The top is release 1.2's, held.
