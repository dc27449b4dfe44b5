Revision C: ECO 2 in the RTL, and clock gates on the isolation and selector registers
=====================================================================================

Revision C builds the four levels of main again from one changed RTL. ECO 2
(bit 11 of a threshold entry turns the isolation cut off) moves into the
source, and the stage 5, 6 and 7 registers of each core column, which loaded
every cycle in release 1.6, get clock gates. The goal of each level is its
workload power at the typical corner (sign-off's power_mw) at no more than
85 % of its release 1.6 figure: 7.66, 41.59, 5.96 and 7.64 mW.

Where the power went in release 1.6
-----------------------------------

Before the RTL changed we measured the release 1.6 layouts of the four levels
(the closing run's clone of 08313db). scripts/power_groups.py reads
sign-off's per-instance power table at the typical corner with the workload
activity and the final netlist, traces every flop's clock pin up through the
clock buffers to a clock gate or to the clk or pclk port, and groups the flops
by register name (make LEVEL=... power-groups, with POWER_FLOW_DIR and
POWER_SIGNOFF_DIR pointed at the release build). The instance sums equal
power_mw to rounding on every level, and the clock network equals sign-off's
clock power to the fourth decimal. Power in mW:

.. list-table::
   :header-rows: 1

   * - group
     - eg_cluster_asap7
     - eg_cluster_ihp
     - eg_cluster16_asap7
     - eg_cluster16_1250_asap7
   * - stage 4 column sums (ungated)
     - 0.359
     - 2.139
     - 0.297
     - 0.373
   * - stage 5 square, window copy, saturation bit (ungated)
     - 0.728
     - 4.306
     - 0.582
     - 0.726
   * - stage 6 energy, ring, saturation bit (ungated)
     - 0.725
     - 4.315
     - 0.580
     - 0.716
   * - stage 7 energy, ring, saturation bit (ungated)
     - 0.766
     - 4.438
     - 0.615
     - 0.713
   * - flags and lower counts (ungated)
     - 0.165
     - 0.974
     - 0.131
     - 0.165
   * - other ungated flops, clk
     - 0.835
     - 4.654
     - 0.707
     - 0.893
   * - other ungated flops, pclk
     - 0.015
     - 0.131
     - 0.015
     - 0.015
   * - flops behind the 283 (271) existing gates
     - 1.709
     - 12.264
     - 1.406
     - 1.608
   * - clock network (gates, buffers and inverters on clock nets)
     - 2.921
     - 13.274
     - 2.039
     - 2.816
   * - combinational
     - 0.799
     - 2.436
     - 0.648
     - 0.973
   * - leakage (in the rows above)
     - 0.007
     - 0.008
     - 0.005
     - 0.014
   * - power_mw
     - 9.022
     - 48.932
     - 7.019
     - 8.998

The three groups to be gated hold 27 flops per core column (540 at 20
towers, 432 at 16) and take 24 to 27 % of each level. An ungated flop draws
1.3 to 1.4 uW on ASAP7 at 1 GHz, 1.6 to 1.7 uW at 1.25 GHz and 7.7 to 8.2 uW
on IHP, and 91 to 98 % of that is internal power, which follows the clock
pin.

The estimate, per level
-----------------------

The plan's load rates are the model's shares of windows over 200 workload
grids: 13.7 % for stage 5 (row valid and the five held compare bits) and
6.2 % for stages 6 and 7 (the flag). We applied them per cycle, which
overstates the loads, since a row is valid in only 57.6 % of the workload's
cycles on the 1 GHz ASAP7 levels (52.4 % at 1.25 GHz, 66.8 % on IHP). The
low figure counts the registers' internal power alone, the smaller of two
leaf-clock figures and the largest existing gate as each new gate's cost; the
high figure the registers' whole power, the larger leaf figure and the mean
existing gate.

.. list-table::
   :header-rows: 1

   * - level
     - saving, low
     - saving, high
     - power left
     - goal
   * - eg_cluster_asap7
     - 2.50 mW (27.7 %)
     - 2.69 mW (29.8 %)
     - 6.33 to 6.52 mW
     - 7.66 mW
   * - eg_cluster_ihp
     - 13.58 mW (27.8 %)
     - 14.59 mW (29.8 %)
     - 34.34 to 35.35 mW
     - 41.59 mW
   * - eg_cluster16_asap7
     - 1.99 mW (28.3 %)
     - 2.14 mW (30.4 %)
     - 4.88 to 5.03 mW
     - 5.96 mW
   * - eg_cluster16_1250_asap7
     - 2.51 mW (27.9 %)
     - 2.65 mW (29.5 %)
     - 6.35 to 6.49 mW
     - 7.64 mW

IHP, which the plan had not measured, comes out like the ASAP7 levels,
because its flops take the same share of its power. Two things could take the
saving down. About 9 % of an ASAP7 flop's internal power and 12 % of an IHP
flop's does not follow the clock (a two-point fit of gated and ungated flops
of the same kind, worked out by hand, not a library figure), which takes the
low saving to about 25 to 26 %. And if a gate opened on row valid alone, the
saving would be 9.5 to 15.3 %, under the goal on three levels; the enables
must be the narrow ones. The tree above the leaves, which loses 1,620 (1,296)
flop clock pins for 60 (48) gate pins, is left out and would add to the
saving.

On IHP every clock net keeps to the kit's 8 pins (1,432 clock nets, none
above 8), so the existing gates drive their flops through the tree builder's
buffers: 40 flops behind a row-store gate, 24 to 26 behind a window-store
gate. A 27-flop group behind one gate gets four buffers below it in the same
way.

