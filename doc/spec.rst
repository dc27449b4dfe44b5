========================
eg_cluster specification
========================

eg_cluster finds electron and photon candidates for a calorimeter trigger. In
every cycle of its main clock it takes one phi row of NUM_ETA core tower
energies, joins two halo towers from each neighbouring module, forms 2x2 window
sums over the last rows, keeps the windows that are local maxima, sums the ring
of twelve towers around each, and reports up to four maxima per row with a
calibrated energy and an isolation bit. The same RTL is hardened as one flat,
logic-only block on ASAP7 at 1.0 GHz (level eg_cluster_asap7) and on IHP SG13G2
at 6.0 ns (level eg_cluster_ihp).

The ports, the registers and every outcome seen at them are specified in the
eg_cluster interface document.

NUM_ETA is a parameter of the package eg_cluster_pkg, and every width that
depends on it follows it. Any value from 12 to 20 is allowed. A level sets it
with the define EG_NUM_ETA, which its design description and its flow
settings give to every tool that reads the RTL, and the package keeps 20 when
the define is absent. Three levels are hardened from the same RTL:

+--------------------+-------+---------+------------------------------------+
| Level              | Kit   | NUM_ETA | Product                            |
+====================+=======+=========+====================================+
| eg_cluster_asap7   | ASAP7 | 20      | released 20-tower block            |
+--------------------+-------+---------+------------------------------------+
| eg_cluster_ihp     | IHP   | 20      | released 20-tower block, one       |
|                    |       |         | instance for the space-borne ASIC  |
+--------------------+-------+---------+------------------------------------+
| eg_cluster16_asap7 | ASAP7 | 16      | one 16-tower eta strip of the      |
|                    |       |         | Level-1 trigger ASIC, which        |
|                    |       |         | carries eight                      |
+--------------------+-------+---------+------------------------------------+

A fourth level, eg_cluster16_1250_asap7, is the 16-tower level at 1.25 GHz on
ASAP7, built from a copy of the same RTL with the grade's vectors (section The
1.25 GHz grade).

At 20, the value chosen after trial synthesis, the placed cell counts come
nearest the first estimates of 46,000 on ASAP7 and 33,000 on IHP. Those
estimates assumed more logic per column than the RTL needs, so the planned
size is now the measured one: about 25,300 placed cells on ASAP7 and 31,500
on IHP (25,290 and 31,569 in the signed-off layouts, taps and fill left out,
run records Hold buffers and scan order, ASAP7, and Whole sign-off on both
levels). ASAP7 maps the same RTL to fewer cells because its library has
full adders and AND-OR cells of up to eight inputs, each of which takes the
place of several of the smaller gates that IHP needs. The run record First
synthesis and the NUM_ETA choice, section Choice of NUM_ETA, gives the counts
behind the choice. The 16-tower level is the one whose tower input is 160 bits
and whose sixteen calibration eta bins fall one to a column. Its layout has
22,884 placed cells (run record Hold buffers and scan order, ASAP7).

STATUS bit 1 (dropped) flags window rows that lose maxima. It was added by
ECO 1 in release 1.3, on the released routed layouts, and is part of every
level from revision B, whose RTL carries it (section Dropped maxima). The
layout figures in this document are those of the layouts released before
revision B, which have no flag.

ECO 2 in release 1.5 let a threshold entry turn the isolation cut off, made in
the metal and via layers alone on the revision B layout of each level (the ECO
levels eg_cluster_asap7_eco2, eg_cluster_ihp_eco2 and eg_cluster16_asap7_eco2).
Revision C carries it in the RTL of every level (section Cut-off entries) and
gates the per-column sums of stages 5 to 7 to save power (section Column sums
of stages 5 to 7). Function, ports, registers, pipeline and latency are those
of revision B with ECO 2.

The figures below are for NUM_ETA 20 unless a table gives a column for 16.

Function
========

Rows, columns and regions
-------------------------

We count columns on the extended row of NUM_ETA + 4 towers. Columns 0 and 1 are
the low-eta halo (from halo_lo_in), columns 2 to NUM_ETA + 1 are the core, with
core index c = column - 2, and columns NUM_ETA + 2 and NUM_ETA + 3 are the
high-eta halo (from halo_hi_in). A region is 24 rows, counted from the row that
carries tower_first (row 0): two halo rows, 20 core rows and two halo rows.
Regions may follow each other back to back, so a region takes 24 cycles at one
row per cycle.

Formats
-------

Every word is unsigned and bit-exact against the reference model
(model/eg_cluster_model.py).

+-----------------------+---------+----------------------------------------+
| Quantity              | Width   | Definition                             |
+=======================+=========+========================================+
| tower energy          | 10 bits | 0.5 GeV LSB, 1023 means saturated      |
+-----------------------+---------+----------------------------------------+
| window sum W(r, k)    | 12 bits | towers (r, k), (r, k+1), (r+1, k) and  |
|                       |         | (r+1, k+1)                             |
+-----------------------+---------+----------------------------------------+
| window saturation bit | 1 bit   | one of the four towers of the window   |
|                       |         | is 1023                                |
+-----------------------+---------+----------------------------------------+
| 4x4 sum               | 14 bits | rows r-1 to r+2, columns k-1 to k+2    |
+-----------------------+---------+----------------------------------------+
| ring sum              | 14 bits | 4x4 sum minus W(r, k)                  |
+-----------------------+---------+----------------------------------------+
| calibration factor F  | 10 bits | 8 fraction bits, entry of the table    |
|                       |         | CAL                                    |
+-----------------------+---------+----------------------------------------+
| calibrated energy C   | 12 bits | min(4095, (E x F + 128) >> 8), or 4095 |
|                       |         | if the window is saturated             |
+-----------------------+---------+----------------------------------------+
| isolation threshold   | 12 bits | 0.5 GeV LSB, entry of the table THR    |
+-----------------------+---------+----------------------------------------+

E is the raw window sum W(r, k) of the candidate. A candidate is isolated when
its ring sum is at most the threshold, or when its threshold entry has bit 11
set (section Cut-off entries). The candidate word that packs C, c,
the phi index and the isolation bit is given in the interface document.

The window and ring sums are unit-weight two-dimensional FIR sums. Their word
growth is the base-2 logarithm of the number of taps, rounded up (FIR Filter
Structures, section Fixed-Point Considerations), so four 10-bit towers need 12
bits and sixteen need 14. The product E x F is kept at full precision and
rounded half-up once, at the end, for the reason given in the same section.

Window ownership and the local-maximum rule
-------------------------------------------

The module owns the windows W(r, k) with r in 2 to 21 and k in 2 to NUM_ETA + 1,
that is, the windows whose lower corner is a core tower of a core row. Window
(r, k) is a candidate when it is a local maximum::

    W(r,k) >= W(r-1,k-1), W(r-1,k), W(r-1,k+1), W(r,k-1)
    W(r,k) >  W(r,k+1),   W(r+1,k-1), W(r+1,k), W(r+1,k+1)

The first line holds the four neighbours that come earlier in phi-then-eta order
and the second the four that come later. Of two equal neighbouring windows only
the later can be a candidate. A plateau of equal windows yields its last window
in that order, and also each other window of it that has no later neighbour in
it (equal towers at (r, k) and (r + 1, k - 2) give two candidates). The
neighbours of owned windows reach window columns 1 to NUM_ETA + 2, and their 4x4
squares reach tower columns 1 to NUM_ETA + 3 and rows 1 to 23. Column 0
(halo_lo_in[9:0]) and row 0 are received but read by no owned window. We keep
two halo towers each way anyway, so that every module sends the same two edge
towers to each side.

The square of window row r spans rows r-1 to r+2, so window row r is complete
when row r + 2 arrives. Rows 4 to 23 of a region therefore each report one
window row, r = row - 2, with phi index r - 2.

Comparator sharing
------------------

Each window has eight neighbours, and a naive finder would give each window
sum eight comparators across three rows and both neighbouring slices. We compare
each neighbouring pair once, as g = earlier > later. The earlier window uses g
(it needs strictly greater towards its later neighbours) and the later window
uses its complement, later >= earlier. This halves the comparators to four per
window.

The comparisons are made when the newer of the two window rows forms. In the
cycle that W(r+1) is new, the block compares it with W(r) (three comparisons per
column) and along itself (one per column), and it keeps these bits in the
compare store until the next valid row. The flag of W(r) is then the AND of five
held bits (against W(r-1) and along W(r)) and three new bits (against W(r+1)),
so every window sum feeds comparators only in its own and the adjacent columns.

Worked example
--------------

Take a region with one tower of 40 at row 10, core tower 7 (column 9), and
zero elsewhere. The four windows that contain it all sum to 40. W(9, 8) loses to
its later neighbour W(9, 9), W(9, 9) to W(10, 8), and W(10, 8) to W(10, 9), so
W(10, 9) is the only candidate, with E = 40, c = 7 and phi = 8. Its 4x4 square
covers rows 9 to 12 and columns 8 to 11, and the tower lies inside the window,
so the ring sum is 0. eta_bin is floor(16 x 7 / 20) = 5 and e_bin is 1 (E is
between 32 and 127), so the calibration index is {5, 1} = 21. With CAL[21] =
300, C = (40 x 300 + 128) >> 8 = 47, which gives t_bin 2. eta_region is
floor(4 x 7 / 20) = 1, so the threshold index is {1, 2} = 10. Any THR[10] gives an isolated candidate,
because the ring is 0. Row 12 completes the square, so if row 0 is on
tower_data in cycle t0 and the rows come back to back, the candidate leaves in
slot 0 in cycle t0 + 25 as the word 0x50702F. At NUM_ETA 16 the same region
gives the same candidate, but eta_bin is floor(16 x 7 / 16) = 7, so the
calibration index is {7, 1} = 29 and C follows from CAL[29]. eta_region is
floor(4 x 7 / 16) = 1, as at 20.

Bins and indices
----------------

+-------------------+---------------------------+--------------------------+
| Index             | Bits                      | Definition               |
+===================+===========================+==========================+
| calibration index | {eta_bin[3:0],            | eta_bin = floor(16 c /   |
|                   | e_bin[1:0]}               | NUM_ETA), e_bin = 0, 1,  |
|                   |                           | 2 or 3 for E below 32,   |
|                   |                           | below 128, below 512,    |
|                   |                           | and above                |
+-------------------+---------------------------+--------------------------+
| threshold index   | {eta_region[1:0],         | eta_region = floor(4 c / |
|                   | t_bin[2:0]}               | NUM_ETA), t_bin = 0 for  |
|                   |                           | C below 16, else min(7,  |
|                   |                           | floor(log2 C) - 3)       |
+-------------------+---------------------------+--------------------------+

At NUM_ETA 20 the sixteen eta bins cover twenty columns, so four bins serve
two columns each:

+------------+---+---+---+---+---+---+---+---+---+---+----+----+----+----+----+----+----+----+----+----+
| c          | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 | 16 | 17 | 18 | 19 |
+============+===+===+===+===+===+===+===+===+===+===+====+====+====+====+====+====+====+====+====+====+
| eta_bin    | 0 | 0 | 1 | 2 | 3 | 4 | 4 | 5 | 6 | 7 | 8  | 8  | 9  | 10 | 11 | 12 | 12 | 13 | 14 | 15 |
+------------+---+---+---+---+---+---+---+---+---+---+----+----+----+----+----+----+----+----+----+----+
| eta_region | 0 | 0 | 0 | 0 | 0 | 1 | 1 | 1 | 1 | 1 | 2  | 2  | 2  | 2  | 2  | 3  | 3  | 3  | 3  | 3  |
+------------+---+---+---+---+---+---+---+---+---+---+----+----+----+----+----+----+----+----+----+----+

At NUM_ETA 16 every column has an eta bin of its own (eta_bin = c), and each
eta region covers four columns:

