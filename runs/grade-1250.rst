The 1.25 GHz grade of the 16-tower level
========================================

eg_cluster16_1250_asap7 is the 16-tower level on ASAP7 with clk at 0.8 ns
(specification, section The 1.25 GHz grade). It has the function of revision B
with ECO 2, taken from a source copy of its own (make grade1250-src: revision
B, eco/eco2.patch and grade/eg_cluster16_1250.patch, whose vectors are at 800
and 5,000 ps), and reads constraint values of its own
(constraints/grade1250/). The pipeline and its latency are those of revision
B; the grade is reached in synthesis, library choice, floorplan, placement,
sizing and the clock tree. Its settings are in flow/eg_cluster16_1250_asap7.mk.

Unless a figure names the closing run (run record Whole sign-off on both
levels, section Release 1.6 closing run), it comes from the checkout's runs on commit 23ee0e6 and later,
whose grade layout did not change after that commit. Revision B figures are
those of eg_cluster16_asap7 in the release 1.5 closing run.

The budget
----------

At 0.8 ns every path pays about 197 ps that logic cannot shorten: the scan
flop's clock to output, its setup time and 30 ps of uncertainty. That leaves
about 600 ps for logic and wire. Revision B's worst routed path on the 16-tower
level used about 770 ps of logic, so every stage's synthesized paths were held
to about 600 ps of logic before placement (design review, finding G3).

First synthesis
---------------

