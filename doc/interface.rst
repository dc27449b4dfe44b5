====================
eg_cluster interface
====================

eg_cluster takes one row of NUM_ETA core towers per clk cycle on its tower
input, exchanges two edge towers each way with its neighbours on the halo
ports, and reports up to four candidates per row on the candidate port. Its
tables and control registers sit behind an APB slave on pclk. The function that
turns towers into candidates (windows, maxima, ring sums, bins and
calibration) is given in the eg_cluster specification, sections Function and
Bins and indices. This document gives everything else that is seen at the ports
and registers. NUM_ETA is 20 on eg_cluster_asap7 and eg_cluster_ihp and 16 on
eg_cluster16_asap7. Where a figure depends on it, the value at 20 comes first
and the value at 16 follows. STATUS bit 1 (dropped) was added by ECO 1 in
release 1.3 and is part of every level from revision B. Before revision B only
the ECO levels eg_cluster_asap7_eco1, eg_cluster_ihp_eco1 and
eg_cluster16_asap7_eco1 had it, and the other levels read the bit as 0. Bit
11 of a THR entry turns the isolation cut off on every level from revision C
(see Register map below). Before revision C only the ECO 2 levels of releases
1.5 and 1.6, eg_cluster_asap7_eco2, eg_cluster_ihp_eco2 and
eg_cluster16_asap7_eco2, and the 1.25 GHz grade of release 1.6 had it; they
have the ports and registers of revision B.

Cycle t is the period of a clock that ends with its rising edge t. A register
that samples its inputs in cycle t shows them in cycle t + 1. A value "in cycle
t" is the value that is sampled at edge t.

Ports
=====

+----------------------+-----+--------------+-------+----------------------+
| Port                 | Dir | Width        | Clock | Contents             |
+======================+=====+==============+=======+======================+
| clk                  | in  | 1            |       | main clock           |
+----------------------+-----+--------------+-------+----------------------+
| rst_n                | in  | 1            |       | clk-domain reset,    |
|                      |     |              |       | active low,          |
|                      |     |              |       | synchronized inside  |
+----------------------+-----+--------------+-------+----------------------+
| pclk                 | in  | 1            |       | APB clock,           |
|                      |     |              |       | asynchronous to clk  |
+----------------------+-----+--------------+-------+----------------------+
| presetn              | in  | 1            |       | pclk-domain reset,   |
|                      |     |              |       | active low,          |
|                      |     |              |       | synchronized inside  |
+----------------------+-----+--------------+-------+----------------------+
| tower_data           | in  | 10 x NUM_ETA | clk   | bits [10c+9:10c] are |
|                      |     | (200, 160)   |       | core tower c         |
+----------------------+-----+--------------+-------+----------------------+
| tower_valid          | in  | 1            | clk   | the cycle carries a  |
|                      |     |              |       | row                  |
+----------------------+-----+--------------+-------+----------------------+
| tower_first          | in  | 1            | clk   | the row is row 0 of  |
|                      |     |              |       | a region             |
+----------------------+-----+--------------+-------+----------------------+
| halo_lo_in           | in  | 20           | clk   | [9:0] column 0       |
|                      |     |              |       | (never read),        |
|                      |     |              |       | [19:10] column 1     |
+----------------------+-----+--------------+-------+----------------------+
| halo_hi_in           | in  | 20           | clk   | [9:0] column NUM_ETA |
|                      |     |              |       | + 2, [19:10] column  |
|                      |     |              |       | NUM_ETA + 3          |
+----------------------+-----+--------------+-------+----------------------+
| halo_lo_out          | out | 20           | clk   | [9:0] core tower 0,  |
|                      |     |              |       | [19:10] core tower 1 |
+----------------------+-----+--------------+-------+----------------------+
| halo_hi_out          | out | 20           | clk   | [9:0] core tower     |
|                      |     |              |       | NUM_ETA - 2, [19:10] |
|                      |     |              |       | core tower NUM_ETA - |
|                      |     |              |       | 1                    |
+----------------------+-----+--------------+-------+----------------------+
| cand_data            | out | 92           | clk   | slot i in bits       |
|                      |     |              |       | [23i+22:23i]         |
+----------------------+-----+--------------+-------+----------------------+
| cand_valid           | out | 4            | clk   | bit i for slot i     |
+----------------------+-----+--------------+-------+----------------------+
| psel, penable,       | in  | 1 each       | pclk  | APB3, without PSTRB  |
| pwrite               |     |              |       | and PPROT            |
+----------------------+-----+--------------+-------+----------------------+
| paddr                | in  | 10           | pclk  | byte address         |
+----------------------+-----+--------------+-------+----------------------+
| pwdata               | in  | 32           | pclk  | write data           |
+----------------------+-----+--------------+-------+----------------------+
| prdata               | out | 32           | pclk  | read data            |
+----------------------+-----+--------------+-------+----------------------+
| pready               | out | 1            | pclk  | 0 only while the     |
|                      |     |              |       | pclk domain is in    |
|                      |     |              |       | reset                |
+----------------------+-----+--------------+-------+----------------------+
| pslverr              | out | 1            | pclk  | error response       |
+----------------------+-----+--------------+-------+----------------------+
| scan_en              | in  | 1            |       | 0 in functional use, |
|                      |     |              |       | scan shift enable    |
|                      |     |              |       | and clock-gate test  |
|                      |     |              |       | enable               |
+----------------------+-----+--------------+-------+----------------------+
| scan_mode            | in  | 1            |       | 0 in functional use, |
|                      |     |              |       | bypasses both reset  |
|                      |     |              |       | synchronizers        |
+----------------------+-----+--------------+-------+----------------------+
| scan_in              | in  | SCAN_CHAINS  |       | chain inputs         |
|                      |     | (11, 10)     |       |                      |
+----------------------+-----+--------------+-------+----------------------+
| scan_out             | out | SCAN_CHAINS  |       | chain outputs, tied  |
|                      |     | (11, 10)     |       | to 0 in the RTL and  |
|                      |     |              |       | driven by the chains |
|                      |     |              |       | once the flow has    |
|                      |     |              |       | stitched them        |
+----------------------+-----+--------------+-------+----------------------+