+------------+---+---+---+---+---+---+---+---+---+---+----+----+----+----+----+----+
| c          | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 |
+============+===+===+===+===+===+===+===+===+===+===+====+====+====+====+====+====+
| eta_bin    | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 |
+------------+---+---+---+---+---+---+---+---+---+---+----+----+----+----+----+----+
| eta_region | 0 | 0 | 0 | 0 | 1 | 1 | 1 | 1 | 2 | 2 | 2  | 2  | 3  | 3  | 3  | 3  |
+------------+---+---+---+---+---+---+---+---+---+---+----+----+----+----+----+----+

A saturated window has C = 4095, so it uses t_bin 7 whatever its E and F.

Cut-off entries
---------------

Bit 11 of a threshold entry turns the isolation cut off for its bin. It came
as ECO 2 in release 1.5 and is part of the RTL from revision C. With T the
12-bit entry that stage 12 captured for the slot, the isolation bit is::

    isolated = T[11] | (ring <= T)

An entry below 2048 therefore works exactly as the plain rule of section
Formats, which revision B had, and an entry from 2048 to 4095 marks every
candidate of its bin isolated, whatever its ring sum.

The plain rule cannot switch the cut off. A ring sum is 14 bits and reaches
12 x 1023 = 12,276 when all twelve ring towers are saturated, while an entry
is 12 bits, so even 4095 (2047.5 GeV) fails a candidate with a larger ring.
The trigger needs the cut off in the top bin, t_bin 7, which takes every C of
1024 and more, saturated windows (C = 4095) among them. The towers around a
saturated window are often saturated too, so these candidates would be cut
however the table was set. An entry of 2048 is a threshold of 1024 GeV, and
thresholds that high have no physics use, so bit 11 is free to carry the
switch. The bits [10:0] of such an entry play no part in the cut.

For example, with THR[10] = 2048 a candidate of threshold index 10 with a ring
of 3000 is isolated, where the plain rule gives 0. With THR[10] = 100 a ring
of 500 gives 0 on every level. These are the cases on either side of the
switch:

+-------------+----------+--------------------+-------------------+
| Entry       | Ring sum | isolated,          | isolated,         |
|             |          | revision B         | revision C        |
+=============+==========+====================+===================+
| 100         | 500      | 0                  | 0                 |
+-------------+----------+--------------------+-------------------+
| 2047        | 2047     | 1                  | 1                 |
+-------------+----------+--------------------+-------------------+
| 2047        | 2048     | 0                  | 0                 |
+-------------+----------+--------------------+-------------------+
| 2048        | 3000     | 0                  | 1                 |
+-------------+----------+--------------------+-------------------+
| 4095        | 4096     | 0                  | 1                 |
+-------------+----------+--------------------+-------------------+
| 4095        | 12,276   | 0                  | 1                 |
+-------------+----------+--------------------+-------------------+

Nothing else changes. No register is added, and the tables, their write rule,
their read-back (an entry reads back as written, bit 11 included), the
latency, the candidate word and every reset are those of revision B. In the
cut unit only the value that stage 13 loads into each slot's isolation bit
differs. In release 1.5 the change was made on each revision B layout by
rewiring spare cells alone, as the ECO 2 levels; the integration notes give
what that meant for the chip (section Cut-off entries (ECO 2)).

Selection
---------

The maxima of one window row are sorted by c. Slot 0 holds the lowest c, the
valid slots are packed from slot 0, and maxima beyond the fourth are dropped.
Such a row is recorded in STATUS.dropped (section Dropped maxima).

Pipeline
========

"Cycle t" is the clock period that ends with rising edge t. A register that
samples its inputs in cycle t shows them in cycle t + 1. Stage n is the
register bank whose contents appear in cycle t + n, where the row that completes
a 4x4 square (row r + 2 for window row r) is on tower_data in cycle t.

+-------+----------------------+---------------------+---------------------+
| Stage | Unit                 | Registers           | Logic before the    |
|       |                      |                     | register            |
+=======+======================+=====================+=====================+
| 1     | row pipeline         | tower input         | none (45 % of the   |
|       |                      | register, loaded    | period is outside)  |
|       |                      | every cycle, with   |                     |
|       |                      | the taken, report   |                     |
|       |                      | and index bits      |                     |
+-------+----------------------+---------------------+---------------------+
| 2     | row pipeline         | core delay register | none                |
+-------+----------------------+---------------------+---------------------+
| 3     | row pipeline, halo   | row 0 (core from    | none (65 % of the   |
|       | merge                | stage 2, halo       | period is outside   |
|       |                      | towers from the     | for the halo)       |
|       |                      | pins), rows 1 to 3  |                     |
+-------+----------------------+---------------------+---------------------+
| 4     | window summer,       | newest window row   | 4-input 10-bit adds |
|       | isolation summer     | W(r+1) with a       |                     |
|       |                      | saturation bit per  |                     |
|       |                      | window, older row   |                     |
|       |                      | W(r), column sums   |                     |
|       |                      | of rows r-1 to r+2  |                     |
+-------+----------------------+---------------------+---------------------+
| 5     | local-maximum        | new compare bits    | 12-bit compares,    |
|       | finder, isolation    | (W(r) against       | 4-input 12-bit adds |
|       | summer               | W(r+1), along       |                     |
|       |                      | W(r+1)) and the     |                     |
|       |                      | held ones, a copy   |                     |
|       |                      | of W(r) with its    |                     |
|       |                      | saturation bit, 4x4 |                     |
|       |                      | sums                |                     |
+-------+----------------------+---------------------+---------------------+
| 6     | local-maximum        | per core column:    | AND of 8 bits,      |
|       | finder, isolation    | maximum flag, E,    | 14-bit subtract     |
|       | summer               | ring sum,           |                     |
|       |                      | saturation bit      |                     |
+-------+----------------------+---------------------+---------------------+
| 7     | selector             | per core column:    | prefix count        |
|       |                      | count of lower      |                     |
|       |                      | maxima (0 to 3, or  |                     |
|       |                      | 4 and more) with    |                     |
|       |                      | the column's flag,  |                     |
|       |                      | E, ring sum and     |                     |
|       |                      | saturation bit      |                     |
+-------+----------------------+---------------------+---------------------+
| 8     | selector             | four slots: valid,  | NUM_ETA:1 AND-OR    |
|       |                      | E, ring sum,        | per slot, eta and   |
|       |                      | saturation bit, c,  | energy bins, OR of  |
|       |                      | phi, calibration    | the dropped columns |
|       |                      | index, the row's    |                     |
|       |                      | drop bit            |                     |
+-------+----------------------+---------------------+---------------------+
| 9     | calibration          | F per slot, enabled | 64:1 table read     |
|       |                      | by slot valid and   |                     |
|       |                      | active, drop bit    |                     |
+-------+----------------------+---------------------+---------------------+
| 10    | calibration          | E x F + 128 in      | partial products    |
|       |                      | carry-save form,    | and compression     |
|       |                      | drop bit            |                     |
+-------+----------------------+---------------------+---------------------+
| 11    | calibration          | C, drop bit         | 22-bit add, shift,  |
|       |                      |                     | saturation and      |
|       |                      |                     | saturation override |
+-------+----------------------+---------------------+---------------------+
| 12    | cut                  | threshold per slot, | t_bin of C, 32:1    |
|       |                      | enabled by slot     | table read          |
|       |                      | valid and active,   |                     |
|       |                      | drop bit            |                     |
+-------+----------------------+---------------------+---------------------+
| 13    | cut, control         | cand_data (per      | 14-bit compare      |
|       |                      | slot, enabled by    |                     |
|       |                      | slot valid and      |                     |
|       |                      | active),            |                     |
|       |                      | cand_valid, dropped |                     |
|       |                      | (in the control     |                     |
|       |                      | unit)               |                     |
+-------+----------------------+---------------------+---------------------+

The latency is 13 cycles, against the limit of 14. The row that completes a
square is on tower_data in cycle t and its candidates are on cand_data and
cand_valid in cycle t + 13.

Halo alignment
--------------

The halo exchange between neighbouring modules has one register on the chip.
The 65 % output and 65 % input budgets add to 130 % of a period, so no
unregistered exchange can meet both. A neighbour sends its edge towers straight
from its tower input register, one cycle after its row was on tower_data, and
the exchange register adds a second cycle. The halo towers of the row that is
on tower_data in cycle t therefore arrive on halo_lo_in and halo_hi_in in cycle
t + 2. The core row waits for them in the tower input register and then the core
delay register, and joins them in row 0 at stage 3. This second core stage is
what makes the latency 13, and it leaves one spare cycle.

Stores and valids
-----------------

Every stage carries a valid bit, and every valid advances only while active is
1 and the clk domain is not in reset. The row store, the window store and the
compare store shift only on a valid row at their stage, so they hold across
gaps in tower_valid. The per-column sums of stages 5 to 7 load only when their
column can still hold a maximum (section Clock gating). The other registers
follow their valid.

Two details follow from the stores. First, the window store shifts on every
valid row, so by stage 6 it has moved on when rows come back to back. Stage 5
therefore copies W(r) with its saturation bit in the one cycle in which W(r) is
always the older window row, and stage 6 forms E and the ring from that copy.
Second, stage 7 carries each column's flag, E, ring and saturation bit beside
its count, because stage 6 is overwritten by the next row. The per-column
registers of stages 1 to 6 sit in generate blocks named g_col[k], and the
floorplan keeps them in their slice.

The row store plays the part of the small line buffers that let a
two-dimensional filter run on a raster-scan stream without a frame buffer (An
Efficient Implementation of Radix 3 Multiplier Less Stream Processor Using
Verilog HDL, section Methodology). Here it holds four rows, which is the height
of the 4x4 square.

Tables and APB
==============

The calibration table (64 x 10) and the threshold table (32 x 12) are flip-flops
in the pclk domain. Each has four combinational read ports into the clk domain,
one per slot, and one read port for APB. Stage 8 registers the calibration
index, so stage 9 is the 64:1 read alone. Stage 12 forms t_bin from C and
reads the threshold.

APB writes the tables only while the block is disabled. A write to a table is
refused unless both CTRL.enable and STATUS.active are 0, and the stage 9 and 12
registers capture only while active is 1. A table therefore never changes while
a register that reads it can capture. The tables are not reset. The APB
protocol, the register map and the write rule are specified in the interface
document.

Clocks
======

+-------+--------+---------+---------------------------+------------+------------+
| Clock | ASAP7  | IHP     | Flops                     | NUM_ETA 20 | NUM_ETA 16 |
+=======+========+=========+===========================+============+============+
| clk   | 1.0 ns | 6.0 ns  | datapath and control      | 5,167      | 4,395      |
+-------+--------+---------+---------------------------+------------+------------+
| pclk  | 5.0 ns | 20.0 ns | APB, CTRL and the tables  | 1,074      | 1,074      |
+-------+--------+---------+---------------------------+------------+------------+

The flop counts are those of the synthesis summary, which gives 6,241 flops
and 283 clock gates on both kits at NUM_ETA 20, and 5,469 flops and 271 clock
gates at 16. Each column adds 193 clk flops. Each domain has four
synchronizer flops, and the rest are on the scan chains (see Scan below).
These counts are those of the RTL before revision B. The drop flag adds seven
clk scan flops and two pclk synchronizer flops to them (section Dropped
maxima).

The two clocks are asynchronous. Setup is timed at ASAP7 SS, 0.63 V, 100 C
and at IHP slow, 1.08 V, 125 C, and hold at the fast corners. The uncertainty is
30 ps setup and 10 ps hold on ASAP7 and 180 ps and 50 ps on IHP, with 5 % OCV
at every corner. clk must be at least twice as fast as pclk for the table write
rule (more than twice on eg_cluster_ihp_seu, interface document, section Clock
ratio). The kits run it 5 and 3.3 times as fast.

Resets
======

Each reset pin (rst_n for clk, presetn for pclk) goes through a two-flop
synchronizer in its own clock (eg_reset_sync). The synchronizer's flops have no
reset of their own, and the second stage is the domain's reset state::

    rst_sync[0]  <= rst_n        prst_sync[0]  <= presetn
    rst_sync[1]  <= rst_sync[0]  prst_sync[1]  <= prst_sync[0]
    clk_in_reset  = !rst_sync[1]  pclk_in_reset = !prst_sync[1]

