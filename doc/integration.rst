=============================
eg_cluster integration notes
=============================

eg_cluster processes one eta strip of NUM_ETA towers. The same RTL is
hardened as four levels, and each product takes the level made for it:

+-------------------------+-------+---------+---------------------------------------+
| Level                   | Kit   | NUM_ETA | Product                               |
+=========================+=======+=========+=======================================+
| eg_cluster16_asap7      | ASAP7 | 16      | the Level-1 trigger ASIC, which       |
|                         |       |         | carries eight instances side by side, |
|                         |       |         | each on its own 16-tower eta strip    |
|                         |       |         | (128 towers in eta)                   |
+-------------------------+-------+---------+---------------------------------------+
| eg_cluster16_1250_asap7 | ASAP7 | 16      | the same strips of eight where a      |
|                         |       |         | 24-row region must fit in one 25 ns   |
|                         |       |         | crossing with margin, at 1.25 GHz     |
|                         |       |         | (section The 1.25 GHz grade)          |
+-------------------------+-------+---------+---------------------------------------+
| eg_cluster_ihp          | IHP   | 20      | the radiation-tolerant ASIC of the    |
|                         |       |         | space-borne calorimeter, which        |
|                         |       |         | carries one instance, where its       |
|                         |       |         | tables need no protection from upsets |
+-------------------------+-------+---------+---------------------------------------+
| eg_cluster_ihp_seu      | IHP   | 20      | the space-borne product whose tables  |
|                         |       |         | and control must survive upsets       |
|                         |       |         | (section The SEU-tolerant derivative) |
+-------------------------+-------+---------+---------------------------------------+
| eg_cluster_asap7        | ASAP7 | 20      | no product as it stands (see below)   |
+-------------------------+-------+---------+---------------------------------------+

The requirements plan 16 core towers per row and accept any value from 12 to
20 after trial synthesis. eg_cluster_asap7 and eg_cluster_ihp are the 1.0 GHz
and 6.0 ns hardenings that they ask for, at the value chosen after trial
synthesis, 20 (the specification gives the reason at its start). A strip of
the trigger ASIC is 16 towers wide, which eg_cluster_asap7 does not fit, so
that ASIC takes eg_cluster16_asap7, whose tower input is the requirements'
160 bits. The requirements name no strip width for the space-borne ASIC, and
its one instance takes eg_cluster_ihp. The grade eg_cluster16_1250_asap7 is the
16-tower level at 1.25 GHz for strips that need more time in each crossing
(section The 1.25 GHz grade). The ports and registers are specified
in the eg_cluster interface document. These notes list what the chip must
provide. Their layout figures (die sizes, clock arrivals, chain lengths, IR
drop) are those of the layouts released before revision B.

Halo exchange
=============

Each neighbour pair is joined bit for bit, with exactly one clk register in
each direction:

* halo_hi_out of instance n, through the register, to halo_lo_in of instance
  n + 1
* halo_lo_out of instance n + 1, through the register, to halo_hi_in of
  instance n

The block gives its halo outputs 35 % of the clk period and takes its halo
inputs with 35 % left, so the register has the remaining 65 % on each side. The budgets count from the block's mean register arrival (Clocks and
resets below), so the chip's halo registers should be clocked at that
arrival. Clocked at the block's clk pin instead, they would launch about
270 ps before the block's registers at the slow corner, which the halo input's
minimum delay of 0 does not allow for. The
project's strip timing (make LEVEL=eg_cluster16_asap7 strip-timing) times
eight instances so joined. The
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

The die is 120.42 x 60.21 um on eg_cluster_asap7, 1466.88 x 733.32 um on
eg_cluster_ihp and 113.40 x 56.70 um on eg_cluster16_asap7. Eight instances of
the last, abutted, make a row 907.2 um long, so the chip must leave room
between them for the halo registers and their wires. Signals
use M1 to M7 on ASAP7 and Metal1 to Metal5 on IHP, and the block leaves M8 and
above (ASAP7) and TopMetal2 (IHP) to the chip apart from its own straps.

Clocks and resets
=================

clk and pclk are asynchronous. clk runs at 1.0 GHz on ASAP7 and at 6.0 ns on
IHP, pclk at 5.0 ns and 20.0 ns. The grade runs clk at 0.8 ns with pclk at
5.0 ns. clk must be at least twice as fast as pclk, because the table write
rule depends on it. On eg_cluster_ihp_seu, where active can take four clk
periods, clk must be more than twice as fast as pclk, and at its ratio of 3.3 a
pulse of one transfer may not show in STATUS.active, so a table write right
after it can be accepted. Such a write lands after active has fallen.