The script fails on a power table cut mid-line or short of instances, on a
netlist with a flop missing or an unparsed statement, on a missing report
and on an instance sum 1 % away from power_mw; each was tried once on a
damaged copy of the eg_cluster_asap7 inputs.

Source
------

The lock brought the model, its tests and the vector generator with ECO 2
folded in, and the limits of the four levels with the power goal; the three
ECO 2 limits files left it. The RTL took the eg_cut change of the ECO 2 patch,
and the vectors were generated again from the locked generator: every 20-tower
set gains the cutoff case and the 16-tower set plays column_edges_cutoff in
place of column_edges. The ECO 2 patch, its configurations, flow include,
stages and their scripts left main. The grade's patch was written again on the
revision C testbench (finding C1) and is applied alone to a copy of the
revision C files (make grade1250-src).

The gates are those of the specification, section Column sums of stages 5
to 7: 60 at 20 towers and 48 at 16, 343 and 319 gates in all in the
synthesized netlists. The stage 5 and 6 gates join their column's slice strip
(SLICE_GATE_REGEXP in flow/flow.mk; the floorplan stage reports 40 and 32 of
them placed there), and the stage 7 gates are left to the placer beside their
flops in the selector band.

Two faults showed on the first layouts and were fixed at their cause:

- The first stage 7 registers were an array written from 20 always blocks under
  20 gated clocks. Synthesis took them as flops, but sign-off's RTL reader
  took the array as a memory ($mem_v2) and the rtl check ended in an error on
  all four levels. The copies now sit in a generate block of their own
  (g_stage7), which also keeps them out of the slices, whose registers are
  named g_col.
