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

Pins
====

Each interface sits on the edge that the specification gives, with its pins
in bit order along the edge. The chip's wires must reach each pin on its layer.

+--------------------------------------+--------+--------------+--------------+
| Ports                                | Edge   | ASAP7 layer  | IHP layer    |
+======================================+========+==============+==============+
| tower_data (eta order), tower_valid, | top    | M5           | Metal2       |
| tower_first                          |        |              |              |
+--------------------------------------+--------+--------------+--------------+
| halo_lo_in, halo_lo_out              | left   | M4           | Metal3       |
+--------------------------------------+--------+--------------+--------------+
| halo_hi_in, halo_hi_out              | right  | M4           | Metal3       |
+--------------------------------------+--------+--------------+--------------+
| cand_valid, cand_data, APB, clk,     | bottom | M5           | Metal2       |
| pclk, rst_n, presetn, scan ports     |        |              |              |
+--------------------------------------+--------+--------------+--------------+
| VDD, VSS (top straps)                | across | M9           | TopMetal1    |
+--------------------------------------+--------+--------------+--------------+

The die is 120.42 x 60.21 um on ASAP7 and 1466.88 x 733.32 um on IHP. Signals
use M1 to M7 on ASAP7 and Metal1 to Metal5 on IHP, and the block leaves M8 and
above (ASAP7) and TopMetal2 (IHP) to the chip apart from its own straps.

Clocks and resets
=================

clk and pclk are asynchronous. clk runs at 1.0 GHz on ASAP7 and at 6.0 ns on
IHP, pclk at 5.0 ns and 20.0 ns. clk must be at least twice as fast as pclk,
because the table write rule depends on it.

Each clock has its own tree in the block. The port budgets count from the
clock's mean arrival at the registers, so the chip's timing of the block's
ports must include these delays. The mean arrivals below are sign-off's, on
the layouts of the closing sign-off run (runs/signoff.rst).

+-------------+--------------+-------------+------------+-------------+
| Corner      | ASAP7 clk    | ASAP7 pclk  | IHP clk    | IHP pclk    |
+=============+==============+=============+============+=============+
| slow        | 246 ps       | 230 ps      | 1.176 ns   | 1.046 ns    |
+-------------+--------------+-------------+------------+-------------+
| typical     | 171 ps       | 161 ps      | 0.750 ns   | 0.673 ns    |
+-------------+--------------+-------------+------------+-------------+
| fast        | 129 ps       | 121 ps      | 0.506 ns   | 0.454 ns    |
+-------------+--------------+-------------+------------+-------------+

A chip that times the hand-off views needs none of these figures, because the
views carry the tree (see Timing views below).

rst_n and presetn are active low and may change at any time, since each passes
a synchronizer in its own clock. Each must be held low for at least 4 cycles of
its own clock with that clock running. When the chip resets both, rst_n must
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
chains (11). In functional use scan_en and scan_mode must be 0. In shift,
scan_mode is 1, scan_en is 1 and both clocks run at the shift clock (10 ns on
ASAP7, 40 ns on IHP). scan_mode bypasses both reset synchronizers, so the
tester drives rst_n and presetn directly and holds both high while it shifts.
The package's scan description (eg_cluster_scan.txt) gives each chain's first
and last register.

+-----------------+--------+--------+---------------------+-------------------+
| Chains          | Clock  | Length | scan_out on ASAP7   | scan_out on IHP   |
+=================+========+========+=====================+===================+
| 0 to 7          | clk    | 574    | true                | true              |
+-----------------+--------+--------+---------------------+-------------------+
| 8               | clk    | 571    | inverted            | true              |
+-----------------+--------+--------+---------------------+-------------------+
| 9 and 10        | pclk   | 535    | inverted            | true              |
+-----------------+--------+--------+---------------------+-------------------+

ASAP7's scan flops have only an inverted output, so a chain of odd length
comes out inverted.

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
workload's power at the typical corner (8.98 mW and 48.3 mW), in the closing
sign-off run (runs/signoff.rst). It fed the
supply where the M9 straps cross lines 20 um apart on ASAP7, and where the
TopMetal1 straps cross lines 151.2 um apart on IHP, as a chip grid on every
other TopMetal2 strap pair would. These figures hold for a chip grid that
feeds the straps at least that densely: 42 VDD and 45 VSS feed points on
7,250 um2 on ASAP7, and 95 VDD and 100 VSS points on 1.076 mm2 on IHP
(signoff/eg_cluster_KIT.power.toml, written by scripts/power_sources.py).

Hand-off package
================

``make KIT=asap7 handoff`` and ``make KIT=ihp handoff`` build the package of
each level from its final layout in build/eg_cluster_KIT/handoff/.
``make KIT=... handoff-check`` reads it back in a scratch copy that sees only
the package and the kit, and ``make KIT=... handoff-compare`` times the views
against a sign-off run of the same layout (run record Hand-off views per
corner).