Each clock has its own tree in the block. The port budgets count from the
clock's mean arrival at the registers, so the chip's timing of the block's
ports must include these delays. The mean arrivals below are sign-off's, on
the layouts of the release 1.2 sign-off runs on ASAP7 (run record Hold buffers
and scan order, ASAP7) and of the closing sign-off run on IHP (run record Whole
sign-off on both levels).

+-------------+--------------+-------------+------------+-------------+--------------+--------------+
| Corner      | ASAP7 clk    | ASAP7 pclk  | IHP clk    | IHP pclk    | 16-tower clk | 16-tower     |
|             |              |             |            |             |              | pclk         |
+=============+==============+=============+============+=============+==============+==============+
| slow        | 245 ps       | 211 ps      | 1.176 ns   | 1.046 ns    | 269 ps       | 206 ps       |
+-------------+--------------+-------------+------------+-------------+--------------+--------------+
| typical     | 170 ps       | 146 ps      | 0.750 ns   | 0.673 ns    | 187 ps       | 144 ps       |
+-------------+--------------+-------------+------------+-------------+--------------+--------------+
| fast        | 128 ps       | 110 ps      | 0.506 ns   | 0.454 ns    | 141 ps       | 108 ps       |
+-------------+--------------+-------------+------------+-------------+--------------+--------------+

A chip that times the hand-off views needs none of these figures, because the
views carry the tree (see Timing views below).

rst_n and presetn are active low and may change at any time, since each passes
a synchronizer in its own clock. Each must be held low for at least 4 cycles of
its own clock with that clock running. When the chip resets both, rst_n must
rise no earlier than presetn, so that the clk domain leaves reset with
CTRL.enable already cleared. pready rises two pclk cycles after presetn is
first sampled high (on eg_cluster_ihp_seu, by two of its three synchronizers).
An APB master whose own reset ends with presetn should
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
reads NUM_ETA. On eg_cluster_ihp_seu the sequence has more steps (section The
SEU-tolerant derivative).

Dropped maxima
==============

Every level from revision B has a flag read as STATUS bit 1 (dropped), added
by ECO 1 in release 1.3. Release 1.3 made it on the released layouts as three
ECO levels, eg_cluster16_asap7_eco1, eg_cluster_ihp_eco1 and
eg_cluster_asap7_eco1, and a product that needed the flag took the ECO level
of its level. From revision B each product takes its level as in the table
above, and that level has the flag. Revision B rebuilds every layout with the
flag's seven clk scan flops and two synchronizer flops, so the chip must time
a level with the views and parasitics of its revision B package and test it
with that package's scan description.

For monitoring software, STATUS.dropped = 1 means that at least one window row
had more than four maxima since the block was last enabled, and that the
maxima beyond the four with the lowest c were lost. It does not tell which row
or how many. The flag is sticky. Only the clk reset and a new rise of active
clear it, so software that wants the flag for each run of the block stops and
restarts it, which loses the rows in flight and the rest of the region.

Because STATUS.active and STATUS.dropped pass separate synchronizers, software
reads the flag as the interface document gives it (section Dropped maxima):

#. To stop the block, clear CTRL.enable, read STATUS until active reads 0,
   read STATUS once more, and take dropped from that last read.
#. After setting CTRL.enable again, take dropped from the read after the one
   that first shows STATUS.active = 1.

The synchronizer of dropped is not reset by presetn. A pclk reset alone keeps
the flag, and the first access after the reset already reads it. The pclk
reset also clears CTRL.enable, and setting it again clears the flag, so
software reads STATUS before it restarts the block. rst_n clears the flag. A
short clk reset may not show in STATUS.active, so a chip that resets the clk
domain without the software's knowledge should tell the monitoring software
that the flag was cleared. After power-up STATUS.dropped is unknown until the
clk reset has cleared the flag and pclk has had two more edges. The software
sequence above reads STATUS long after that.

Scan
====

The scan ports are scan_en, scan_mode, scan_in and scan_out, with SCAN_CHAINS
chains (11 on the 20-wide levels, 10 on eg_cluster16_asap7). In functional use scan_en and scan_mode must be 0. In shift,
scan_mode is 1, scan_en is 1 and both clocks run at the shift clock (10 ns on
ASAP7, 40 ns on IHP). scan_mode bypasses both reset synchronizers, so the
tester drives rst_n and presetn directly and holds both high while it shifts.
The package's scan description (eg_cluster_scan.txt) gives each chain's
ports, clock, length and scan_out polarity, and lists its registers in shift
order from scan_in to scan_out.

