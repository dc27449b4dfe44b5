The SEU-tolerant derivative (eg_cluster_ihp_seu)
================================================

eg_cluster_ihp_seu is the 20-tower IHP block with its calibration and
threshold tables, CTRL.enable, the scrub index and the enable synchronizer in
three copies, read through majority voters and corrected by a scrubber
(specification, section The SEU-tolerant derivative). Its limits are those of
eg_cluster_ihp with at most 78,000 cells, a die of at most 1,600,000 um2 and
workload power of at most 37.7 mW, 110 % of eg_cluster_ihp's 34.26 mW in
revision C. This record covers the first synthesis, the floorplan, the tries
on the way to the signed-off layout, the project's checks, the function
checks and the comparison with eg_cluster_ihp at release 1.7. The figures of
the signed-off layout are those of the release 1.8 closing run (run record
Whole sign-off on both levels, section Release 1.8 closing run).

First synthesis against the estimate
------------------------------------

Synthesis keeps every copy, voter and reset synchronizer of the derivative as
a module of its own, since the copies and their voters compute equal functions
and a flat build would merge them. The table below splits the synthesized
netlist of the release commit (37,705 cells, 709,122 um2, at the slow corner
and before the scan swap) by instance path, beside the plan's estimate, which
counts scan flops at 63.5 um2 where synthesis maps the plain twin at 49.0 um2.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Plan's estimate (um2)
   * - table flops, three copies
     - 3,072
     - 150,494
     - 130,000 for the two added copies (scan flops)
   * - clock gates of the copies (two per entry and copy, one above them per copy)
     - 579
     - 17,859
     - 12,000 for the 384 added gates
   * - the copies' other logic: read-back multiplexers, decodes, injection, scrub index
     - 4,691
     - 48,405
     - 55,000 with the scrub voters and the counter
   * - the copies' own voters (scrub, index, CTRL)
     - 266
     - 2,097
     - (in the row above)
   * - read voters, one per entry
     - 3,072
     - 24,661
     - 20,000
   * - named control and APB cells
     - 104
     - 4,146
     -
   * - the rest (datapath, read ports, unnamed APB and control logic)
     - 25,921
     - 461,459
     -
   * - total
     - 37,705
     - 709,122
     - about 825,000 at the floorplan, after the scan swap

eg_cluster_ihp synthesizes to 26,724 cells and 516,955 um2 from the same
script, so the derivative adds 192,167 um2 before the scan swap. The floorplan
stage read 710,252 um2 of cells in the netlist that the outline was derived
from and 121,797 um2 more after the scan swap, 832,049 um2 against the plan's
825,000.

Floorplan and why
-----------------

The outline is that netlist's 832,049 um2 at 58 % and 2:1: 223 rows of 3,546
sites, a die of 1,716.48 x 858.06 um, 1,472,826 um2. By cell area the slice
band holds 316,780 um2 and the lower band 516,044 um2, which share the height
evenly at a slice band of 38 %. The lower band gets one point more (37 %),
since the votes leave the table block along it, and at 36 % the slice strips no
longer hold their registers. Both bands then start near 58 %:

.. list-table::
   :header-rows: 1

   * - Band at the floorplan (make seu-bands)
     - eg_cluster_ihp, share 0.55
     - eg_cluster_ihp_seu, share 0.37, first synthesis
     - eg_cluster_ihp_seu, share 0.37, release 1.8
   * - slice band
     - 54.9 %
     - 59.7 %
     - 59.6 %
   * - lower band
     - 62.4 %
     - 57.1 %
     - 57.0 %

The tables stand at the bottom right of the lower band, beside the APB pins,
in eight entry groups of eight calibration and four threshold entries, so that
the first levels of the read multiplexers stay within a group. The groups form
two rows of four tiles with a 65 um channel between the rows, and each tile is
copy 0, voters, copy 1, voters, copy 2, each copy fenced 51.36 um wide with its
entry gates. CTRL.enable, the scrub index and the enable synchronizer of each
copy are fenced with that copy's entries of group 2.

Tries
-----

About 45 layouts were judged, nearly all at global routing, in scratch
folders. The overflow came from the votes that cross the table block to the
slot read multiplexers at its left edge, and at the end from the gcells beside
the TopMetal1 straps' via stacks.