Every clear in the block is synchronous and derived from clk_in_reset or
pclk_in_reset, and so are the table write gating and pready. No flop has an
asynchronous reset or set. Both edges of a reset therefore act at a clock edge,
two cycles after the pin: if the pin is first sampled low at the edge that ends
cycle a, the domain is in reset from cycle a + 2, and if the pin is first
sampled high at the edge that ends cycle b, the domain is out of reset from
cycle b + 2. During the two cycles of assertion delay the domain works on
normally. A write that the APB master sees acknowledged is therefore always
done, and every valid of the pipeline clears at one edge.

What each reset does
--------------------

+------------+------------------------------+------------------------------+
| Reset      | Clears                       | Keeps                        |
+============+==============================+==============================+
| clk alone  | active, the enable           | CTRL, the tables, the data   |
|            | synchronizer, next_index and | registers (cand_data holds), |
|            | every pipeline valid, so     | and the tower input          |
|            | cand_valid is 0 from cycle a | register, which loads every  |
|            | + 3 and no row is taken, and | cycle, so the halo outputs   |
|            | dropped                      | keep following tower_data    |
+------------+------------------------------+------------------------------+
| pclk alone | CTRL.enable, the active      | the tables, and dropped with |
|            | synchronizer (STATUS.active  | its synchronizer, which has  |
|            | reads 0) and the APB         | no reset                     |
|            | response state, and pready   |                              |
|            | is 0 while pclk_in_reset is  |                              |
|            | 1                            |                              |
+------------+------------------------------+------------------------------+

A pclk reset alone stops the clk domain as a disable does. CTRL.enable falls in
cycle a + 3 of pclk, active follows through the enable synchronizer, partial
regions are discarded and cand_valid drops in the cycle after active falls.
Software must set CTRL.enable again afterwards.

STATUS.active samples active at pclk edges and follows it two pclk cycles late,
so a clk reset that keeps active low for less than one pclk period may not show
in it. The block promises nothing about that.

Minimum length
--------------

Each reset must be held low for at least 4 cycles of its own clock with that
clock running. Two cycles fill the synchronizer with the low level, which works
from any start state because its flops have no reset. One cycle of
clk_in_reset (or pclk_in_reset) then clears every valid, the enable
synchronizer and next_index (or CTRL.enable, the active synchronizer and the
APB response state) at one edge. The fourth cycle covers the first sample of an
asynchronous pin, which can resolve either way. A reset of 4 cycles keeps the
domain in reset for 4 cycles.

Release
-------

With the cycles counted as above, rst_n first sampled high in cycle b, and
CTRL.enable at 1 throughout, clk_in_reset is 0 from cycle b + 2. The enable
synchronizer was cleared in cycle b + 1 and needs two cycles to fill, so active
is 1 from cycle b + 4. The first row is taken in cycle b + 4, and the first
region starts at a tower_first in cycle b + 4 or later. On eg_cluster_ihp_seu
the registered vote adds a cycle: active is 1 from cycle b + 5, and the first
region starts at a tower_first in b + 5 or later.

With presetn first sampled high in pclk cycle b, pready is 1 from cycle b + 2.
The first transfer taken has its setup phase in cycle b + 2 and its access
phase in cycle b + 3. A setup phase in cycle b + 1 or earlier falls into the
reset and is not registered, so its access phase ends in cycle b + 2 with
pslverr and changes nothing.

On eg_cluster_ihp_seu each reset pin has three synchronizers, one for each copy
of the protected state, and each may resolve the pin on an edge of its own.
Each copy, the APB slave and the datapath take the majority vote of a pin's
three synchronizers as their reset state, each through a voter of its own, so
the whole domain enters and leaves reset at one edge. There a and b are the
cycles at whose end the second of the three first stages samples the pin low
or high, and every cycle above holds as stated.

Both resets
-----------

The clk domain reads CTRL.enable through the enable synchronizer like any other
change, and a pclk reset clears CTRL.enable only two pclk cycles after
presetn falls. When both resets are applied, active stays 0 after release until
software sets CTRL.enable, provided rst_n rises no earlier than presetn. If the
clk domain leaves reset before CTRL.enable has been cleared, it runs on the
value from before the reset until the clear arrives through the enable
synchronizer, at most three clk cycles later.

Worked timeline
---------------

Here rst_n is low in cycles 10 to 13 (the minimum), CTRL.enable is 1 and
tower_valid is 1 in every cycle. A row is taken when tower_valid, active and
!clk_in_reset are all 1.

+-------+-------+-------------+-------------+--------------+------------+--------+-------+
| Cycle | rst_n | rst_sync[0] | rst_sync[1] | clk_in_reset | en_sync[0] | active | Taken |
+=======+=======+=============+=============+==============+============+========+=======+
| 9     | 1     | 1           | 1           | 0            | 1          | 1      | yes   |
+-------+-------+-------------+-------------+--------------+------------+--------+-------+
| 10    | 0     | 1           | 1           | 0            | 1          | 1      | yes   |
+-------+-------+-------------+-------------+--------------+------------+--------+-------+
| 11    | 0     | 0           | 1           | 0            | 1          | 1      | yes   |
+-------+-------+-------------+-------------+--------------+------------+--------+-------+
| 12    | 0     | 0           | 0           | 1            | 1          | 1      | no    |
+-------+-------+-------------+-------------+--------------+------------+--------+-------+
| 13    | 0     | 0           | 0           | 1            | 0          | 0      | no    |
+-------+-------+-------------+-------------+--------------+------------+--------+-------+
| 14    | 1     | 0           | 0           | 1            | 0          | 0      | no    |
+-------+-------+-------------+-------------+--------------+------------+--------+-------+
| 15    | 1     | 1           | 0           | 1            | 0          | 0      | no    |
+-------+-------+-------------+-------------+--------------+------------+--------+-------+
| 16    | 1     | 1           | 1           | 0            | 0          | 0      | no    |
+-------+-------+-------------+-------------+--------------+------------+--------+-------+
| 17    | 1     | 1           | 1           | 0            | 1          | 0      | no    |
+-------+-------+-------------+-------------+--------------+------------+--------+-------+
| 18    | 1     | 1           | 1           | 0            | 1          | 1      | yes   |
+-------+-------+-------------+-------------+--------------+------------+--------+-------+

The valids clear at the edge that ends cycle 12, so rows taken in cycles 10 and
11 never leave, and cand_valid is 0 from cycle 13. A tower_first in cycle 17 is
lost, and every row after it is taken outside a region and reports nothing
until the next tower_first. A region that starts in cycle 18 can report its
first window row (row 4) in cycle 35 at the earliest.

Modes
=====

+-------+-----------------+------------------+-----------------------------+
| Mode  | clk             | pclk             | Case analysis               |
+=======+=================+==================+=============================+
| func  | 1.0 ns / 6.0 ns | 5.0 ns / 20.0 ns | scan_en = 0, scan_mode = 0  |
+-------+-----------------+------------------+-----------------------------+
| shift | 10 ns / 40 ns   | same as clk      | scan_mode = 1, scan_en free |
+-------+-----------------+------------------+-----------------------------+

Periods are given as ASAP7 / IHP. In the shift mode scan_en is not held by case
analysis. It has an input delay like the other ports, so its tree to every
scan-enable pin and every clock-gate test pin is timed at the shift clock. A
port held at one value in every mode would leave that tree untimed.

Clock-domain crossings
======================

+------------------------------+------+------+-----------------------------+
| Crossing                     | From | To   | Handling                    |
+==============================+======+======+=============================+
| rst_n                        | pin  | clk  | eg_reset_sync, two plain    |
|                              |      |      | flops                       |
+------------------------------+------+------+-----------------------------+
| presetn                      | pin  | pclk | eg_reset_sync, two plain    |
|                              |      |      | flops                       |
+------------------------------+------+------+-----------------------------+
| CTRL.enable to active        | pclk | clk  | eg_sync2 (en_sync), cleared |
|                              |      |      | by clk_in_reset             |
+------------------------------+------+------+-----------------------------+
| active to STATUS.active      | clk  | pclk | eg_sync2 (act_sync),        |
|                              |      |      | cleared by pclk_in_reset    |
+------------------------------+------+------+-----------------------------+
| dropped to STATUS.dropped    | clk  | pclk | eg_sync2 (u_dropped_sync),  |
|                              |      |      | no reset                    |
+------------------------------+------+------+-----------------------------+
| CAL outputs to stage 9, THR  | pclk | clk  | qualified by active through |
| outputs to stage 12          |      |      | the enable synchronizer     |
+------------------------------+------+------+-----------------------------+

Every crossing keeps a delay bound, set_max_delay with -ignore_clock_latency,
and has its hold check removed. Each reset pin is bounded at one period of its
own clock, and every register path between the clocks, in either direction, at
one clk period.
A table entry changes only at an accepted write, which comes at least two pclk
periods after CTRL.enable fell, and the stage 9 and 12 registers capture only
while active is 1. The enable synchronizer brings active to 0 before the write
and keeps it there for at least two pclk periods after it, so no capture can
see a table output that is changing. A hold check between the asynchronous
clocks would test an event that cannot occur. The bound of one clk period is
shorter than any time the rule leaves, which keeps the check independent of the
clock ratio. The derivation of the ratio condition is in the interface
document.

The table read index comes from stage 8 and stage 11 in clk, so the path from
the index register through the read multiplexer to the capture register is an
ordinary clk path and is timed as one.

Scan
====

Every flop is a mux-D scan flop except the ten synchronizer stages, which
stay plain flops on no chain. A chain therefore never ends on a synchronizer's
first stage, where the scan output would load a node that may be metastable.
The flow stitches the chains one clock to a chain, with at most 600 flops in a
chain. On ASAP7 the flops of one clock gate follow each other in a chain, and
once the clock tree stands they are ordered again so that the flops of one
leaf buffer follow each other, since two flops on one leaf share nearly all of
their clock path and their hop then needs no hold buffer. On IHP the chains
follow placement alone. The hand-off's scan description lists the registers
of every chain in shift order. The package derives SCAN_CHAINS from the clk scan flop
count of the RTL before revision B, 193 NUM_ETA + 1,303, as that count divided
by 600 and rounded up, plus the two pclk chains. Revision B left the formula as
it is, because its chain count still holds with the seven clk scan flops of the
drop flag and the spare flops (run record RTL freeze, section Revision B). The
table gives the figures from before revision B.

+----------------------+---------------------------+---------------------------+
| Scan                 | NUM_ETA 20                | NUM_ETA 16                |
+======================+===========================+===========================+
| clk scan flops       | 5,163                     | 4,391                     |
+----------------------+---------------------------+---------------------------+
| pclk scan flops      | 1,070                     | 1,070                     |
+----------------------+---------------------------+---------------------------+
| SCAN_CHAINS          | 11 (9 clk, 2 pclk)        | 10 (8 clk, 2 pclk)        |
+----------------------+---------------------------+---------------------------+
| chains in the final  | eight of 574 and one of   | seven of 549 and one of   |
| netlist              | 571 on clk, two of 535 on | 548 on clk, two of 535 on |
|                      | pclk                      | pclk                      |
+----------------------+---------------------------+---------------------------+

The project's scan-shift check shifted through every chain at its length on
the final layouts, those of the release 1.2 sign-off runs on ASAP7 (run record
Hold buffers and scan order, ASAP7) and that of the closing sign-off run on
IHP (run record Whole sign-off on both levels). The scan ports are declared in
the RTL, scan_out is tied to 0 there and scan_in is unread. The chain count,
and with it the width of scan_in and scan_out, follows the flop count.

scan_en drives the scan-enable pin of every flop and the test enable of every
clock gate. scan_mode bypasses both reset synchronizers with a mux in
eg_reset_sync, so that in test the domain is in reset whenever its pin is low
and the tester controls both resets.

Clock gating
============