+-----------------+--------+--------+---------------------+-------------------+
| Chains          | Clock  | Length | scan_out on ASAP7   | scan_out on IHP   |
+=================+========+========+=====================+===================+
| 0 to 7          | clk    | 582    | true                | true              |
+-----------------+--------+--------+---------------------+-------------------+
| 8               | clk    | 574    | true                | true              |
+-----------------+--------+--------+---------------------+-------------------+
| 9 and 10        | pclk   | 537    | inverted            | true              |
+-----------------+--------+--------+---------------------+-------------------+

On eg_cluster16_asap7, chains 0 to 6 have 558 flops and chain 7 has 552, all
on clk and coming out true, and chains 8 and 9 (pclk) have 537 and come out
inverted. ASAP7's scan flops have only an inverted output, so a chain of odd
length comes out inverted. These are the lengths from revision B on, with the
drop flag's flops and the spare flops in the chains; the package's scan
description is the reference for each level.

Spare cells
===========

From revision B every level carries 32 spare-cell groups for fixes in metal
and vias alone, on an 8 x 4 grid over the core (run record Revision B). The
lower two rows of groups stand on their grid points; the upper two stand in
the gaps between the slice columns nearest their grid points. Each group
holds two inverters, two NAND2, two NOR2, an AND2, an OR2, an XOR2, an AOI22,
an OAI22 (o21ai on IHP, the kit's nearest), a 2:1 multiplexer (AO22 on ASAP7,
which has no multiplexer cell), a clock buffer of the tree's leaf strength
(BUFx12, sg13g2_buf_4), two hold-repair cells (HB1xp67, sg13g2_buf_1) and two
scan flops of the level's kind, with five tie cells. The cells are named
spare_COLUMN_ROW_FUNCTION_INDEX, with COLUMN 0 to 7 from the left and ROW 0 to
3 from the bottom; the tie cells are spare_COLUMN_ROW_tielo_N and _tiehi_N.
The block's LEF shows no pin for any of them, and its timing views are not
changed by them.

Every spare gate input is on one of its group's tie cells (eight pins a tie
cell at most), and every output is open. The gates are do-not-touch in the
block's database. The spare flops are clocked like any other flop (the two
groups nearest the APB logic on pclk, the rest on clk), their data pins are
tied, and they sit in the scan chains, so the chip's tester shifts through
them; their value in functional use is 0 after the first clock.

A later fix in metal alone uses them by rewiring only: it moves a spare's
inputs from the tie net to the signals it needs, connects the output, and
reroutes the changed nets, with every cell, its place and the fill as they
are. A spare flop is already clocked and chained, so only its data pin and
output are rewired. Hold on a new path is repaired with the group's hold cells
and, where those are used up, its inverter pair. The ECO keeps a list of the
spares that it takes; the project's floorplan and scan check then skips the
tie rule for those cells and still holds every spare to its name, master and
place. The chip's own checks should except cells named ``spare_*`` from the
unconnected-output and constant-input rules.

Revision C
==========

Revision C (release 1.7) builds every level again from one RTL that has the
cut-off entries of ECO 2 in it and clock gates on the per-column sums of
stages 5 to 7. The function, ports, pins and their layers, outlines, clocks,
modes, registers, latency and spare groups are those of the ECO 2 levels of
release 1.6, and the workload power is about 30 % lower. The layouts are new,
so the chip takes netlist, LEF, timing views, parasitics and scan description
from the revision C package of its level. A product that took an ECO 2 level
takes the revision C level of the same name without the suffix, and software
drives it as before. The release 1.6 commit 08313db still builds the ECO 2
levels and the revision B levels (README, section Building and testing).

Cut-off entries (ECO 2)
=======================

ECO 2 in release 1.5 let software turn the isolation cut off for a
threshold bin. It was made on the revision B layout of every level, and the
results were three ECO levels, each signed off under its own name; revision C
has the same function in the RTL of every level:

+--------------------+-------------------------+------------------------+
| Revision B level   | ECO 2 level (1.5, 1.6)  | Revision C level (1.7) |
+====================+=========================+========================+
| eg_cluster16_asap7 | eg_cluster16_asap7_eco2 | eg_cluster16_asap7     |
+--------------------+-------------------------+------------------------+
| eg_cluster_ihp     | eg_cluster_ihp_eco2     | eg_cluster_ihp         |
+--------------------+-------------------------+------------------------+
| eg_cluster_asap7   | eg_cluster_asap7_eco2   | eg_cluster_asap7       |
+--------------------+-------------------------+------------------------+

A THR entry with bit 11 set marks every candidate of its bin isolated,
whatever its ring sum. An entry below 2048 behaves as on revision B, so a
table whose entries are all below 2048 gives the same candidates on both. A
table written for revision B with a larger entry, such as 4095 for the
loosest cut, turns the cut off in that bin.

To switch the cut off for a bin, software writes any value from 2048 to 4095
into its entry. 0x800 is enough, since bits [10:0] then play no part. The top
energy bin (t_bin 7), where saturated windows land, is THR[7], THR[15],
THR[23] and THR[31] for the four eta regions, at offsets 0x21C, 0x23C, 0x25C
and 0x27C. The write rule is unchanged, and a read returns the 12-bit entry
as written. The interface document gives the rule with an example (section
Register map), and the specification gives the reasons (section Cut-off
entries).

No register tells a level with the cut-off from a revision B level, and CONFIG
reads the same. On revision B an entry of 2048 or more is only a high
threshold (1024 GeV or more), which still cuts a candidate with a larger ring,
so software must know from the chip which level it drives.

From release 1.5 the abstract obstructs every signal-routing layer of the
block whole (M1 to M7 on ASAP7, Metal1 to Metal5 on IHP), where it used to
trace the block's wires on them, so a metal-only change leaves it as it was.
The chip can route over the block only on the supply layers, between the
straps.

ECO 2 changed the metal and via layers alone. It rewired spare cells of
revision B near the cut lanes, added, moved, removed and resized no cell,
and routed only the changed nets again, with every other wire held. The
hand-off LEF of each ECO 2 level was equal to that of its revision B level,
and a chip on an ECO 2 level timed it with the views and parasitics of its
ECO 2 package.

The 1.25 GHz grade
==================

The strips of the Level-1 trigger ASIC pass their candidates to the sorter
within a fixed latency, and a 24-row region must fit in one 25 ns crossing.
At 1.0 GHz eg_cluster16_asap7 takes 24 ns for a region and 13 ns from the row
that completes a square to its candidates. The grade, eg_cluster16_1250_asap7,
takes 19.2 ns and 10.4 ns. That gives the sorter 2.6 ns more and leaves 5.8 ns
of link margin in each crossing, so a trigger ASIC that needs this margin
takes the grade for its strips of eight.

The grade is hardened, signed off and handed off as a level of its own, with
a package built from its own layout (``make LEVEL=eg_cluster16_1250_asap7
handoff``). It is not a change to the layout of eg_cluster16_asap7, and its
netlist, outline, LEF, timing views, parasitics and scan description are its
own, so the chip takes every one of them from the grade's package. The pins
keep the edges, layers and order of eg_cluster16_asap7, but the outline comes
from the grade's own floorplan (58 % starting utilization, 2:1, at most
7,400 um2), so the die size, the pin positions and the length of a row of
eight differ from the 1.0 GHz level's. The package's LEF gives them.

+----------------------------+---------------------+--------------------------+
| Item                       | eg_cluster16_asap7  | eg_cluster16_1250_asap7  |
+============================+=====================+==========================+
| clk; pclk                  | 1.0 ns; 5.0 ns      | 0.8 ns; 5.0 ns           |
+----------------------------+---------------------+--------------------------+
| clk:pclk                   | 5                   | 6.25                     |
+----------------------------+---------------------+--------------------------+
| halo inside the block,     | 350 ps              | 280 ps                   |
| each way                   |                     |                          |
+----------------------------+---------------------+--------------------------+
| halo register at the chip, | 650 ps              | 520 ps                   |
| each side                  |                     |                          |
+----------------------------+---------------------+--------------------------+
| rst_n bound                | 1.0 ns              | 0.8 ns                   |
+----------------------------+---------------------+--------------------------+
| region; latency            | 24 ns; 13 ns        | 19.2 ns; 10.4 ns         |
+----------------------------+---------------------+--------------------------+