Every output comes straight from a flop, except pready, which comes from the
last stage of the pclk reset synchronizer through the scan bypass mux (on
eg_cluster_ihp_seu, from the vote of its three synchronizers). No path runs
from an input to an output without a flop, except from presetn and scan_mode
to pready through the bypass mux. In the layout every port but
clk and pclk also passes one buffer of its own between the pin and the logic.
The ports of a domain take nothing while that domain is in reset (clk_in_reset
or pclk_in_reset, see the specification, section Resets, for when each is
asserted and released).

Tower input
===========

There is no back-pressure. A row is taken in cycle t when tower_valid is 1,
active is 1 and the clk domain is not in reset in cycle t. active is the clk
domain's copy of CTRL.enable (see Enable and active below).

Rows are numbered within a region by next_index, which holds the index of the
next row (1 to 23) or NONE. It is updated at the end of every cycle by the
first rule that applies:

#. In reset, or with active = 0, it becomes NONE.
#. With tower_valid and tower_first, it becomes 1.
#. With tower_valid and next_index not NONE, it counts up by one, and after 23
   it becomes NONE.
#. Otherwise it is unchanged.

A taken row has index 0 if tower_first is 1 and next_index otherwise. It is in
a region if tower_first is 1 or next_index is not NONE. A taken row with index i
in 4 to 23 reports window row i - 2, with phi index i - 4, and its candidates
appear in cycle t + 13. Taken rows with index 0 to 3, and taken rows outside a
region, report nothing. tower_first has no effect while tower_valid is 0.

For a region sent back to back with row 0 in cycle t0, row i is on tower_data
in cycle t0 + i, and the candidates of rows 4 to 23 appear in cycles t0 + 17 to
t0 + 36. A gap (tower_valid = 0) delays the rest of the region by one cycle and
changes no result. The next region may begin with its tower_first in cycle
t0 + 24.