.. list-table::
   :header-rows: 1

   * - Try
     - Global-route overflow (first routes / after repair)
     - What it showed
   * - table block at 45 to 100 % of the width, slice band 0.41, the kit's adjustments
     - 771 / 732
     - the votes travel to read multiplexers at the block's left edge
   * - adjustments relaxed to 0.5 and 0.1
     - 318
     -
   * - read multiplexers held near the voters, in channels or in the row gap
     - 821 to 31,235
     - wire length up 10 to 50 %, dropped
   * - one column of tiles; two large groups
     - 62,874; 24,519
     - dropped
   * - no fences at all
     - 0
     - 595 of 1,024 bits had copies under 20 um apart, so the fences stay
   * - compact block with a channel between the rows, slice band 0.38
     - 5 to 57
     - every remaining overflow on the strap via columns
   * - the kit's 0.05 on Metal3 and Metal4, none on Metal5, 0.3 on Metal2, slice band 0.37
     - 1 / 0
     - taken
   * - first sign-off slack run
     - setup -0.195 ns on rst_n
     - copy 2's reset branch drives 1,150 um: buf_8 branch buffers
   * - second and third
     - slew 2.658, then 2.509 ns, limit 2.507
     - a vote's net to the read multiplexers read 14 % slower at sign-off: repair keeps 25 % of the slew and 20 % of the load limit in hand
   * - first whole sign-off
     - power 37.773 mW, limit 37.7
     - the table entries with their 576 gates took 2.68 mW of it: one gate per copy above the entry gates, 2.31 mW after