- The 60 (48) new test-enable pins load the scan_en tree. The functional
  constraints hold scan_en at 0, where the timer gives the net no slew, so no
  repair saw it, and sign-off failed the grade's electrical check on 47 pins
  (0.366 ns against 0.32 ns on the table gates' SE pins). The placed repair now
  sizes the scan_en tree under the shift constraints with a 20 % slew margin,
  which took it to 22 pins, and the ECO stage counts and mends the routed
  tree's limits under the shift constraints as well, which found 47 and left
  none (electrical check 13 of 13 on the grade).

The project's chain check also stopped at an IHP delay cell (dlygate4sd1)
that hold repair put on scan_in[0]; it now follows delay cells as it follows
buffers.

Lockstep with revision B
------------------------

make LEVEL=... lockstep runs the revision C RTL beside the release 1.6 RTL
with ECO 2 (08313db's rtl/ with the ECO 2 patch's eg_cut hunk, its modules
renamed) in the simulator, on seeded random streams: table writes with and
without THR bit 11, CTRL.enable set and cleared, rst_n alone, presetn alone
and both, regions cut short and restarted, rows back to back and with gaps of
up to 200 cycles, sparse, dense and saturated maxima. Every output is compared
in four states at every clk and pclk cycle.

.. list-table::
   :header-rows: 1

   * - level
     - seeds 1 to 3, 100,000 cycles each
     - seed 11, 2,000,000 cycles
   * - eg_cluster_asap7
     - pass; 38,992 to 43,184 candidates, 208 to 284 dropped rows
     - pass; 849,809 candidates, 5,090 dropped rows
   * - eg_cluster_ihp
     - pass; 39,922 to 41,249 candidates, 210 to 283 dropped rows
     - pass; 842,064 candidates, 5,043 dropped rows
   * - eg_cluster16_asap7
     - pass; 31,778 to 35,470 candidates, 50 to 65 dropped rows
     - pass; 688,266 candidates, 1,156 dropped rows
   * - eg_cluster16_1250_asap7
     - pass; 33,240 to 35,305 candidates, 51 to 65 dropped rows
     - pass; 685,348 candidates, 1,161 dropped rows

On copies of the RTL with an enable that drops a needed load, the run fails:
square_load from the held compare bits instead of the first registers (first
mismatch at clk cycle 1,693 on cand_data[0], eg_cluster_asap7, seed 1, on the
committed RTL), the stage 7 gate on s7_flag, energy_load from the registered
flag, one held bit in square_load, the last column gated by its neighbour's
flag, and the copy without ECO 2 all failed on all four levels within the
first 2,300 cycles. A copy without s4_valid in square_load passed on all four
levels and in ten further runs of 1,000,000 cycles: every load that reaches a
candidate happens on a valid row, so the term only saves power, which the
lockstep cannot see.

Weaknesses of the run: the ring sum is seen only through the isolation bit,
and 21 to 25 % of the candidates have C clipped at 4095, so a stale value on
the same side of the threshold or clipped alike stays hidden; scan_en and
scan_mode stay low; the gates run as the wrapper's behavioural latch; both
designs start from the same unknown state at one period pair per level; it is
random simulation against revision B with ECO 2, not a proof.

Mutants and the enables
-----------------------

Sign-off's default draw reached the new enables on every level: mutants 100 %
(30 of 30 and 20 of 20 caught) and coverage 100 % of lines and branches in the
closing run. '!right_first[k]' stuck at 1 in square_load was proved equivalent
on all four levels: it holds the stage 5 enable high more often and changes no
output, so only the power figure covers it, as for the copy without s4_valid
above. A compare register stuck at 1 behind square_load was caught by the
bench.

IHP clock spread
----------------

The tree builder's own skew target on IHP is 150 ps. The project's layout
figures (slow corner, final wires) read a clk spread of 165.4 ps on the first
revision C layout and 167.1 ps on the final one, against 176 ps in release
1.6; the cause traced in release 1.1 still holds (run record IHP clock tree):
the gated registers arrive about 60 ps after the free ones through the
sg13g2_slgcp_1 stage, and revision C puts 1,620 more flops behind gates. The
builder reported 115.6 ps of its own and a routing reserve of 36.5 ps. Tries,
each from the clock tree on a copy of the first layout:

.. list-table::
   :header-rows: 1

   * - try
     - reason
     - clk spread
   * - as built
     -
     - 165.4 ps
   * - skew bound 0.11 ns (CTS_MAX_SKEW) instead of 0.15
     - leave the builder's routing reserve inside 150 ps
     - 165.4 ps; the builder's tree came out the same, bit for bit
   * - the router's repair of the routed tree, judged by skew, four rounds (ROUTED_CLOCK_HOOK)
     - even out what routing added
     - 165.4 ps; its first round reached 189 ps and both rounds were undone
   * - tree built on estimates that foretell extraction (CLOCK_TREE_HOOK)
     - balance on the wires that will be extracted
     - 164.2 ps, with 100 ps less insertion delay
   * - balanced levels, clock wire values from the routed nets
     - the plan's other ideas
     - no effect: the builder always balances gated branches and prices clock trunks by their layers

None came under the target, so the layout keeps the tree settings of release
1.6, and the spread stays open with this cause. Sign-off's clocks check passes
on IHP (port skew 0.088 ns).

Layouts against release 1.6
---------------------------

All four levels were built with their released outlines (the grade's core now
fixed at 211 rows of 2,150 sites, since its netlist's new gates would have
grown it by 64 um2) and signed off in the checkout; the release 1.6 figures
are those of its closing run. Power in mW at the typical corner with the
workload.

.. list-table::
   :header-rows: 1

   * - figure
     - eg_cluster_asap7
     - eg_cluster_ihp
     - eg_cluster16_asap7
     - eg_cluster16_1250_asap7
   * - power_mw (goal)
     - 9.022 -> 6.206 (7.66)
     - 48.93 -> 34.26 (41.59)
     - 7.019 -> 5.020 (5.96)
     - 8.998 -> 6.323 (7.64)
   * - clock network
     - 2.921 -> 2.240
     - 13.27 -> 10.67
     - 2.039 -> 1.726
     - 2.816 -> 2.269
   * - registers
     - 5.302 -> 3.241
     - 33.22 -> 21.29
     - 4.332 -> 2.682
     - 5.209 -> 3.190
   * - combinational
     - 0.799 -> 0.724
     - 2.436 -> 2.293
     - 0.648 -> 0.612
     - 0.973 -> 0.863
   * - leakage
     - 0.0068 -> 0.0062
     - 0.0084 -> 0.0085
     - 0.0052 -> 0.0055
     - 0.0144 -> 0.0175
   * - stage 5 square, window copy, saturation bit
     - 0.728 -> 0.085
     - 4.306 -> 0.798
     - 0.582 -> 0.069
     - 0.726 -> 0.079
   * - stage 6 energy, ring, saturation bit
     - 0.725 -> 0.034
     - 4.315 -> 0.249
     - 0.580 -> 0.027
     - 0.716 -> 0.030
   * - stage 7 energy, ring, saturation bit
     - 0.766 -> 0.035
     - 4.438 -> 0.216
     - 0.615 -> 0.027
     - 0.713 -> 0.028
   * - stage 4 column sums; flags and counts
     - 0.359; 0.165 -> 0.359; 0.165
     - 2.139; 0.974 -> 2.107; 0.970
     - 0.297; 0.131 -> 0.297; 0.131
     - 0.373; 0.165 -> 0.374; 0.162
   * - setup, slow / typical / fast corner
     - +62.8 / +180 / +219 -> +41.3 / +181 / +219 ps
     - +0.596 / +1.362 / +1.567 -> +0.752 / +1.362 / +1.570 ns
     - +34.9 / +186 / +222 -> +49.7 / +181 / +220 ps
     - +27.0 / +118 / +156 -> +31.4 / +114 / +149 ps
   * - hold, slow / typical / fast, both modes alike
     - +40.3 / +25.0 / +14.0 -> +38.9 / +23.5 / +14.1 ps
     - +0.190 / +0.100 / +0.046 -> +0.226 / +0.124 / +0.061 ns
     - +39.0 / +24.0 / +13.9 -> +38.2 / +23.4 / +13.9 ps
     - +35.1 / +21.6 / +13.8 -> +40.5 / +22.6 / +13.5 ps
   * - column gate enables at the gates' own clock pins, slow corner
     - +431 ps
     - +2.00 ns
     - +443 ps
     - +249 ps
   * - hold buffers
     - 737 -> 718
     - 238 -> 232
     - 549 -> 710
     - 497 -> 582
   * - placed cells
     - 26,447 -> 26,635
     - 32,269 -> 32,573
     - 23,262 -> 23,547
     - 26,063 -> 26,340
   * - utilization, floorplan; final
     - 58.2; 64.4 -> 58.5; 64.8 %
     - 58.0; 64.4 -> 58.3; 65.0 %
     - 58.0; 64.0 -> 58.2; 64.5 %
     - 58.0; 64.0 -> 58.3; 64.6 %
   * - static IR drop
     - 0.69 -> 0.58 %
     - 0.39 -> 0.36 %
     - 0.58 -> 0.65 %
     - 0.65 -> 0.62 %
   * - scan chains, longest
     - 11, 582 -> 11, 582
     - 11, 582 -> 11, 582
     - 10, 558 -> 10, 558
     - 10, 558 -> 10, 558
   * - wire length
     - 157,007 -> 156,991 um
     - 1,976,035 -> 1,957,268 um
     - 137,443 -> 139,025 um
     - 142,807 -> 146,390 um

The saving is 31.2, 30.0, 28.5 and 29.7 %: inside the estimate on
eg_cluster16_asap7 and up to 1.4 points above its top on the others, since the
estimate left out the tree above the leaves. The gated registers keep about
7 % (ASAP7) to 10 % (IHP) of their power, and the clock network loses
0.7 mW at 20 towers on ASAP7 and 2.6 mW on IHP, which the estimate counted
only at the leaves. On IHP the stage 5 group keeps more (0.80 mW), because a
valid row comes in 66.8 % of the workload's cycles there against 57.6 % on
ASAP7. The worst enable of the column gates is a stage 7 gate's (the stage 6
flag to the gate) on three levels and a stage 5 gate's (s4_valid) on
eg_cluster16_asap7, all with far more slack than the data paths.