+-------------------------+---------------------------------------------------+
| File                    | Contents                                          |
+=========================+===================================================+
| eg_cluster.gds          | the merged layout, standard cells included        |
+-------------------------+---------------------------------------------------+
| eg_cluster.lef          | the abstract: size, signal pins with their        |
|                         | layers, the top straps as VDD and VSS pins, and   |
|                         | routing obstructions                              |
+-------------------------+---------------------------------------------------+
| eg_cluster_slow.lib,    | timing views at the slow, typical and fast        |
| _typical.lib, _fast.lib | corners                                           |
+-------------------------+---------------------------------------------------+
| eg_cluster.v            | the final netlist with scan chains, clock trees   |
|                         | and port buffers                                  |
+-------------------------+---------------------------------------------------+
| eg_cluster_slow.spef,   | parasitics of the final layout, one file per RC   |
| _typical.spef,          | corner                                            |
| _fast.spef              |                                                   |
+-------------------------+---------------------------------------------------+
| eg_cluster_func.sdc,    | the block's constraints for each mode, each in    |
| eg_cluster_shift.sdc    | one file                                          |
+-------------------------+---------------------------------------------------+
| eg_cluster_scan.txt     | the scan chains                                   |
+-------------------------+---------------------------------------------------+
| slice_report.txt        | the per-column registers of stages 1 to 6 and     |
|                         | their slice regions                               |
+-------------------------+---------------------------------------------------+
| MANIFEST.txt            | every file with its view, its corner or mode and  |
|                         | its SHA-256, and the commit it was built from     |
+-------------------------+---------------------------------------------------+

The corners are those of sign-off.

+---------+----------+-----------------+--------------------------------------+
| Corner  | ASAP7    | IHP             | Parasitics                           |
+=========+==========+=================+======================================+
| slow    | SS       | slow_1p08V_125C | max RC: ASAP7 nominal, IHP nominal   |
|         |          |                 | capacitance times 1.12               |
+---------+----------+-----------------+--------------------------------------+
| typical | TT       | typ_1p20V_25C   | nominal                              |
+---------+----------+-----------------+--------------------------------------+
| fast    | FF       | fast_1p32V_m40C | min RC: ASAP7 nominal, IHP nominal   |
|         |          |                 | capacitance times 0.88               |
+---------+----------+-----------------+--------------------------------------+

Parasitics
----------

The SPEF files are extracted from the final layout as sign-off extracts it,
with the kit's rules and cut resistances. ASAP7 has one rule set, so its three
files are equal. On IHP the slow and fast files hold the nominal extraction
with a capacitance unit of 1.12 pF and 0.88 pF. A chip that times the block
flat should read each corner's file with that corner's libraries.

Timing views
------------

Each view was written from its own corner's parasitics, in a session with only
that corner loaded, because with several corners loaded the fast view takes
the slow clock-to-output. The views are of functional mode and have no driving
cell on their inputs, so the chip's own driver counts once. Their arcs include
the block's clock tree and are not derated. The chip should therefore apply
its 5 % derates to the block's instance as to any cell, and time it with
propagated clocks. With an ideal clock OpenSTA takes the block's tree out of
the arcs again, and the block's outputs then look about 250 ps early on ASAP7.
Timed against sign-off's port slacks, the views agree within 1.2 ps on ASAP7
and 11 ps on IHP at all three corners.

Exceptions
----------

The views leave out the block's path exceptions, so the chip must constrain
these ports itself.

+--------------------+--------------------------+-------------------------+------------------------------+
| Ports              | In the block             | In the views            | At the chip                  |
+====================+==========================+=========================+==============================+
| rst_n              | asynchronous: at most    | a setup arc against clk | no hold check to the pin,    |
|                    | one clk period from the  | from a budget of half a | and at most one clk period   |
|                    | port to the first stage  | period, no hold arc     | from the reset source, clock |
|                    | of its synchronizer,     |                         | latency ignored              |
|                    | clock latency ignored,   |                         |                              |
|                    | no hold check            |                         |                              |
+--------------------+--------------------------+-------------------------+------------------------------+
| presetn            | the same on pclk         | a setup arc against     | the same on pclk             |
|                    |                          | pclk, no hold arc       |                              |
+--------------------+--------------------------+-------------------------+------------------------------+
| scan_en, scan_mode | 0 in functional mode     | no arcs                 | case analysis 0 on both in   |
|                    |                          |                         | functional timing            |
+--------------------+--------------------------+-------------------------+------------------------------+
| scan_in, scan_out  | timed in both modes      | functional arcs only    | shift mode timed flat, with  |
|                    |                          |                         | the netlist, the SPEF and    |
|                    |                          |                         | eg_cluster_shift.sdc         |
+--------------------+--------------------------+-------------------------+------------------------------+

The crossings between pclk and clk lie inside the block and touch no port.

Constraints
-----------

eg_cluster_func.sdc and eg_cluster_shift.sdc hold the block's constraints of
each mode in one file, in the order of the project's own files, for the final
netlist and its SPEF in plain OpenSTA. They need no other file. Each clock's
reference register is named with -reference_pin, and is the register that
stays nearest the mean arrival of its clock at the slow, typical and fast
corners together. Read so, the files give the worst setup and hold slack of
each clock within 0.5 ps on ASAP7 and 1.4 ps on IHP of the project's own
constraints, in both modes and at every corner. Unless sdc_port_drivers is
set to 0 before they are read, they put the block's port driver on every
input.

What was checked
----------------

Both levels are signed off (runs/signoff.rst). On ASAP7 each sign-off run
checks 36 of the die's 91 windows with the DRC deck; the closing run and 27
further draws together checked all 91, with no marker (run record DRC windows
on ASAP7). The views were not tried in a chip netlist, and no check compares
the GDS with the LEF.