Halo ports
==========

halo_lo_out and halo_hi_out come straight from the tower input register, which
loads tower_data in every cycle, also in reset, while disabled and while
tower_valid is 0. In every cycle t + 1 they therefore carry core towers 0 and 1
and NUM_ETA - 2 and NUM_ETA - 1 of tower_data in cycle t.

The halo towers that belong to the row on tower_data in cycle t must be on
halo_lo_in and halo_hi_in in cycle t + 2. The block samples them only in that
cycle of a taken row, and their value in any other cycle has no effect. This is
what one register between the neighbour's halo output and this halo input
gives. The exchange on the chip must therefore have exactly one clk register in
each direction.

Every instance in a system must see the same tower_valid and tower_first in
the same cycle. The halo port has no valid of its own, so an instance that sees
a gap which its neighbours do not would pair its rows with their halo towers of
another row.

Candidates
==========

+---------+----------+---------------------------------------------------+
| Bits    | Field    | Contents                                          |
+=========+==========+===================================================+
| [11:0]  | energy   | calibrated energy C, 4095 for a saturated window  |
+---------+----------+---------------------------------------------------+
| [16:12] | eta      | core eta index c of the window's lower-left tower |
+---------+----------+---------------------------------------------------+
| [21:17] | phi      | window row - 2, 0 to 19                           |
+---------+----------+---------------------------------------------------+
| [22]    | isolated | 1 when the ring sum is at most the threshold, or  |
|         |          | when bit 11 of the threshold entry is set         |
+---------+----------+---------------------------------------------------+

The maxima of one window row are sorted by c. Slot 0 holds the lowest c, valid
slots are packed from slot 0, and maxima beyond the fourth are dropped.
STATUS.dropped records that (see Dropped maxima below).
A reporting row with no maximum gives cand_valid = 0.

cand_valid is 1 for one cycle per candidate. A cand_data slot holds its last
valid value while the slot is not valid, and it is unknown until it is first
loaded. A candidate leaves only if active is 1 and the clk domain is not in
reset in every cycle from its row's cycle t to cycle t + 12. In particular
cand_valid is 0 from the cycle after active falls.

APB
===

The slave is APB3 with zero wait states. A setup phase is a cycle with psel = 1
and penable = 0, and an access phase a cycle with psel = 1 and penable = 1. As
APB requires, the master follows every setup phase with an access phase.

* pready is 1 in every cycle in which the pclk domain is not in reset.
* At the end of the setup phase the block registers the response, an error
  flag and read data. In the access phase pslverr shows the flag and prdata the
  data, which is 0 for a write or an error.
* A write takes effect at the end of its access phase if pready is 1 in that
  cycle and the flag is 0. A write therefore happens exactly when it is
  acknowledged without error.
* An access phase without a registered setup phase ends with pslverr = 1 and
  changes nothing. This happens when the setup phase, or part of the access
  phase, falls into a pclk reset. In an access phase pslverr is 1 unless the
  cycle before was a setup phase outside reset.
* In every cycle that is not an access phase, prdata and pslverr are 0.

For example, a read of CONFIG with its setup phase in cycle s has psel = 1 and
penable = 0 in cycle s, psel = penable = 1 in cycle s + 1, and in cycle s + 1
pready = 1, pslverr = 0 and prdata = NUM_ETA (20 or 16). prdata is 0 again in cycle s + 2
unless that cycle is the access phase of the next transfer.

Register map
============

