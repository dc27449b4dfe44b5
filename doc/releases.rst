===================
eg_cluster releases
===================

eg_cluster was released eight times before the SEU-tolerant derivative, as releases 1.0 to 1.7,
and the derivative came with release 1.8. This document keeps the derivative's targets at release
1.8, the targets tables of the levels as they stood at release 1.7 (revision C of
all four levels), at release 1.6 (all four levels and the ECO 2
levels) and at release 1.5 (revision B, ECO 2 and ECO 1), and the record of each release: its
closing run, what it closed and what it left open. The release 1.6 commit 08313db builds every
configuration of releases 1.4 to 1.6.

Targets of the derivative at release 1.8
========================================

Figures are sign-off's or the project's checks' in ``make LEVEL=eg_cluster_ihp_seu signoff-level``
from a clean clone of d510722 (run record Whole sign-off on both levels, section Release 1.8
closing run), unless the row names another run. Release 1.9 replaced this layout (run record The
derivative's reset vote).

.. list-table::
   :header-rows: 1

   * - Target
     - eg_cluster_ihp_seu
     - Run
   * - workload power at the typical corner, at most 85 % of release 1.6 (release 1.6's figure)
     - 36.43 mW, at most 37.7, 110 % of eg_cluster_ihp's 34.26 (its own goal)
     - signoff (goals)
   * - main clock, setup at the slow corner (1.0 GHz, the grade 1.25 GHz, SS 0.63 V 100 C; 6.0 ns slow 1.08 V 125 C)
     - +0.548 ns
     - signoff
   * - APB clock (200 MHz; 50 MHz), both modes and corners
     - met
     - signoff
   * - hold at every corner, both modes (project's target +10 ps on ASAP7)
     - +0.036 ns
     - signoff
   * - shift mode (100 MHz; 25 MHz), setup at the slow corner
     - +12.78 ns
     - signoff
   * - port budgets, drivers, loads, uncertainty, 5 % derates
     - met
     - signoff (sdc, constrained)
   * - latency, at most 14 cycles; cycles per region, at most 24
     - 13; 24
     - bench workload run
   * - every bench case, cutoff included, on the RTL and the final netlist; routed netlist proved equal to the RTL
     - passes (its own folder, case seu added); proved
     - signoff (bench, gatesim, equiv, rtl), equiv-final
   * - revision C against revision B with ECO 2, every output every cycle
     - not run: the derivative reads differently at CONFIG, STATUS and the free offsets
     - lockstep (checkout)
   * - placed cells (the grade's ceiling 52,000); clock gates
     - 46,549 (ceiling 78,000); 730
     - signoff, synthesis
   * - hold buffers (release 1.6)
     - 243 (eg_cluster_ihp 232)
     - final netlist
   * - utilization 58 % at the floorplan, 2:1 outline
     - 59.6 % and 57.0 % by band, 65.4 % final
     - floorplan, signoff
   * - outline (die area locked: at most 7,251, 1,075,700, 6,430 and 7,400 um2), as released
     - 1716.48 x 858.06 um, 1,472,843 um2 (at most 1,600,000)
     - signoff (goals)
   * - wire length
     - 3,955,294 um (read voters' inputs 8.7 %)
     - signoff
   * - SLVT at most 35 % of cells
     - no SLVT in the kit
     - project checks
   * - static IR drop, 3 % and 2 % per rail
     - 0.33 %
     - signoff
   * - bit slices
     - 3,428 registers, none outside its slice
     - project checks (slice report)
   * - DRC and LVS
     - 0 markers on the whole die, LVS clean
     - signoff, drc-windows (checkout draws, run record DRC windows on ASAP7)
   * - scan chains of at most 600 flops, shift through every chain
     - 15 chains (6 on pclk), at most 582 flops, all shift
     - project checks
   * - no control output unknown after reset, with the block running and STATUS read
     - pass, 11 candidates
     - project checks (four-state)
   * - floorplan, scan and spare-cell check on the final layout
     - pass
     - project checks (check-final)
   * - mutants, coverage
     - 100 % (control 18 of 20, two survivors, section Release 1.8), 99.4 % lines and 98.4 % branches (UPSETS saturation only in the force bench)
     - signoff
   * - hand-off package: LEF against GDS; views against sign-off
     - pass, 495 pins; within 6 ps
     - handoff-check, handoff-compare (checkout; the derivative in the clone of d510722)
   * - strip of eight timed flat: inside each instance against alone; halo arcs, views against flat
     - not made (16-tower levels only)
     - strip-timing (checkout package)
   * - copies of every protected bit; fan-in of every copy (one cell reaches two copies only as the write data or the strobe); copies at least 20 um apart; bands at most 65 % at the floorplan
     - 3,099 copies of 1,033 bits, 110 voters; pass; 33.60 um at the least; 59.6 % and 57.0 %
     - project checks (seu-checks)
   * - cases that force internal nets: strobe pulsed while enabled, single-copy upsets, UPSETS saturation
     - 951 checks pass on the RTL
     - force bench (sim-force, CI)
   * - clk and pclk arrival spread at the slow corner
     - 185.8 and 274.7 ps
     - project checks (layout figures)

Release 1.8
===========

Release 1.8 adds the SEU-tolerant derivative eg_cluster_ihp_seu and leaves the four released levels
with the GDS of release 1.7. Its closing run passed the four released levels in a clean clone of
666063b and the derivative in one of d510722 (run record Whole sign-off on both levels, section
Release 1.8 closing run).

Closed in release 1.8: the SEU-tolerant derivative eg_cluster_ihp_seu, specified before its RTL
(specification, section The SEU-tolerant derivative; interface, section Registers of the
SEU-tolerant derivative; integration notes, section The SEU-tolerant derivative; review items S1 to
S6); the model with SEU_TMR and its own vector folder from the same seeds, the released folders
byte for byte; the RTL in modules that only the derivative's file list names, proved equal to
release 1.7's at SEU_TMR 0, with the four released netlists and GDS byte for byte as before; its
layout with SIGNOFF PASS and the power goal, and the project's checks of the copies (counted,
fan-in traced, spaced at least 20 um, bands at most 65 %), each seen to fail on bad inputs; the
force bench on the RTL for the cases that need internal nets; CI through placement with those
checks, the equivalence proof, the function checks and the early sign-off.

Open, each with its cause:

* The closing run of release 1.8 was not one invocation for all five levels. ``make signoff`` from a
  clean clone of 666063b passed the four released levels, with GDS byte for byte as in release
  1.7, and failed the derivative on one Metal1 short and 55 antenna violations that detailed
  routing left; it was stopped there. The ECO round that mends them came in d510722, and the
  derivative's ``make signoff-level`` from a clean clone of d510722 passed. ``signoff run --release``
  then passed on all five, the released levels in the clone of 666063b and the derivative in the
  clone of d510722. The released levels were rebuilt in the checkout at d510722 to the same GDS
  (run record Whole sign-off on both levels, section Release 1.8 closing run).
* Two mutants survive on the derivative: the pclk reset of copy 1 or copy 2 stuck at 0. The copy
  loads the vote of the other two one edge after they clear, so nothing shows it; argued, not
  proved.
* The drop flag, UPSETS and STATUS.corrected outlast a region but stay single, since the logic
  that sets them exists once (specification, section Protected state).
* The fan-in check is structural and trusts the voters' names and shape and the strobe's net name;
  the distance check measures the copies' flops, not their gates, multiplexers or voters.
* The derivative's pclk arrival spread is 275 ps (eg_cluster_ihp 121 ps), since the tree now
  reaches 579 gates over the table block; its clk spread is 186 ps against the tree's 150 ps
  target (eg_cluster_ihp 167 ps). Sign-off's clocks check passes.
* The derivative's global routes end with 9 tracks of overflow on the TopMetal1 strap via columns
  (eg_cluster_ihp 6); detailed routing and the ECO round close them.
* The IHP clk arrival spread of eg_cluster_ihp stays 167 ps against the tree builder's 150 ps
  target (run record Revision C).
* Hold buffers on eg_cluster16_asap7 (710) and the grade (582) stay above release 1.6's.
* A copy of the RTL without s4_valid in the stage 5 enable, and the mutant that holds one term of
  that enable at 1, change no output; only the power figure covers them.
* From release 1.5 the abstract reserves the signal-routing layers whole, so a top can no longer
  route over the block on M1 to M7 (Metal1 to Metal5) through gaps in its wiring.
* The Liberty views hold each reset as an ordinary setup arc, since the view writer drops every
  max delay, so the chip must restate the reset bounds.
* Carried from earlier releases: the strip's assumptions, the scan shift check's blindness to swaps
  inside a chain, the four-state check's one enable and one region, mutant survivors that no input
  can show (ten redundant qualifiers of the drop bit among them, argued, not proved), one
  slot-energy bit at 20 towers on ASAP7 that no vector shows, the ASAP7 read-rule reads of case
  dropped, SCAN_CHAINS from a count, the model's default of 16 towers, and the chip's clock ratio
  and reset order.

Nothing stood in signoff/pending.

Targets at release 1.7
======================

Figures are sign-off's or the project's checks' in the closing run of release 1.7, one ``make
signoff`` from a clean clone of 2d29621 that built and signed off all four levels (run record Whole
sign-off on both levels, section Release 1.7 closing run), unless the row names another run. The
run record Revision C has the measurement before the change, the tries and the comparison with
release 1.6 level by level. Release 1.8 rebuilt these four levels from the same function and
signed them off again with the same GDS (run record The SEU-tolerant derivative).

.. list-table::
   :header-rows: 1

   * - Target
     - eg_cluster_asap7
     - eg_cluster_ihp
     - eg_cluster16_asap7
     - eg_cluster16_1250_asap7
     - Run
   * - workload power at the typical corner, at most 85 % of release 1.6 (release 1.6's figure)
     - 6.21 mW, at most 7.66 (9.02)
     - 34.26 mW, at most 41.59 (48.93)
     - 5.02 mW, at most 5.96 (7.02)
     - 6.32 mW, at most 7.64 (9.00)
     - signoff (goals)
   * - main clock, setup at the slow corner (1.0 GHz, the grade 1.25 GHz, SS 0.63 V 100 C; 6.0 ns slow 1.08 V 125 C)
     - +41.3 ps
     - +0.752 ns
     - +49.7 ps
     - +31.4 ps
     - signoff
   * - APB clock (200 MHz; 50 MHz), both modes and corners
     - met
     - met
     - met
     - met
     - signoff
   * - hold at every corner, both modes (project's target +10 ps on ASAP7)
     - +14.1 ps
     - +0.061 ns
     - +13.9 ps
     - +13.5 ps
     - signoff
   * - shift mode (100 MHz; 25 MHz), setup at the slow corner
     - +3.41 ns
     - +12.70 ns
     - +3.31 ns
     - +3.68 ns
     - signoff
   * - port budgets, drivers, loads, uncertainty, 5 % derates
     - met
     - met
     - met
     - met
     - signoff (sdc, constrained)
   * - latency, at most 14 cycles; cycles per region, at most 24
     - 13; 24
     - 13; 24
     - 13; 24
     - 13; 24
     - bench workload run
   * - every bench case, cutoff included, on the RTL and the final netlist; routed netlist proved equal to the RTL
     - passes; proved
     - passes; proved
     - passes (cutoff as column_edges_cutoff); proved
     - passes (the same); proved
     - signoff (bench, gatesim, equiv, rtl), equiv-final
   * - revision C against revision B with ECO 2, every output every cycle
     - 3 x 100,000 and 2,000,000 cycles, no mismatch
     - the same
     - the same
     - the same
     - lockstep (checkout)
   * - placed cells (the grade's ceiling 52,000); clock gates
     - 26,635; 343
     - 32,573; 343
     - 23,547; 319
     - 26,340; 319
     - signoff, synthesis
   * - hold buffers (release 1.6)
     - 718 (737)
     - 232 (238)
     - 710 (549)
     - 582 (497)
     - final netlist
   * - utilization 58 % at the floorplan, 2:1 outline
     - 58.5 %, 64.8 % final
     - 58.3 %, 65.0 %
     - 58.2 %, 64.5 %
     - 58.3 %, 64.6 %
     - floorplan, signoff
   * - outline (die area locked: at most 7,251, 1,075,700, 6,430 and 7,400 um2), as released
     - 120.42 x 60.21 um, 7,250 um2
     - 1466.88 x 733.32 um, 1,075,692 um2
     - 113.40 x 56.70 um, 6,429.78 um2
     - 118.26 x 59.13 um, 6,992.7 um2
     - signoff (goals)
   * - wire length
     - 156,991 um
     - 1,957,268 um
     - 139,025 um
     - 146,390 um
     - signoff
   * - SLVT at most 35 % of cells
     - 0 %
     - no SLVT in the kit
     - 0 %
     - 3.2 % (835 cells)
     - project checks
   * - static IR drop, 3 % and 2 % per rail
     - 0.58 %
     - 0.36 %
     - 0.65 %
     - 0.62 %
     - signoff
   * - bit slices
     - 3,428 registers, none outside its slice
     - the same
     - 2,784 registers, none outside
     - the same
     - project checks (slice report)
   * - DRC and LVS
     - 0 markers on all 91 windows, LVS clean
     - 0 markers on the whole die, LVS clean
     - 0 markers on all 72 windows, LVS clean
     - 0 markers on all 72 windows, LVS clean
     - signoff, drc-windows (checkout draws, run record DRC windows on ASAP7)
   * - scan chains of at most 600 flops, shift through every chain
     - 11 chains, at most 582 flops, all shift
     - the same
     - 10 chains, at most 558, all shift
     - the same
     - project checks
   * - no control output unknown after reset, with the block running and STATUS read
     - pass, 11 candidates
     - pass
     - pass
     - pass
     - project checks (four-state)
   * - floorplan, scan and spare-cell check on the final layout
     - pass
     - pass
     - pass
     - pass
     - project checks (check-final)
   * - mutants, coverage
     - 100 %, 100 % lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
     - 100 %, 100 %
     - signoff
   * - hand-off package: LEF against GDS; views against sign-off
     - pass, 487 pins; within 1.2 ps
     - pass, 487 pins; within 11 ps
     - pass, 445 pins; within 1.3 ps
     - pass, 445 pins; within 1.6 ps
     - handoff-check, handoff-compare (checkout)
   * - strip of eight timed flat: inside each instance against alone; halo arcs, views against flat
     - not made (16-tower levels only)
     - not made (16-tower levels only)
     - 0.00 ps; within 1.01 ps
     - 0.00 ps; within 0.96 ps
     - strip-timing (checkout package)

On the 16-tower levels the equivalence check of sign-off leaves a few ring-sum compare points to
20,000 random cycles and passes with a note; the project's proof of the routed netlist (``make
equiv-final``, part of ``make signoff``) covers them.

Release 1.7
===========

Release 1.7 is revision C of all four levels: ECO 2 in the RTL and clock gates on each core
column's sums of stages 5 to 7. The closing run of release 1.7 is one ``make signoff`` from a clean
clone of the release commit 2d29621 that built and signed off all four levels, then ``signoff run
--release`` on each (run record Whole sign-off on both levels, section Release 1.7 closing run).

Closed in release 1.7: ECO 2 in the RTL with the vectors made again from the locked generator; the
column gates of stages 5 to 7 with the enables of the specification (section Column sums of stages
5 to 7); the power goal on all four levels, 28 to 31 % under release 1.6; the lockstep run against
revision B with ECO 2, which failed on a copy whose stage 5 enable read the held compare bits; the
grade's patch written again on the revision C testbench and applied alone (review finding C1); one
gate per 27-flop group with the tree builder's buffers below it on IHP, every clock net at 8 pins
or fewer (C2); the stage 7 gates beside their flops (C3); the scan_en tree sized under the shift
constraints, after sign-off had found it over the slew limit on the grade; the routed netlist of
every level proved equal to the RTL; and the call of the equivalence proof by its tool-named make target in the ECO 2 make rules, which
left main with the ECO 2 stages.

Open, each with its cause:

* The IHP clk arrival spread is 167 ps against the tree builder's own 150 ps target. The gated
  registers arrive about 60 ps after the free ones through the gate stage; a tighter skew bound,
  the router's repair of the routed tree and a tree built on extraction-correlated estimates did
  not move it (run record Revision C). Sign-off's clocks check passes.
* Hold buffers on eg_cluster16_asap7 rose from 549 to 710 and on the grade from 497 to 582,
  because stages 5, 6 and 7 now sit behind different gates; hold is met at every corner.
* A copy of the RTL without s4_valid in the stage 5 enable, and the mutant that holds one term of
  that enable at 1, change no output; only the power figure covers them.
* From release 1.5 the abstract reserves the signal-routing layers whole, so a top can no longer
  route over the block on M1 to M7 (Metal1 to Metal5) through gaps in its wiring.
* The Liberty views hold each reset as an ordinary setup arc, since the view writer drops every
  max delay, so the chip must restate the reset bounds.
* Carried from earlier releases: the strip's assumptions, the scan shift check's blindness to swaps
  inside a chain, the four-state check's one enable and one region, mutant survivors that no input
  can show (ten redundant qualifiers of the drop bit among them, argued, not proved), one
  slot-energy bit at 20 towers on ASAP7 that no vector shows, the ASAP7 read-rule reads of case
  dropped, SCAN_CHAINS from a count, the model's default of 16 towers, and the chip's clock ratio
  and reset order.

Nothing stands in signoff/pending.

Nothing stood in signoff/pending.


Targets at release 1.6
======================

Figures are sign-off's or the project's checks' in the closing run of release 1.6, one ``make
signoff`` from a clean clone of 08313db that built and signed off all seven configurations (run
record Whole sign-off on both levels, section Release 1.6 closing run), unless the row names
another run. The revision B and ECO 2 layouts came out byte for byte as released, so their figures
are those of releases 1.4 and 1.5. Where ECO 2 differs from revision B, the cell gives revision
B's figure first and the ECO 2 figure after it. The grade's run record is The 1.25 GHz grade of
the 16-tower level. Earlier releases' figures, the ECO 2 levels' own targets and the ECO 1 levels
are in this document.

.. list-table::
   :header-rows: 1

   * - Target
     - eg_cluster_asap7
     - eg_cluster_ihp
     - eg_cluster16_asap7
     - eg_cluster16_1250_asap7
     - Run
   * - main clock, setup at the slow corner (1.0 GHz, the grade 1.25 GHz, SS 0.63 V 100 C; 6.0 ns slow 1.08 V 125 C)
     - +62.8 ps; ECO 2 +62.7 ps
     - +0.596 ns
     - +34.9 ps
     - +27.0 ps
     - signoff
   * - APB clock (200 MHz; 50 MHz), both modes and corners
     - met
     - met
     - met
     - met
     - signoff
   * - hold at every corner, both modes (project's target +10 ps on ASAP7)
     - +14.0 ps; ECO 2 +14.1 ps
     - +0.046 ns
     - +13.9 ps
     - +13.8 ps
     - signoff
   * - shift mode (100 MHz; 25 MHz), setup at the slow corner
     - +3.38 ns
     - +13.75 ns
     - +3.42 ns
     - +3.23 ns
     - signoff
   * - port budgets, drivers, loads, uncertainty, 5 % derates
     - met
     - met
     - met
     - met
     - signoff (sdc, constrained)
   * - latency, at most 14 cycles; cycles per region, at most 24
     - 13; 24
     - 13; 24
     - 13; 24
     - 13; 24
     - bench workload run
   * - case cutoff (ECO 2 and the grade) in the bench and gate-level simulation; equivalence of the layout to its RTL
     - passes; proved
     - passes; proved
     - passes (as column_edges_cutoff); proved
     - passes (as column_edges_cutoff); proved
     - signoff (bench, gatesim, equiv, rtl)
   * - placed cells (the grade's ceiling 52,000)
     - 26,447
     - 32,269
     - 23,262
     - 26,063
     - signoff
   * - spare cells and tie cells, 32 groups; their Liberty area
     - 544 + 160; 80.2 um2
     - 544 + 160; 9,695 um2
     - 544 + 160; 80.2 um2
     - 544 + 160, the same cells
     - revision-b (check-final)
   * - hold buffers
     - 737
     - 238
     - 549
     - 497
     - revision-b
   * - workload power at the typical corner
     - 9.02 mW
     - 48.93 mW
     - 7.02 mW
     - 9.00 mW
     - signoff
   * - utilization 58 % at the floorplan, 2:1 outline
     - 58.2 % after the scan swap, 64.4 % final
     - 58.0 %, 64.4 %
     - 58.0 %, 64.0 %
     - 58.0 % after the scan swap, 64.0 % final
     - floorplan, signoff
   * - outline (die area locked: at most 7,251, 1,075,700, 6,430 and 7,400 um2)
     - 120.42 x 60.21 um, 7,250 um2
     - 1466.88 x 733.32 um, 1,075,692 um2
     - 113.40 x 56.70 um, 6,429.78 um2
     - 118.26 x 59.13 um, 6,992.7 um2
     - signoff (goals)
   * - wire length
     - 157,007 um; ECO 2 157,158 um
     - 1,976,035 um; ECO 2 1,977,668 um
     - 137,443 um; ECO 2 137,564 um
     - 142,807 um
     - signoff
   * - SLVT at most 35 % of cells
     - 0 % (RVT and LVT only)
     - no SLVT in the kit
     - 0 %
     - 2.6 % (678 cells; LVT 9.4 %)
     - project checks
   * - static IR drop, 3 % and 2 % per rail
     - 0.69 %
     - 0.39 %
     - 0.58 %
     - 0.65 %
     - signoff
   * - bit slices
     - 3,428 registers, none outside its slice
     - the same
     - 2,784 registers, none outside
     - 2,784 registers, none outside
     - project checks (slice report)
   * - DRC and LVS
     - 0 markers on all 91 windows, LVS clean; ECO 2 0 markers on the 9 windows that its nets cross
     - 0 markers on the whole die, LVS clean, revision B and ECO 2
     - 0 markers on all 72 windows, LVS clean; ECO 2 0 markers on the 7 crossed windows
     - 0 markers on all 72 windows, LVS clean
     - signoff, drc-windows
   * - scan chains of at most 600 flops, shift through every chain
     - 11 chains, at most 582 flops, all shift
     - the same
     - 10 chains, at most 558, all shift
     - 10 chains, at most 558, all shift
     - project checks
   * - no control output unknown after reset, with the block running and STATUS read
     - pass, 11 candidates
     - pass
     - pass
     - pass, 11 candidates
     - project checks (four-state)
   * - floorplan, scan and spare-cell check on the final layout (ECO 2 with its used-spare list)
     - pass
     - pass
     - pass
     - pass
     - project checks (check-final)
   * - mutants, coverage
     - 100 %, 100 % lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
     - 100 %, 100 % lines and branches
     - signoff
   * - hand-off package: LEF against GDS; views against sign-off
     - pass, 487 pins; within 1.9 ps
     - pass, 487 pins; within 12.0 ps
     - pass, 445 pins; within 1.2 ps
     - pass, 445 pins; within 1.3 ps
     - handoff-check, handoff-compare (checkout)
   * - strip of eight timed flat: inside each instance against alone; halo arcs, views against flat
     - not made (16-tower levels only)
     - not made (16-tower levels only)
     - 0.00 ps; within 0.89 ps, ECO 2 within 0.90 ps
     - 0.00 ps; within 0.99 ps
     - strip-timing (checkout package)

On the 16-tower levels the equivalence check of sign-off leaves a few ring-sum compare points to
20,000 random cycles (18 of 16,639 on eg_cluster16_asap7, 19 on the grade), which it passes with a
note; the project's own proof of the placed netlist (make equiv-placed, in CI) leaves none.

ASAP7 maps the RTL to fewer cells than IHP because its library has full adders and AND-OR cells of
up to eight inputs, each of which takes the place of several of IHP's smaller gates (run record
First synthesis and the NUM_ETA choice).

Release 1.6
===========

Release 1.6 adds the grade and leaves the three revision B levels and their ECO 2 levels as
release 1.5 signed them off. The closing run of release 1.6 is one ``make signoff`` from a clean
clone of the release commit 08313db that builds and signs off all seven configurations, then
``signoff run --release`` on each (run record Whole sign-off on both levels, section Release 1.6
closing run). Revision B was first signed off at a503a2d (release 1.4) and ECO 2 at 6820be3
(release 1.5).

Closed for the grade: the function of revision B with ECO 2 at 0.8 ns (bench and gate-level
simulation of every case, 13 cycles of latency and 24 per region, mutants and coverage at 100 %),
synthesis at 800 ps with every stage's logic within 566 ps and the netlist proved equal to the RTL,
every class of paths met after the clock tree with 2.6 % SLVT and no faster flop, SIGNOFF PASS in
the closing run and under ``--release``, the project's checks on the final layout, DRC with no marker on all 72 windows (the run's own draw and further seeds, run record DRC windows on ASAP7), LVS clean, the
hand-off package read back and within 1.3 ps of sign-off, the strip of eight timed flat at 0.8 ns
(inside 0.00 ps, halo arcs within 0.99 ps), and the grade's copy, flow through placement, early
sign-off and function checks in CI (run record The 1.25 GHz grade of the 16-tower level).

Open, each with its cause:

* On the 16-tower levels sign-off's equivalence check leaves a few ring-sum compare points to
  random simulation (18 of 16,639 on eg_cluster16_asap7, 19 on the grade) and passes with a note;
  the project's own proof covers the placed netlist, not the routed one.
* From release 1.5 the abstract reserves the signal-routing layers whole, so a top can no longer
  route over the block on M1 to M7 (Metal1 to Metal5) through gaps in its wiring.
* Mutant survivors of ECO 2's extra draws lie off its changed line and got no new test.
* The Liberty views hold each reset as an ordinary setup arc, since the view writer drops every
  max delay, so the chip must restate the reset bounds.
* The ASAP7 regressions of revision B against release 1.2 (setup, hold buffers, clock power) were
  read but not traced to a fix, and the IHP clk spread is 176 ps against the tree's 150 ps target.
* flow/eco2.mk calls the equivalence proof by its tool-named make target rather than by ``equiv``,
  against the rule that only tools/ names the tools; it was found after the closing commit and is
  left for the next release so that main keeps the signed-off make rules.
* Carried from earlier releases: ungated isolation sums and selector, the strip's assumptions, the
  scan shift check's blindness to swaps inside a chain, the four-state check's one enable and one
  region, mutant survivors that no input can show (ten redundant qualifiers of the drop bit among
  them, argued, not proved), one slot-energy bit at 20 towers on ASAP7 that no vector shows, the
  ASAP7 read-rule reads of case dropped, SCAN_CHAINS from a count, the model's default of 16
  towers, and the chip's clock ratio and reset order.

Nothing stands in signoff/pending.


Targets at release 1.5
======================

Revision B levels
-----------------

Figures are sign-off's or the project's checks' on the revision B layouts (release 1.4) in the
closing run, ``make signoff`` from a clean clone of the release commit (run record Whole sign-off on
both levels, section Release 1.4 closing run), unless the row names another run; the release
figures in brackets are release 1.2's for the ASAP7 levels and release 1.0's for eg_cluster_ihp
(the run record Revision B compares them).

.. list-table::
   :header-rows: 1

   * - Target
     - eg_cluster_asap7
     - eg_cluster_ihp
     - eg_cluster16_asap7
     - Run
   * - main clock, setup at the slow corner (1.0 GHz SS 0.63 V 100 C; 6.0 ns slow 1.08 V 125 C)
     - +62.8 ps (+68.9)
     - +0.596 ns (+0.448)
     - +34.9 ps (+38.7)
     - signoff
   * - APB clock (200 MHz; 50 MHz), both modes and corners
     - met
     - met
     - met
     - signoff
   * - hold at every corner, both modes (project's target +10 ps on ASAP7)
     - +14.0 ps (+13.7)
     - +0.046 ns (+0.042)
     - +13.9 ps (+14.1)
     - signoff
   * - shift mode (100 MHz; 25 MHz), setup at the slow corner
     - +3.38 ns
     - +13.75 ns
     - +3.42 ns
     - signoff
   * - port budgets, drivers, loads, uncertainty, 5 % derates
     - met
     - met
     - met
     - signoff (sdc, constrained)
   * - latency, at most 14 cycles; cycles per region, at most 24
     - 13; 24
     - 13; 24
     - 13; 24
     - bench workload run
   * - placed cells (release)
     - 26,447 (25,290)
     - 32,269 (31,569)
     - 23,262 (22,884)
     - signoff
   * - spare cells and tie cells, 32 groups; their Liberty area
     - 544 + 160; 80.2 um2
     - 544 + 160; 9,695 um2
     - 544 + 160; 80.2 um2
     - revision-b (check-final)
   * - hold buffers (release)
     - 737 (639)
     - 238 (232)
     - 549 (622)
     - revision-b
   * - workload power at the typical corner (release); the spare flops' clock power
     - 9.02 mW (8.54); 0.10 mW
     - 48.93 mW (48.30); 0.52 mW
     - 7.02 mW (7.31); 0.10 mW
     - signoff; spare-power
   * - utilization 58 % at the floorplan, 2:1 outline locked
     - 58.2 % after the scan swap, 64.4 % final (62.8)
     - 58.0 %, 64.4 % (63.2)
     - 58.0 %, 64.0 % (63.3)
     - floorplan, signoff
   * - outline (die area locked: at most 7,251, 1,075,700 and 6,430 um2)
     - 120.42 x 60.21 um, 7,250 um2
     - 1466.88 x 733.32 um, 1,075,692 um2
     - 113.40 x 56.70 um, 6,429.78 um2
     - signoff (goals)
   * - wire length (release)
     - 157,007 um (157,081)
     - 1,976,035 um (2,032,180)
     - 137,443 um (142,036)
     - signoff
   * - SLVT at most 35 % of cells
     - 0 % (RVT and LVT only)
     - no SLVT in the kit
     - 0 %
     - project checks
   * - static IR drop, 3 % and 2 % per rail
     - 0.69 %
     - 0.39 %
     - 0.58 %
     - signoff
   * - bit slices
     - 3,428 registers, none outside its slice
     - the same
     - 2,784 registers, none outside
     - project checks (slice report)
   * - DRC and LVS
     - 0 markers on all 91 windows (the run's draw and 15 further draws; 1,6 and 11,6 drawn in release 1.5), LVS clean
     - 0 markers, LVS clean
     - 0 markers on all 72 windows (the run's draw and 8 further draws), LVS clean
     - signoff, drc-windows
   * - scan chains of at most 600 flops, shift through every chain
     - 11 chains, at most 582 flops (574), all shift
     - the same (574)
     - 10 chains, at most 558 (549), all shift
     - project checks
   * - no control output unknown after reset, with the block running and STATUS read
     - pass, 11 candidates
     - pass
     - pass
     - project checks (four-state)
   * - floorplan, scan and spare-cell check on the final layout
     - pass
     - pass
     - pass
     - project checks (check-final)
   * - mutants, coverage
     - 100 %, 100 % lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
     - signoff
   * - hand-off package: views against sign-off (release 1.5); LEF against GDS
     - within 1.9 ps; pass, 487 pins
     - within 12.0 ps; pass, 487 pins
     - within 1.2 ps; pass, 445 pins
     - handoff-compare (checkout, against the release 1.4 closing run), handoff-check
   * - strip of eight timed flat: inside each instance against alone; halo arcs, views against flat
     -
     -
     - 0.00 ps; within 0.89 ps
     - strip-timing (revision B package, checkout)

ECO 2 levels
------------

The ECO 2 levels of release 1.5, each on its level's revision B layout, fill included (run record
ECO 2). Figures are sign-off's or the project's checks' in the closing run of release 1.5 (run
record Whole sign-off on both levels, section Release 1.5 closing run), unless the row names another
run; revision B's in brackets, from the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - eg_cluster_asap7_eco2
     - eg_cluster_ihp_eco2
     - eg_cluster16_asap7_eco2
     - Run
   * - main clock, setup at the slow corner (revision B)
     - +62.7 ps (+62.8)
     - +0.596 ns (+0.596 ns)
     - +34.9 ps (+34.9 ps)
     - signoff
   * - APB clock, both modes and corners
     - met
     - met
     - met
     - signoff
   * - hold at every corner, both modes (+10 ps on ASAP7) (revision B)
     - +14.1 ps (+14.0)
     - +0.046 ns (+0.046 ns)
     - +13.9 ps (+13.9 ps)
     - signoff
   * - new paths: setup at the slow corner; hold, worst corner and mode
     - +319.6 ps; +45.4 ps
     - +1.400 ns; +0.243 ns
     - +288.5 ps; +32.2 ps
     - eco2-paths (checkout)
   * - hold repair of new paths with a group's hold cells or inverter pair
     - none needed
     - none needed
     - none needed
     - eco2-paths (checkout)
   * - cells added, removed, moved, resized (goals 0)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - signoff (goals)
   * - nets rerouted, goal equal to the changed nets
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - signoff (goals)
   * - ports, pins, pin order, outline, clock tree and base layers of revision B
     - kept
     - kept
     - kept
     - signoff (frozen)
   * - spares used: one OR2 of its own group per slot; T11 from
     - 4 OR2, existing inverters on QN
     - 4 OR2, Q
     - 4 OR2, existing inverters on QN
     - eco2 edit stage
   * - equivalence of the edited netlist to the patched RTL before routing; of the ECO layout
     - proved; proved
     - proved; proved
     - proved; proved
     - eco2-proof (checkout); signoff (equiv, rtl)
   * - case cutoff on the revision B RTL; on the patched RTL and the ECO netlist
     - fails (bit 22); passes
     - fails; passes
     - fails; passes (as column_edges_cutoff)
     - bench (scratch); signoff (bench, gatesim)
   * - latency, at most 14 cycles; cycles per region, at most 24
     - 13; 24
     - 13; 24
     - 13; 24
     - bench workload run
   * - mutants, coverage
     - 100 %, 100 % lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
     - signoff
   * - workload power at the typical corner (revision B)
     - 9.02 mW (9.02)
     - 48.93 mW (48.93)
     - 7.02 mW (7.02)
     - signoff
   * - wire length (revision B)
     - 157,158 um (157,007)
     - 1,977,668 um (1,976,035)
     - 137,564 um (137,443)
     - signoff
   * - static IR drop, 3 % and 2 % per rail
     - 0.69 %
     - 0.39 %
     - 0.58 %
     - signoff
   * - masks changed (per-layer XOR with revision B); base layers
     - M2 to M7, V1 to V6; none
     - Metal1 to Metal5, Via1 to Via4; none
     - M2 to M6, V1 to V5; none
     - gds-xor (checkout)
   * - DRC and LVS
     - 0 markers on all 9 windows that the changed nets cross (the checkout's run and 6 draws), LVS clean
     - 0 markers on the whole die, LVS clean
     - 0 markers on all 7 crossed windows (4 draws), LVS clean
     - signoff, drc-windows (checkout)
   * - scan chains, shift through every chain; four-state check with STATUS read; slice report; SLVT
     - 11 chains, all shift; pass, 11 candidates; pass; 0 %
     - 11, all shift; pass; pass; no SLVT in the kit
     - 10, all shift; pass; pass; 0 %
     - project checks
   * - spare check with the used-spare list
     - pass
     - pass
     - pass
     - project checks (check-final)
   * - hand-off LEF equal to revision B's; LEF against GDS; views against sign-off
     - equal; pass; within 1.9 ps
     - equal; pass; within 12 ps
     - equal; pass; within 1.2 ps
     - handoff-check, handoff-compare (checkout, against the closing run)
   * - strip of eight timed flat: inside each instance; halo arcs
     -
     -
     - 0.00 ps; within 0.90 ps
     - strip-timing (checkout package)

ECO 1 levels
------------

The ECO 1 levels of release 1.3, each on its released level's layout (run record ECO 1); they left
main with revision B, and the release 1.3 commit a27fa8e builds them. Figures are sign-off's or the
project's checks' in the closing run of release 1.3, unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - eg_cluster_asap7_eco1
     - eg_cluster_ihp_eco1
     - eg_cluster16_asap7_eco1
     - Run
   * - main clock, setup at the slow corner
     - +68.9 ps
     - +0.427 ns
     - +38.7 ps
     - signoff
   * - APB clock, both modes and corners
     - met
     - met
     - met
     - signoff
   * - hold at the fast corner, both modes (+10 ps on ASAP7)
     - +13.7 ps
     - +0.042 ns
     - +14.1 ps
     - signoff
   * - new paths: setup at the slow corner; hold at the fast corner
     - +588 ps; +18.4 ps
     - +3.041 ns; +0.101 ns
     - +596 ps; +15.4 ps
     - eco1-paths (checkout)
   * - cells added (goal at most 100), moved and removed (goal 0)
     - 64, 0, 0
     - 72, 0, 0
     - 62, 0, 0
     - signoff (frozen)
   * - ports, pins, pin order, outline and placement of the released layout
     - kept
     - kept
     - kept
     - signoff (frozen)
   * - latency, at most 14 cycles; cycles per region, at most 24
     - 13; 24
     - 13; 24
     - 13; 24
     - bench workload run
   * - workload power at the typical corner (released)
     - 8.56 mW (8.54)
     - 48.37 mW (48.30)
     - 7.32 mW (7.31)
     - signoff
   * - static IR drop, 3 % and 2 % per rail
     - 0.78 %
     - 0.35 %
     - 0.62 %
     - signoff
   * - SLVT at most 35 % of cells
     - 0 %
     - no SLVT in the kit
     - 0 %
     - signoff
   * - DRC and LVS
     - 0 markers on all 91 windows (the run's draw and 23 further draws), LVS clean
     - 0 markers, LVS clean
     - 0 markers on all 72 windows (the run's draw and 18 further draws), LVS clean
     - signoff, drc-windows (checkout)
   * - scan chains of at most 600 flops, shift through every chain
     - 11 chains, at most 579 flops, all shift
     - 11, at most 581, all shift
     - 10, at most 551, all shift
     - project checks
   * - equivalence of the ECO netlist to the patched RTL
     - proved
     - proved
     - proved
     - signoff (equiv, rtl), equiv
   * - no control output unknown after reset, with the block running and STATUS read
     - pass, 11 candidates
     - pass
     - pass
     - four-state check
   * - mutants, coverage
     - 100 %, 100 % lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
     - signoff
   * - hand-off views against sign-off's port slacks; stand-alone constraints against the project's
     - within 1.4 ps; 0.0 ps
     - within 11 ps; 0.0 ps
     - within 1.6 ps; 0.0 ps
     - handoff-compare, handoff-check (checkout)
   * - strip of eight timed flat: inside each instance; halo arcs
     -
     -
     - 0.01 ps; within 0.85 ps
     - strip-timing (checkout package)

ASAP7 maps the RTL to fewer cells than IHP because its library has full adders and AND-OR cells of
up to eight inputs, each of which takes the place of several of IHP's smaller gates (run record
First synthesis and the NUM_ETA choice).

Release 1.5
===========

Release 1.5 is ECO 2 on all three levels: bit 11 of a THR entry turns the isolation cut off for its
bin, so that the isolation bit of a slot is T11 OR (ring <= T) (specification, section Cut-off
entries in ECO 2). It is made in metal and vias alone on the revision B layouts, fill included, from
spare cells: no cell added, moved, removed or resized, and only the 16 changed nets of each level
routed again (run record ECO 2). The revision B RTL, model, bench and scripts stay as they are, so
make builds revision B unchanged; the ECO's source change is eco/eco2.patch, applied to a copy (make
eco2-src). The release commit is 6820be3.

The closing run was ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a clean clone of 955baef
beside a copy of the lock. It passed the three revision B levels, whose GDS came out byte for byte
as in release 1.4, and failed the three ECO levels on a missing file: no make rule built the patched
RTL's synthesis, which sign-off's equivalence check reads and the ECO layout never needs (the
checkout had it from earlier runs). 6820be3 adds that rule. The ECO part of make signoff (make
LEVEL=... ECO=eco2 SIGNOFF_FLAGS=--record signoff-level, as the target runs it) in the same clone
brought to 6820be3 then passed all three ECO levels, and ``signoff run --release`` in that clone
passed all six (run record Whole sign-off on both levels, section Release 1.5 closing run). Wall
time: 55 minutes for the revision B levels, 56 for the ECO part and 36 for the six release runs,
which gave 28, 28, 29, 29, 29 and 30 checks passed with nothing open.

Closed for this release:

- Lock: the three NAME_eco2 limits files copied in and committed on their own (143db9a); ``signoff
  lock`` passes; nothing stands in signoff/pending.
- Source: the RTL line, the model line, the bench's vector path, model tests and case cutoff in one
  patch (e20eb96). Case cutoff (entries 2047, 2048, 4095 and 100 against rings above and below them,
  every slot and eta region, t_bin 7 with saturated windows) fails on the revision B RTL on every
  level, bit 22 alone differing, and passes on the patched RTL and on each ECO netlist in gate-level
  simulation. The datapath case's ring phase moved off an entry of 4094, whose bit 11 now turns the
  cut off, after two mutants survived it. The 16-tower ECO level plays column_edges and cutoff in
  one run, since sign-off allows twelve runs.
- Bench on each ECO level: every case passes, bench_region_cycles 24, bench_latency_cycles 13,
  coverage 100 % of lines and branches, mutants 30 of 30 and 20 of 20 in the default draw; seed 2
  and six draws on the cut unit put 11 mutants on the changed line per level, all caught.
- Documents: the rule once in the specification and the interface document with the worked
  example, software's view in the integration notes, review rows T1 to T3 in the design review.
- The metal-only stage (flow/eco2_edit.tcl, eco2_route.tcl, eco2_finish.tcl): registers, comparator
  nets and T11 found by query, output polarity read from Liberty (ASAP7's QN gives NOT T11, and an
  inverter already on each QN gives T11), one OR2 from the nearest free group per slot, do-not-touch
  cleared and set again, the used spares listed for the spare check, the edited netlist proved equal
  to the patched RTL before routing. The changed nets are routed in a scratch session with every
  other net, clock nets included, held as special wiring, and joined to the edited layout; the final
  DEF differs from revision B's in those 16 nets alone, and sign-off's nets_rerouted is 16, its
  goal. Every new path meets hold by at least 22 ps beyond the target, so no hold repair was needed.
  Pictures: runs/LEVEL_eco2_cells.png.
- Sign-off of the three ECO levels with the frozen table against revision B (ports, pins, pin order,
  outline, clock tree, base layers kept) and goals of 0 cells added, removed, moved and resized; DRC
  on every crossed window (ASAP7) and the whole IHP die, LVS clean; the masks that change are metal
  and via layers only.
- Hand-off: packages for the ECO levels built, read back and compared; the abstract now reserves the
  signal-routing layers whole, so each ECO abstract equals its revision B abstract line for line,
  which handoff-check now requires; handoff-compare ran on the revision B packages too (within 1.9,
  12.0 and 1.2 ps against the release 1.4 closing run); the strip of eight on the 16-tower ECO
  package matches as on revision B.
- Revision B's DRC windows 1,6 and 11,6 of eg_cluster_asap7 drawn (seeds 10, 13, 16): all 91 clean.
- The revision B hold-buffer cell of eg_cluster16_asap7 in the targets table now reads 549 (622).
- CI adds the patched copy's model tests and the ECO configurations' lock, design, bench, coverage
  and mutants: 15 passed, 0 failed in 307 s on a clean clone of 955baef, and in 347 s on the records
  commit 592ebd1.

Open, each listed with its cause:

- The whole closing run did not pass in one invocation: the ECO levels passed after the one-rule
  make fix in the same clone, and a fresh whole run of the six levels (about two hours here) was not
  started for time.
- The abstract's change from traced to reserved signal layers makes the revision B packages of
  release 1.5 differ from release 1.4's in the LEF obstructions; a top that routed over the block on
  M1 to M7 (Metal1 to Metal5) through gaps in its wiring can no longer.
- Mutant survivors of the extra draws lie off the changed line and match revision B on the seeds run
  on both; they got no new test.
- Carried from release 1.4: the Liberty views hold each reset as an ordinary setup arc; the ASAP7
  regressions of revision B against release 1.2 (setup, hold buffers, clock power) not traced to a
  fix; the IHP clk spread of 176 ps; and the items listed there.

Nothing stands in signoff/pending.

Release 1.4
===========

Release 1.4 is revision B of all three levels: ECO 1's dropped-maximum flag (STATUS bit 1) moves
from its patch into the RTL, model, bench and vector generator of every level, and 32 spare-cell
groups stand on each level for later fixes in metal alone (run record Revision B). Level names,
limits, outlines, pins, floorplan, clocking, modes and targets stay. The release commit is a503a2d.
``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a clean clone of a503a2d beside a copy of the
locked limits passed all three levels in one invocation in 62 minutes (SIGNOFF PASS with the lock
and goal checks judged and the project's checks passing); it wrote the levels' rows of
runs/signoff.csv, which the checkout took over, and ``signoff run --release`` on each level in that
clone then gave SIGNOFF PASS with nothing open, the record judged against those rows (28, 29 and 28
checks passed; run record Whole sign-off on both levels, section Release 1.4 closing run). The
commits after a503a2d hold tests, hand-off checks and records; their bench, coverage, mutants and
gate-level checks passed on all three levels (below).

Closed for this release:

- ECO 1 in the source (98cda41, one commit of its own); the patch, the ECO configurations and design
  descriptions, the ECO stages and their make paths left main (90fe3b7), and the release 1.3 commit
  a27fa8e still builds them. The specification, interface and integration notes give STATUS.dropped
  for every level, naming ECO 1 once as its origin; the RTL freeze record gives the change and its
  reason; the design review record has rows B1 to B4.
- Bench on every level, case dropped among its runs: bench_region_cycles 24, bench_latency_cycles
  13, coverage 100 % of lines and branches, mutants 30 of 30 and 20 of 20 in the default draw;
  further draws (seeds 1 to 10 and 1 to 6) put 19, 13 and 12 mutants into the drop logic, all caught
  or proved equal; three reachable survivors elsewhere got better tests (run record Mutants and
  answers).
- Spare cells: stage 5_1_spares puts 32 groups of 17 cells and 5 tie cells on an 8 x 4 grid after
  global placement, moved into the gaps between slice regions in the slice band; they are legalized,
  then fixed. Spare flops are clocked sinks (pclk in the two groups nearest the APB registers) and
  sit in the chains (at most 582 flops). Area from Liberty 80.2 um2 on ASAP7 and 9,695 um2 on IHP;
  the spare flops' clock power 0.10, 0.52 and 0.10 mW. The floorplan and scan check counts the
  spares after placement and on the final layout and was seen to fail on a removed, moved, resized
  and untied spare, and to pass with the untied spare listed as used.
- SIGNOFF PASS on all three levels in the closing run, with setup, hold of at least +13.9 ps at
  every corner in both modes on ASAP7 and +0.046 ns on IHP, SLVT 0 %, IR drop, LVS, slice report,
  scan shift through every chain, the four-state check and the floorplan, scan and spare check
  passing (section Revision B levels). DRC: eg_cluster_ihp whole die and all 72 windows of
  eg_cluster16_asap7 with 0 markers.
- The locked outlines hold: the floorplan keeps each level's released core (FLOORPLAN_CORE).
- The strip of eight timed again on the revision B 16-tower package: inside each instance flat
  equals alone (0.00 ps), halo arcs views against flat within 0.89 ps (run record Strip of eight,
  timed flat).
- Hand-off: the package's LEF is checked against its GDS (outline, pin names, layers and shapes),
  seen to fail on a moved pin, a renamed pin and a changed size; the package's stand-alone
  constraints carry the rst_n and presetn bounds and hold false paths, read back by handoff-check,
  which passed on all three levels (run record Hand-off views per corner).
- The 16-tower DRC row: window 0,0 of the release 1.2 layout closed in release 1.3, and all 72
  windows of the revision B layout are clean.
- CI keeps its scope, the spare cells now in the placed-design check: 11 passed, 0 failed in about 5
  minutes on clean clones of a503a2d and of the records commit 504f27d.

Open, each listed with its cause:

- DRC on eg_cluster_asap7: 0 markers on 89 of its 91 windows; windows 1,6 and 11,6 were not yet
  drawn on the revision B GDS when this was written (run record DRC windows on ASAP7).
- The hand-off views were not compared with the revision B sign-off runs (handoff-compare not run).
- The Liberty views hold each reset as an ordinary setup arc against its clock: the view writer
  drops every max delay, so the chip must restate the reset bounds (run record Hand-off views per
  corner).
- Setup fell 6.1 ps on eg_cluster_asap7 and 3.8 ps on eg_cluster16_asap7; ASAP7 hold buffers rose
  from 639 to 737 (only 12 next to a spare flop), and its clock network power by 0.39 mW, more than
  the spare flops' 0.10 mW. The paths were read (isolation squares in the slice band) but the causes
  were not traced to a fix.
- The IHP clk spread is 176 ps against the tree's 150 ps target, with the cause recorded in release
  1.1 (gated registers about 60 ps behind the free ones); revision B changes no clock gate (run
  record IHP clock tree, where the spread lies).
- No metal-only ECO has used the spares yet, so repairing hold with a group's cells is untried.
- Carried: ungated isolation sums and selector, the strip's assumptions, the scan shift check's
  blindness to swaps inside a chain (the finishing stage's order check covers it), the four-state
  check's one enable and one region, mutant survivors that no input can show (now also ten redundant
  qualifiers of the drop bit, argued, not proved), one slot-energy bit at 20 towers on ASAP7 that no
  vector shows, the ASAP7 read-rule reads of case dropped, SCAN_CHAINS from a count, the model's
  default of 16 towers, and the chip's clock ratio and reset order.

Nothing stands in signoff/pending.

Release 1.3
===========

Release 1.3 adds ECO 1, a flag for window rows that lose maxima, read as STATUS bit 1 (dropped), to
all three levels as a functional ECO on their released layouts. The results are three more sign-off
levels, eg_cluster_asap7_eco1, eg_cluster_ihp_eco1 and eg_cluster16_asap7_eco1 (specification,
section Dropped maxima; run record ECO 1). The released RTL, model, testbench and scripts stay as
they were, and the released levels rebuild to the same synthesized netlists, final netlists and
final DEFs. The change is the patch eco/eco1.patch, which make applies to a copy under
build/eco1/src; ``make LEVEL=... ECO=eco1 final`` runs the ECO's three stages on the level's routed
layout before fill, and each ECO level has its own sign-off configuration (signoff/LEVEL_eco1.toml)
with the locked limits of its level, a frozen-design check against that layout and its own targets.
The release commit is a27fa8e. ``make signoff`` from a clean clone of a7bcf99 beside a copy of the
locked limits passed the three released levels (SIGNOFF PASS with the lock, goal and record checks
judged, and the project's checks passing) and failed the ECO configurations, because nothing had
built the patched copy before the ECO levels' synthesis read it. a27fa8e adds that one make
dependency, and the ECO part of ``make signoff``, run in the same clone brought to a27fa8e, gave
SIGNOFF PASS on all three ECO configurations with the lock, frozen, goal and record checks judged
and the project's checks passing (run record Whole sign-off on both levels, section Release 1.3
closing run). ``signoff run --release`` then gave SIGNOFF PASS on all three ECO configurations with
nothing open. The released levels rebuilt to the release 1.2 bytes, and the ECO layouts to the
checkout's, whose DRC draws, hand-off packages and strip timing therefore count for the clone. The
commits after a27fa8e hold only records: the README, run records, excerpts and the documents'
figures.

Closed for this release:

- STATUS.dropped on the ECO levels: the drop bit of stages 8 to 12, active_last, dropped and a
  two-flop synchronizer into pclk without a reset, 7 clk and 2 pclk flops, as planned; the
  specification, interface, integration notes and review findings E1 to E5 give its behaviour, its
  resets and the software read rule.
- The bench's case dropped, written from the specification, on every ECO level: rows with four and
  with five or more maxima, rows that report nothing, active falling at t + 8 to t + 14, restarts,
  each reset alone and both; 100 % of lines and branches and every mutant of the default draw caught
  (run record Mutants and answers). bench_region_cycles 24 and bench_latency_cycles 13.
- The ECO adds 64, 72 and 62 cells (eg_cluster_asap7, eg_cluster_ihp, eg_cluster16_asap7; goal at
  most 100) and moves and removes none; the frozen check passed on ports, pins, pin order, outline
  and placement. New flops hang on clock leaves with room (8 sinks at most on IHP), and one pclk
  flop of the 16-tower level got a leaf buffer of its own. The seven clk flops joined the nearest
  chains, whose longest are 579, 581 and 551 of 600.
- The ECO netlists are proved equal to the patched RTL, by sign-off and by the project's equivalence
  check. Setup is met at the slow corner (+68.9 ps, +0.427 ns, +38.7 ps) and hold is at least +13.7
  ps and +14.1 ps at every corner in both modes on ASAP7 and +0.042 ns on IHP; the new paths have at
  least +15.4 ps of hold on ASAP7 and +0.101 ns on IHP. Workload power rose by 14, 69 and 14 uW.
- DRC with 0 markers on the ECO GDS: eg_cluster_ihp_eco1 in full, and all 91 windows of
  eg_cluster_asap7_eco1 and all 72 of eg_cluster16_asap7_eco1 in the union of the checkout run's
  draw and further seeds (run record DRC windows on ASAP7); LVS clean on all three.
- Hand-off packages of the three ECO levels built, read back (stand-alone constraints against the
  project's to 0.0 ps) and compared with their sign-off runs (within 1.4 ps, 11 ps and 1.6 ps), and
  the strip of eight timed again on the ECO'd 16-tower package (inside each instance flat against
  alone within 0.01 ps, halo arcs views against flat within 0.85 ps).
- eg_cluster16_asap7's lower-left DRC window on its release 1.2 layout, which no draw had picked,
  was checked by seed 24 with no marker, so all 72 windows of that layout are clean (run record DRC
  windows on ASAP7).
- CI also runs the patched copy's model tests, the synthesis of the patched copy with its
  equivalence to the patched RTL, the lock, design, bench, coverage and mutants checks and the early
  sign-off of the three ECO configurations (21 checks in about 9 minutes).

Open, each listed with its cause:

- No single ``make signoff`` from a clean clone has yet passed all six configurations: in the
  closing clone the released levels passed at a7bcf99 and the ECO levels after the clone was brought
  to a27fa8e, whose one new make dependency the ECO levels needed in a clean checkout.
- The ASAP7 bench runs case dropped at a pclk of 3.2 ns, because at 5 ns no read could tell a
  restart clear that comes a clk cycle late; at 3.2 ns such a fault fails, but only 3 reads (2 at 16
  towers) see it. The reads in which STATUS.active and STATUS.dropped disagree at the ends of an
  enabled period do not occur at either kit's clock ratio, and the simulator resolves every
  synchronizer at its second edge, so the software read rule is tested for its values only.
- On eg_cluster_ihp_eco1 setup fell by 21 ps, to +0.427 ns, on a released path beside the new cells;
  the cause was not traced.
- Carried from release 1.2: the remaining hold buffers on ASAP7 (tower and halo inputs, register
  pairs behind different clock gates), longer scan chains, ungated isolation sums and selector, the
  IHP clk spread (175 ps against 150), the strip's assumptions, views without the rst_n and presetn
  exceptions, no GDS-against-LEF check, the scan shift check's blindness to swaps inside a chain,
  the four-state check's one enable and one region, mutant survivors that no input can show,
  SCAN_CHAINS from a measured count, the model's default of 16 towers, and the chip's clock ratio
  and reset order.

Nothing stands in signoff/pending.

Release 1.2
===========

Release 1.2 takes most of the hold buffers out of both ASAP7 levels, with their outlines, function,
RTL, testbench and constraints unchanged, and leaves eg_cluster_ihp as released. The release commit
is f5bdc08. ``make signoff`` from a clean clone of it laid out beside a copy of the locked limits
ended in SIGNOFF PASS on all three levels with the lock, goal and record checks judged, and the
project's checks passed on each, in 47 minutes; ``signoff run --release`` then gave SIGNOFF PASS on
both ASAP7 levels with nothing open (run record Whole sign-off on both levels). The clone rebuilt
the final DEF, netlist and GDS of every level byte for byte as the checkout's runs, whose DRC draws,
hand-off packages and strip timing count for it. The commits after f5bdc08 add only the README, run
records and the 16-tower level's list of DRC draws.

Closed for this release:

- Hold buffers fell from 2,754 to 639 on eg_cluster_asap7 (23.2 %) and from 2,715 to 622 on
  eg_cluster16_asap7 (22.9 %), and their area from 221 to 47 um2 and from 217 to 44 um2 (run record
  Hold buffers and scan order, ASAP7). Placed cells fell to 25,290 and 22,884, utilization to 62.8 %
  and 63.3 %, and workload power to 8.54 mW (from 8.98) and 7.31 mW (from 7.36), the combinational
  share by a quarter on both. Hold stays at least +13.7 ps at every corner in both modes.
- ``make scan-hops`` times every scan hop before hold repair and classes it by the clock path its
  two flops share. On release 1.1 half the hops left their clock leaf, and those between gates lost
  7 ps to the derates on the unshared path and most of their reconvergence credit; a hop on one leaf
  met hold by +18.7 ps or more with no buffer.
- The chains follow the clock gates when they are stitched, and a stage after the clock tree orders
  each gate's run by leaf buffer; the finishing stage checks every chain against the order, and the
  hand-off's scan description lists every register in shift order.
- Hold repair may use the kit's delay cells, which the platform's bar on its weakest cells had taken
  too, and it mends only the ends under its margin (the option is named in tools/).
- The hold-repair record's conclusion that reordering could not help is corrected, and its count of
  hold buffers now includes the 379 of the repair on the global routes.
- eg_cluster16_asap7's die area is a locked goal (at most 6,430 um2) and passes. eg_cluster_ihp
  keeps its location order and repair, with 232 hold buffers in 31,569 cells; its synthesized and
  final netlists and final DEF are byte-identical to release 1.1's.
- Both ASAP7 hand-off packages were rebuilt, read back and compared, and the strip of eight was
  timed again on the new 16-tower package.

Open, each listed with its cause:

- Against the 2,375 hold buffers that the hold-repair record gave for release 1.1, 639 is 26.9 %;
  that count left out the global-route repair. About 260 of the 639 delay the tower and halo inputs,
  whose minimum input delay of 0 at the mean-arrival register leaves no reconvergence credit, and
  about 230 serve functional register pairs behind different clock gates; only a new input budget or
  RTL gating would take them.
- The chains are longer: 6.7 and 9.6 mm more scan hop length, 2.9 % and 5.2 % more wire. Walking
  each leaf by nearest neighbour cut the hop length by about a fifth for 5 to 6 % more hold buffers,
  and was not taken. The 16-tower level's clock network came out 0.14 mW higher in the new tree, so
  it gained only 0.05 mW in all.
- On eg_cluster16_asap7 the run's draw and 21 further DRC draws (seeds 1 to 15, 17 to 19, 21 to 23)
  checked 71 of the 72 windows with no marker; the lower-left window 0,0 was never drawn on this
  layout, so it is unchecked (run record DRC windows on ASAP7).
- The flops without a clock gate take 3.49 mW of eg_cluster_asap7's 8.54 mW, most of it in the
  isolation sums and the selector, which are clocked on rows that carry no valid data; a clock gate
  there is an RTL change for a later job.
- IHP clk arrivals spread over 175 ps at the slow corner (sign-off 161 ps) against the tree
  builder's 150 ps target, with a pclk port-register skew of 84 ps (run record IHP clock tree, where
  the spread lies).
- The strip timing assumes ideal chip wires and a chip clock tree balanced to the blocks' mean
  register arrival; the views leave out the rst_n and presetn exceptions; no check compares the GDS
  with the LEF.
- The scan shift check cannot see two flops swapped inside one chain; the finishing stage's trace
  against the order list does. The four-state check covers one enable and one region.
- Mutant survivors under other draws that no input can show (run record Mutants and answers);
  SCAN_CHAINS follows a measured flop count; the model's functions default to 16 towers.
- The table-write rule needs clk more than twice as fast as pclk, and rst_n must rise no earlier
  than presetn (integration notes).

Nothing stands in signoff/pending.

Release 1.1
===========

Release 1.1 adds the level eg_cluster16_asap7, the 16-tower block for the strips of the Level-1
trigger ASIC, and leaves the two released levels as they were. The release commit is 8f759cd. ``make
signoff`` from a clean clone of eb76f75 laid out beside a copy of the locked limits ended in SIGNOFF
PASS on all three levels with the lock, goal and record checks judged, and the project's checks
passed on each; ``signoff run --release`` on eg_cluster16_asap7 gave SIGNOFF PASS with nothing open,
and the hand-off packages of all three levels were built and checked there (run record Whole
sign-off on both levels). 8f759cd adds only the strip-timing files, which the flow does not read,
and the strip timing ran in the same clone brought to it. The whole run took 47 minutes here, one
level at a time, and about 20 minutes more for the packages, the release run and the strip.

Closed for this release:

- eg_cluster16_asap7 signed off at NUM_ETA 16 with its own outline (113.40 x 56.70 um, 6,429.78 um2,
  which joins the lock at this level's freeze), 10 scan chains, all 72 DRC windows clean, and its
  hand-off package checked (run record The 16-tower level).
- A level sets NUM_ETA by the define EG_NUM_ETA (a change after RTL freeze). The 20-wide levels
  rebuild to the same synthesized and final netlists and DEF as release 1.0, and their synthesized
  netlists are proved equal to the released RTL.
- The strip of eight instances timed flat, with each instance's SPEF and with the views (run record
  Strip of eight, timed flat). Inside every instance the worst setup and hold equal the block's
  alone; the hold-repair record no longer gives an unmeasured flat-timing penalty.
- Hand-off constraints per mode and corner, which time as the project's own to 0.1 ps, and a GDS
  without time stamps, so that a rebuild gives the same bytes.

Open, each listed with its cause:

- The die area of eg_cluster16_asap7 (6,429.78 um2) is not yet a locked goal; it joins the lock at
  this level's freeze.
- IHP clk arrivals spread over 175 ps at the slow corner (sign-off 161 ps) against the tree
  builder's 150 ps target, with a pclk port-register skew of 84 ps, as in release 1.0 (run record
  IHP clock tree, where the spread lies); sign-off's limits are met.
- The strip timing assumes ideal chip wires and a chip clock tree balanced to the blocks' mean
  register arrival; the chip's own wires, tree and crosstalk are the chip's to time. The views leave
  out the rst_n and presetn exceptions, which the chip must constrain itself.
- No check compares the GDS with the LEF. The scan shift check cannot see two flops swapped inside
  one chain. The four-state check covers one enable and one region without timing.
- Mutant survivors under other draws that no input can show: three at NUM_ETA 20, and at 16 two
  under seed 1 and two under seed 2 of the same kinds (run record Mutants and answers).
- SCAN_CHAINS follows a flop count per column measured in synthesis; nothing in the RTL notices if
  the count drifts. The reference model's functions default to 16 towers, while the package's
  default is 20; the generator always passes the width.
- The table-write rule needs clk more than twice as fast as pclk, and when both resets are applied
  rst_n must rise no earlier than presetn (integration notes).

Nothing stands in signoff/pending.

Release 1.0
===========

The release commit is f5062cc. ``make signoff`` from a clean clone of it, laid out beside a copy of
the locked limits, ended in SIGNOFF PASS on eg_cluster_asap7 and on eg_cluster_ihp with the lock,
goal and record checks judged, and the project's checks passed. ``signoff run --release`` then gave
SIGNOFF PASS on both levels with nothing open under the release bars (run record Whole sign-off on
both levels).

Closed for this release: ASAP7 hold repaired to +14.1 ps at the fast corner in both modes (run
record ASAP7 hold margin, 15 ps); one SPEF and one Liberty view per corner, each view within 1.2 ps
(ASAP7) and 11 ps (IHP) of sign-off on the port arcs (run record Hand-off views per corner);
hand-off constraints that plain OpenSTA reads with no other file; every ASAP7 DRC window checked
(run record DRC windows on ASAP7); a four-state check with the tables written, the block enabled and
a region streamed (run record Project checks); the planned size corrected to the measured counts.

Open, each listed with its cause:

- IHP clk arrivals spread over 175 ps at the slow corner (sign-off 161 ps) against the tree
  builder's 150 ps target, and the pclk port-register skew is 84 ps. The clock gates' stage is about
  60 ps slower than a buffer stage, so the gated registers arrive late; no tree setting closed it
  robustly (run record IHP clock tree, where the spread lies). Sign-off's port-skew limits of 300
  and 400 ps are met.
- The timing views leave out the block's exceptions on rst_n and presetn, which the chip must
  constrain itself (integration notes, section Exceptions); the views were not tried in a chip
  netlist, and no check compares the GDS with the LEF.
- The GDS differs between rebuilds in its time stamps, so a DRC draw counts only for the GDS file it
  read; the union above is of draws on the closing run's own GDS.
- The scan shift check cannot see two flops swapped inside one chain (the finishing stage's chain
  trace can). The four-state check covers one enable and one region without timing.
- Three mutants survive under other draws (seeds 1 and 2) that no input can show (run record Mutants
  and answers).
- The table-write rule needs clk more than twice as fast as pclk, and when both resets are applied
  rst_n must rise no earlier than presetn (integration notes).

Nothing stood in signoff/pending. To rebuild and re-sign the two levels of this release, ``make
signoff`` took 32 minutes here, one level at a time (about 30, not the hour that the README gave
before), then ``make KIT=asap7 drc-draws drc-windows`` for the DRC windows that the run did not
draw, and ``make KIT=asap7 handoff handoff-check handoff-compare`` (and ``KIT=ihp``) for the
package.
