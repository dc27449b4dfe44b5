ECO 1: dropped-maximum flag
===========================

ECO 1 adds STATUS bit 1 (dropped) to the three levels as a functional ECO on
their released layouts (specification, section Dropped maxima in ECO 1). The
released RTL, model, testbench and scripts stay as they are, and make still
rebuilds each released level from them. The change to the RTL, the model, the
testbench and the vector generator is eco/eco1.patch, which make applies to a
copy under build/eco1/src (make eco1-src). Each ECO level is built with
``make LEVEL=... ECO=eco1 final`` into build/LEVEL_eco1/ and signed off with
its own configuration, signoff/LEVEL_eco1.toml.

The change
----------

The patch adds nine registers and their logic: the row's drop bit at stages 8
(selector), 9 to 11 (calibration) and 12 (cut), active_last and dropped in the
control unit, and the two-flop synchronizer u_control.u_dropped_sync into pclk,
which has no reset. STATUS read data bit 1 is dropped as seen in pclk. That is
7 clk flops and 2 pclk flops, as planned. Synthesis of the patched copy with
the released script gives 22,599 cells and 6,250 registers on eg_cluster_asap7
(released 22,397 and 6,241), and the equivalence check proves that netlist
equal to the patched RTL on all three levels (``make LEVEL=... ECO=eco1
equiv-synth``, run in CI). That netlist is the reference that sign-off's
equivalence check compares the ECO layout with; it is not laid out.

How the cells were derived
--------------------------

The new cells are a hand-mapped list in flow/eco1_edit.tcl, written from the
patched RTL. The registers take the names that synthesis of the patched copy
gives them (for example ``u_selector.s8_drop$_SDFF_PP0_``), which the script
reads from that netlist, so that sign-off's register-by-register comparison
pairs them. The logic is built from AND, OR, NAND, NOR and inverter cells of
each kit, and a small mapper in the script takes the inverted outputs of the
ASAP7 flops in through NOR and NAND gates, so that they need no inverters of
their own. The inputs are found by query: the stage 7 flag and lower-count
registers of every column, s7_valid, the enable synchronizer's second stage,
the two in_reset nets of the reset synchronizers, the APB input ports behind
their port and hold buffers, and the D pin of prdata[1], which gets an OR of
its released input and the new STATUS term. Equivalence decides whether the
mapping is right: the equivalence check of the final ECO netlist against the
patched RTL (``make LEVEL=... ECO=eco1 equiv EQ_NETLIST=...``) found them
equal on every level, and so did sign-off's equiv and rtl checks.

The stages
----------

Three stages follow the released flow's 12_eco database, the routed layout
before fill (E1 of the design review):

- 14_eco1_edit reads the released database, writes it as start.def (the
  frozen start), adds the cells, places each at the mean of its neighbours and
  lets the detailed placer move it to the nearest free sites with every
  released cell locked, hangs the new flops on clock leaves, ties and
  scan-enable nets with room, stitches the seven clk flops into the nearest
  chains and writes the new chain list and order.
- 15_eco1_route marks every released cell and every net outside the ECO as do
  not touch, routes the ECO's nets globally, repairs slew, load and fanout,
  setup and hold in both modes (hold with the kit's delay cells on ASAP7),
  and routes in detail. The released nets keep their wires.
- 16_eco1_finish places fill again and runs the released finishing stage's
  checks and outputs: taps as placed in the released layout, slice regions,
  every chain against the ECO's order, the router's DRC and antenna checks,
  the DEF, the netlist and the parasitics.

The finishing stage's order check was seen to fail on a bad input: with the
first two flops of chain 2 swapped in a scratch copy of scan_order.txt it
stopped with ``Scan chain 2 does not follow the scan order list``.

Cells added
-----------

The edit stage adds the nine registers and the hand-mapped gates; repair on
the ECO's nets adds hold buffers (ASAP7's delay cells) or buffers (IHP, whose
hold repair uses buffers). Counts from the stages' cell lists, which equal
sign-off's cells_added:

.. list-table::
   :header-rows: 1

   * - Level
     - Edit stage
     - Repair
     - Added
     - By cell
   * - eg_cluster_asap7
     - 59 (9 registers)
     - 5
     - 64
     - 28 NOR2, 4 NOR3, 5 AND2, 1 AND5, 3 OR2, 1 OR4, 4 OR5, 4 INV, 7 SDFH,
       2 DFFHQN, 5 HB1
   * - eg_cluster_ihp
     - 57 (9 registers)
     - 15
     - 72
     - 30 and2, 1 and3, 1 and4, 3 or2, 6 or4, 1 nand2, 1 nor2, 3 nor4,
       2 inv, 7 sdfrbpq, 2 dfrbpq, 15 buffers (buf_1 to buf_8)
   * - eg_cluster16_asap7
     - 55 (9 registers, 1 leaf buffer)
     - 7
     - 62
     - 24 NOR2, 4 NOR3, 5 AND2, 1 AND5, 3 OR2, 1 OR4, 3 OR5, 4 INV, 7 SDFH,
       2 DFFHQN, 1 BUFx4 (leaf), 7 HB1

The column terms are one gate each (NOR2 of the two inverted flop outputs on
ASAP7, AND2 on IHP), and their OR is a tree of OR4 and OR5 gates. The new cells
lie beside the selector and the calibration and cut lanes, whose registers they
read, and along the bottom edge beside the control and APB logic. The detailed
placer moved a few cells more than 12 rows from their first place because no
site was free nearer: 3 on eg_cluster_asap7 (up to 5.9 um, u_calib.s9_drop),
1 on eg_cluster16_asap7 (5.1 um, u_control.dropped) and 1 on eg_cluster_ihp
(56.1 um, u_cut.s12_drop, in the dense lane band). Timing after routing covers
them.

The ECO's cells on the die, in red and drawn larger than they are, with fill
and taps left out (``make LEVEL=... ECO=eco1 eco1-picture``, which
scripts/eco_picture.py draws in KLayout; eg_cluster_asap7_eco1,
eg_cluster_ihp_eco1 and eg_cluster16_asap7_eco1):

.. image:: eg_cluster_asap7_eco1_cells.png

.. image:: eg_cluster_ihp_eco1_cells.png

.. image:: eg_cluster16_asap7_eco1_cells.png

Nets: 59, 57 and 55 new nets, and 71, 78 and 65 released nets that gained or
lost a pin (eg_cluster_asap7, eg_cluster_ihp, eg_cluster16_asap7), plus the
repair's 5, 15 and 7 nets. Sign-off counted 170, 197 and 138 nets
rerouted (nets_rerouted of the frozen check), a few more than the ECO's own,
because the router also reroutes neighbours of the new wires to clear its
design rules. The signal wire grew by 482 um, 4,451 um and 358 um (157,303 to
157,785 um, 2,041,900 to 2,046,351 um and 142,236 to 142,594 um at the
finishing stage).

Clock leaves and scan
---------------------

Each new flop joined the nearest ungated leaf net of its clock that had room.
On IHP room means fewer than 8 sinks, the kit's clock fanout limit; on ASAP7,
whose tree has no limit, fewer sinks than the largest leaf of that clock. A
flop with no such leaf within 20 um (ASAP7) or 100 um (IHP) gets a leaf buffer
of its own on the nearest tree net above the leaves.

.. list-table::
   :header-rows: 1

   * - Level
     - clk leaves (sinks after the ECO)
     - pclk
     - Leaf buffers
   * - eg_cluster_asap7
     - clknet_leaf_67_clk (31) for s8_drop; clknet_leaf_66_clk (29) for the
       other six
     - clknet_leaf_37_pclk (2), clknet_leaf_38_pclk (2)
     - none
   * - eg_cluster_ihp
     - clknet_leaf_232 (8), 233 (8), 231 (6), 234 (6)
     - clknet_leaf_35_pclk (8), clknet_leaf_37_pclk (7)
     - none
   * - eg_cluster16_asap7
     - clknet_leaf_41_clk (21), clknet_leaf_42_clk (23)
     - clknet_leaf_36_pclk (2); stage 1 of the synchronizer on a new BUFx4
       leaf buffer (1 sink)
     - 1