+------------+----------------+------------+-------------------------------+
| Offset     | Register       | Access     | Contents                      |
+============+================+============+===============================+
| 0x000      | CTRL           | read-write | bit 0 enable, cleared by the  |
|            |                |            | pclk reset                    |
+------------+----------------+------------+-------------------------------+
| 0x004      | STATUS         | read-only  | bit 0 active, the pclk copy   |
|            |                |            | of the clk domain's active.   |
|            |                |            | Bit 1 dropped, the pclk copy  |
|            |                |            | of the drop flag, on every    |
|            |                |            | level from revision B. Bit 2  |
|            |                |            | corrected on                  |
|            |                |            | eg_cluster_ihp_seu, where the |
|            |                |            | register is read-write (see   |
|            |                |            | below).                       |
+------------+----------------+------------+-------------------------------+
| 0x008      | CONFIG         | read-only  | bits [7:0] NUM_ETA, 20 or 16. |
|            |                |            | Bit 8 SEU_TMR, 1 on           |
|            |                |            | eg_cluster_ihp_seu only, so   |
|            |                |            | CONFIG reads 0x114 there.     |
+------------+----------------+------------+-------------------------------+
| 0x00C      | UPSETS         | read-write | eg_cluster_ihp_seu only (see  |
|            |                |            | below). Unmapped elsewhere.   |
+------------+----------------+------------+-------------------------------+
| 0x010      | INJECT         | write-only | eg_cluster_ihp_seu only (see  |
|            |                |            | below). Unmapped elsewhere.   |
+------------+----------------+------------+-------------------------------+
| 0x100 + 4i | CAL[i], i < 64 | read-write | bits [9:0], calibration       |
|            |                |            | factor                        |
+------------+----------------+------------+-------------------------------+
| 0x200 + 4i | THR[i], i < 32 | read-write | bits [11:0], isolation        |
|            |                |            | threshold; bit 11 turns the   |
|            |                |            | cut off (see below).          |
+------------+----------------+------------+-------------------------------+

paddr is a byte address. Bits of a register outside its field read 0 and writes
ignore them. The tables are not reset, and an entry reads as unknown until it is
written. An access gets pslverr = 1, changes nothing and reads 0 when it is:

* to an unmapped address: 0x00C to 0x0FC, 0x280 to 0x3FC, or any address with
  paddr[1:0] other than 0 (on eg_cluster_ihp_seu, 0x014 to 0x0FC, 0x280 to
  0x3FC, or paddr[1:0] other than 0)
* a write to STATUS or CONFIG (on eg_cluster_ihp_seu, a write to CONFIG)
* a write to CAL or THR while CTRL.enable is 1 or STATUS.active is 1, both as
  seen in the setup phase

CTRL writes are always accepted, and reads of mapped registers always are.

THR[i] is the isolation threshold of threshold index i, {eta_region, t_bin}.
A candidate whose entry has bit 11 set is isolated whatever its ring sum, and
an entry below 2048 works as on revision B. For example, THR[10] = 2048 (0x800)
with a ring sum of 3000 gives isolated = 1, and THR[10] = 100 with a ring sum
of 500 gives 0. An entry reads back as written, all 12 bits. The specification
gives the reason and the cases on either side of the switch (section Cut-off
entries).

Enable and active
=================

CTRL.enable passes into clk through a two-flop synchronizer, cleared by the clk
reset, and becomes active. active takes a new value of CTRL.enable from the
second clk edge after the pclk edge that wrote it, or from the third when the
first stage samples close to the change. active passes back into pclk through
another two-flop synchronizer, cleared by the pclk reset, and STATUS.active
takes its value in the same way from the second or third pclk edge. After
active rises, the block starts at the next taken tower_first.

Software writes the tables while CTRL.enable and STATUS.active are both 0, then
sets CTRL.enable. To rewrite them it clears CTRL.enable and waits until
STATUS.active reads 0.

Clock ratio
-----------

The write rule is safe when clk is at least twice as fast as pclk. A table
write is accepted only when CTRL.enable was 0 in its setup phase, so the write
that cleared it ended at least two pclk periods before the table write ends
(the clearing transfer's access phase, then the table write's setup and access
phases). active falls at most three clk periods after that clear, which is at
most 1.5 pclk periods at the ratio of 2. active is therefore 0 before any
accepted write changes a table, and it cannot rise again before the next
CTRL.enable write, which ends two pclk periods after the table write at the
earliest. The stage 9 and 12 registers that read the tables capture only while
active is 1, so none of them captures a changing entry.

At the ratios of both kits (5 on ASAP7, 3.3 on IHP) three clk periods are also
shorter than one pclk period. An enable pulse of a single transfer then always
shows in STATUS.active in the setup phase of the next transfer after the one
that clears it, so a table write right after such a pulse is refused.