Clock gates are instantiated through the wrapper eg_clock_gate, which selects
the kit cell by define (ICGx1_ASAP7_75t_R on ASAP7, sg13g2_slgcp_1 on IHP).
Every gate takes scan_en on its test enable, so shift mode clocks every flop.
The following registers are gated:

* per column, the row store (stage 3), the window store (stage 4) and the
  compare store (stage 5), each on a valid row, 67 gates (55 at 16 towers)
* per core column, the stage 5, 6 and 7 sums, each on the column's own
  enable (below), 60 gates (48 at 16 towers), from revision C
* per slot, the registers of each of stages 8 to 13 on slot valid and active,
  24 gates
* per table entry, the entry on its write, 192 gates

The synthesized netlist has 343 gates at 20 towers and 319 at 16. The
remaining registers, among them the tower input register, the core delay
register, the stage 4 column sums, the maximum flags, the lower counts, phi,
the drop bits and every valid bit, load every cycle, because every window
needs them. IHP allows no clock net to drive more than 8 pins. A table entry
of 10 or 12 bits is just over that limit, so it gets two gates (5 and 5 bits
for CAL, 6 and 6 for THR), which keeps the table branches one level shallower
than a buffer below a single gate would. The larger gated groups, such as the
40 flops of a row store and the 27 flops of a column's stage 5, 6 or 7 sums,
get a buffer level from the tree builder below their one gate.

Column sums of stages 5 to 7
----------------------------

Only the sums of a column that holds a maximum ever reach a slot, and in the
workload a window is a maximum in about 6 % of cases, so revision C loads
these registers only when their column can still be a maximum. Each enable is
a necessary condition of the flag that the loaded value will sit beside,
taken from the same window row.

+-------+-------------------------------+-------+------------------------------+-----------+
| Stage | Registers of core column k    | Flops | Enable                       | Loads, in |
|       |                               |       |                              | windows   |
+=======+===============================+=======+==============================+===========+
| 5     | 4x4 square (14), copy of W(r) | 27    | square_load: a valid row     | 13.7 %    |
|       | (12) and its saturation bit   |       | (s4_valid) and the five      |           |
|       | (eg_iso_sum)                  |       | compare bits of W(r) that    |           |
|       |                               |       | are already known pass       |           |
+-------+-------------------------------+-------+------------------------------+-----------+
| 6     | E (12), ring (14), saturation | 27    | energy_load: the D input of  | 6.2 %     |
|       | bit (eg_iso_sum)              |       | the column's stage 6 flag,   |           |
|       |                               |       | the AND of the eight bits    |           |
+-------+-------------------------------+-------+------------------------------+-----------+
| 7     | E, ring, saturation bit       | 27    | the column's stage 6 flag    | 6.2 %     |
|       | (eg_selector, g_stage7)       |       | (the D input of s7_flag)     |           |
+-------+-------------------------------+-------+------------------------------+-----------+

The load shares are the model's over 200 workload grids, the same at 20 and
at 16 towers. The stage 5 and 6 gates stand in the column's slice strip with
the registers that they serve; the stage 7 registers sit in the selector band,
and their gate is placed beside them.

The stage 5 enable needs care. Take a valid row in cycle T, with W(r+1) the
newest window row and W(r) the older one. The edge that ends cycle T loads
stage 5 with the square and copy of W(r), moves the compare store's first
registers (W(r-1) against W(r), and along W(r), computed on the valid row
before) into its held registers, and loads the first registers with W(r)
against W(r+1). In cycle T + 1 the flag's D input is the AND of those three
new bits and the five held ones. In cycle T the five bits are therefore in the
first registers, not in the held ones, and square_load reads them there::

    square_load[k] = s4_valid & along_first[k] & !along_first[k-1]
                     & !left_first[k] & !above_first[k] & !right_first[k]

A flag is read only under the stage 7 valid, which needs the report bit in
cycle T + 1 and so a valid row in cycle T, and then the held bits in cycle
T + 1 are exactly the first registers of cycle T. Every flag that is read
therefore had square_load set at the edge that loaded its window into stage
5, energy_load set at the edge that loaded the flag, and the stage 6 flag set
at the edge that loaded stage 7.

A column whose flag is clear keeps stale sums. They are never read: the AND-OR
selection of stage 8 takes a column's stage 7 sums only where s7_flag is set,
and the drop bit reads flags and lower counts alone. The other cases follow
from the same argument:

* Rows with gaps. Without a valid row the compare store holds, so the flag's
  D input keeps its value and stages 6 and 7 may load again. Stage 5 does not
  load without a valid row, so they load the same values, and the report bit
  is clear for those cycles in any case.
* The first rows of a region, and a restart in mid-region. The compare store
  may still hold bits of the previous region, so flags can rise on rows that
  report nothing. Such flags are never read. From the first reporting row on,
  each window has had its own valid rows through the compare store, as in
  revision B.
* Either reset, and CTRL.enable falling. These clear the valid and report bits
  but not the sums, as before. After power-up a gated register holds an
  unknown value until its first load; the selection masks it with a clear
  flag, and the four-state check shows no unknown control output.

A mutant that holds one of these enables high only costs power, since the
ungated register loads the same values when it matters. The lockstep run of
revision C against revision B with ECO 2 compares every output every cycle on
long random streams with resets, enable changes, restarts and gaps (run record
Revision C).

Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle, wide side horizontal, at 58 % starting
utilization on every level. The floorplan step takes the cell area of the
synthesized netlist, adds the growth of the scan swap (every flop but the
synchronizer stages becomes its scan twin), and divides by 0.58 to get the core
area. It then picks the die height that keeps the die at 2:1 around that core
with a margin of 1.08 um (four rows) on ASAP7 and 7.56 um (two rows) on IHP,
rounds the core to whole rows and sites, and centres it. The figures are those
that the floorplan step printed for each level.

+-----------------------+-------------------------+-------------------------+-------------------------+
| Outline               | eg_cluster_asap7        | eg_cluster_ihp          | eg_cluster16_asap7      |
+=======================+=========================+=========================+=========================+
| netlist cell area     | 3,538.6 um2             | 514,177.4 um2           | 3,131.0 um2             |
+-----------------------+-------------------------+-------------------------+-------------------------+
| growth of the scan    | 454.4 um2               | 90,473.2 um2            | 398.1 um2               |
| swap                  |                         |                         |                         |
+-----------------------+-------------------------+-------------------------+-------------------------+
| core area, sum / 0.58 | 6,884.5 um2             | 1,042,501 um2           | 6,084.7 um2             |
+-----------------------+-------------------------+-------------------------+-------------------------+
| core height           | 215 rows of 0.27 um =   | 190 rows of 3.78 um =   | 202 rows of 0.27 um =   |
|                       | 58.05 um                | 718.20 um               | 54.54 um                |
+-----------------------+-------------------------+-------------------------+-------------------------+
| core width            | 2,196 sites of 0.054 um | 3,024 sites of 0.48 um  | 2,066 sites of 0.054 um |
|                       | = 118.58 um             | = 1,451.52 um           | = 111.56 um             |
+-----------------------+-------------------------+-------------------------+-------------------------+
| die                   | 120.42 x 60.21 um       | 1,466.88 x 733.32 um    | 113.40 x 56.70 um       |
+-----------------------+-------------------------+-------------------------+-------------------------+
| die area              | 7,250 um2               | 1,075,692 um2           | 6,430 um2               |
+-----------------------+-------------------------+-------------------------+-------------------------+
| utilization, placed   | 59.2 %                  | 59.8 %                  | 59.2 %                  |
+-----------------------+-------------------------+-------------------------+-------------------------+
| utilization, signed   | 62.8 %                  | 63.2 %                  | 63.3 %                  |
| off                   |                         |                         |                         |
+-----------------------+-------------------------+-------------------------+-------------------------+

The side margins on IHP are rounded to whole sites, which makes the die 0.24 um
wider than twice its height. Placement adds cells (23,491 placed against
22,397 synthesized on ASAP7, 29,513 against 26,602 on IHP and 21,057 against
20,072 at 16 towers), so the placed utilization is a little above 58 % (run
records Placement on both kits, NUM_ETA 20, and The 16-tower level). The
clock trees, the port buffers and the timing repair add more, to 25,290,
31,569 and 22,884 cells, and the signed-off layouts reach 62.8 %, 63.2 % and
63.3 % (cells and taps over the core, run records Hold buffers and scan order,
ASAP7, and Whole sign-off on both levels).

Slices
------

The data flow runs from top to bottom. The upper 55 % of the core holds one
slice column for each of the NUM_ETA + 4 extended eta columns, so the slice
width is the core width divided by 24 at NUM_ETA 20 (4.94 um on ASAP7 and 60.48
um on IHP) and by 20 at 16 (5.58 um).

The slice step finds the per-column registers of stages 1 to 6 by their g_col[k]
names and gives each column a region, a strip of the full band height in the
middle of the column. A strip is as wide as the column's registers need at 80 %
density, rounded to whole registers a row, and at most 60 % of the column. The
placer keeps a region closed to every cell outside its group, so the strip
holds only the registers, and the adders and comparators of the slice go to the
rest of the column beside it.

+----------------------------+-----------+------------------+------------------+
| Columns                    | Registers | Strip, ASAP7     | Strip, IHP       |
+============================+===========+==================+==================+
| 1 (low halo)               | 79        | 1.46 um          | 17.76 um         |
+----------------------------+-----------+------------------+------------------+
| 2 to NUM_ETA + 1 (core)    | 161 each  | 2.81 um          | 34.56 um         |
+----------------------------+-----------+------------------+------------------+
| NUM_ETA + 2 (high halo)    | 77        | 1.46 um          | 17.76 um         |
+----------------------------+-----------+------------------+------------------+
| NUM_ETA + 3 (high halo)    | 52        | 1.46 um          | 17.76 um         |
+----------------------------+-----------+------------------+------------------+

A column holds the same registers at every NUM_ETA, so the strips are as wide
at 16 as at 20, and the slice report finds 3,428 registers in 23 columns at 20
and 2,784 in 19 at 16. Column 0 has no registers, because its tower is never
read. The stage 7
registers of the selector are declared outside its g_col blocks, so the slice
step does not find them and the placer places them like the rest of the
selector.

The flow sets no region for the selector, the tables, the four calibration and
cut lanes or the APB slave. A band-wide region would have been closed to the
slice logic and the buffers around it and left them no room, so these units
are placed by the placer, which follows the pins: the lanes are drawn towards
the candidate pins at the bottom centre and the APB slave and the tables
towards the APB pins at the bottom right.

Pins
----

The ten pins of core tower c sit on the top edge over the slice of column c + 2,
one tenth of the slice width apart. That is 0.49 um on ASAP7, about 10 tracks
of M5 (0.048 um), and 6.05 um on IHP, about 14 tracks of Metal2 (0.42 um), so
the pins never crowd their slice. At NUM_ETA 16 the slices are wider and the
pins 0.56 um apart (about 12 tracks). tower_valid and tower_first sit over the
slice of column 1. The pin counts below are for NUM_ETA 20. At 16 the top edge
has 162 pins and the scan group 23, since tower_data is 160 bits and there are
ten chains.

+--------+-----------------------------+------+----------------------------+
| Edge   | Ports                       | Pins | Placement                  |
+========+=============================+======+============================+
| top    | tower_data, tower_valid,    | 202  | over their slices, in eta  |
|        | tower_first                 |      | order                      |
+--------+-----------------------------+------+----------------------------+
| left   | halo_lo_in, halo_lo_out     | 40   | upper quarter of the core  |
|        |                             |      | height, inputs and outputs |
|        |                             |      | interleaved                |
+--------+-----------------------------+------+----------------------------+
| right  | halo_hi_in, halo_hi_out     | 40   | the same                   |
+--------+-----------------------------+------+----------------------------+
| bottom | rst_n, scan_en, scan_mode,  | 25   | left fifth of the core     |
|        | scan_in, scan_out           |      |                            |
+--------+-----------------------------+------+----------------------------+
| bottom | cand_valid, cand_data, clk  | 97   | centre, slots 0 and 1 left |
|        |                             |      | of clk and slots 2 and 3   |
|        |                             |      | right of it                |
+--------+-----------------------------+------+----------------------------+
| bottom | pclk, presetn and the APB   | 81   | right quarter of the core  |
|        | ports                       |      |                            |
+--------+-----------------------------+------+----------------------------+

