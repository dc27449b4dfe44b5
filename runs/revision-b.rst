Revision B: the drop flag in the RTL, and spare cells
=====================================================

Revision B (release 1.4) builds eg_cluster_asap7, eg_cluster_ihp and
eg_cluster16_asap7 again from the RTL with two changes: ECO 1's dropped-maximum
flag (STATUS bit 1) is now part of the source of every level, and 32 spare-cell
groups stand on each level for later fixes in metal and vias alone. Level
names, limits, outlines, pins, floorplan, clocking, modes and targets are those
of the released levels (release 1.2 for the ASAP7 levels, release 1.0 for
eg_cluster_ihp). Unless a figure names another run, it comes from the closing
run, ``make signoff`` in a clean clone of the release commit beside a copy of
the lock (runs/signoff.rst, section Release 1.4), or from the project's checks
in the checkout on the same layouts: the checkout's final GDS of each level is
byte-identical to the clone's (SHA-256 below).

The fold
--------

- 98cda41 applies the ECO 1 patch, as release 1.3 signed it off, to rtl/, the
  model, the testbench and the vector generator; the regenerated vectors equal
  the patched copy's of release 1.3 byte for byte. The RTL freeze record,
  section Revision B, gives the registers (7 clk and 2 pclk flops) and the
  reason.
- 1e8f4eb runs case dropped on every level's bench (ASAP7 sets at pclk 3.2 ns,
  as in release 1.3) and lists the flag's unreset synchronizer as a crossing
  in each configuration.
- 90fe3b7 removes the patch, the three ECO configurations with their limits
  and design descriptions, the ECO stages 14 to 16, the ECO=eco1 make mode and
  the ECO part of CI and make signoff. The release 1.3 commit a27fa8e still
  builds the ECO levels. What stays for a later ECO: the frozen start's
  exception in the DRC window list, the picture script (now
  scripts/cells_picture.py) and the spare check's list of used spares.
- 696ee88: the patch had pointed the bench at the patched copy's vectors under
  build/; the bench reads tests/cases again. The first CI run of the fold on a
  clean clone would have failed without it, since a clean clone has no such
  copy (it passed in the checkout, which still had one).
- The outline: with the flag's cells in the netlist, sizing the core at 58 %
  gave eg_cluster_asap7 a row more and eg_cluster16_asap7 a site more, over
  their locked die areas (7,316 and 6,433 um2 against 7,251 and 6,430). The
  floorplan now keeps each level's released core (FLOORPLAN_CORE: 215 x 2,196,
  190 x 3,024 and 202 x 2,066 rows x sites); the netlists fill them to 58.2 %,
  58.0 % and 58.0 % after the scan swap (60c5f75). The first CI run with it
  failed on eg_cluster_ihp: a parent make exported the ASAP7 core into the
  IHP level's make, which then overfilled its rows in detailed placement;
  a503a2d sets the cores plainly.

The spare cells
---------------

Stage 5_1_spares (flow/spares.tcl) runs after global placement. It puts 32
groups on an 8 x 4 grid over the core and names every cell
spare_COLUMN_ROW_FUNCTION_INDEX:

.. list-table::
   :header-rows: 1

   * - function
     - count
     - ASAP7
     - IHP
   * - inv
     - 2
     - INVx1
     - sg13g2_inv_1
   * - nand2, nor2
     - 2 each
     - NAND2x1, NOR2x1
     - sg13g2_nand2_1, sg13g2_nor2_1
   * - and2, or2, xor2
     - 1 each
     - AND2x2, OR2x2, XOR2x1
     - sg13g2_and2_1, sg13g2_or2_1, sg13g2_xor2_1
   * - aoi22; oai22 (IHP: oai21)
     - 1 each
     - AOI22x1, OAI22x1
     - sg13g2_a22oi_1, sg13g2_o21ai_1 (the kit's only OR-AND inverting cell)
   * - 2:1 multiplexer (ASAP7: ao22)
     - 1
     - AO22x1 (the kit has no multiplexer; the group's inverters give the
       select's complement)
     - sg13g2_mux2_1
   * - clkbuf
     - 1
     - BUFx12, the leaf strength that most of the tree uses (247 of 578
       leaves in the release 1.2 tree)
     - sg13g2_buf_4 (546 of 920 leaves in the release 1.0 tree)
   * - hold
     - 2
     - HB1xp67
     - sg13g2_buf_1
   * - flop
     - 2
     - SDFHx1
     - sg13g2_sdfrbpq_1
   * - tielo, tiehi
     - 5 tie cells
     - 5 TIELOx1 (33 pins, 8 a cell at most)
     - 4 sg13g2_tielo (32 pins) and 1 sg13g2_tiehi (the flops' RESET_B)

That is 17 spare cells and 5 tie cells a group, 544 spare cells and 160 tie
cells a level. From the kits' typical Liberty areas a group with its ties takes
2.51 um2 on ASAP7 (80.2 um2 for 32 groups, 1.2 % of the 6,884 um2 core) and
303.0 um2 on IHP (9,695 um2, 0.93 % of the core). The ASAP7 figure is above the
plan's 2.2 um2 because the leaf buffer is a BUFx12 (0.233 um2).

Places. The 16 grid points of the lower two rows stay where they fall (the
group's centre within 0.24 um of the point on ASAP7 and 2.8 um on IHP, from
rounding to sites and rows). In the slice band every grid point lies on or
against a slice region, and the group moves sideways to the middle of the
nearest gap between two regions, 1.4 to 3.2 um on the ASAP7 levels and 26 to
30 um on IHP, where it stands in as many rows as the gap's width needs. No
group needed the dense-place search: the cell density around each place was
at most 0.71, 0.76 and 0.73 (eg_cluster_asap7, eg_cluster_ihp,
eg_cluster16_asap7) against the bar of 0.80. build/LEVEL/flow/
spares_places.txt gives every group's grid point, place, move and reason. The
two groups nearest the APB registers' centre take pclk: columns 5, rows 0 and 1
on the ASAP7 levels, columns 5 and 6 of row 0 on IHP.

Connections. Every gate input and flop data pin is on one of its group's tie
cells; the gates and tie cells are do-not-touch, the outputs are open. The
spare flops are clocked sinks on the clk or pclk port net, their scan enable
on scan_en, and the stitcher chains them with the other flops of their clock.
The detailed placement stage legalizes the spares with the rest and then fixes
them, so no later stage moves them; the spares kept their places and masters
to the final layout on every level (check below).

.. list-table:: Chains (longest of each clock; limit 600)
   :header-rows: 1

   * - level
     - clk chains
     - pclk chains
   * - eg_cluster_asap7
     - 9, at most 582 (release 1.2: 574)
     - 2 of 537
   * - eg_cluster_ihp
     - 9, at most 582
     - 2 of 537
   * - eg_cluster16_asap7
     - 8, at most 558 (release 1.2: 549)
     - 2 of 537

No chain ends on a synchronizer's first stage (sign-off's crossings check and
the project's chain check).

Utilization before and after (placed, stage 7, cell area without taps over the
core): eg_cluster_asap7 59.5 % without the spares and 60.7 % with them;
eg_cluster_ihp 59.7 % and 60.7 %; eg_cluster16_asap7 59.2 % and 60.5 %.

Clock power of the spare flops (``make LEVEL=... spare-power``, typical corner,
final layout with its parasitics; clocks propagated, no workload needed since
only the clock pin switches): 0.103 mW for the 64 spare flops on
eg_cluster_asap7, 0.520 mW on eg_cluster_ihp and 0.099 mW on
eg_cluster16_asap7; all 704 spare and tie cells 0.151, 0.626 and 0.147 mW.

The picture of each die shows every placed cell in grey and the spare groups in
red (``make LEVEL=... spares-picture``):

.. image:: eg_cluster_asap7_spares.png
.. image:: eg_cluster_ihp_spares.png
.. image:: eg_cluster16_asap7_spares.png

The check. The floorplan and scan settings check (scripts/check_placed.py)
counts the spares by name on the placed layout (``make check-placed``, in CI)
and on the final layout against the placed places (``make check-final``, in
make signoff). It fails on a spare missing, of another master, not fixed or
moved, on an input not on its group's tie cell of the right kind, on a tie cell
over its fanout, and on a connected output of an unused spare. SPARES_USED
names a file of the spares that an ECO takes, which then skip the tie and
output rules and keep the others. On eg_cluster16_asap7's final layout:

.. list-table::
   :header-rows: 1

   * - bad input (a copy of final.def)
     - result
   * - spare_3_1_nand2_0 removed
     - exit 1: spares: spare_3_1_nand2_0 is missing
   * - spare_3_1_xor2_0 moved one site
     - exit 1: moved or changed from XOR2x1 (48384, 20790) to (48438, 20790)
   * - spare_3_1_and2_0 made an AND2x4
     - exit 1: is a AND2x4, not a AND2x2 (and changed from its placed master)
   * - input A of spare_3_1_inv_0 taken off its tie net
     - exit 1: input spare_3_1_inv_0/A is not tied by its group's TIELOx1
   * - the same, with spare_3_1_inv_0 in SPARES_USED
     - exit 0, pass

What the other checks did with the spares:

- Equivalence: sign-off's equiv and rtl checks compare with scan_en and
  scan_mode at 0; the spare flops feed only the next flop's scan input, so they
  fall out as unobservable and both checks passed. The project's equivalence
  check of the placed netlist (make equiv-placed, in CI) proved it equal to
  the RTL with registers free.
- LVS: sign-off's LVS (ASAP7: the GDS's metal and vias traced to the cells'
  pins; IHP: the kit's deck) passed with the spares, whose outputs are open
  and whose ties are ordinary cells.
- Four-state check: passed with STATUS read and the block running; the spare
  flops are not among the control outputs it watches, and their tied data pins
  clear them at the first clock.
- Scan shift: every chain shifted, the spare flops among them.
- Structure: passed; the spares' open outputs and tied inputs raised nothing.

Closure
-------

The closing run (runs/signoff.rst, section Release 1.4) gave SIGNOFF PASS on
all three levels with the lock and goal checks judged and the project's checks
passing; it wrote the levels' rows of runs/signoff.csv (``--record``), and
``signoff run --release`` on each level then judged the record against them.

.. list-table:: Before (release 1.2 on ASAP7, 1.0 on IHP) and after
   :header-rows: 1

   * - figure
     - eg_cluster_asap7
     - eg_cluster_ihp
     - eg_cluster16_asap7
   * - synthesized cells
     - 22,599 (22,397)
     - 26,476 (26,602)
     - 19,987 (20,072)
   * - placed cells, final
     - 26,447 (25,290)
     - 32,269 (31,569)
     - 23,262 (22,884)
   * - of which spare and tie cells
     - 704
     - 704
     - 704
   * - hold buffers
     - 737 (639)
     - 238 (232)
     - 549 (622)
   * - cell area
     - 4,409 um2 (4,299)
     - 671,118 um2 (659,068)
     - 3,871 um2 (3,827)
   * - spare area, Liberty
     - 80.2 um2
     - 9,695 um2
     - 80.2 um2
   * - utilization, final
     - 64.4 % (62.8)
     - 64.4 % (63.2)
     - 64.0 % (63.3)
   * - wire length
     - 157,007 um (157,081)
     - 1,976,035 um (2,032,180)
     - 137,443 um (142,036)
   * - longest chain (clk)
     - 582 (574)
     - 582 (574)
     - 558 (549)
   * - setup, slow corner
     - +62.8 ps (+68.9)
     - +0.596 ns (+0.448)
     - +34.9 ps (+38.7)
   * - hold, worst corner and mode
     - +14.0 ps (+13.7)
     - +0.046 ns (+0.042)
     - +13.9 ps (+14.1)
   * - workload power, typical
     - 9.02 mW (8.54)
     - 48.93 mW (48.30)
     - 7.02 mW (7.31)
   * - of which clock network
     - 2.92 mW (2.53)
     - 13.27 mW
     - 2.04 mW (2.39)
   * - spare flops' clock power (spare-power)
     - 0.10 mW
     - 0.52 mW
     - 0.10 mW
   * - static IR drop
     - 0.69 % (0.78)
     - 0.39 % (0.35)
     - 0.58 % (0.62)

Hold is at least +10 ps at every corner in both modes on the ASAP7 levels
(slow, typical, fast: +40.3, +25.0, +14.0 ps on eg_cluster_asap7 and +39.0,
+24.0, +13.9 ps on eg_cluster16_asap7) and met on IHP (+0.190, +0.100,
+0.046 ns). SLVT 0 % on ASAP7. LVS clean on all three.
Slice report: 3,428 registers in 23 columns (2,784 in 19 at 16 towers), none
outside. Scan shift through all 11 chains (10 at 16 towers), four-state check
11 candidates with STATUS read and the block running, and the floorplan, scan
and spare-cell check on each final layout: pass on all three.

Figures that got worse, and what the paths say:

- Setup fell 6.1 ps on eg_cluster_asap7, to +62.8 ps, and 3.8 ps on
  eg_cluster16_asap7, to +34.9 ps. In the flow's report the
  worst paths end in the isolation squares (u_iso_sum.g_col[15].g_core.square
  and its neighbours) and in a window sum, inside the slice band, where the
  upper spare groups stand in the gaps between slice regions beside that
  logic. The loss was not traced further; the target is met.
- Hold buffers on eg_cluster_asap7 rose from 639 to 737. Only 12 of the 737
  sit next to a spare flop's scan pin (13 of 549 on eg_cluster16_asap7), so
  the spare flops' own hops explain little of it; the rest moved with the new
  tree and placement and was not traced.
- Workload power rose by 0.48 mW on eg_cluster_asap7 and 0.63 mW on
  eg_cluster_ihp. The spare flops' clock pins take 0.10 and 0.52 mW of it
  (spare-power); on eg_cluster_asap7 the clock network as a whole rose by
  0.39 mW, more than the spare flops, and the rest of that rise was not traced.
- Utilization rose 1.6 and 1.2 points: 1.2 and 0.9 points are the spare groups,
  the rest the drop flag's logic and the hold buffers.

eg_cluster_ihp's clk spread is 176 ps on the revision B layout, with the
cause that the run record IHP clock tree gives (its section Revision B); it is
not fixed.

Final layouts (SHA-256, first 16 digits, the same in the checkout and the
closing clone): final.gds ba42d4069d47bfcd (eg_cluster_asap7), 6ddf4e787fe7f166
(eg_cluster_ihp), 63ec630ddebe8a3b (eg_cluster16_asap7).

What failed on the way
----------------------

- The fold's bench read the vectors of the old patched copy under build/: a
  bench built in a clean clone stopped at once with "BENCH FAIL cannot open
  build/eco1/src/tests/cases/asap7/dropped.clk.hex" (696ee88 fixes it; the
  checkout had passed only because it still held that copy). CI on 696ee88
  passed 11 of 11, but its layouts broke the locked die areas (above), so the
  first closing run was stopped (60c5f75 keeps the cores). CI on 60c5f75
  failed eg_cluster_ihp's placement and early check, with the ASAP7 core
  exported into the IHP level's make (a503a2d). CI on a503a2d: 11 passed,
  0 failed.
- A first closing run at a503a2d stopped with SIGNOFF ERROR on
  eg_cluster_asap7, because a sign-off process of the stopped run was still
  writing into the new clone's output folder; it was stopped and the clone
  made afresh.

Not run
-------

- No metal-only ECO has used the spares yet, so B3's hold repair with the
  group's cells is untested.
- handoff-compare (views against the sign-off runs) was not run on revision B.
  The packages were built and read back (handoff-check), and the strip of
  eight was timed on the 16-tower package (runs/strip-timing.rst, section
  Revision B).
- DRC on eg_cluster_asap7: windows 1,6 and 11,6 not yet drawn on the revision
  B GDS (runs/drc-windows.rst).
