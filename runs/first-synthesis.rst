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