On eg_cluster_ihp_seu, where active can take four clk periods, clk must be more
than twice as fast as pclk, and at its ratio of 3.3 a pulse of one transfer may
not show in STATUS.active, so a table write right after it can be accepted.
Such a write lands after active has fallen.

Dropped maxima
==============

STATUS.dropped tells software that at least one window row
has lost a maximum since the block was last enabled. A taken row whose window
row has more than four maxima sets the clk domain's flag, dropped, which is 1
from cycle t + 13, the cycle of the row's four candidates. A row with exactly
four maxima never sets it, and neither does a row whose candidates do not
leave. The flag stays 1 until the clk reset clears it or until active rises
again. In the second case it is 0 from the second cycle of the new enabled
period. Software clears it by stopping and restarting the block. STATUS.dropped
takes a new value of dropped from the second or third pclk edge after it
changes, in the same way as STATUS.active.

The synchronizer that carries dropped into pclk has no reset. A pclk reset
alone therefore keeps the flag, and the first access after the reset reads it,
even one whose setup phase is in the first cycle with pready = 1. The pclk
reset also clears CTRL.enable, and the flag clears when software sets
CTRL.enable again. A clk reset clears the flag. After power-up STATUS.dropped
is unknown until the clk reset has cleared dropped and two pclk edges have
passed.

STATUS.active and STATUS.dropped pass separate synchronizers, so they can
disagree in one pclk cycle at either end of an enabled period. Software
therefore takes dropped from the right read:

#. To stop the block, it clears CTRL.enable and reads STATUS until active
   reads 0. It then reads STATUS once more and takes dropped from that read.
#. After it sets CTRL.enable again, it reads STATUS until active reads 1 and
   takes dropped from the read after that one.

The specification gives the timing with a worked example (section Dropped
maxima).

Outcomes where requests meet
============================

+-------------------------------------+------------------------------------+
| Case                                | Outcome                            |
+=====================================+====================================+
| table write while CTRL.enable or    | pslverr = 1, the entry keeps its   |
| STATUS.active is 1                  | value                              |
+-------------------------------------+------------------------------------+
| table write in the cycle in which   | the value in the setup phase       |
| STATUS.active changes               | decides                            |
+-------------------------------------+------------------------------------+
| unmapped address, read or write     | pslverr = 1, prdata = 0, nothing   |
|                                     | changes                            |
+-------------------------------------+------------------------------------+
| write to STATUS or CONFIG           | pslverr = 1, nothing changes       |
+-------------------------------------+------------------------------------+
| CTRL write at any time              | accepted, and CTRL.enable changes  |
|                                     | at the end of the access phase     |
+-------------------------------------+------------------------------------+
| read of a table while the clk       | the order is free. APB and the     |
| domain reads it                     | four read ports of each table read |
|                                     | the same flops independently, and  |
|                                     | no write can be accepted           |
|                                     | meanwhile.                         |
+-------------------------------------+------------------------------------+
| CTRL.enable cleared in the middle   | active falls as above and          |
| of a region                         | cand_valid is 0 from the cycle     |
|                                     | after. The rows in flight and the  |
|                                     | rest of the region are lost. When  |
|                                     | enable is set again, processing    |
|                                     | starts at the next tower_first.    |
+-------------------------------------+------------------------------------+
| CTRL.enable set in the middle of a  | rows before the next tower_first   |
| region                              | are taken outside a region and     |
|                                     | report nothing                     |
+-------------------------------------+------------------------------------+
| tower_first before row 23 of the    | that row becomes row 0 of a new    |
| current region                      | region. Rows of the old region     |
|                                     | taken before it report normally,   |
|                                     | at t + 13, and its window rows     |
|                                     | that needed later rows never       |
|                                     | report.                            |
+-------------------------------------+------------------------------------+
| rows after row 23, or tower_first   | the rows are taken outside a       |
| later than the cycle after row 23   | region and report nothing. The     |
|                                     | halo outputs carry them as always. |
+-------------------------------------+------------------------------------+
| tower_first with tower_valid = 0    | no effect                          |
+-------------------------------------+------------------------------------+
| more than four maxima in one window | the four with the lowest c leave   |
| row                                 | in slots 0 to 3 and the rest are   |
|                                     | dropped. STATUS.dropped is set.    |
+-------------------------------------+------------------------------------+
| saturated towers (1023)             | a window that contains one has C = |
|                                     | 4095 and so t_bin 7. Maxima and    |
|                                     | ring sums use the value 1023 like  |
|                                     | any other.                         |
+-------------------------------------+------------------------------------+
| clk reset in the middle of a region | rows taken in the two cycles       |
|                                     | before the domain enters reset,    |
|                                     | and every row in flight, are lost. |
|                                     | cand_data holds, and the halo      |
|                                     | outputs keep following tower_data. |
+-------------------------------------+------------------------------------+
| pclk reset in the middle of a       | a transfer whose access phase ends |
| transfer                            | before the domain enters reset     |
|                                     | completes normally. Otherwise      |
|                                     | pready is 0 until the reset ends,  |
|                                     | and the access phase then ends     |
|                                     | with pslverr = 1 and changes       |
|                                     | nothing.                           |
+-------------------------------------+------------------------------------+
| both resets                         | active stays 0 until CTRL.enable   |
|                                     | is written, provided rst_n rises   |
|                                     | no earlier than presetn            |
|                                     | (specification, section Resets)    |
+-------------------------------------+------------------------------------+
| a drop, then a pclk reset alone     | STATUS.dropped reads 1 from the    |
|                                     | first access after the reset, with |
|                                     | STATUS.active at 0. The flag       |
|                                     | clears when CTRL.enable is set     |
|                                     | again.                             |
+-------------------------------------+------------------------------------+
| a drop, then a clk reset            | the flag clears, and               |
|                                     | STATUS.dropped follows as          |
|                                     | STATUS.active does                 |
+-------------------------------------+------------------------------------+

