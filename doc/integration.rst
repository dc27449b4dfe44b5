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

Each clock has its own tree in the block. At the slow corner the mean
insertion delay to the registers is 266 ps for clk and 250 ps for pclk on
ASAP7, and 1.17 ns and 1.05 ns on IHP (specification, section Clock trees).
The port budgets count from that mean arrival, so the chip's timing of the
block's ports must include these delays.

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
clock, and the final netlist shows which scan_in and scan_out pair belongs to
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
on top of it.

Sign-off measured a drop of 0.74 % on ASAP7 and 0.35 % on IHP, at the
workload's power at the typical corner (8.89 mW and 48.3 mW). It fed the
supply where the M9 straps cross lines 20 um apart on ASAP7, and where the
TopMetal1 straps cross lines 151.2 um apart on IHP, as a chip grid on every
other TopMetal2 strap pair would. These figures hold for a chip grid that
feeds the straps at least that densely. The flow's vectorless estimate at the
slow corner with 20 % input activity reads 1.98 % and 1.25 %, also within the
limits (specification, section IR drop).

Hand-off views
==============

Both levels are signed off, with LVS clean, no DRC marker and timing met in
both modes at every corner (run record Whole sign-off on both levels). On
ASAP7 sign-off draws 36 of the layout's 91 windows by seed for the DRC deck,
and the other 55 have not been checked. The die is 120.42 x 60.21 um on ASAP7
and 1466.88 x 733.32 um on IHP.

``make KIT=asap7 handoff`` and ``make KIT=ihp handoff`` write the views of
each level from its final layout to build/eg_cluster_asap7/handoff/ and
build/eg_cluster_ihp/handoff/, with a SHA256SUMS list of the files.

+--------------+------------------------------------------------------------+
| View         | Contents                                                   |
+==============+============================================================+
| GDS          | the merged layout of the block, standard cells included    |
+--------------+------------------------------------------------------------+
| LEF          | the abstract with pin shapes, supply straps and routing    |
|              | obstructions                                               |
+--------------+------------------------------------------------------------+
| Liberty      | timing views of the routed block with its extracted        |
|              | parasitics, one file each at the slow, typical and fast    |
|              | corners                                                    |
+--------------+------------------------------------------------------------+
| netlist      | the final Verilog netlist with scan chains, clock trees    |
|              | and port buffers                                           |
+--------------+------------------------------------------------------------+
| SPEF         | extracted parasitics of the final layout                   |
+--------------+------------------------------------------------------------+
| SDC          | the block's constraints for the modes func and shift, with |
|              | the files they source                                      |
+--------------+------------------------------------------------------------+
| slice report | the per-column registers of stages 1 to 6 and their slice  |
|              | regions (3,428 registers, none outside its region)         |
+--------------+------------------------------------------------------------+