Pins on the top and bottom edges use M5 on ASAP7 and Metal2 on IHP, and pins on
the side edges M4 and Metal3. The densest rows are on ASAP7, the APB group (81
pins over 29.6 um) and the halo pins (0.36 um apart), both at about 7.6 tracks
a pin. The shorter edges at NUM_ETA 16 bring them to 27.6 um and 0.33 um,
about 7 tracks a pin.

Port budgets
------------

A port budget is the share of the period that the outside takes, counted from
the mean clock arrival at the registers. The rest is left inside for the path
between the pin and its register, less uncertainty and OCV.

+------------+--------------+---------------+-------------+----------------+
| Ports      | Outside      | Inside, ASAP7 | Inside, IHP | Path inside    |
+============+==============+===============+=============+================+
| tower_*    | 45 %         | 550 ps        | 3.3 ns      | input buffer   |
|            |              |               |             | to the tower   |
|            |              |               |             | input register |
|            |              |               |             | directly below |
|            |              |               |             | the pin        |
+------------+--------------+---------------+-------------+----------------+
| halo_*_in  | 65 %         | 350 ps        | 2.1 ns      | input buffer   |
|            |              |               |             | to row 0 of    |
|            |              |               |             | the halo slice |
|            |              |               |             | beside the pin |
+------------+--------------+---------------+-------------+----------------+
| halo_*_out | 65 %         | 350 ps        | 2.1 ns      | tower input    |
|            |              |               |             | register to    |
|            |              |               |             | the side pin,  |
|            |              |               |             | wire and       |
|            |              |               |             | output buffer  |
|            |              |               |             | only           |
+------------+--------------+---------------+-------------+----------------+
| cand_*     | 40 %         | 600 ps        | 3.6 ns      | stage 13       |
|            |              |               |             | register in    |
|            |              |               |             | its lane to    |
|            |              |               |             | the pin below  |
|            |              |               |             | it             |
+------------+--------------+---------------+-------------+----------------+
| APB        | 50 % of pclk | 2.5 ns        | 10 ns       | decode and     |
|            |              |               |             | read           |
|            |              |               |             | multiplexer    |
|            |              |               |             | into the       |
|            |              |               |             | response       |
|            |              |               |             | register,      |
|            |              |               |             | response       |
|            |              |               |             | register to    |
|            |              |               |             | the pins       |
+------------+--------------+---------------+-------------+----------------+

The halo output is the tight one. halo_lo_out comes from the tower input
registers of core towers 0 and 1, which sit in the slices of columns 2 and 3,
at most four slice widths (20 um on ASAP7, 242 um on IHP, 22 um at NUM_ETA
16) from the left edge, and the same holds on the right for the last two core
columns. On ASAP7 the 350 ps
lose 30 ps of uncertainty, which leaves 320 ps for the path from the clock pin
of the register to the output pin. At detailed placement with ideal clocks the
worst halo output path took 178 ps of those 320 ps on ASAP7 (release 1.2
layout; 159 ps before the chains were ordered by clock gate) and 0.77 ns of
1.92 ns on IHP. The slice strips run the full height of the band, so the placer is
free to move these registers up towards the halo pins. In the signed-off
layouts every port budget is met at every corner, with the clock arrival at
the port registers taken from the tree (see Clock trees below).

Clock trees
-----------

clk enters at the bottom centre between the candidate pins and pclk beside the
APB pins. The flow builds one tree for each clock after detailed placement, and
from then on the port budgets count from the tree's mean arrival at its
registers.

+-----------------------+------------------------------+------------------------------+
| Tree setting          | ASAP7                        | IHP                          |
+=======================+==============================+==============================+
| buffers               | BUFx4, BUFx8 and BUFx12 RVT, | sg13g2_buf_4, buf_8 and      |
|                       | BUFx12 at the root           | buf_16, buf_16 at the root   |
+-----------------------+------------------------------+------------------------------+
| skew target           | 20 ps                        | 150 ps                       |
+-----------------------+------------------------------+------------------------------+
| slew at the sinks     | at most 50 ps                | at most 0.3 ns               |
+-----------------------+------------------------------+------------------------------+
| loads of a clock net  | not limited by the flow      | at most 8, sinks clustered   |
|                       |                              | in groups of 8               |
+-----------------------+------------------------------+------------------------------+

IHP allows a clock net to drive at most 8 pins. After the tree is built, the
flow therefore gives every clock net that still drives more, the outputs of
the clock gates included, a buffer level with its loads shared out by place.

The project's layout-figure check measured both trees on the final layouts
(run records Hold buffers and scan order, ASAP7, and Whole sign-off on both
levels), at the slow corner with the extracted wires. Insertion is the clock's
arrival at the clock pins of the registers, and the spread is the latest
arrival minus the earliest.

+---------------------------------+--------------------+-----------------------+--------------------+
| Clock figure, slow corner       | eg_cluster_asap7   | eg_cluster_ihp        | eg_cluster16_asap7 |
+=================================+====================+=======================+====================+
| clk insertion, min / mean / max | 253 / 264 / 281 ps | 1081 / 1173 / 1255 ps | 278 / 289 / 300 ps |
+---------------------------------+--------------------+-----------------------+--------------------+
| clk arrival spread              | 27 ps              | 175 ps                | 23 ps              |
+---------------------------------+--------------------+-----------------------+--------------------+
| pclk insertion, min / mean /    | 224 / 228 / 233 ps | 961 / 1046 / 1095 ps  | 219 / 224 / 230 ps |
| max                             |                    |                       |                    |
+---------------------------------+--------------------+-----------------------+--------------------+
| pclk arrival spread             | 9 ps               | 135 ps                | 11 ps              |
+---------------------------------+--------------------+-----------------------+--------------------+

On IHP the routed clk spread ends above the builder's target, because the
clock gates' stage is about 60 ps slower than a buffer stage (run record IHP
clock tree, where the spread lies), and the slacks in Timing closure below are
timed with it. At the slow corner sign-off reads a clock latency of 245 ps and
a skew of 23 ps on ASAP7, and 1.18 ns and 161 ps on IHP, and at the typical
corner a clock-pin slew of 26.4 ps and 52.3 ps. Its clock check puts the skew
of the port registers at 14.0 ps on ASAP7 and 84.0 ps on IHP. On the 16-tower
level it reads 269 ps, 23 ps, 27.1 ps and 11.5 ps, and its clk tree is about
25 ps later than the 20-wide level's, although it drives fewer registers. The
ASAP7 figures are those of the release 1.2 sign-off runs (run record Hold
buffers and scan order, ASAP7).

Power grid
==========

The grid is set in the flow's kit settings (flow/asap7.mk and flow/ihp.mk).
The rails sit every row, VDD and VSS in turn, and the lower straps lie along the
rails, each on a rail of its own net.

+---------------+-----------------------------+----------------------------+
| Kit           | ASAP7                       | IHP                        |
+===============+=============================+============================+
| rails         | M1 and M2 followpins, 0.018 | Metal1 followpins, 0.44 um |
|               | um                          |                            |
+---------------+-----------------------------+----------------------------+
| top straps    | M9, vertical, 1.6 um, a VDD | TopMetal1, vertical, 2.2   |
|               | and a VSS strap every 8.1   | um, a VDD and a VSS strap  |
|               | um                          | every 75.6 um              |
+---------------+-----------------------------+----------------------------+
| lower straps  | M8, horizontal, 0.288 um,   | Metal5, horizontal, 1.3    |
|               | each net every 24.3 um, VDD | um, each net every 75.6 um |
|               | and VSS 12.15 um apart      |                            |
+---------------+-----------------------------+----------------------------+
| vias          | M1 to M2 along the rails,   | stacks from Metal1 to      |
|               | stacks from M2 to M9 at     | TopMetal1, and Metal5 to   |
|               | most two cuts wide, M8 to   | TopMetal1                  |
|               | M9 in rows 0.2 um apart     |                            |
+---------------+-----------------------------+----------------------------+
| supply pins   | the M9 straps               | the TopMetal1 straps       |
+---------------+-----------------------------+----------------------------+

The M8 straps are narrow because they must clear the rails of the other net
and the stacks that rise from them. The stacks keep their pads narrow on the
layers in between for the same reason.

Two via rules shape the lower straps. On ASAP7 the M2 to M9 stack of the rail
under each M8 strap lands a row of V8 cuts on the strap's centre line at every
M9 crossing. The strap's own M8 to M9 cuts therefore sit in two rows 0.2 um
apart, which stand 0.06 um clear of that row, since V8 cuts must be 0.057 um
apart. With the rows at 0.114 um they stood 0.017 um from it, and the first
ASAP7 sign-off run found 100 V8 spacing markers there. On IHP the stack of
each rail lands a single Via4 cut in the Metal5 strap above it, and Metal5 of
1.4 um and wider needs two cuts, so the Metal5 straps are 1.3 um wide. At
2.0 um the router's check found 370 Via4 faults before the first IHP sign-off
run. Both runs are in the run record Whole sign-off on both levels, section
First runs.

The supply nets are VDD and VSS. The static IR-drop limit is 3 % per rail on
ASAP7 and 2 % on IHP. In a hierarchy the limit is shared between the levels,
since their drops add. This block is signed off flat, as one level, so it has
the whole limit.

IR drop
-------

In the sign-off runs (run records Hold buffers and scan order, ASAP7, and
Whole sign-off on both levels), sign-off computed the static drop on each
supply net from the power of the workload run at the typical corner, with the
supply fed at fixed points on the top straps. On ASAP7 they lie where the M9
straps cross lines 20 um apart, for a chip grid that meets the block along
such lines, and on IHP where the TopMetal1 straps cross lines 151.2 um apart,
for a chip grid on every other TopMetal2 strap pair. The feed points are listed in the sign-off power configuration of each
level.

The flow also runs a vectorless static analysis after detailed placement as a
check of the strap pitch. It takes the power at the slow-corner supply (0.63 V
and 1.08 V) with a uniform input activity of 20 %, before the clock tree and
the routed wires, and quotes the worst drop as a share of that supply. Its
figures are estimates, and it reads well above sign-off.

+--------------------+----------------+----------------------+---------------------+-------+
| Level              | Workload power | Sign-off drop        | Vectorless estimate | Limit |
|                    | (typical)      | (typical)            | (slow, worst net)   |       |
+====================+================+======================+=====================+=======+
| eg_cluster_asap7   | 8.54 mW        | 5.5 mV, 0.78 %       | 1.98 %              | 3 %   |
+--------------------+----------------+----------------------+---------------------+-------+
| eg_cluster_ihp     | 48.3 mW        | 4.3 mV, 0.35 %       | 1.25 %              | 2 %   |
+--------------------+----------------+----------------------+---------------------+-------+
| eg_cluster16_asap7 | 7.31 mW        | 4.3 mV, 0.62 %       | 2.68 %              | 3 %   |
+--------------------+----------------+----------------------+---------------------+-------+

On ASAP7 the resistance of the thin rails sets the M9 pitch, and 8.1 um is 30
rows. That holds at any width, so the 16-tower level keeps the grid of the
ASAP7 settings. Its die is 56.7 um high, and the feed lines 20 um apart cross
its M9 straps three times, as on the 20-wide level, which gives 39 VDD and 42
VSS feed points. Its workload power is lower with its width (7.31 mW against
8.54 mW), and the drop with it. On IHP the drop leaves room at 75.6 um (20 rows). The chip may join the
TopMetal1 straps from TopMetal2 along their length, which only lowers the drop.

Routing
=======

