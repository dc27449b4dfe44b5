====================
The 16-tower level
====================

eg_cluster16_asap7 is the same RTL at NUM_ETA 16 on ASAP7, for the strips of
the Level-1 trigger ASIC. It runs the ASAP7 flow settings unchanged, with the
define EG_NUM_ETA=16 (flow/eg_cluster16_asap7.mk). The runs below were made in
the project's checkout at commit 3659d34, four threads a run. The layout
inputs have not changed since, and the flow and the GDS merge give the same
bytes on a rebuild.

The RTL change
==============

Before this level NUM_ETA was a constant of the package. The package now
reads the define when it is set and keeps 20 otherwise, and SCAN_CHAINS
follows the flop count (commit 2c3e240). The 20-wide levels set no define, and
we checked that nothing changed for them:

- Their synthesized netlists are byte-identical to those of the release
  commit f5062cc on both kits.
- Equivalence proves each of them equal to the RTL of f5062cc. The reference
  was read from that commit's rtl/ in a scratch folder
  (``make KIT=asap7 equiv-synth RTL_FILES=... BUILD=build/released_eq/eg_cluster_asap7``
  with the current synthesized netlist), and the check passed (exit 0) with
  scan_en and scan_mode held at 0, on ASAP7 and on IHP.
- ``make final`` on both rebuilt final.v and final.def with the same SHA-256
  as the closing run of f5062cc (0163b39a... and ba51d6c5... on ASAP7,
  bc350bd4... and 31fc1a1f... on IHP).

First placement
===============

The floorplan step sized the core from the 16-wide netlist as for 20: 3,131.0
um2 of cells and 398.1 um2 of scan growth, divided by 0.58, give 6,084.7
um2, which is 202 rows by 2,066 sites (111.56 x 54.54 um) in a die of 113.40 x
56.70 um (6,429.78 um2). Placement took ten seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - eg_cluster16_asap7
     - eg_cluster_asap7, for comparison
   * - synthesized cells, flops, clock gates
     - 20,072, 5,469, 271
     - 22,397, 6,241, 283
   * - placed cells (taps left out), cell area
     - 21,057, 3,601 um2
     - 23,491, 4,073 um2
   * - utilization
     - 58.0 % after the scan swap, 59.2 % placed
     - 58.0 %, 59.2 %
   * - setup WNS at the slow corner, ideal clocks, scan flops, clock gates, 5 % derates and uncertainty in
     - +29.4 ps, TNS 0
     - +17.8 ps
   * - hold WNS, ideal clocks
     - -8.7 ps (tower inputs, minimum input delay 0; left to hold repair)
     - -8.7 ps
   * - scan chains
     - 8 on clk (seven of 549 flops, one of 548), 2 on pclk (535)
     - 9 on clk, 2 on pclk
   * - congestion at global route
     - 2 edges short on the first routes, 0 after; M4 the fullest at 29.9 %
     - 0 overflow
   * - vectorless IR drop estimate (slow, 20 % activity)
     - 2.68 % VDD, 2.47 % VSS
     - 1.98 %

The worst setup path is again a 4x4 sum at stage 5 (u_iso_sum.g_col[4] to
g_col[2]), a ripple of full adders, at 900.6 ps of arrival. The placed-design
check passed (pin edges, layers M1 to M7, chains of at most 600 flops,
utilization).

.. image:: eg_cluster16_asap7_placed.png

Sign-off
========

``make LEVEL=eg_cluster16_asap7 signoff-level SIGNOFF_FLAGS=--record`` took the
level to GDS, ran the project's checks and then the sign-off command, in 13
minutes. It wrote the level's rows of runs/signoff.csv::

   SIGNOFF PASS eg_cluster16_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - eg_cluster16_asap7
   * - setup slack, func, slow / typical / fast
     - +40.3 / +171.3 / +211.4 ps
   * - hold slack, func and shift, slow / typical / fast
     - +41.8 / +25.9 / +14.5 ps
   * - setup slack, shift, slow
     - +3.14 ns
   * - placed cells, cell area, utilization
     - 24,840, 3,981 um2, 65.8 %
   * - mean clk arrival, slow / typical / fast
     - 274 / 191 / 144 ps
   * - mean pclk arrival, slow / typical / fast
     - 209 / 145 / 109 ps
   * - clock skew, clock-pin slew (typical), port register skew
     - 18.3 ps, 25.7 ps, 9.7 ps
   * - router violations, DRC markers
     - 0, 0 on all 72 windows (below)
   * - power on the workload, static IR drop
     - 7.36 mW, 0.59 % (4.1 mV)
   * - wire length
     - 135,076 um
   * - bench: cycles per region, latency
     - 24, 13
   * - coverage, mutants
     - 100 % lines and branches, 30 of 30 and 20 of 20

The project's checks on the final layout passed: scan shift through all ten
chains at their lengths (seven clk chains came out inverted, the 548-flop one
true, both pclk chains inverted), the four-state check with the block running
(11 candidates, equal to the model's), the slice report (2,784 registers in 19
columns, none outside), SLVT 0 %, and the clock figures (clk insertion 287 /
295 / 306 ps at the slow corner, spread 19 ps). The four-state check needed
its region's towers moved for the narrower row: its list had columns up to 23.

The rtl check noted that 19 of 16,577 compare points rest on 20,000 random
cycles rather than a proof (ring sums of u_iso_sum); the check passed, and
equivalence of the final netlist is proved in full.

DRC windows
===========

ASAP7's deck checks 36 windows of the die a run. The die has 72. The run's
own draw and seeds 1 to 6 (``make LEVEL=eg_cluster16_asap7 drc-draws
drc-windows``) covered all 72 with 0 markers, on the GDS with SHA-256
0152f71d... Seeds 7 to 20 were run too before the union was read and added no
window; they were stopped there.

.. image:: eg_cluster16_asap7_final.png

Hand-off
========

``make LEVEL=eg_cluster16_asap7 handoff handoff-check handoff-compare`` built
the package and read it back. The first package check failed: the one
stand-alone SDC per mode took a reference register that was up to 2.9 ps off
the slow-corner mean, and the package timed pclk hold 2.9 ps better than the
project's constraints at the slow corner (limit 1 ps). The constraints are now
written per mode and corner (commit 8bbaea4), and the check then passed with
no difference above 0.1 ps at any corner or mode. The views agree with
sign-off's port slacks within 1.9 ps (limit 5 ps).

Not run here: the closing run from a clean clone, which is in the run record
Whole sign-off on both levels.