The chip must give pclk a period of 5.0 ns, which makes clk 6.25 times as fast
as pclk. The grade's bench, gate-level simulation and sign-off run pclk at that
period, and the APB budgets are half of it. In shift mode both clocks run at
10 ns, as on the other ASAP7 levels. The rules of these notes hold for the
grade as for eg_cluster16_asap7, with the periods above, the halo exchange
through one clk register each way included. Their layout figures do not, and
the grade's come with its package.

The grade has the function of eg_cluster16_asap7 of revision C, STATUS.dropped
and the cut-off entries included (section Cut-off entries (ECO 2)). No register
tells the two apart, and CONFIG reads 16 on both, so software drives both
alike.

The SEU-tolerant derivative
===========================

eg_cluster_ihp_seu is eg_cluster_ihp with its tables, CTRL.enable and the
enable synchronizer in three copies, read through majority voters
and corrected by a scrubber (specification, section The SEU-tolerant
derivative). It has the ports, pins, port budgets and clocks of eg_cluster_ihp,
except that scan_in and scan_out are 15 bits wide (nine clk chains, then six
pclk chains). Software tells the two parts apart by CONFIG bit 8, which is 1 on
the derivative. The space-borne ASIC takes eg_cluster_ihp_seu. eg_cluster_ihp
stays for a product that needs no protection of its tables.

Software on the derivative:

#. After reset, write every CAL and THR entry.
#. Read every entry back and compare it with what was written. A transient on
   the write strobe or the write data while a table is written can write one
   entry's three copies wrongly, and only the read-back finds that. Write a
   wrong entry again.
#. Write UPSETS and write STATUS with bit 2 set, to start from a clear count.
#. Set CTRL.enable and poll STATUS.active until it reads 1. The scrubber now
   visits every calibration entry every 64 pclk cycles (1.28 us at 20 ns).
#. Read STATUS and UPSETS at intervals. STATUS bit 2 says that the scrubber has
   corrected at least one copy since the last clear, and UPSETS how many
   entries it found. Clear both after reading. A rising count says how often
   upsets strike. It needs no other action, since every read port sees the
   vote.
#. To rewrite a table, clear CTRL.enable, wait until STATUS.active reads 0,
   write and read back the entries and set CTRL.enable again.

A single upset in one copy is corrected within 65 pclk cycles and never reaches
a candidate. Two upsets in two copies of the same bit before the scrubber
arrives flip the vote. The block cannot see that, and the scrubber makes the
third copy agree and counts one upset. That takes two strikes on copies of one
bit within the 1.3 us between visits. Software that must find it reads the
tables back at an interval of its own and compares them with the values it
wrote. APB reads are accepted while the block runs.

INJECT flips one bit of one copy for test (interface, section Registers of
the SEU-tolerant derivative). While the block runs, inject into one copy of a
bit at a time, because a second copy flips the vote. A test of the vote flip
injects into two copies while the block is disabled, reads the entry back,
enables the block and sees the scrubber count the third copy.

The layout puts three buffers on each of the pins presetn, rst_n, scan_en and
scan_mode, one per copy, inside the block. The chip drives each pin as on
eg_cluster_ihp, and one net per pin suffices outside.

Supply
======

The supply nets are VDD and VSS, and the block's supply pins are its top
straps, M9 on ASAP7 and TopMetal1 on IHP. The chip must join every strap. On
IHP TopMetal2 is left free for the chip, which can cross the straps and join
them along their length. The static IR-drop limit of the block (3 % per rail on
ASAP7, 2 % on IHP) is measured from its top straps. The block is signed off
flat, so it uses the whole limit, and the chip's own drop to the straps comes
on top of it.

On the revision C layouts sign-off measured a static drop of 0.58 % on
eg_cluster_asap7, 0.36 % on eg_cluster_ihp, 0.65 % on eg_cluster16_asap7 and
0.62 % on the grade, at workload powers of 6.21, 34.26, 5.02 and 6.32 mW, with
the feed points below (release 1.7 closing run). Earlier releases' figures
follow.