The signal layers are M1 to M7 on ASAP7 and Metal1 to Metal5 on IHP, and the
floorplan and the placement estimates use all of them. On ASAP7 the route
stages start signal routing on M2, as the kit's stock settings do, and reach
the cell pins from there. Router patches on M1 over a cell pin had widened the
metal above the cell's own V0, which breaks the rule that V0 must be exactly
as wide as M1 (2 markers in the first ASAP7 sign-off run). On IHP the global
router holds back 65 % of the Metal2 capacity, since a crowded Metal2 slows
detailed routing, and 15 % to 20 % on Metal3 to Metal5. TopMetal2 carries
nothing of the block.

Timing closure
==============

After the clock tree the flow repairs slew, load and fanout, then setup and
hold at the slow and fast corners, and it does so again on the global routes.
After the tree it also repairs hold under the shift constraints, because
scan_en reaches the scan-enable and clock-gate test pins only in shift mode.
Every port but clk, pclk and the supplies gets a buffer of its own
(BUFx2_ASAP7_75t_R, sg13g2_buf_2), and the hold repair leaves these buffers as
they are, so that it cannot turn them into delay cells. On ASAP7 hold repair
may use the kit's delay cells (HB1xp67 to HB4xp67), which every other step
leaves alone, and it mends only the ends under its margin of 15 ps.

In the sign-off runs (run records Hold buffers and scan order, ASAP7, and
Whole sign-off on both levels), sign-off timed both modes at every corner on
the extracted final layouts, and these are the worst slacks:

+------------------------------+------------------+----------------+--------------------+
| Slack                        | eg_cluster_asap7 | eg_cluster_ihp | eg_cluster16_asap7 |
+==============================+==================+================+====================+
| func, setup, slow corner     | +68.9 ps         | +0.448 ns      | +38.7 ps           |
+------------------------------+------------------+----------------+--------------------+
| func, hold, fast corner      | +13.7 ps         | +0.042 ns      | +14.1 ps           |
+------------------------------+------------------+----------------+--------------------+
| shift, setup, slow corner    | +3.44 ns         | +14.71 ns      | +3.02 ns           |
+------------------------------+------------------+----------------+--------------------+
| shift, hold, fast corner     | +13.7 ps         | +0.042 ns      | +14.1 ps           |
+------------------------------+------------------+----------------+--------------------+

The 16-tower level runs the flow of the ASAP7 level unchanged, with the
project's hold target of +10 ps at every corner (repair to 15 ps after the tree
and on the routed wires), and met every limit in its first layout.

The ASAP7 flow reads only the RVT and LVT libraries, so the final netlist has
no SLVT cells (0 % by the layout-figure check, against the limit of 35 %). The
IHP kit has no SLVT cells.

Dropped maxima
==============

A window row can hold more than four maxima, and the selector keeps only the
four with the lowest c (section Selection), so the others are lost. The
trigger's monitoring needs to know when that happens. A sticky flag, dropped,
records it, and software reads it as STATUS bit 1. The flag is part of every
level from revision B. Before that, release 1.3 carried it on the ECO levels
eg_cluster_asap7_eco1, eg_cluster_ihp_eco1 and eg_cluster16_asap7_eco1 (see
Layout below), and the levels without it read STATUS bit 1 as 0.

Drop bit
--------

Stage 7 already holds each column's maximum flag beside its count of lower
maxima, which saturates at 4 (thermometer code). A column whose flag is set
and whose count is 4 is a maximum that gets no slot. The selector ORs this
over the NUM_ETA columns of a valid row and registers the result at stage 8 as
the row's drop bit, beside the slot valids. The bit then passes through stages
9 to 11 in the calibration unit and stage 12 in the cut unit under the rule of
a slot valid, so each stage takes it only while active is 1 and the clk domain
is not in reset. A row with exactly four maxima leaves the bit at 0.

Setting and clearing
--------------------

dropped is set at the edge that loads the row's cand_valid[3], under the same
condition (the stage 12 drop bit, active, and the clk domain not in reset). It
is therefore 1 from cycle t + 13, the cycle in which the row's four candidates
are on the port. It stays 1 until it is cleared, which happens in two ways:

* by the clk reset, which takes priority, so dropped is 0 from cycle a + 3
  with the cycles counted as in section Resets
* at the end of the first cycle in which active is 1 after a cycle in which it
  was 0, so dropped is 0 from the second cycle of an enabled period

The second clear needs last cycle's active, which no other register holds,
because the first stage of the enable synchronizer may feed nothing but its
second stage. The control unit therefore keeps it in a register of its own,
active_last, beside dropped. No candidate loads at the end of the first cycle
of active, because its stage 12 registers would have been taken in the cycle
before, which had no active. A set and a clear therefore never meet.

Only a row whose candidates leave can set the flag. A row that reports nothing
never does, whether it was taken outside a region, has index 0 to 3, belongs to
a region cut short by a tower_first, or is lost to a clk reset or to active
falling before its candidates leave.

STATUS.dropped
--------------