Registers of the SEU-tolerant derivative
========================================

eg_cluster_ihp_seu keeps its tables, CTRL.enable and the enable synchronizer
in three copies (specification, section The SEU-tolerant derivative). Its
register map is that of the table above with the following additions. The
other levels read and refuse these offsets as unmapped, exactly as in revision
C.

+--------+----------+-----------+--------------------------------------------+
| Offset | Register | Bits      | Contents                                   |
+========+==========+===========+============================================+
| 0x004  | STATUS   | 2         | corrected: 1 from the pclk edge at which   |
|        |          |           | the scrubber finds a copy that differs     |
|        |          |           | from its vote, until a write of STATUS     |
|        |          |           | with bit 2 set clears it. A find and a     |
|        |          |           | clear at the same edge leave it 1. Writes  |
|        |          |           | to bits 0 and 1 are ignored.               |
+--------+----------+-----------+--------------------------------------------+
| 0x008  | CONFIG   | 8         | SEU_TMR, 1                                 |
+--------+----------+-----------+--------------------------------------------+
| 0x00C  | UPSETS   | [15:0]    | entries found with a differing copy,       |
|        |          |           | saturating at 0xFFFF. Any write clears it, |
|        |          |           | whatever the data. Finds at the edge of    |
|        |          |           | the write are counted after the clear.     |
+--------+----------+-----------+--------------------------------------------+
| 0x010  | INJECT   | [5:0]     | entry                                      |
|        |          +-----------+--------------------------------------------+
|        |          | [11:8]    | bit of the entry                           |
|        |          +-----------+--------------------------------------------+
|        |          | [13:12]   | copy, 0 to 2                               |
|        |          +-----------+--------------------------------------------+
|        |          | 16        | table: 0 calibration, 1 threshold          |
+--------+----------+-----------+--------------------------------------------+