Sign-off measured a drop of 0.78 % on eg_cluster_asap7, 0.35 % on
eg_cluster_ihp and 0.62 % on eg_cluster16_asap7, at the workload's power at the
typical corner (8.54 mW, 48.3 mW and 7.31 mW), in the release 1.2 sign-off runs
on ASAP7 (run record Hold buffers and scan order, ASAP7) and the closing
sign-off run on IHP (run record Whole sign-off on both levels). It fed the
supply where the M9 straps cross lines 20 um apart on ASAP7, and where the
TopMetal1 straps cross lines 151.2 um apart on IHP, as a chip grid on every
other TopMetal2 strap pair would. These figures hold for a chip grid that
feeds the straps at least that densely: 42 VDD and 45 VSS feed points on
7,250 um2 on eg_cluster_asap7, 95 VDD and 100 VSS points on 1.076 mm2 on
eg_cluster_ihp, and 39 VDD and 42 VSS points on 6,430 um2 on
eg_cluster16_asap7 (signoff/LEVEL.power.toml, written by
scripts/power_sources.py). The trigger ASIC's eight instances draw about
8 x 7.31 = 58 mW at the workload's activity. The grade drew 9.00 mW with a drop
of 0.65 % in its own sign-off run, fed at 42 VDD and 42 VSS points on
6,993 um2, so eight instances of the grade draw about 72 mW.

Hand-off package
================

``make LEVEL=... handoff`` builds the package of a level from its final
layout in build/LEVEL/handoff/. ``make LEVEL=... handoff-check`` reads it back
in a scratch copy that sees only the package and the kit, and
``make LEVEL=... handoff-compare`` times the views against a sign-off run of
the same layout (run records Hand-off views per corner and The 16-tower
level).

+-------------------------+---------------------------------------------------+
| File                    | Contents                                          |
+=========================+===================================================+
| eg_cluster.gds          | the merged layout, standard cells included        |
+-------------------------+---------------------------------------------------+
| eg_cluster.lef          | the abstract: size, signal pins with their        |
|                         | layers, the top straps as VDD and VSS pins, every |
|                         | signal-routing layer obstructed whole, and the    |
|                         | supply layers' metal as obstructions              |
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
| eg_cluster_MODE_CORNER  | the block's constraints for each mode (func,      |
| .sdc                    | shift) and corner (slow, typical, fast), each in  |
|                         | one file                                          |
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
|                    |                          |                         | eg_cluster_shift_*.sdc       |
+--------------------+--------------------------+-------------------------+------------------------------+

The crossings between pclk and clk lie inside the block and touch no port.

Constraints
-----------

eg_cluster_func_slow.sdc and its siblings hold the block's constraints of
one mode at one corner in one file, in the order of the project's own files,
for the final netlist and that corner's SPEF in plain OpenSTA. They need no
other file. Each clock's reference register is named with -reference_pin, and
is the register whose arrival is nearest the mean arrival of its clock at that
corner, as sign-off chooses it with one corner loaded. A chip that times
several corners in one session should read the file of its slow corner, since
the registers of the other corners differ from it by a few picoseconds (up to
2.9 ps on eg_cluster16_asap7). Read one corner at a time, the files give the
worst setup and hold slack of each clock within 0.1 ps of the project's own
constraints, in both modes and at every corner (run record The 16-tower level;
the 20-wide levels in the run record Whole sign-off on both levels). Unless
sdc_port_drivers is set to 0 before they are read, they put the block's port
driver on every input.

What was checked
----------------

In release 1.7 all four levels were signed off on their revision C layouts in
one make signoff from a clean clone of the release commit, and their packages
were read back and compared with sign-off (run records Revision C and Whole
sign-off on both levels, section Release 1.7 closing run). The strip of eight
was timed flat on both 16-tower packages: inside each instance flat timing
equals the block alone, and the halo arcs come within 1.01 ps (1.0 ns) and
0.96 ps (0.8 ns) of the views. The paragraphs below give the checks of earlier
releases.

In release 1.3 every level and every ECO level was signed off (run records
Whole sign-off on both levels and ECO 1). On ASAP7 each sign-off run checks 36
of the die's windows with the DRC deck; further draws covered all 91 windows of
eg_cluster_asap7 and all 72 of eg_cluster16_asap7 with no marker, and
on the ECO levels further draws covered all 91 and all 72 windows with no
marker (run record DRC windows on ASAP7). The views of
eg_cluster16_asap7 and of eg_cluster16_asap7_eco1 were tried in a chip netlist
of eight instances, flat and as views (run record Strip of eight, timed flat):
inside every instance flat timing equals the block alone, and on the halo arcs
the views come within 0.9 ps of flat. That run assumes ideal chip wires and a chip tree balanced to the
blocks' mean register arrival. The views of the 20-wide levels were not tried
in a chip netlist. make handoff-check compares each package's LEF with its
GDS (outline, pin names, pin layers and shapes) and reads back the reset
exceptions of its constraint files (run record Hand-off views per corner,
section Revision B).