dropped changes at most twice per enabled period, so it crosses into pclk
through a plain two-flop synchronizer, the instance u_control.u_dropped_sync
of the project's wrapper eg_sync2 with its clear tied to 0. Its crossing falls
under the bound of every register path from clk to pclk (section Clock-domain
crossings). STATUS reads {30'b0, dropped, active}, both as seen in pclk, and
STATUS.dropped takes a new value of dropped from the second or third pclk
edge, as STATUS.active does.

The synchronizer has no reset. A pclk reset alone leaves dropped in clk as it
was, and the minimum pclk reset of 4 cycles refills the synchronizer from it,
so the first access after the reset already reads the flag. Cleared by the
pclk reset, the synchronizer would read 0 in that access and 1 two cycles
later with no new drop (eg_cluster design review, item E3).

+------------+------------------------+-----------------------------------------+
| Reset      | dropped                | STATUS.dropped                          |
+============+========================+=========================================+
| clk alone  | cleared, 0 from cycle  | follows after two or three pclk edges,  |
|            | a + 3                  | as STATUS.active does                   |
+------------+------------------------+-----------------------------------------+
| pclk alone | kept                   | not reset, reads the flag from the      |
|            |                        | first access after the reset            |
+------------+------------------------+-----------------------------------------+
| both       | cleared                | known after both resets end, as after   |
|            |                        | power-up                                |
+------------+------------------------+-----------------------------------------+

A short clk reset can clear dropped without STATUS showing it for long, as
for active (section Resets). STATUS.dropped stays 0 only until the next drop,
and STATUS.active may not show the reset at all, so software that polls seldom
can miss that the flag was cleared.

After power-up dropped and both synchronizer stages are unknown.
STATUS.dropped is known once the clk reset has cleared dropped and two pclk
edges have passed since.

Reading at the ends of an enabled period
----------------------------------------

active and dropped cross through separate synchronizers, so STATUS.active and
STATUS.dropped can disagree in one pclk cycle at either end of an enabled
period. When the block stops, the last row that can leave loads its
candidates at the edge at which active falls. If that row drops a maximum,
dropped rises at the same edge, and a pclk edge close to it can catch one
change and miss the other. When the block starts again, active rises one clk
edge before dropped clears, and a pclk edge between the two sees active = 1
with last period's dropped. Software that stops the block
therefore reads STATUS once more after STATUS.active first reads 0 and takes
dropped from that read. After a restart it takes dropped from the read after
the one that first shows STATUS.active = 1. dropped is set at the edge that
loads the candidates, rather than a cycle later, so that at a stop both change
at the same clk edge and disagree only when a pclk edge falls close to it
(eg_cluster design review, item E4).

Registers
---------

+--------------------------+------+-------+---------------------+---------------------------+
| Register                 | Bits | Clock | Unit                | Cleared by                |
+==========================+======+=======+=====================+===========================+
| drop bit, stages 8 to 12 | 5    | clk   | selector (8),       | taken only while active   |
|                          |      |       | calibration (9 to   | is 1 and the domain is    |
|                          |      |       | 11), cut (12)       | not in reset, as a valid  |
+--------------------------+------+-------+---------------------+---------------------------+
| active_last              | 1    | clk   | control             | clk reset                 |
+--------------------------+------+-------+---------------------+---------------------------+
| dropped                  | 1    | clk   | control             | clk reset, first cycle of |
|                          |      |       |                     | active                    |
+--------------------------+------+-------+---------------------+---------------------------+
| dropped synchronizer     | 2    | pclk  | control             | no reset                  |
| (u_dropped_sync)         |      |       |                     |                           |
+--------------------------+------+-------+---------------------+---------------------------+

The seven clk registers are scan flops, which brings the clk scan flops to
5,170 at NUM_ETA 20 and 4,398 at 16. The flow stitches them into the clk
chains like any other clk flop. Every chain stays within 600 flops, so
SCAN_CHAINS stays at 11 and 10. The two synchronizer stages are plain flops on
no chain, like the other synchronizers, so no chain ends on a first stage.
None of these registers is a row, window or isolation register, so none
belongs in a slice column, and they sit outside the slice columns beside the
selector and the cut lanes.

Worked example
--------------

Take a region sent back to back with row 0 on tower_data in cycle t0, with
towers of 40 at row 10, core towers 1, 4, 7, 10 and 13, and zero elsewhere.
Each tower gives one maximum as in the worked example of section Function.
The towers are three columns apart, so no tower lies in another's 4x4 square
and every ring sum is 0. Window row 10 therefore has five maxima, at c = 1,
4, 7, 10 and 13, and no other window row has any. Row 12 completes the
squares and is on tower_data in cycle t0 + 12. The maximum at c = 13 has four
lower maxima at stage 7 (cycle t0 + 19), so the drop bit is 1 at stage 8 (cycle t0 + 20)
and at stage 12 (cycle t0 + 24). In cycle t0 + 25 the four candidates with
c = 1, 4, 7 and 10 are on the port with cand_valid = 0xF, the one at c = 13
is lost, and dropped is 1 from the same cycle. With CAL[21] = 300, slot 2
carries 0x50702F, as in the single-tower example. The same holds at NUM_ETA
16, where only the calibrated energies differ.

The block has been enabled since long before the region, with dropped at 0.
For the reads we take the ASAP7 periods (clk 1 ns, pclk 5 ns), put clk edge
t0 + n at n ns, and let pclk cycle p end at 5p + 2.5 ns, so that every pclk
edge lies halfway between two clk edges and every first stage samples a
settled value. A read registers STATUS at the end of its setup phase. dropped
rises at 24 ns, in pclk cycle 5, so its synchronizer passes it at the ends of
pclk cycles 5 and 6, and STATUS.dropped is 1 from pclk cycle 7. Software then
stops the block with a write of CTRL.enable = 0 whose access phase is pclk
cycle 10. active follows at the second clk edge after 52.5 ns and is 0 from
clk cycle t0 + 55, and STATUS.active is 0 from pclk cycle 13. Last, software
sets CTRL.enable with a write whose access phase is pclk cycle 20. active is 1
from clk cycle t0 + 105, in which active_last is still 0, so dropped is 0
from cycle t0 + 106. Both changes fall in pclk cycle 21, and STATUS reads 0x1
from pclk cycle 23.

+----------------------------+--------+------------------------------------------+
| Setup phase in pclk cycle  | STATUS | State seen                               |
+============================+========+==========================================+
| 6 or before                | 0x1    | enabled, drop not yet through            |
+----------------------------+--------+------------------------------------------+
| 7 to 12                    | 0x3    | enabled, drop recorded                   |
+----------------------------+--------+------------------------------------------+
| 13 to 22                   | 0x2    | stopped, drop recorded                   |
+----------------------------+--------+------------------------------------------+
| 23 and later               | 0x1    | enabled again, flag cleared              |
+----------------------------+--------+------------------------------------------+

Software that polls STATUS after the stop first sees active = 0 in the read
with its setup phase in pclk cycle 13. It reads once more, in cycle 15 at the
earliest, and takes dropped = 1 from that read. After the restart the first
read that shows active = 1 has its setup phase in cycle 23, and software takes
dropped = 0 from the next read, in cycle 25 at the earliest.

Here each pair of reads agrees. Both changes of a restart come within about
three clk periods of the pclk edge that wrote CTRL.enable, so a pclk edge can
fall between them only when clk is less than three times as fast as pclk,
which the block allows down to twice. At a stop the reads disagree when the
last row to leave drops a maximum and a pclk edge falls close to the clk edge
at which dropped rises and active falls. Software follows the read rule in
every case.

Layout
------

From revision B the flag's registers and gates are synthesized, placed and
routed with the rest of each level, and no step of the flow treats them apart.

The flag was first added by ECO 1 in release 1.3, as a functional ECO on the
routed layout of each released level. The released final layout had no free
site, because the finishing step fills every one. The ECO therefore started
from each level's released routed database before fill, which was also the
frozen start that sign-off compared against. A script added the new cells
(about 40 to 100) at free sites near their drivers and loads, and it moved and
removed no released cell. A new flop hung on a clock leaf net with room, which
on IHP meant one that drove fewer than 8 pins, or else on a new leaf buffer.
Only new and changed nets were rerouted, design repair ran on them, and fill
was placed again at the end.

Each ECO level had a sign-off configuration of its own. It kept the limits of
its released level and added a frozen-design check against the released routed
layout before fill (ports, pins, pin order, outline and placement kept), the
new crossing, and the ECO's own targets: no cell moved or removed, and at most
100 cells added. The figures of the ECO layouts are in the run record ECO 1.

The 1.25 GHz grade
==================

The level eg_cluster16_1250_asap7 is the 16-tower level on ASAP7 with clk at
0.8 ns. It serves strips of the Level-1 trigger ASIC in which a 24-row region
must fit in one 25 ns crossing. At 1.25 GHz a region takes 24 cycles, 19.2 ns,
and a candidate leaves 13 cycles, 10.4 ns, after its completing row. The grade
has the function of revision C (revision B with ECO 2) and the pipeline of
section Pipeline, the column gates of stages 5 to 7 included.
Only the implementation differs: synthesis for 0.8 ns, the choice of threshold
voltage, the floorplan, placement, sizing and the clock tree.

Clocks at 1.25 GHz
------------------

+-------+-------+--------+----------------------------------------------+
| Clock | Mode  | Period | Notes                                        |
+=======+=======+========+==============================================+
| clk   | func  | 0.8 ns | setup at SS 0.63 V 100 C, hold at every      |
|       |       |        | corner                                       |
+-------+-------+--------+----------------------------------------------+
| pclk  | func  | 5.0 ns | asynchronous to clk                          |
+-------+-------+--------+----------------------------------------------+
| both  | shift | 10 ns  | as on the other ASAP7 levels                 |
+-------+-------+--------+----------------------------------------------+

clk runs 6.25 times as fast as pclk, well above the factor of two that the
table write rule needs. The uncertainty (30 ps setup, 10 ps hold) and the 5 %
OCV are those of the other ASAP7 levels.

Port budgets at 0.8 ns
----------------------

The outside budgets stay in percent of the period (section Port budgets), so
every inside budget on clk is 80 % of its value at 1.0 ns. The halo ports
keep 280 ps each way where the 1.0 GHz levels have 350 ps, and they are the
tightest ports.

+------------------------------+--------------+---------+-----------+-----------+
| Ports                        | Outside      | Outside | Inside    | Inside at |
|                              |              | at 0.8  | at 0.8 ns | 1.0 ns    |
|                              |              | ns      |           |           |
+==============================+==============+=========+===========+===========+
| tower_*                      | 45 %         | 360 ps  | 440 ps    | 550 ps    |
+------------------------------+--------------+---------+-----------+-----------+
| halo_*_in                    | 65 %         | 520 ps  | 280 ps    | 350 ps    |
+------------------------------+--------------+---------+-----------+-----------+
| halo_*_out                   | 65 %         | 520 ps  | 280 ps    | 350 ps    |
+------------------------------+--------------+---------+-----------+-----------+
| cand_*                       | 40 %         | 320 ps  | 480 ps    | 600 ps    |
+------------------------------+--------------+---------+-----------+-----------+
| scan_en, scan_mode, scan     | 50 %         | 400 ps  | 400 ps    | 500 ps    |
| ports of the clk chains      |              |         |           |           |
+------------------------------+--------------+---------+-----------+-----------+
| APB, scan ports of the pclk  | 50 % of pclk | 2.5 ns  | 2.5 ns    | 2.5 ns    |
| chains                       |              |         |           |           |
+------------------------------+--------------+---------+-----------+-----------+
| rst_n, bound of one clk      | 50 %         | 400 ps  | 400 ps    | 500 ps    |
| period (800 ps)              |              |         |           |           |
+------------------------------+--------------+---------+-----------+-----------+
| presetn, bound of one pclk   | 50 % of pclk | 2.5 ns  | 2.5 ns    | 2.5 ns    |
| period (5.0 ns)              |              |         |           |           |
+------------------------------+--------------+---------+-----------+-----------+

The reset bounds run from the clock edge with clock latency ignored, so the
outside delay counts in them and leaves half the period inside. In shift mode
every port keeps 50 % of the 10 ns shift clock, as on the other levels.

What differs from eg_cluster16_asap7
------------------------------------

+---------------------------+-----------------------------+-----------------------------+
| Item                      | eg_cluster16_asap7          | eg_cluster16_1250_asap7     |
+===========================+=============================+=============================+
| clk period                | 1.0 ns                      | 0.8 ns                      |
+---------------------------+-----------------------------+-----------------------------+
| halo output inside the    | 350 ps                      | 280 ps                      |
| block                     |                             |                             |
+---------------------------+-----------------------------+-----------------------------+
| source                    | revision C                  | its own copy: revision C    |
|                           |                             | and the grade's patch       |
|                           |                             |                             |
+---------------------------+-----------------------------+-----------------------------+
| vectors                   | 1,000 and 5,000 ps          | 800 and 5,000 ps, the       |
|                           |                             | dropped case with pclk at   |
|                           |                             | 2,560 ps                    |
+---------------------------+-----------------------------+-----------------------------+
| libraries                 | RVT and LVT, RVT scan flops | synthesis on RVT and LVT    |
|                           |                             | without the full-adder      |
|                           |                             | cell; SLVT beside them for  |
|                           |                             | the layout's setup repair;  |
|                           |                             | RVT scan flops              |
+---------------------------+-----------------------------+-----------------------------+
| outline                   | locked, 113.40 x 56.70 um,  | 58 % starting utilization,  |
|                           | at most 6,430 um2           | 2:1, at most 7,400 um2      |
+---------------------------+-----------------------------+-----------------------------+
| placed cells, ceiling     | 45,000                      | 52,000                      |
+---------------------------+-----------------------------+-----------------------------+

The vectors hold the periods that they were made for, and the testbench stops
when the run's period differs, so the grade cannot share the vectors of
eg_cluster16_asap7. Its own patch writes the 16-tower vector set at the grade's periods into a folder
of its own and points the copy's testbench there. A case timed in clk periods
keeps them, which is why the dropped case runs pclk at 3.2 clk periods. The
ratio of 6.25 also changes what the crossing cases see against the ratio of 5
at 1.0 GHz, so no case of the grade is run at 1.0 ns. Synthesis, the flow, the
four-state check, gate-level simulation, the strip and the power run read the
grade's own constraint values, with clk at 800 ps. The revision C files, their
vectors and the kit's values stay as they are.

Everything else is kept: the function of revision C, the pipeline
and its latency of 13 cycles (limit 14), 24 cycles per region, the pins with
their edges and order, the 32 spare groups of 17 cells, scan chains of at most
600 flops, SLVT on at most 35 % of the cells, a static IR drop of at most 3 %,
the hold target of +10 ps at every corner in both modes, the uncertainty of
30 and 10 ps, and the 5 % OCV.

The SEU-tolerant derivative
===========================

The space-borne product carries one 20-tower block on IHP SG13G2. An upset in
the datapath spoils at most the rows in flight, but a flipped bit in a
calibration or threshold entry changes every candidate of its bin until
software writes the entry again. The level eg_cluster_ihp_seu therefore keeps
the tables and the control state that can outlast a region in three copies,
reads them through majority voters and corrects them with a scrubber, and
leaves the datapath as it is. It has the clocks, modes, ports, port budgets,
corners, latency, region cycles, IR-drop limit and layers of eg_cluster_ihp.
Its one port difference is the width of scan_in and scan_out, which follows its
chain count (section Scan of the derivative).

The package constant SEU_TMR is 1 when the define EG_SEU_TMR is given and 0
otherwise, in the same way as NUM_ETA follows EG_NUM_ETA. Only the design
description of eg_cluster_ihp_seu gives the define. The protected logic sits in
modules of its own (eg_seu_vote, eg_seu_copy, eg_seu_tables, eg_seu_apb and
eg_seu_control), which only the derivative's file list names, so no other level
elaborates them or draws mutants in them. eg_cluster chooses between them and
the released eg_control, eg_apb and eg_tables with the define, under the same
instance names u_control, u_apb and u_tables. We use the define rather than a
generate block because a generate block would rename the released instances.
At SEU_TMR 0 the register map, the reset values and every cycle are those of
revision C, and the four released levels keep their netlists.

Protected state
---------------

+--------------------------+----------+--------+-------------------------------+
| State                    | Bits     | Copies | Correction                    |
+==========================+==========+========+===============================+
| calibration table        | 64 x 10  | 3      | scrubber, one entry per pclk  |
|                          |          |        | cycle                         |
+--------------------------+----------+--------+-------------------------------+
| threshold table          | 32 x 12  | 3      | scrubber, one entry per pclk  |
|                          |          |        | cycle                         |
+--------------------------+----------+--------+-------------------------------+
| CTRL.enable              | 1        | 3      | each copy loads the vote      |
|                          |          |        | every pclk cycle              |
+--------------------------+----------+--------+-------------------------------+
| scrub index              | 6        | 3      | each copy loads the vote (plus|
|                          |          |        | one) every pclk cycle         |
+--------------------------+----------+--------+-------------------------------+
| enable synchronizer into | 2 stages | 3      | voted in clk after the second |
| clk                      |          |        | stage, the vote registered as |
|                          |          |        | active                        |
+--------------------------+----------+--------+-------------------------------+

Copy c of the pclk state, with its decodes, its scrub logic and its voters, is
the instance u_tables.g_copy[c].u_copy. Each copy keeps the two gates per entry
of revision C, and the 192 entry gates of a copy take their clock from one more
gate of that copy, which opens only in a cycle in which the copy writes an
entry. Without it pclk would toggle the clock pins of 576 gates in every cycle.
In the first layout, which had no such gate, the table entries with their gates
took 2.68 mW of workload power, and 2.31 mW with it (run record The
SEU-tolerant derivative). The rule for what is triplicated is that
an upset must not outlast the current region or start the block while
CTRL.enable is 0. Every register that keeps its value longer than one row is
listed below with what an upset in it does.

+-----------------------+-------+-------------------------+---------------------------------+-------------+
| Register              | Clock | Keeps its value until   | An upset in one copy            | Copies      |
+=======================+=======+=========================+=================================+=============+
| CAL and THR entries   | pclk  | the next write          | none at the read ports; the     | 3           |
|                       |       |                         | scrubber rewrites the copy      |             |
|                       |       |                         | within 64 pclk cycles           |             |
+-----------------------+-------+-------------------------+---------------------------------+-------------+
| CTRL.enable           | pclk  | the next CTRL write or  | none; the copy loads the vote   | 3           |
|                       |       | pclk reset              | at the next edge                |             |
+-----------------------+-------+-------------------------+---------------------------------+-------------+
| enable synchronizer   | clk   | CTRL.enable changes     | none; the vote masks it and the | 3           |
| stages                |       |                         | stage reloads at the next edge  |             |
+-----------------------+-------+-------------------------+---------------------------------+-------------+
| dropped               | clk   | the next enable or clk  | STATUS.dropped reads 1 without  | 1           |
|                       |       | reset                   | a lost maximum, or 0 after one, |             |
|                       |       |                         | until software restarts the     |             |
|                       |       |                         | block                           |             |
+-----------------------+-------+-------------------------+---------------------------------+-------------+
| scrub index           | pclk  | the next pclk edge      | none; the copy loads the vote   | 3           |
+-----------------------+-------+-------------------------+---------------------------------+-------------+
| active (the           | clk   | the next clk edge       | active is wrong for one cycle:  | 1           |
| registered vote)      |       |                         | one row is lost or taken, and a |             |
|                       |       |                         | region in progress is cut. A    |             |
|                       |       |                         | single taken row while disabled |             |
|                       |       |                         | cannot complete a region.       |             |
+-----------------------+-------+-------------------------+---------------------------------+-------------+
| row counter           | clk   | the last row of the     | the rows up to the next         | 1           |
| (next_index)          |       | region or the next      | tower_first are numbered        |             |
|                       |       | tower_first             | wrongly, at most one region     |             |
+-----------------------+-------+-------------------------+---------------------------------+-------------+
| row store, window     | clk   | four taken rows         | the windows and maxima of the   | 1           |
| stores, held compare  |       |                         | rows in flight                  |             |
| bits                  |       |                         |                                 |             |
+-----------------------+-------+-------------------------+---------------------------------+-------------+
| cand_data (held       | clk   | the next valid slot     | none, since cand_valid is 0     | 1           |
| between valids)       |       |                         | while it holds                  |             |
+-----------------------+-------+-------------------------+---------------------------------+-------------+
| UPSETS,               | pclk  | software clears them    | the count or the flag is wrong  | 1           |
| STATUS.corrected      |       |                         | until software clears it        |             |
+-----------------------+-------+-------------------------+---------------------------------+-------------+

The drop flag, UPSETS and STATUS.corrected are the departures from the rule.
They report events and change no candidate, and each is set by logic that
exists once: the drop flag by the datapath's drop signal and active, the
other two by the scrubber's count. Three copies would share those cells, which
the single-cell rule below allows for no state but the two exceptions it names.
An upset in one of them misreports until software restarts the block or
clears the register.

Every other register is reset, reloaded in every cycle or row, or cleared at
the next tower_first.

Voters
------

Every bit of the tables is read through one majority voter (1,024 voters, one
eg_seu_vote per entry, u_tables.g_cal[e].u_vote and u_tables.g_thr[e].u_vote).
The voters feed the four slot read ports of each table and the APB read-back
port, so a single wrong copy never reaches a read port, and the table outputs
stay static while the clk domain reads them. The crossing into stages 9 and
12, its qualification by active and its bound of one clk period are those of
revision C. The voter adds one gate ahead of the 64:1 and 32:1 multiplexers.

Each copy has its own voter for each of the other triplicated registers: the
CTRL.enable copy loads its own vote of the three copies, the scrub index copy
its own vote plus one, and each copy's scrubber votes the three copies of the
visited entry itself. Each copy's pclk state also votes the three pclk reset
synchronizers, and its enable synchronizer the three clk reset synchronizers.
The APB slave has one more voter of the three CTRL.enable copies for reading
CTRL and for refusing table writes, and u_control one more voter of each pin's
reset states for the APB slave and the STATUS.active synchronizer (pclk) and for
the datapath and active (clk). Synthesis keeps each copy and each voter as an
instance of its own, since the copies compute equal functions and would
otherwise be merged, and an equivalence proof cannot see such a merge.

Writes to the copies
--------------------

An APB write to a table is accepted only while CTRL.enable and STATUS.active
are both 0, as in revision C, and writes all three copies. The APB slave forms
one write strobe, at the end of an accepted write's access phase. Each copy
then decides for itself whether the strobe is for it:

* Each copy registers the setup-phase decode of the access in every pclk cycle
  (CTRL, CAL, THR or INJECT, and a write) together with the entry index, so its
  selects are 1 only in the access phase that follows a write's setup phase.
* A table entry of copy c loads the write data when the strobe, copy c's own
  CAL or THR select and its own index agree, and copy c's own CTRL.enable is 0.
* CTRL.enable of copy c loads pwdata[0] when the strobe and copy c's own CTRL
  select agree.

A transient on the shared strobe while the block runs therefore writes no
table copy, and one outside a write's access phase loads nothing at all. A
transient on the strobe in the access phase of a table write, while the block
is disabled, still writes that entry's three copies, and a transient on pwdata
in a write does the same with the wrong value. Software therefore reads the
tables back after loading them and before it sets CTRL.enable (integration
notes, section The SEU-tolerant derivative).

Scrubber
--------

The scrubber runs in pclk while the vote of CTRL.enable is 1. In each pclk
cycle it visits one calibration entry and one threshold entry: the calibration
entry named by the scrub index and the threshold entry named by its low five
bits. Every copy reads the visited entry of its own copy through a read-back
multiplexer of its own (one per table and copy), and votes the three
multiplexer outputs with its own voter. Where its own copy differs from its
vote, it opens that entry's clock gates and loads the vote at the edge that ends
the cycle. A transient in one multiplexer, voter or gate-enable path therefore
reaches at most one copy. A copy whose own scrub index differs from its vote
of the three indices skips the visit, since an upset index would point it at
another entry than the one voted, and a visit counts nothing in a cycle in
which the three indices differ. An index upset thus costs one visit of that
copy and changes no entry.

The index is 0 while the block is disabled. If the write that sets CTRL.enable
ends at pclk edge E, the vote is 1 from the next cycle and the visits are:

+---------------------------------+---------------------------------------+
| Entry                           | Visit, cycle ending at pclk edge      |
+=================================+=======================================+
| CAL[i], i < 64                  | E + 1 + i + 64 n, n = 0, 1, 2, ...    |
+---------------------------------+---------------------------------------+
| THR[j], j < 32                  | E + 1 + j + 32 n                      |
+---------------------------------+---------------------------------------+

So the whole calibration table is visited every 64 pclk cycles (1.28 us at 20
ns), the threshold table twice in that time. A cycle in which an injection
lands is not a visit: the index holds, and every later visit moves one cycle
on. When a write clears CTRL.enable at edge F, the cycle that ends at F is
still a visit, none follows, and the index is 0 from edge F + 1. The scrubber
stops while the block is disabled because the tables may be unwritten after
reset and software may be loading them.

A visit that finds the three copies of its calibration entry not all equal
counts one upset, and so does its threshold entry, so a cycle counts 0, 1 or
2. With two copies of one bit flipped before the scrubber arrives, the vote
has already flipped at the read ports, and the scrubber makes the third copy
agree with it and counts one upset. The block cannot tell this from a single
upset. Three copies that all differ in one bit cannot occur, since a bit has
two values.

Upset reporting
---------------

STATUS bit 2 (corrected) is set at the edge at which a visit counts an upset,
and stays 1 until software writes STATUS with bit 2 set. A set and a clear at
the same edge leave it set. UPSETS counts the upsets, saturates at 0xFFFF and
is cleared by any write. The upsets counted at the edge of the clearing write
are kept, so UPSETS then holds 0, 1 or 2:

    UPSETS' = min(0xFFFF, (write ? 0 : UPSETS) + found)

Both are cleared by the pclk reset.

Injection
---------

A write to INJECT names a table, an entry, a bit and a copy. Each copy
registers the fields at the end of the write's access phase, and at the next
pclk edge the named copy loads the entry with its own value, read through its
read-back multiplexer, with the named bit inverted. No copy scrubs in that
cycle. A write that names copy 3, a bit at or above the table's width (10 or
12) or a threshold entry of 32 or more flips nothing and does not delay the
scrubber. The flip changes no read port unless another copy of that bit
already differs, so the rule that a table does not change while active holds.
INJECT is accepted at any time, and software injects into two copies of a bit
only while the block is disabled, because the vote flips at once.