On eg_cluster_ihp every leaf stays within 8 sinks (E2), and sign-off's
electrical check passed. The stitching put each new clk flop just ahead of
the nearest flop of a clk chain, so no chain end changed and no chain ends on
a synchronizer stage:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains that grew
     - Longest
   * - eg_cluster_asap7
     - chain 2 574 to 579, chain 4 and chain 6 574 to 575
     - 579 of 600
   * - eg_cluster_ihp
     - chain 5 574 to 581
     - 581 of 600
   * - eg_cluster16_asap7
     - chains 0, 3 and 4 549 to 551, chain 2 549 to 550
     - 551 of 600

The scan shift check passed through every chain of each ECO level, and the
hand-off scan descriptions list the new flops in shift order.

Timing of the new paths
-----------------------

``make LEVEL=... ECO=eco1 eco1-paths`` times every path through an output of
the ECO's cells (paths that start at a new flop, end at one, or pass a new gate
on the way to a released flop, 18 to 31 endpoints a level) in OpenROAD on the
hand-off parasitics of each corner, with the project's constraints of each
mode, the 5 % derates and propagated clocks. The worst slack of those paths:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - eg_cluster_asap7
     - slow
     - +587.9 ps
     - +56.1 ps
     - +3897.2 ps
     - +56.1 ps
   * - eg_cluster_asap7
     - typical
     - +720.8 ps
     - +32.8 ps
     - +4255.0 ps
     - +32.8 ps
   * - eg_cluster_asap7
     - fast
     - +790.0 ps
     - +18.4 ps
     - +4456.5 ps
     - +18.4 ps
   * - eg_cluster_ihp
     - slow
     - +3.041 ns
     - +0.347 ns
     - +14.800 ns
     - +0.347 ns
   * - eg_cluster_ihp
     - typical
     - +4.134 ns
     - +0.190 ns
     - +16.839 ns
     - +0.190 ns
   * - eg_cluster_ihp
     - fast
     - +4.765 ns
     - +0.101 ns
     - +17.968 ns
     - +0.101 ns
   * - eg_cluster16_asap7
     - slow
     - +595.7 ps
     - +55.6 ps
     - +4050.1 ps
     - +55.6 ps
   * - eg_cluster16_asap7
     - typical
     - +727.2 ps
     - +30.9 ps
     - +4352.0 ps
     - +30.9 ps
   * - eg_cluster16_asap7
     - fast
     - +796.3 ps
     - +15.4 ps
     - +4522.2 ps
     - +15.4 ps

The new paths are far from binding: the worst setup is the stage 7 to stage 8
OR of the column terms (u_selector.s8_drop/D: a NOR2, an OR5, an OR4 and an
AND2 after the stage 7 flop on eg_cluster_asap7), and the worst hold is a scan hop into or out of a new flop
(u_cut.g_slot[2].s12_eta[3]/SI and u_calib.s9_drop/SI on eg_cluster_asap7,
u_calib.s11_drop/SI on eg_cluster16_asap7) or, on IHP, the synchronizer's
second stage. The scan inputs are timed in the functional mode too, so the
hold of both modes is the same path. Every figure meets the project's hold
target of +10 ps on ASAP7, and IHP's is met.

Sign-off
--------

Each ECO level was signed off in the project's checkout with
``signoff run signoff/LEVEL_eco1.toml --record`` on the final patch (commit
c02f20b and later; the layouts are the same bytes as at 76138af, since the
bench change touched no RTL):

::

   SIGNOFF PASS eg_cluster_asap7_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster_ihp_eco1: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_asap7_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The frozen check passed on all three (ports, pins, pin order, outline and
placement against start.def), with these figures:

.. list-table::
   :header-rows: 1

   * - Level
     - cells_added (goal at most 100)
     - cells_moved (goal 0)
     - cells_removed (goal 0)
     - cells_resized
     - nets_rerouted
   * - eg_cluster_asap7_eco1
     - 64
     - 0
     - 0
     - 0
     - 170
   * - eg_cluster_ihp_eco1
     - 72
     - 0
     - 0
     - 0
     - 197
   * - eg_cluster16_asap7_eco1
     - 62
     - 0
     - 0
     - 0
     - 138

Fill placed again is not counted as added. The equivalence check compared
the ECO netlist with the synthesized patched RTL (5 of 5 items), and the rtl
check with the patched RTL (6 of 6; a few dozen of about 19,000 compare points
in the isolation sums rest on random cycles, as on the released levels). The
crossings check found the new crossing dropped into u_dropped_sync.stage0 as
a two-flop synchronizer. The bench ran the eleven or twelve cases, case
dropped among them, with 100 % of lines and branches and every mutant of the
default draw caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - eg_cluster_asap7 (released, ECO)
     - eg_cluster_ihp (released, ECO)
     - eg_cluster16_asap7 (released, ECO)
   * - setup, worst of every corner and mode
     - +68.9 ps, +68.9 ps
     - +0.448 ns, +0.427 ns
     - +38.7 ps, +38.7 ps
   * - hold, worst of every corner and mode
     - +13.7 ps, +13.7 ps
     - +0.042 ns, +0.042 ns
     - +14.1 ps, +14.1 ps
   * - placed cells
     - 25,290, 25,354
     - 31,569, 31,641
     - 22,884, 22,946
   * - cell area (um2)
     - 4,299, 4,307
     - 659,068, 660,257
     - 3,827, 3,835
   * - utilization
     - 62.8 %, 62.9 %
     - 63.2 %, 63.3 %
     - 63.3 %, 63.4 %
   * - static IR drop
     - 0.78 %, 0.78 %
     - 0.35 %, 0.35 %
     - 0.62 %, 0.62 %
   * - DRC, LVS
     - clean, clean
     - clean, clean
     - clean, clean
   * - bench_region_cycles, bench_latency_cycles
     - 24, 13; 24, 13
     - 24, 13; 24, 13
     - 24, 13; 24, 13

Setup and hold on the ASAP7 levels are those of released paths, which the
ECO leaves as they were. On eg_cluster_ihp setup fell by 21 ps on a released
path beside the new cells (u_calib.g_slot[3].s11_eta_q[1] to
u_cut.g_slot[3].s12_threshold[3]); the next path, from s7_flag[2], gained a
load of the ECO. The cause of the first was not traced further.

The hold target of +10 ps on ASAP7 is met at every corner in both modes
(slow, typical and fast +37.2, +24.0 and +13.7 ps on eg_cluster_asap7_eco1).

The project's checks passed on each ECO layout (``make LEVEL=... ECO=eco1
CHECK_STAGE=final checks eco1-check-placed``): scan shift through all 11, 11
and 10 chains; the four-state check with STATUS read and the block running
(11 candidates, prdata known from b + 2, STATUS bit 1 included); the slice
report (no slice register outside its column; the new registers are in none);
SLVT 0 % on ASAP7; and the floorplan and scan settings check against the
released floorplan. The equivalence check of each final ECO netlist against
the patched RTL (``make LEVEL=... ECO=eco1 equiv``) ended EQUIVALENT.

DRC on the ASAP7 ECO layouts, with the draws of ``make LEVEL=... ECO=eco1
drc-draws`` on the checkout's ECO GDS: 0 markers on every draw, and the union covers all 91
windows of eg_cluster_asap7_eco1 (the run's draw and seeds 1 to 20, 22, 25 and
27) and all 72 of eg_cluster16_asap7_eco1 (the run's draw and seeds 1 to 16,
18 and 24), run record DRC windows on ASAP7. eg_cluster_ihp_eco1's deck checks
the whole die: 0 markers.

Power
-----

Workload power at the typical corner, sign-off's figure on the same workload
run (its vectors are those of the released levels, since the patch changed
only expected STATUS bits in them):