The first layout passed every other check of the whole sign-off, DRC included
(1,850 s), with setup at +0.202 ns and hold at +0.052 ns. With the gate above
the entry gates the next layout's worst setup path, a slot read multiplexer
(cal_index to s9_factor), fell to +0.020 ns in the flow's own extraction while
the global routes had read 0.7 ns more. Repair now keeps 0.45 ns of setup in
hand at placement and global routing (0.05 on the kit's other level), and the
ECO round 0.5 ns on the routed wires, which it did not need on the taken
layout (+0.710 ns in the flow's extraction).

Faults found on the way
-----------------------

The project's checks found each of these on an early netlist or layout, and
each was mended before the taken layout:

* The write strobe lost its name in the flat netlist, so the fan-in check could
  not allow it. The RTL keeps it (u_apb.write_accepted).
* Placement's repair used one scan_mode inverter for the reset synchronizers of
  two copies, and one rst_n buffer for copies 1 and 2. The four branched pin
  nets are now held whole from global placement until the branches are built.
* Repair reused an inverter inside copy 0's scrub voter to drive copy 1's
  compare logic, so one cell reached the gate enables of two copies of 640
  calibration bits. The nets inside every voter are now held from global
  placement on.
* In an early placement the placer's scan_en buffer tree served all three
  copies, before the per-copy buffers existed.
* CTRL.enable, the scrub index and the enable synchronizer copies stood 4 to
  20 um apart until they were fenced.
* A copy whose scrub index was upset would have written the visited entry's
  vote into another entry of its own, costing four counted upsets (force
  bench). The copy now skips a visit in which its index differs from its
  vote, and such a visit counts nothing.

Checks and their bad inputs
---------------------------

Each project check of the derivative was seen to fail on bad inputs made from
the real netlists and layouts before it was trusted:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure
   * - copies in the netlist (seu-copies)
     - one copy of calibration entry 7 bit 3 deleted; a scrub index flop renamed to copy 3; two threshold copies given one D net
     - copy 2 missing; outside the entries, bits or copies; share the D net
   * - fan-in of every copy (seu-fanin)
     - one new buffer in front of every load of scan_en, presetn, rst_n or scan_mode; on the final netlist, the loads of branches 1 and 2 moved onto branch 0; copy 1's CTRL voter given copy 0's net twice
     - the buffer reaches two copies of 1,024, 7, 2 or 9 bits; port_branch_scan_en_0 and the others named; the voter depends on 2 inputs, not 3
   * - distance between copies (seu-distance)
     - copy 1 of calibration entry 7 bit 3 moved 5 um beside copy 0
     - copies 0 and 1 5.00 um apart
   * - band utilization (seu-bands)
     - a placement blockage over most of the lower band
     - lower band at 218.7 %
   * - force bench (sim-force)
     - a copy without its CTRL write guard; no saturation of UPSETS; a clear that loses the count; CTRL without its reload from the vote; active without the vote; the scrub index guard removed
     - each fails the bench
   * - power split (power-split)
     - an instance table cut to its first 100 lines; no table
     - the instances sum to 0.000 mW against 34.260; cannot read

The fan-in check is structural: it counts a path whether or not it can switch,
trusts the voters' instance names and three-input shape, takes the strobe by
its net name and does not trace clock pins, the clock tree or scan data. The
distance check measures cell centres of the copy flops, not of their gates,
multiplexers or voters. The band check counts hard blockages alone.

Function
--------

The model gains SEU_TMR with the copies, the scrubber and the new registers,
cycle-exact in pclk, and 33 new model tests (139 in all pass). The released
vector folders are byte for byte as before (make vectors-check), and
tests/cases/ihp_seu is made from the same seeds. A bench has at most twelve
runs, so the derivative plays regions_random and region_edges in one run and
gains the case seu, which holds every new scenario: injection into each copy of
calibration and threshold entries during the sustained workload, two copies of
one bit flipped while disabled, each reset alone in mid-scrub with an injection
and a table write in the first cycle after it, a visit meeting an injection,
CTRL.enable falling in mid-scrub and UPSETS clearing. Every case passes on the
RTL and, in sign-off's gate-level simulation, on the synthesized and the final
netlists.

Two cases need forces on internal nets and run on the RTL alone, in the force
bench (make sim-force, 951 checks, in CI): the write strobe pulsed while the
block is enabled changes no copy (review item S1), single-copy upsets of CTRL,
the scrub index and the enable synchronizer are masked, and UPSETS saturates at
0xFFFF and clears.

Sign-off's mutants on the derivative reach the bar with two survivors, both
the pclk reset of copy 1 or copy 2 stuck at 0. Such a copy loads the vote of
the other two one edge after they clear, and its decodes, injection registers
and scrub index are idle during a reset, so no output, STATUS, UPSETS or
read-back shows it. This is argued, not proved. Coverage is 100 % of lines and
branches.

At SEU_TMR 0 the RTL was proved equal to release 1.7's by the project's
equivalence check on eg_cluster_ihp, eg_cluster_asap7 and eg_cluster16_asap7,
and the four released netlists are byte for byte as before. The derivative's
routed netlist is proved equal to its RTL (make equiv-final).

The layout
----------

The taken layout was built by ``make LEVEL=eg_cluster_ihp_seu signoff-level``
from a clean clone of d510722 and passed sign-off with 28 checks (run record
Whole sign-off on both levels, section Release 1.8 closing run). Its detailed
routing left one Metal1 short to VSS beside the A2 pin of an a21o cell and 57
antenna violations, and the ECO round moved that one cell by a site and routed
61 nets again, after which the router's check and the antenna check read 0.
The project's checks on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - copies (seu-copies)
     - 3,099 copies of 1,033 bits, none missing, extra or merged; 110 voters of 1,113 bits
   * - fan-in (seu-fanin)
     - pass: D 3,099, RESET_B 3,099, SCE 3,093 and gate GATE and SCE pins traced; the strobe stopped at 3 CTRL D pins and 6,144 gate GATE pins, the write data at 3,075 D pins
   * - distance (seu-distance)
     - tables at least 33.60 um (medians 52.62 and 51.66 um), CTRL 68.16 um, enable synchronizer 64.84 and 69.56 um, scrub index 68.16 um
   * - bands (seu-bands)
     - 59.6 % and 57.0 %
   * - scan shift
     - 15 chains, 9 on clk of at most 582 flops, 6 on pclk of 534 to 538
   * - four-state reset
     - pass, 11 candidates
   * - slice report, layout figures, floorplan and scan check
     - pass

Against eg_cluster_ihp
----------------------

eg_cluster_ihp's figures are those of release 1.7, which the release 1.8
closing run reproduced on the same GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - eg_cluster_ihp
     - eg_cluster_ihp_seu
   * - synthesis: cells, area
     - 26,724, 516,955 um2
     - 37,705, 709,122 um2
   * - placed cells, cell area
     - 32,573, 677,423 um2
     - 46,549, 938,491 um2
   * - outline
     - 1466.88 x 733.32 um, 1,075,692 um2
     - 1716.48 x 858.06 um, 1,472,843 um2
   * - utilization at the floorplan, slice band and lower band; final
     - 54.9 % and 62.4 %; 65.0 %
     - 59.6 % and 57.0 %; 65.4 %
   * - workload power: table entries and their gates
     - 1.010 mW
     - 2.313 mW
   * - the copies' own logic (scrubber, decodes, injection, CTRL)
     - none
     - 0.597 mW
   * - read voters
     - none
     - 0.000 mW
   * - clock tree
     - 9.727 mW
     - 9.200 mW
   * - the rest
     - 23.523 mW
     - 24.318 mW
   * - total (goal)
     - 34.260 mW
     - 36.428 mW (at most 37.7)
   * - setup at the slow corner; hold, worst corner
     - +0.752 ns; +0.061 ns
     - +0.548 ns; +0.036 ns
   * - hold buffers
     - 232
     - 243
   * - wire length; the voters' inputs
     - 1,957,268 um
     - 3,955,294 um; read voters 344,527 um (8.71 %), scrub voters 18,977 um (0.48 %)
   * - global-route overflow, first routes; after repair
     - 1,755 tracks on 1,226 edges; 6
     - 6,392 tracks on 3,900 edges; 9
   * - static IR drop
     - 0.36 %
     - 0.33 %
   * - scan chains
     - 11 (2 on pclk), at most 582 flops
     - 15 (6 on pclk), at most 582 flops
   * - clk arrival spread, slow corner
     - 167.1 ps
     - 185.8 ps
   * - pclk arrival spread, slow corner
     - 120.5 ps
     - 274.7 ps

The split comes from make power-split on each sign-off run. The read voters
take no power in the workload, since the tables do not change while the block
runs. The table entries with their gates take 1.3 mW more than on
eg_cluster_ihp, and the first layout, without the three gates above the entry
gates, measured 2.68 mW there. The rest, the datapath among it, takes 0.8 mW
more, and the clock tree 0.5 mW less. We did not trace these two figures to
their nets. The pclk tree now reaches 579 gates spread over the table block,
which widens the pclk spread; sign-off's clocks check passes on both.

The released levels
-------------------

The four released levels were rebuilt from the new RTL. Their netlists are byte
for byte as before, since eg_cluster chooses the derivative's modules by a
define under the released instance names, and so are their GDS:
eg_cluster_asap7 2b097a8fe5107ec5, eg_cluster_ihp ae2cf9db12f7b8d7,
eg_cluster16_asap7 90bb108fd045fe19 and the grade 198f7c1c51ea7b39 (SHA-256,
first 16 digits), in the clean clone of 666063b and again in the checkout at
d510722, whose ECO round only acts where the router left violations. The
grade's patch was written again on the new testbench and generator, and its
vectors came out the same.

Hand-off package
----------------

``make LEVEL=eg_cluster_ihp_seu handoff handoff-check handoff-compare`` in the
clone of d510722 built the package (GDS, abstract LEF, Liberty views and SPEF
at the three corners, the final netlist, the stand-alone constraints, 15 scan
chains), read it back with only the kit beside it (pass, 495 pins, LEF against
GDS) and timed the views against the sign-off run: every port group within 6
ps (limit 30 ps), and every register-to-register slack of the stand-alone
constraints equal to the project's.

What failed or was not run
--------------------------

* The first whole sign-off of the derivative failed its power goal (37.773 mW);
  the gate above each copy's entry gates mended it.
* The closing run's layout of the derivative at 666063b failed antenna, routing
  and LVS on the router's short; the ECO round of d510722 mended it, and the
  closing run was stopped after the fourth released level had passed.
* The four released levels were not signed off again at d510722. They passed
  ``make signoff`` and ``--release`` in the clone of 666063b, and the derivative
  in the clone of d510722.
* The derivative's UPSETS saturation is reached only in the force bench, so
  sign-off's coverage of the derivative is 99.4 % of lines and 98.4 % of
  branches.
* The lockstep bench was not run on the derivative, whose register map and
  enable timing differ from revision B's by design.
* The DRC density rules were not checked (sign-off's note).
