ECO 2: a threshold entry that turns the isolation cut off
=========================================================

ECO 2 gives bit 11 of a THR entry the meaning "no cut": a slot's isolation bit
becomes T11 OR (ring <= T), where T is the entry that stage 12 captured
(specification, section Cut-off entries in ECO 2). It is made as a metal-only
ECO on the revision B routed layout of eg_cluster_asap7, eg_cluster_ihp and
eg_cluster16_asap7, fill included, with spare cells alone. The revision B RTL,
model, testbench and scripts stay as they are; eco/eco2.patch holds the RTL
line, the model line, the bench's path to the patched vectors, the model tests
and the vector generator's new case, and make applies it to a copy under
build/eco2/src (make eco2-src). Each ECO level is built with
``make LEVEL=... ECO=eco2 final`` into build/LEVEL_eco2/ and signed off with
signoff/LEVEL_eco2.toml, which includes the locked LEVEL_eco2 limits.

Figures come from the closing run (runs/signoff.rst, section Release 1.5)
unless they name the checkout; the checkout's ECO layouts are byte-identical
to the clone's (GDS SHA-256 below).

The change and its test
-----------------------

In the RTL only the value that stage 13 loads into each slot's isolation bit
changes; no register is added. The model changes in the same place
(is_isolated). Synthesis of the patched copy is the reference for sign-off's
equivalence check (files.synth); it is not laid out.

Case cutoff (tests/gen_cases.py in the patch) puts 2047, 2048, 4095 and 100 in
turn into the t_bin 7 entry of every eta region and meets each entry with rings
at, below and above it in every reachable slot and region, about half of them
saturated windows (C = 4095), plus rings of 8,192 to 11,000. A fifth phase uses
small calibration factors so that wide windows reach every t_bin, with entries
that have bit 11 set in t_bins 1 to 5 and 7. The worked examples are all there
at every slot and region (asap7 set: entry 2048 with ring 3000, 15 blocks;
100 with 500, 15; 2047 with 2048, 15; 2047 with 2047, 15; 4095 with 4096, 18).
Slot s needs c >= 2s, so slot 3 of region 0 at 20 towers and slots 2 and 3 of
region 0 at 16 towers cannot be reached. The sets have 3,916 (asap7), 3,284
(ihp) and 3,816 (asap7_eta16) clk lines. Sign-off allows twelve bench runs,
and the 16-tower level already had twelve, so its ECO configuration plays
column_edges and cutoff in one run (column_edges_cutoff, 5,501 clk lines).

The datapath case's ring phase had used an entry of 4094. Under ECO 2 bit 11
of that entry turns the cut off, so the phase no longer showed ring bits: two
mutants that revision B catches survived on the first vectors (seed 7,
``eg_selector.sv:150`` bit 1 of s7_ring stuck at 0; seed 17,
``eg_iso_sum.sv:57`` ring[10] of column 7 stuck at 0). The patch moves the
phase to an entry of 2046 with rings from 2047 to 10,238, and both are caught.

On the revision B RTL the patched bench fails case cutoff on every level, only
bit 22 (isolated) differing, for example::

    eg_cluster_asap7:   BENCH FAIL cycle 1056 cand_data[2] expected 0x487eaa actual 0x87eaa
    eg_cluster_ihp:     BENCH FAIL cycle 708 cand_data[3] expected 0x40afff actual 0xafff
    eg_cluster16_asap7: BENCH FAIL cycle 1080 cand_data[2] expected 0x48ac0a actual 0x8ac0a

(scratch configurations with the revision B RTL and ``--only bench``.) It
passes on the patched RTL, on the ECO layout's netlist in gate-level
simulation, and the model tests (106) pass on the copy.

Mutants: the default draw puts no mutant on the changed line. Seed 2 does on
all three levels (s12_ring[3] of slot 2 inverted at the compare), caught. Six
further seeds per level drawn on the cut unit alone (scratch configurations
that keep every other module) put 10 mutants on the line per level (compare
stuck or inverted, the OR's output stuck at 0 and 1, ring and threshold bits
inverted); all 30 are caught, each by case cutoff alone. The survivors of those
draws lie off the line and match the same seeds on revision B.

