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