The first netlist, synthesized for 800 ps with the released levels' libraries
and settings (RVT and LVT, the kit's full-adder cell allowed, normal effort),
had 20,555 cells and 3,187.7 um2, and missed by 41.9 ps at synthesis's own
timing without wires. The worst path ended in a window sum::

    u_row_pipeline.g_col[3].row0[0] -> NOR2 -> FAx1 CI->CON (x10) -> INV x2 -> AO32 -> XOR2
      -> u_window_sum.g_col[2].window_new[9]   arrival 782.6 ps, required 740.7, slack -41.9

The two-row window sums and the ring sums came out as a carry-save row of
full-adder cells with a ripple of ten full-adder carries behind it. The cell's
carry output takes 41 to 51 ps a stage at a fanout of one and 103 ps where it
drives six loads. Synthesis builds its adders by the timing it sees, and with
the full-adder cell it saw no faster form.

Synthesis attempts, all at 800 ps (worst slack by synthesis's timing without
wires; build folders under /var/cache, not kept):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells
     - Area (um2)
     - Worst slack
   * - first netlist (normal effort, full adders)
     - 20,555
     - 3,187.7
     - -41.9 ps
   * - high effort
     - 20,873
     - 3,169.6
     - -31.3 ps
   * - speed goal
     - 20,555
     - 3,187.7
     - -41.9 ps
   * - high effort and speed goal
     - 20,845
     - 3,172.0
     - -24.9 ps
   * - no full-adder cell, normal effort
     - 22,516
     - 3,456.9
     - +3.4 ps
   * - no full-adder cell, high effort (taken)
     - 22,794
     - 3,437.3
     - +15.2 ps
   * - no full-adder cell, highest effort
     - 22,794
     - 3,437.3
     - +15.2 ps

Without the full-adder cell the sums are built from majority and XOR gates,
with AOI/OAI carry-lookahead at the upper bits. The worst ring sum of the
taken netlist has 17 cells: a carry-save stage of XNOR, OR and XOR gates, six
to eight majority gates for the carries of the low bits, and two AOI/OAI
lookahead levels before the last XOR (runs of 17 and 16 cells at 719 ps in
synthesis's estimate). The worst window sum has 14 cells. The cost is 11 % of
cells and 8 % of area against the first netlist.

The taken netlist was proved equal to the grade's RTL before placement
(make LEVEL=eg_cluster16_1250_asap7 equiv-synth: EQUIVALENT, exit 0, no
compare point left to simulation). The first netlist was proved equal too,
rebuilt later in a folder of its own with the released levels' synthesis
settings (make LEVEL=eg_cluster16_1250_asap7 BUILD=build/grade_first
SYNTH_OPTIONS= and the full-adder cell allowed, equiv-synth): the same 20,555
cells, 3,187.7 um2 and -41.9 ps, EQUIVALENT, exit 0. The other four attempts
were not proved.

Worst setup path of each class on the synthesized netlist at the slow corner
(make path-classes CLASS_STAGE=1_floorplan: the netlist before the scan swap,
no wires, ideal clocks; logic is the arrival less the launch, in ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Logic
     - Cells
   * - column sums (4 rows)
     - +97.8
     - 564.1
     - 14
   * - 4x4 ring sums
     - +84.3
     - 564.8
     - 17
   * - window sums
     - +99.8
     - 562.9
     - 14
   * - local maxima
     - +147.6
     - 490.2
     - 11
   * - row maxima
     - +165.7
     - 507.3
     - 13
   * - slot selection (16:1)
     - +300.4
     - 348.4
     - 7
   * - factor read (64:1)
     - +179.6
     - 445.1
     - 8
   * - product
     - +111.5
     - 492.3
     - 9
   * - calibrated energy
     - +127.8
     - 565.2
     - 20
   * - threshold read (32:1)
     - +173.4
     - 497.7
     - 9
   * - cut
     - +369.6
     - 311.8
     - 6
   * - tower inputs; halo inputs; halo outputs; candidates
     - +189.0; +220.7; +131.9; +339.5
     - 
     - 
   * - pclk to clk; clk to pclk
     - +390.3; +548.1
     - 
     - 
   * - clock-gate enables
     - +279.8
     - 235.5
     - 4

Every stage's logic stays within 566 ps, inside the 600 ps budget.

Outline
-------

58 % starting utilization at 2:1 from the netlist with the scan flops' growth
(3,437.3 + 398.6 um2) gives a core of 116.10 x 56.97 um (211 rows) and a die of
118.26 x 59.13 um, 6,992.7 um2, within the 7,400 um2 budget and 8.8 % above the
1.0 GHz outline. The pins keep the edges and order of the 16-tower level.

Placement
---------

Scan flops, clock gates, the 32 spare groups, OCV and uncertainty are in;
clocks are ideal. The worst path of each class after detailed placement
(make path-classes CLASS_STAGE=7_detail_place, slow corner, ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Logic
     - Cells
   * - column sums
     - +32.6
     - 604.8
     - 14
   * - 4x4 ring sums
     - -17.4
     - 624.7
     - 18
   * - window sums
     - +26.2
     - 614.4
     - 16
   * - local maxima
     - +35.2
     - 603.6
     - 12
   * - row maxima
     - +71.6
     - 514.2
     - 10
   * - slot selection
     - +95.9
     - 491.6
     - 8
   * - factor read (64:1)
     - -55.8
     - 642.5
     - 9
   * - product
     - -4.4
     - 603.0
     - 12
   * - calibrated energy
     - +47.2
     - 566.4
     - 19
   * - threshold read (32:1)
     - +22.9
     - 562.6
     - 10
   * - cut
     - +192.8
     - 368.2
     - 6
   * - tower inputs; halo inputs; halo outputs; candidates
     - +132.1; +199.1; +79.7; +217.8
     - 
     - 
   * - rst_n bound
     - +359.4
     - 
     - 
   * - pclk to clk; clk to pclk
     - +208.6; +652.9
     - 
     - 
   * - clock-gate enables (ideal clocks)
     - +383.3
     - 
     - 

Setup WNS -55.8 ps, TNS -125.4 ps, 24,437 cells, 60.2 % utilization. Three
classes missed. The factor read's worst path runs from the slot's cal_index
register through the 64:1 multiplexer, and its last AO32 drives 12.9 fF with a
150 ps slew into s9_factor. The ring sum and the product miss by wire alone,
since their logic met with 84 and 112 ps at synthesis. The placement stage
repairs only slew, load and fanout, as on the released levels; setup repair
runs after the clock tree.

The fix that these paths justify is sizing and a faster
threshold voltage on the few cells that miss, not a new structure. The grade
gives the layout tool the SLVT libraries besides RVT and LVT, and lets setup
repair after the tree choose among them (the released levels have no SLVT).
Synthesis still maps to RVT and LVT alone, and scan flops stay RVT.

After the tree
--------------

After clock-tree synthesis and repair (make path-classes
CLASS_STAGE=9_repair, propagated clocks, slow corner) every class met:

.. list-table::
   :header-rows: 1

   * - Class
     - 9_repair
     - routed (13_finish)
   * - column sums
     - +27.7
     - +28.5
   * - 4x4 ring sums
     - +22.3
     - +21.9
   * - window sums
     - +29.6
     - +27.9
   * - local maxima
     - +68.4
     - +72.4
   * - row maxima
     - +83.0
     - +85.5
   * - slot selection
     - +125.9
     - +80.6
   * - factor read (64:1)
     - +79.6
     - +47.1
   * - product
     - +34.3
     - +24.4
   * - calibrated energy
     - +130.9
     - +132.9
   * - threshold read (32:1)
     - +69.3
     - +55.5
   * - cut
     - +204.0
     - +192.1
   * - tower inputs
     - +106.7
     - +111.2
   * - halo inputs
     - +32.0
     - +33.1
   * - halo outputs
     - +24.7
     - +32.8
   * - candidates
     - +161.2
     - +137.8
   * - rst_n bound
     - +69.8
     - +68.2
   * - pclk to clk
     - +284.8
     - +279.3
   * - clk to pclk
     - +686.4
     - +686.4
   * - clock-gate enables, at the gates' own clock pins
     - +219.8
     - +193.1

These are the layout tool's estimates. The clock-gate enables are read with the
tree built, so each gate's clock pin arrives before the flops that it serves;
the worst enable keeps 193 ps. Repair used 678 SLVT cells, 2.6 % of all cells
(144 of them majority gates on the sums' carries), and no faster scan flop: no
start or end point of a scan flop missed after repair, so the mapping of LVT or
SLVT scan flops was not needed and was not tried. The one SLVT register is the
enable synchronizer's second stage (u_control.u_enable_sync.stage1, DFFHQNx1,
LVT on revision B), which is on no scan chain. Hold was read again on it, on
the final netlist with the flow's parasitics and the grade's constraints in
the timer, one corner a session. Its D pin keeps +25.0, +37.5 and +63.7 ps at
the fast, typical and slow corners, and the paths that it launches +73.1 ps
at the fast corner. One attempt closed
every class, so no class is listed as open and no pipeline change is proposed.

Sign-off
--------

In the closing run of release 1.6 (a clean clone of 08313db, make signoff with
--record, run record Whole sign-off on both levels; run twice, since the
machine was shut down during the first run's --release step, with the same
results and GDS bytes) the grade was built from the committed files and
passed::

   SIGNOFF PASS eg_cluster16_1250_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and ``signoff run --release`` then judged it with the record among the checks
(``SIGNOFF PASS eg_cluster16_1250_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
``). The clone's GDS has the bytes of the checkout's
(f5f856a191e03703). runs/excerpts/eg_cluster16_1250_asap7_signoff.txt and
runs/excerpts/eg_cluster16_1250_asap7_checks.txt hold short excerpts.

The main figures: setup +27.0 ps at the slow corner (+117.5 and +155.5 ps at
typical and fast), hold +13.8 ps at the fast corner in both modes, shift mode
+3.23 ns, every port budget, driver, load, uncertainty and derate met, clock
tree and port registers within the clock limits, 13 cycles of latency and 24
per region on the bench at 0.8 ns, bench and gate-level simulation passing
every case, mutants 30 of 30 and 20 of 20, coverage 100 % of lines and
branches, 26,063 cells (ceiling 52,000), die 6,992.7 um2 (budget 7,400),
static drop 0.65 %, LVS clean and no DRC marker in the run's own draw. The
project checks passed on the final layout: scan shift through all ten chains
(at most 558 flops), the four-state check with the block running and STATUS
read (11 candidates), the slice report (2,784 registers, none outside its
slice), the layout figures (SLVT 2.6 %) and the floorplan, scan and spare
check (544 spare and 160 tie cells).

DRC: the deck checks 36 of the die's 72 windows a run. The closing run's own
draw and ``make LEVEL=eg_cluster16_1250_asap7 THREADS=3 drc-draws`` for seeds
28 to 39 on the checkout's GDS (the same bytes, f5f856a191e03703) covered all
72 windows with 0 markers; the lower-left window 0,0 came up only with seed 37
(run record DRC windows on ASAP7, section The 1.25 GHz grade).

Against revision B
------------------

eg_cluster16_asap7 (revision B) against the grade
(release 1.6 closing run, the same clone), all from sign-off unless a row names
the project checks or the netlist (SLVT and LVT shares and hold buffers are
counted in the final netlist):

.. list-table::
   :header-rows: 1

   * - Figure
     - eg_cluster16_asap7
     - eg_cluster16_1250_asap7
   * - setup, functional, slow corner
     - +34.9 ps
     - +27.0 ps
   * - setup, functional, typical corner
     - +185.9 ps
     - +117.5 ps
   * - setup, functional, fast corner
     - +222.4 ps
     - +155.5 ps
   * - hold, both modes, slow corner
     - +39.0 ps
     - +35.1 ps
   * - hold, both modes, typical corner
     - +24.0 ps
     - +21.6 ps
   * - hold, both modes, fast corner
     - +13.9 ps
     - +13.8 ps
   * - setup, shift mode, slow corner
     - +3.42 ns
     - +3.23 ns
   * - clk latency, slow corner (sign-off)
     - 221.3 ps
     - 235.8 ps
   * - clk insertion at the registers, min / mean / max, slow (project checks)
     - 227.8 / 240.6 / 268.1 ps
     - 241.1 / 255.7 / 273.5 ps
   * - clk skew (sign-off); arrival spread (project checks)
     - 36.0 ps; 40.3 ps
     - 28.1 ps; 32.4 ps
   * - port register skew (sign-off)
     - 23.7 ps
     - 15.3 ps
   * - placed cells
     - 23,262
     - 26,063
   * - cell area
     - 3,871.4 um2
     - 4,208.1 um2
   * - outline
     - 113.40 x 56.70 um, 6,429.8 um2
     - 118.26 x 59.13 um, 6,992.7 um2
   * - utilization, final
     - 64.0 %
     - 64.0 %
   * - SLVT; LVT share of cells
     - 0.0 %; 7.3 % (1,696)
     - 2.6 % (678); 9.4 % (2,458)
   * - hold buffers
     - 549
     - 497
   * - workload power, typical corner
     - 7.02 mW
     - 9.00 mW
   * - of which clock; leakage
     - 2.04 mW; 5.2 uW
     - 2.82 mW; 14.4 uW
   * - static IR drop
     - 0.58 %
     - 0.65 %
   * - wire length; vias
     - 137,443 um; 228,534
     - 142,807 um; 251,242

Clock power rises by 38 % (2.04 to 2.82 mW) and sequential power by 20 %
(4.33 to 5.21 mW), against the 25 % rise in frequency; the grade's tree and
registers are larger as well. Leakage
nearly triples, from SLVT and the larger cell count, but stays under 0.02 mW at
the typical corner.

Routed port slacks
------------------

The ports were budgeted from the 1.0 GHz level's routed slacks less what each
inside budget loses at 0.8 ns. Worst port slack at the slow corner on the
extracted layout (make handoff-compare, the block sessions; rst_n from
make handoff-check's reset bound on the package constraints), in ps; the 1.0
GHz figures are eg_cluster16_asap7's revision B layout by the same targets:

.. list-table::
   :header-rows: 1

   * - Ports
     - 1.0 GHz
     - Loss at 0.8 ns
     - Expected
     - Grade
   * - tower input
     - +306.2
     - 110
     - +196.2
     - +195.7
   * - halo in
     - +111.8
     - 70
     - +41.8
     - +46.4
   * - halo out
     - +123.6
     - 70
     - +53.6
     - +61.0
   * - candidates
     - +256.0
     - 120
     - +136.0
     - +182.1
   * - rst_n bound
     - +211.4
     - 100
     - +111.4
     - +92.2

The unread halo_lo_in[0] to [9] are left out. The halo output keeps +61 ps of
its 280 ps. The design review's estimate of about +35 ps (finding G5) came from
the 20-tower level, as did its +51 ps for the rst_n bound.
The rst_n bound keeps 19 ps less than expected, because its path from the port
to the synchronizer's first stage takes 291.4 ps on the grade against 273.2 ps
on revision B.

Hand-off and the strip
----------------------

make LEVEL=eg_cluster16_1250_asap7 handoff builds the grade's package from its
own layout: GDS, the abstract LEF (118.26 x 59.13 um, 445 pins, the signal
layers M1 to M7 reserved whole as on the released packages), Liberty views and
SPEF at the slow, typical and fast corners, the final netlist, constraints for
each mode and corner, the scan chains and the slice report. handoff-check read
it back with only the kit beside it and passed (pins, LEF against GDS, the
reset bounds of the stand-alone constraints). handoff-compare timed the views
against sign-off's port slacks within 1.3 ps (limit 5 ps), both against the
checkout's sign-off run and against the closing run's
(SIGNOFF_RUN=the clone's build/signoff/eg_cluster16_1250_asap7), whose layout
has the same bytes.

The strip of eight (make LEVEL=eg_cluster16_1250_asap7 strip-timing) was timed
flat at 0.8 ns with the grade's package and the grade's constraint values
(build/eg_cluster16_1250_asap7/strip/report.txt; its slow functional section
is in runs/excerpts/eg_cluster16_1250_asap7_strip.txt). Inside each instance the
flat slacks equal the block's alone (0.00 ps at both corners and modes). The
halo arcs between neighbours agree with the views within 0.99 ps (limit
5 ps); the worst halo arc keeps +487.1 ps of setup at the slow corner and
+20.7 ps of hold at the fast corner in functional mode. The whole strip's worst
setup is the block's own ring sum (+26.97 ps at the slow corner) and its worst
hold a scan hop inside the tables (+13.82 ps at the fast corner). The 510
drivers that the block's parasitics leave out drive nothing: the spare cells'
outputs and the ten unread halo inputs.

What failed, and what was not run
---------------------------------

- The first synthesis missed by 41.9 ps; the full-adder cell was barred and
  synthesis runs at high effort (above).
- The first sign-off run of the grade (make signoff-level, checkout) failed
  only on record, since the sign-off record (runs/signoff.csv) had no row of the grade; the closing
  run writes them with --record.
- Sign-off's rtl check leaves 19 of 16,639 compare points (ring-sum bits) to
  20,000 random cycles, as it left 18 on revision B. The project's own
  equivalence proof of the synthesized netlist left none.
- The trial netlists other than the taken one were not proved equal to the RTL.
- The enables were not read at placement with an estimated early arrival; they
  were read after the tree instead.
- LVT and SLVT scan flops were not tried, since no flop missed.