The metal-only stage
--------------------

Stage 14_eco2_edit (flow/eco2_edit.tcl) loads the revision B final database,
fill included, and for each slot finds the stage 13 isolation register
(``u_cut.g_slot[N].data_q[22]*``), the net on its D pin (the comparator's
output) and the stage 12 bit 11 register (``u_cut.g_slot[N].s12_threshold[11]*``).
It reads the polarity of the register's output from the Liberty function of
the pin: on ASAP7 the scan flop's QN gives NOT T11, on IHP Q gives T11. On
ASAP7 each QN already drives an inverter in the netlist, whose output the
stage takes as T11, so no spare inverter was needed. Each slot then takes the
OR2 of the nearest spare group not yet taken, and the comparator net moves
from the D pin to the OR2, whose output drives the D pin. The stage clears and
sets again do-not-touch on the used spares, and writes the used spares and the
changed nets.

.. list-table:: Spares used, one group per slot
   :header-rows: 1

   * - level
     - slot 0
     - slot 1
     - slot 2
     - slot 3
     - T11 from
   * - eg_cluster_asap7
     - spare_2_0_or2_0 (11.3 um)
     - spare_3_0_or2_0 (16.2 um)
     - spare_2_1_or2_0 (22.1 um)
     - spare_3_1_or2_0 (25.8 um)
     - existing INVx1 on each QN
   * - eg_cluster_ihp
     - spare_2_0_or2_0 (109 um)
     - spare_3_0_or2_0 (163 um)
     - spare_3_1_or2_0 (257 um)
     - spare_4_0_or2_0 (242 um)
     - Q
   * - eg_cluster16_asap7
     - spare_2_0_or2_0 (11.0 um)
     - spare_3_0_or2_0 (6.8 um)
     - spare_1_0_or2_0 (17.2 um)
     - spare_2_1_or2_0 (18.9 um)
     - existing INVx1 on each QN