No APB table write can land at the same edge as an injection, since the
transfer after the INJECT write ends two edges after the flip at the earliest.
A scrub write and an APB table write cannot meet either, because one needs the
block enabled and the other disabled. An injection and a visit of the same
entry cannot meet, since the injection's cycle is not a visit. Where the
injection names the entry that the scrubber would have visited in that cycle,
the visit follows in the next cycle, finds the flipped copy and counts it.
Should an
upset make the three requests meet in one copy, its data bus takes the write
data first, then the scrub vote, then the injected value.

Enable and drop flag across the clocks
--------------------------------------

Each copy of CTRL.enable passes its own two-flop synchronizer into clk, cleared
by that copy's vote of the three clk reset synchronizers. The three second
stages are voted, and the vote is registered as active, which drives the
datapath and alone feeds the synchronizer that returns STATUS.active. A
synchronizer's first stage must see one register of the other domain and no
gate, and a voter in front of it could also glitch at the sampling edge. active
therefore follows CTRL.enable one clk cycle later than in revision C, from the
third or fourth clk edge after the pclk edge that wrote it. The drop flag and
its synchronizer are those of revision C. Every bound and crossing rule of
section Clock-domain crossings holds, with the registered votes as the sources.

The single-cell rule
--------------------

Apart from two exceptions, no single cell's output may reach the D,
scan-enable, reset or clock-gate enable pins of two copies of one protected
bit. The exceptions are the APB write data reaching the D pins in a write, and
the write strobe (with the cells that form it) reaching the enables. A cell that
reaches a copy only through one input of a majority voter does not count,
since the voter masks it. The rule holds the same for the cells that the
layout adds:

* Each copy has its own pclk and clk reset synchronizers, and votes the three
  of each pin itself (section Release). A transient on a shared reset would
  clear CTRL.enable, or the synchronizer and drop flag, in all three copies,
  and one on a single synchronizer clears none.
* The layout puts three buffers on each of the pins presetn, rst_n, scan_en
  and scan_mode, one per copy, and each drives only its copy's branch (copy 0's
  branch also the rest of the block). A transient on a shared scan_en buffer
  would load every copy from its scan input, and the reset synchronizers'
  scan-mode bypass makes scan_mode reach the resets.

A project check traces the fan-in of every copy's pins on the final netlist and
fails on any other shared cell. Another counts the copies in the netlist, and
a third measures the distance between the copies on the layout.

Floorplan of the derivative
---------------------------

The floorplan of eg_cluster_ihp is kept, with the slices at the tower pin pitch
and the pins in their released order (scan_in and scan_out are 15 wide). The
outline comes from the first synthesis, 710,252 um2 of cells and 121,797 um2
more after the scan swap, at 58 % and 2:1: 223 rows of 3,546 sites, a core of
1,702.08 x 842.94 um and a die of 1,716.48 x 858.06 um (1,472,826 um2, under
the limit of 1,600,000). The split of the height between the slice band and the
lower band follows each band's cell area. In the first synthesis the slice band
holds 316,780 um2 and the lower band 516,044 um2, which share the height evenly
at a slice band of 38 %. The lower band takes one point more (the slice band 37
%) because the votes leave the table block along it, and at 36 % the slice
strips no longer hold their registers. Both bands then start near 58 % (59.6 %
and 57.0 % in the release 1.8 layout, run record The SEU-tolerant derivative).

The tables sit at the bottom right of the lower band, beside the APB pins, in
eight entry groups of eight calibration and four threshold entries. The groups
stand in two rows of four tiles with a 65 um channel between the rows. Each
tile holds copy 0, the group's read voters, copy 1, voters again and copy 2,
side by side, each copy in a fence 51.36 um wide (three scan flops to a row)
with its own entry gates, and 17 um between neighbours. Every bit's three
flops are therefore at least 20 um apart, centre to centre. CTRL.enable, the
scrub index and the enable synchronizer of each copy are fenced with that
copy's entries of group 2. The layout keeps the nets inside the voters and the
four branched pins (presetn, rst_n, scan_en and scan_mode) out of repair until
the branches are built, and checks the branches after repair and again at
the end. The run record The SEU-tolerant derivative gives the figures of the
signed-off layout.

Scan of the derivative
----------------------

The package derives the pclk chain count from SEU_TMR (PCLK_SCAN_CHAINS, two
or six), and so do the constraints, which take the highest chains as pclk. The
derivative adds about 2,100 pclk scan flops, so the pclk domain needs six
chains under the limit of 600 flops, and the level has 15 (nine on clk).