Every new gate on IHP drives one buffer of the tree builder, below which five
to seven buffers in all reach the 27 flops; no clock net drives more than
8 pins (1,610 clock nets, median 5).

Hold buffers fell on the 20-tower levels and rose by 161 on eg_cluster16_asap7
and by 85 on the grade. The stage 5 to 6 and 6 to 7 register pairs now sit
behind different gates, whose clock paths part above the gates; hold is met at
every corner in both modes with at least +13.5 ps on ASAP7. The ASAP7 setup at
the slow corner fell by 21.5 ps on eg_cluster_asap7 (a ring-sum path, still
+35.8 ps at the flow's own count) and rose on the 16-tower levels.

Hand-off and the strip
----------------------

make LEVEL=... handoff handoff-check handoff-compare in the checkout, on the
layouts that the closing run rebuilt byte for byte: every package was read back
and its LEF checked against its GDS (487, 487, 445 and 445 pins), and the views
came within 1.2 ps, 11 ps, 1.3 ps and 1.6 ps of sign-off's port slacks (limits
5 ps and 30 ps). The strip of eight, timed flat, gave 0.00 ps between each
instance and the block alone on both 16-tower packages, and the halo arcs came
within 1.01 ps of the views at 1.0 ns and 0.96 ps at 0.8 ns (limit 5 ps);
excerpts in runs/excerpts/.

What failed, and what was not run
---------------------------------

Failed on the way, each fixed as above: sign-off's rtl check on the first
layouts of all four levels (the stage 7 array read as a memory), the grade's
electrical check on the scan_en tree (47 and then 22 pins over), the project's
chain check at an IHP delay cell, and a first CI run in a clone whose copy of
the locked files was that of release 1.6. Every level failed sign-off's record
check until the closing run wrote the new rows, since power fell by 28 to 31 %
and the asap7 and IHP setup slack moved by more than the record's tolerance.

The IHP clk spread stays over the tree's target. The lockstep run is random
simulation, not a proof, and does not run scan or the kit's gate cells. The
load rates of the gates were not measured in the workload's activity, only
their effect on power. Every ASAP7 DRC window was drawn on the revision C
layouts, by draws in the checkout on layouts with the closing run's bytes (run
record DRC windows on ASAP7).