(distance from the isolation register to the group's centre, Manhattan.) The
changed nets are 16 on each level: per slot the comparator net, the new OR2
output (eco2_isolated_N), the T11 net that gains the OR2's input, and the tie
net that loses the OR2's two inputs. On eg_cluster_asap7 they are _08120_,
_08167_, _08214_, _08261_ (comparators), _08096_, _08143_, _08190_, _08237_
(T11), eco2_isolated_0 to 3, and spare_2_0, 3_0, 2_1 and 3_1 tielo_1_net. On
eg_cluster_ihp: _01654_, _01690_, _01726_, _01762_ (comparators),
u_cut.g_slot[0] to [3].s12_threshold[11] (T11, the registers' Q nets),
eco2_isolated_0 to 3, and spare_2_0, 3_0, 3_1 and 4_0 tielo_1_net. On
eg_cluster16_asap7: net2105, _07018_, _07065_, _07112_ (comparators), _06947_,
_06994_, _07041_, _07088_ (T11), eco2_isolated_0 to 3, and spare_2_0, 3_0, 1_0
and 2_1 tielo_1_net. The edit stage writes them to
build/LEVEL_eco2/flow/eco2_nets.txt, which the routing stage reads.

Before routing, ``make LEVEL=... ECO=eco2 eco2-proof`` proves the edited
netlist equal to the patched RTL (equivalence check, scan held off): all three
levels EQUIVALENT. A bad edit, slot 0's OR2 fed from the bit 11 register's QN
instead of the inverter on eg_cluster_asap7 (the fault of review finding T1),
ended without a proof (exit 2), which stops the route stage.

Stage 15_eco2_route (flow/eco2_route.tcl) routes the changed nets alone. The
router's own incremental mode also moves neighbouring wires and clock trunks,
so the stage reads the edited DEF in a scratch session, turns every other
signal net, clock nets included, into special wiring with exactly its shapes
(28,039, 32,051 and 24,507 nets held), and routes the 16 nets around them: 0
router violations on every level. The held nets' stand-in shapes are then
dropped, and scripts/def_splice.py joins the 16 nets' new wiring into the
edited DEF, checking that each net's pins agree in both files. Stage
16_eco2_finish repeats the revision B finishing checks (taps, slice regions,
chains against the revision B order, the router's DRC check: 0 violations,
antennas: 0) and writes the layout. The final DEF differs from revision B's
in the 16 nets' entries and the net count alone; sign-off's nets_rerouted is
16 on each level, equal to the goal.

The used spares and their new wires (grey: every placed cell; red: the used
spares; blue: the changed nets' wiring):

.. image:: eg_cluster_asap7_eco2_cells.png
.. image:: eg_cluster_ihp_eco2_cells.png
.. image:: eg_cluster16_asap7_eco2_cells.png

New paths
---------

``make LEVEL=... ECO=eco2 eco2-paths`` times every path through an input of a
used spare at each corner and in both modes, on the hand-off parasitics as
sign-off times the block (runs/excerpts/LEVEL_eco2_paths.txt). Worst over the
four slots and both OR2 inputs:

.. list-table::
   :header-rows: 1

   * - level
     - setup slow / typical / fast (func)
     - hold slow / typical / fast (func and shift)
   * - eg_cluster_asap7
     - +319.6 / +540.7 / +660.2 ps
     - +109.3 / +69.7 / +45.4 ps
   * - eg_cluster_ihp
     - +1.400 / +3.208 / +4.233 ns
     - +0.737 / +0.423 / +0.243 ns
   * - eg_cluster16_asap7
     - +288.5 / +519.2 / +642.5 ps
     - +92.6 / +56.5 / +32.2 ps

Shift mode gives the same hold and its longer period's setup (above 9.2 ns on
ASAP7, 35 ns on IHP). Every new path meets the hold target (+10 ps on ASAP7,
met on IHP) by at least 22 ps, so no hold repair was needed, and no group's
hold cells or inverter pair were used.

The masks that the ECO changes
------------------------------

``make LEVEL=... ECO=eco2 gds-xor`` (scripts/gds_xor.py) XORs each layer of
the revision B GDS with the ECO GDS; base layers are all but the technology
LEF's routing layers and the cuts above the first of them. Polygons in the
XOR (runs/excerpts/LEVEL_eco2_gds_xor.txt):

.. list-table::
   :header-rows: 1

   * - level
     - layers with differences (XOR polygons)
     - base layers
   * - eg_cluster_asap7
     - M2 44, V1 20, V2 60, M3 48, V3 42, M4 35, V4 28, M5 22, V5 16, M6 9,
       V6 2, M7 1
     - none
   * - eg_cluster_ihp
     - Metal1 32, Via1 46, Metal2 61, Via2 76, Metal3 50, Via3 40, Metal4 27,
       Via4 16, Metal5 8
     - none
   * - eg_cluster16_asap7
     - M2 41, V1 23, V2 51, M3 41, V3 27, M4 25, V4 24, M5 14, V5 4, M6 2
     - none

On a copy of the eg_cluster16_asap7 ECO GDS with one box added on the ASAP7
GATE layer the script listed 7/0 GATE among the base layers and exited 1.
Sign-off's frozen check keeps base layers (cells, places and fill) too.

Sign-off of the ECO levels
--------------------------

Each configuration signoff/LEVEL_eco2.toml includes the locked LEVEL_eco2
limits and the level's power sources, takes the resynthesized patched RTL as
files.synth, and has a [frozen] table with revision B's final DEF as its
start, keeping ports, pins, pin order, outline, clock tree and base layers.
Its goals are 0 cells added, removed, moved and resized and exactly 16 nets
rerouted. In the closing run (runs/signoff.rst, section Release 1.5)::

   SIGNOFF PASS eg_cluster_asap7_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster_ihp_eco2: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_asap7_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The frozen check passed 6 of 6 items with 0 changes on each level, and the
goals gave cells_added, cells_removed, cells_moved and cells_resized 0 and
nets_rerouted 16. The project's checks on each ECO layout passed: scan shift
through every chain (11, 11 and 10), the four-state check with the block
running and STATUS read (11 candidates), the slice report, layout figures
(SLVT 0 % on ASAP7) and the floorplan, scan and spare check with the used-spare
list. Sign-off's gate-level simulation ran case cutoff on the final netlist of
each level and passed.

.. list-table:: Revision B and ECO 2, both from the closing run
   :header-rows: 1

   * - figure
     - eg_cluster_asap7
     - eg_cluster_ihp
     - eg_cluster16_asap7
   * - setup at the slow corner, revision B / ECO 2
     - +62.8 / +62.7 ps
     - +0.596 / +0.596 ns
     - +34.9 / +34.9 ps
   * - hold, worst corner and mode
     - +14.0 / +14.1 ps
     - +0.046 / +0.046 ns
     - +13.9 / +13.9 ps
   * - workload power, typical corner
     - 9.022 / 9.022 mW
     - 48.932 / 48.933 mW
     - 7.019 / 7.019 mW
   * - signal wire length
     - 157,007 / 157,158 um
     - 1,976,035 / 1,977,668 um
     - 137,443 / 137,564 um
   * - static IR drop
     - 0.69 / 0.69 %
     - 0.39 / 0.39 %
     - 0.58 / 0.58 %
   * - DRC markers
     - 0 / 0 (all 91 windows / the 9 crossed)
     - 0 / 0 (whole die)
     - 0 / 0 (all 72 / the 7 crossed)
   * - LVS
     - clean / clean
     - clean / clean
     - clean / clean

The ECO adds 151, 1,633 and 121 um of wire; timing,
power and drop move by no more than rounding, as expected from four OR2s on
paths with hundreds of picoseconds to spare.

DRC: on eg_cluster_asap7_eco2 the changed nets cross windows 3,0 3,1 3,2 4,0
4,1 4,2 5,0 5,1 5,2 and on eg_cluster16_asap7_eco2 2,0 3,0 3,1 3,2 4,1 5,0
5,1; the checkout's whole run and draws on the same GDS bytes checked all of
them with 0 markers (runs/drc-windows.rst, section ECO 2).

GDS SHA-256 (first 16 digits), the same in the checkout and the closing
clone: eg_cluster_asap7_eco2 ddc43124d689370c, eg_cluster_ihp_eco2
12752cc7b7de4421, eg_cluster16_asap7_eco2 a17e5f184d2c1a83. The revision B
GDS came out of the closing run as in release 1.4 (ba42d4069d47bfcd,
6ddf4e787fe7f166, 63ec630ddebe8a3b).

Hand-off
--------

``make LEVEL=... ECO=eco2 handoff handoff-check handoff-compare`` built,
read back and compared each ECO package in the checkout. Each ECO abstract is
equal to its level's revision B abstract line for line, now that the
abstract reserves the signal-routing layers whole (runs/handoff-views.rst,
section Release 1.5), and the LEF against the GDS passed (487, 487 and 445
pins). The views against the closing run's port slacks: within 1.9 ps
(eg_cluster_asap7_eco2, limit 5 ps), 12 ps (eg_cluster_ihp_eco2, limit 30 ps)
and within 1.2 ps (eg_cluster16_asap7_eco2, limit 5 ps). The strip of eight on the
16-tower ECO package: inside each instance flat equals alone (0.00 ps), halo
arcs within 0.90 ps (runs/strip-timing.rst).

What failed and what was not run
--------------------------------

- The closing run's ECO levels failed (size, equiv and gatesim) on a missing
  files.synth: the ECO flow starts from revision B and no make rule built the
  patched RTL's synthesis, which the checkout had from earlier runs. 6820be3
  makes the ECO level's final target build it; the ECO part then passed in
  the same clone. No single fresh invocation built all six levels.
- The first traced abstract of an ECO could not equal revision B's; the
  reserved abstract fixed it, and it changes the revision B packages' LEF
  from release 1.4's.
- While the tests were written, the patched copy was rebuilt during the
  checkout's whole run of eg_cluster_ihp_eco2 (try1), so its bench runs read
  two versions of the vectors; only its layout checks are cited here.
- The checkout's first draw of eg_cluster_asap7_eco2 (seed 1) read a layout
  that the finishing stage rewrote meanwhile, and was left out.
- Not run: a fresh whole closing run of all six levels; the DRC windows of the
  ASAP7 ECO levels that no changed net crosses beyond the runs' own draws
  (their layout equals revision B's there, which is clean on every window).
