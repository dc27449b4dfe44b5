=============================
eg_cluster integration notes
=============================

eg_cluster processes one eta strip of NUM_ETA towers, which is 20 on both kits.
The Level-1 trigger ASIC places eight instances side by side, each on its own
strip, and the space-borne ASIC places one. Eight instances cover 160 towers in
eta. The ports and registers are specified in the eg_cluster interface
document. These notes list what the chip must provide.

Halo exchange
=============

Each neighbour pair is joined bit for bit, with exactly one clk register in
each direction:

* halo_hi_out of instance n, through the register, to halo_lo_in of instance
  n + 1
* halo_lo_out of instance n + 1, through the register, to halo_hi_in of
  instance n

The block gives its halo outputs 35 % of the clk period and takes its halo
inputs with 35 % left, so the register has the remaining 65 % on each side. The
register must not be left out or doubled, because the block expects the halo
towers of a row exactly two cycles after the row. Where a strip has no
neighbour (the outer inputs of the first and last instance, and both inputs of
a single instance), we suggest tying the input to 0, which reads as zero
energy beyond the edge. halo_lo_in[9:0] is never read.

Every instance must see the same tower_valid and tower_first in the same
cycle, and the same phi row on tower_data. The halo port has no valid of its
own, so a gap seen by one instance alone would shift its edge windows by a
row.

Clocks and resets
=================

clk and pclk are asynchronous. clk runs at 1.0 GHz on ASAP7 and at 6.0 ns on
IHP, pclk at 5.0 ns and 20.0 ns. clk must be at least twice as fast as pclk,
because the table write rule depends on it.

rst_n and presetn are active low and may change at any time, since each passes
a synchronizer in its own clock. Each must be held low for at least 4 cycles of
its own clock with that clock running. When the chip resets both, rst_n should
rise no earlier than presetn, so that the clk domain leaves reset with
CTRL.enable already cleared. pready rises two pclk cycles after presetn is
first sampled high. An APB master whose own reset ends with presetn should
start the setup phase of its first transfer no earlier than that cycle, or the
transfer ends with pslverr and must be repeated. The exact cycles are given in the
specification, section Resets.

Software sequence
=================

#. After reset, write every CAL and THR entry. The tables are not reset.
#. Set CTRL.enable to 1 and poll STATUS.active until it reads 1. Processing
   starts at the next tower_first.
#. To rewrite a table, clear CTRL.enable, wait until STATUS.active reads 0,
   write the entries and set CTRL.enable again.

A table write while CTRL.enable or STATUS.active is 1 ends with pslverr and
changes nothing, so software should treat pslverr as a failed access. CONFIG
reads NUM_ETA.

Scan
====

The scan ports are scan_en, scan_mode, scan_in and scan_out, with SCAN_CHAINS
chains (11, 9 on clk and 2 on pclk, at most 574 flops each). Each chain uses one
clock, and the placed netlist shows which scan_in and scan_out pair belongs to
which.
In functional use scan_en and scan_mode must be 0. In shift, scan_mode is 1,
scan_en is 1 and both clocks run at the shift clock (10 ns on ASAP7, 40 ns on
IHP). scan_mode bypasses both reset synchronizers, so the tester drives rst_n
and presetn directly.

Supply
======

The supply nets are VDD and VSS, and the block's supply pins are its top
straps, M9 on ASAP7 and TopMetal1 on IHP. The chip must join every strap. On
IHP TopMetal2 is left free for the chip, which can cross the straps and join
them along their length. The static IR-drop limit of the block (3 % per rail on
ASAP7, 2 % on IHP) is measured from its top straps. The block is signed off
flat, so it uses the whole limit, and the chip's own drop to the straps comes
on top of it. The flow's vectorless estimate (specification, section IR-drop
estimate) is below the limit on both kits, but the sign-off IR check has not run
yet.

Hand-off views
==============

The views below are handed off for each kit (levels eg_cluster_asap7 and
eg_cluster_ihp). So far the flow reaches detailed placement, with the die,
pins, power grid and scan chains of the specification, section Floorplan. The
clock tree, routing, extraction and the full sign-off have not run, so none of
the views is final yet.

+---------+----------------------------------------------------------------+
| View    | Contents                                                       |
+=========+================================================================+
| GDS     | the merged layout of the block, standard cells included        |
+---------+----------------------------------------------------------------+
| LEF     | the abstract with pin shapes, supply straps and routing        |
|         | obstructions                                                   |
+---------+----------------------------------------------------------------+
| Liberty | timing views of the block, one file per corner                 |
+---------+----------------------------------------------------------------+
| netlist | the final Verilog netlist with scan chains and clock tree      |
+---------+----------------------------------------------------------------+
| SPEF    | extracted parasitics of the final layout                       |
+---------+----------------------------------------------------------------+
| SDC     | the block's constraints for the modes func and shift           |
+---------+----------------------------------------------------------------+