STATUS, UPSETS and INJECT writes are accepted at any time, INJECT reads 0, and
the pclk reset clears STATUS bit 2 and UPSETS. A write to INJECT inverts the
named bit in the named copy at the pclk edge after the end of its access
phase. A write that names copy 3, a bit at or above the table's width (10 for
calibration, 12 for threshold) or a threshold entry of 32 or more is accepted
and flips nothing. The read ports and the APB read-back see the vote of the
three copies, so a single flip shows only in STATUS bit 2 and UPSETS, once the
scrubber has visited the entry.

The scrubber runs while CTRL.enable is 1 and visits CAL[i] in the pclk cycle
that ends at edge E + 1 + i + 64 n and THR[j] in the one that ends at E + 1 +
j + 32 n, where E is the edge that ends the write setting CTRL.enable. Each
cycle in which an injection lands is left out and moves the later visits one
cycle on. A flipped copy is therefore corrected and counted at most 65 pclk
cycles (1.3 us at 20 ns) after the flip, plus one cycle for each later
injection that lands before the visit. A CTRL write of 1 while CTRL.enable is 1
leaves the visits as they were.

active takes a new value of CTRL.enable one clk edge later than on the other
levels, from the third or fourth clk edge after the pclk edge that wrote it,
because the three synchronizers are voted and the vote is registered (section
Clock ratio gives what this means for the write rule).

+-------------------------------------+------------------------------------+
| Case on eg_cluster_ihp_seu          | Outcome                            |
+=====================================+====================================+
| injection and scrub visit of the    | cannot meet. The injection's cycle |
| same entry in one cycle             | is not a visit. The visit follows  |
|                                     | one cycle later, corrects the      |
|                                     | flipped copy and counts one upset. |
+-------------------------------------+------------------------------------+
| APB table write and injection on    | cannot meet. The flip lands one    |
| the same edge                       | edge after the INJECT write, and   |
|                                     | the next transfer's write two      |
|                                     | edges after it at the earliest.    |
+-------------------------------------+------------------------------------+
| APB table write and scrub write     | cannot meet. A table write needs   |
|                                     | CTRL.enable at 0, the scrubber at  |
|                                     | 1. Should an upset make them meet  |
|                                     | in one copy, the write data wins,  |
|                                     | then the scrub vote, then the      |
|                                     | injected value.                    |
+-------------------------------------+------------------------------------+
| second injection into another copy  | the vote of that bit flips at      |
| of the same bit before the          | once, at the read ports and in the |
| scrubber arrives                    | read-back. The scrubber then makes |
|                                     | the third copy agree with the      |
|                                     | flipped vote and counts one upset. |
|                                     | Inject into two copies only while  |
|                                     | the block is disabled.             |
+-------------------------------------+------------------------------------+
| injection while the block is        | the copy flips and stays flipped   |
| disabled                            | until the entry is written or the  |
|                                     | scrubber visits it after enable    |
+-------------------------------------+------------------------------------+
| CTRL.enable cleared during a scrub  | the visit of the cycle that ends   |
| period                              | with the clearing write completes; |
|                                     | no later one. The next enable      |
|                                     | starts again at entry 0.           |
+-------------------------------------+------------------------------------+
| STATUS bit 2 cleared at the edge    | it stays 1                         |
| of a find                           |                                    |
+-------------------------------------+------------------------------------+
| UPSETS written at the edge of a     | it holds the finds of that edge,   |
| find                                | 1 or 2                             |
+-------------------------------------+------------------------------------+
| pclk reset during a scrub period    | CTRL.enable, the scrub index,      |
|                                     | STATUS bit 2 and UPSETS clear at   |
|                                     | the end of the first reset cycle.  |
|                                     | A visit in that cycle still        |
|                                     | corrects the copy, and its find is |
|                                     | neither counted nor flagged. An    |
|                                     | injection whose write completed    |
|                                     | before the reset still lands. The  |
|                                     | tables keep their values.          |
+-------------------------------------+------------------------------------+
| clk reset during a scrub period     | the scrubber runs on, since        |
|                                     | CTRL.enable keeps its value; active|
|                                     | and the drop flag clear as on the  |
|                                     | other levels                       |
+-------------------------------------+------------------------------------+

