======================================
First synthesis and the NUM_ETA choice
======================================

We synthesized the full RTL at NUM_ETA 16 (commit ddc600f) on both kits at
the slow corner, with every register kept and flops limited to those with a
scan twin. The synthesis summaries read::

   ASAP7  cells 20279  registers 5517  clock_gates 271  area_um2 3156.9
   IHP    cells 23806  registers 5517  clock_gates 271  area_um2 456022.6

The flow then placed both netlists (scan swap, slices, grid, detailed
placement): 21,349 placed cells on ASAP7 and 26,471 on IHP, far below the
planned 46,000 and 33,000. The plan's cell estimate assumed more logic per
column than the RTL needs. Most of the block is registers (5,517 of them),
and the adders and comparators map to few cells.

Choice of NUM_ETA
=================

Cells grow with the number of slice columns, while the tables, the APB slave
and the four candidate lanes stay fixed. We synthesized NUM_ETA 20 in a copy
of the tree and placed it:

.. list-table::
   :header-rows: 1

   * - NUM_ETA
     - ASAP7 synthesized
     - ASAP7 placed
     - IHP synthesized
     - IHP placed
   * - 16
     - 20,279
     - 21,349
     - 23,806
     - 26,471
   * - 20
     - 22,558
     - 23,746
     - 26,617
     - 29,537

Both kits stay below their targets at every allowed value, so the largest
value, 20, comes nearest on both. We set NUM_ETA to 20 for both kits (commit
bcc4e25). ASAP7 then remains at about half of its planned 46,000 cells, and
IHP at about 90 % of its 33,000. The function was neither padded nor cut to
reach a size.

At NUM_ETA 20 the clk domain has about 5,200 scan flops and the pclk domain
1,070, so the block has 9 chains on clk and 2 on pclk, at most 574 flops each,
and SCAN_CHAINS is 11.

Why ASAP7 needs fewer cells
===========================

At NUM_ETA 20 the two synthesized netlists hold the same 6,241 registers and
283 clock gates and differ in the logic. We counted the cells of each
netlist (build/eg_cluster_KIT/synth/eg_cluster.v of the frozen RTL) by
function:

.. list-table::
   :header-rows: 1

   * - Cells
     - ASAP7
     - IHP
   * - full adders and majority gates
     - 1,899
     - none in the library
   * - AND-OR and OR-AND cells of 5 to 8 inputs (OA331, AO32, AO221, OA332 and others)
     - 3,260
     - 858 (a221oi, the widest)
   * - AND-OR and OR-AND cells of up to 4 inputs, inverting or not
     - 2,098
     - 7,139
   * - XOR and XNOR
     - 179
     - 2,423
   * - two-input NAND and NOR
     - 590
     - 3,721
   * - inverters
     - 5,896
     - 1,844
   * - all cells
     - 22,397
     - 26,602

ASAP7 maps the adders to full adders and much of the compare and select logic
to wide AND-OR cells, each of which takes the place of several of the two- to
four-input gates that IHP needs. Its flops have only an inverted output,
which adds about 4,000 inverters and gives back part of the difference.
