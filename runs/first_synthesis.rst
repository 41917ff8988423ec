First synthesis at full size
============================

Both levels were synthesized from the complete RTL at the slow corner and
0.714 ns, with registers kept, LVT first and SLVT allowed (commit 6e3203f,
``make tile-synth top-synth``).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - plan
   * - ``ddb_tile``
     - 13,953
     - 4,833
     - 2,337
     - 19,000
   * - ``ddb_top`` (own cells, tiles as blocks)
     - 33,474
     - 10,857
     - 73,544 (with 16 SRAMs)
     - 28,000
   * - whole design
     - 256,722
     - 88,185
     - 
     - about 330,000

The tile comes out 27% below the plan's 19,000 cells. The datapath is 8,098
cells: each Keys tap is a Booth recoding of a table constant, and the five
products stay in carry-save form into the accumulators, which is smaller than
the plan's estimate assumed. The rest of the tile (window and configuration
hops, link, banks, records and send buffer) is 5,877 cells, 952 of its flops
being the window bus. The top is 20% above its plan, mostly in the line
buffers (21,400 cells), where the write-back select of the SRAM word is about
4,100 cells because the macro has no write mask.

The design was neither padded nor cut to meet the estimates. The tile count
stays at 16, and the tile is sized from this netlist with scan flops (about
42.8 x 104.8 um at 62%). Both levels are well inside the locked size limits
(38,000 and 56,000 planned cells, 1.5 times allowed).