.. list-table::
   :header-rows: 1

   * - Level
     - Released
     - ECO 1
     - Clock network, released and ECO
   * - eg_cluster_asap7
     - 8.54 mW
     - 8.56 mW
     - 2.53 mW, 2.53 mW
   * - eg_cluster_ihp
     - 48.30 mW
     - 48.37 mW
     - not recorded, 13.13 mW
   * - eg_cluster16_asap7
     - 7.31 mW
     - 7.32 mW
     - 2.39 mW, 2.39 mW

The ECO adds 14, 69 and 14 uW (eg_cluster_asap7, eg_cluster_ihp,
eg_cluster16_asap7) for its nine flops, their clock pins and their logic.

Released levels
---------------

The released levels stay as they were. Rebuilt in this checkout from the
committed files, before and after the ECO work, their synthesized netlists,
final netlists and final DEFs have these SHA-256 sums, the same as the closing
run of release 1.2 records for the DEFs (92b529cf3d7e785d, 31fc1a1fe6876a1e,
cc5811e487e564d7):

::

   af6f10d80cd6cf5a  build/eg_cluster_asap7/synth/eg_cluster.v
   be375fe39e6a4991  build/eg_cluster_asap7/flow/final.v
   92b529cf3d7e785d  build/eg_cluster_asap7/flow/final.def
   42e5207470f49598  build/eg_cluster_ihp/synth/eg_cluster.v
   bc350bd47b3019e6  build/eg_cluster_ihp/flow/final.v
   31fc1a1fe6876a1e  build/eg_cluster_ihp/flow/final.def
   9e2b6a2c8544c16d  build/eg_cluster16_asap7/synth/eg_cluster.v
   6793d6f716d42f6a  build/eg_cluster16_asap7/flow/final.v
   cc5811e487e564d7  build/eg_cluster16_asap7/flow/final.def

The closing run of release 1.3 rebuilt the same nine files byte for byte in a
clean clone, and its ECO levels' final DEF and GDS equal the checkout's, so
the DRC draws, hand-off packages and strip timing of the checkout count for
it (run record Whole sign-off on both levels, section Release 1.3 closing
run).

What failed and what was not run
--------------------------------

- The first closing run, ``make signoff`` in a clean clone of a7bcf99, passed
  the three released levels and failed every check of the three ECO
  configurations: synthesis of an ECO level hashed the patched copy's RTL
  before anything had built the copy (``hash_stamp.py: missing input
  build/eco1/src/rtl/eg_cluster_pkg.sv``). CI had built the copy first, so it
  did not show. Synthesis and the equivalence reference of an ECO level now
  wait for the copy (a27fa8e).
- The first sign-off reads of the ECO netlist failed in every netlist check:
  the edit stage had named each new gate and its output net alike, and the
  netlist reader refused a cell with the name of a wire. The nets now end in
  ``_out``.
- The first new-path report read every slack 10 ns off: it set the command
  unit to ns before reading the ASAP7 constraints, which are in ps. The
  script now keeps the libraries' unit.
- The ASAP7 vectors of case dropped at a pclk of 5 ns could not see a
  restart clear a clk cycle late: the first pclk edge after the write that
  sets CTRL.enable always comes more than four clk periods later. Case
  dropped now runs at 3.2 ns on the ASAP7 sets, and a copy of the RTL with
  that fault fails there, but only 3 reads (2 at 16 towers) see it.
- The reads in which STATUS.active and STATUS.dropped disagree at the ends of
  an enabled period do not occur in the bench at either kit's clock ratio,
  and the simulator resolves every synchronizer at its second edge, so the
  read rule is tested for its values, not against a third-edge resolution.
  One model test covers a disagreeing read.
- The gating of the drop bit in one of stages 9 to 12 alone cannot be seen at
  the ports, since active never falls for a single cycle; such mutants are
  proved equal or survive (run record Mutants, section ECO 1).
- The 5 % derates, hold uncertainty and margins are the released ones; hold
  repair on the ECO's nets used the released targets (15 ps on ASAP7).
- Not run: gate-level simulation outside sign-off's own gatesim; the ECO
  levels' strip timing at IHP (there is no IHP strip); a GDS-against-LEF check
  (as on the released levels).
