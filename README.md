# eg_cluster

eg_cluster is the electron/photon cluster and isolation processor of a calorimeter trigger. Every
main-clock cycle it takes one phi row of NUM_ETA core tower energies plus two halo towers from each
neighbouring module, finds the 2x2 windows that are local maxima, sums the ring of twelve towers
around each, and reports the four lowest-eta maxima of the row with a calibrated energy and an
isolation bit. Calibration and threshold tables sit behind an APB slave on a clock of their own.
One SystemVerilog RTL is hardened as a flat, logic-only block at four levels: 20 towers on ASAP7
at 1.0 GHz (eg_cluster_asap7) and on IHP SG13G2 at 6.0 ns (eg_cluster_ihp), and 16 towers on
ASAP7 at 1.0 GHz (eg_cluster16_asap7) and at 1.25 GHz (eg_cluster16_1250_asap7, the grade). Eight
16-tower blocks make the strips of the Level-1 trigger ASIC, and the integration notes say which
level serves which product. The current function is revision B with ECO 2. Revision B (release
1.4) reports window rows that lose maxima as STATUS bit 1 (dropped) and carries 32 spare-cell
groups for fixes in metal alone. ECO 2 (release 1.5) lets a threshold entry with bit 11 set turn
the isolation cut off. It was made in metal and vias alone on the spare cells of each revision B
layout (eg_cluster_asap7_eco2, eg_cluster_ihp_eco2 and eg_cluster16_asap7_eco2). The grade takes
the same function from a source copy of its own and differs from eg_cluster16_asap7_eco2 in the
implementation alone (synthesis, threshold voltage, floorplan, placement, sizing and clock tree), with the pipeline and the 13-cycle latency of revision B.

![ASAP7 routed layout](runs/eg_cluster_asap7_final.png)

## Targets and results

Figures are sign-off's or the project's checks' in the closing run of release 1.6, one `make
signoff` from a clean clone of 08313db that built and signed off all seven configurations (run
record Whole sign-off on both levels, section Release 1.6 closing run), unless the row names
another run. The revision B and ECO 2 layouts came out byte for byte as released, so their figures
are those of releases 1.4 and 1.5. Where ECO 2 differs from revision B, the cell gives revision
B's figure first and the ECO 2 figure after it. The grade's run record is The 1.25 GHz grade of
the 16-tower level. Earlier releases' figures, the ECO 2 levels' own targets and the ECO 1 levels
are in the document eg_cluster releases.

| Target | eg_cluster_asap7 | eg_cluster_ihp | eg_cluster16_asap7 | eg_cluster16_1250_asap7 | Run |
|---|---|---|---|---|---|
| main clock, setup at the slow corner (1.0 GHz, the grade 1.25 GHz, SS 0.63 V 100 C; 6.0 ns slow 1.08 V 125 C) | +62.8 ps; ECO 2 +62.7 ps | +0.596 ns | +34.9 ps | +27.0 ps | signoff |
| APB clock (200 MHz; 50 MHz), both modes and corners | met | met | met | met | signoff |
| hold at every corner, both modes (project's target +10 ps on ASAP7) | +14.0 ps; ECO 2 +14.1 ps | +0.046 ns | +13.9 ps | +13.8 ps | signoff |
| shift mode (100 MHz; 25 MHz), setup at the slow corner | +3.38 ns | +13.75 ns | +3.42 ns | +3.23 ns | signoff |
| port budgets, drivers, loads, uncertainty, 5 % derates | met | met | met | met | signoff (sdc, constrained) |
| latency, at most 14 cycles; cycles per region, at most 24 | 13; 24 | 13; 24 | 13; 24 | 13; 24 | bench workload run |
| case cutoff (ECO 2 and the grade) in the bench and gate-level simulation; equivalence of the layout to its RTL | passes; proved | passes; proved | passes (as column_edges_cutoff); proved | passes (as column_edges_cutoff); proved | signoff (bench, gatesim, equiv, rtl) |
| placed cells (the grade's ceiling 52,000) | 26,447 | 32,269 | 23,262 | 26,063 | signoff |
| spare cells and tie cells, 32 groups; their Liberty area | 544 + 160; 80.2 um2 | 544 + 160; 9,695 um2 | 544 + 160; 80.2 um2 | 544 + 160, the same cells | revision-b (check-final) |
| hold buffers | 737 | 238 | 549 | 497 | revision-b |
| workload power at the typical corner | 9.02 mW | 48.93 mW | 7.02 mW | 9.00 mW | signoff |
| utilization 58 % at the floorplan, 2:1 outline | 58.2 % after the scan swap, 64.4 % final | 58.0 %, 64.4 % | 58.0 %, 64.0 % | 58.0 % after the scan swap, 64.0 % final | floorplan, signoff |
| outline (die area locked: at most 7,251, 1,075,700, 6,430 and 7,400 um2) | 120.42 x 60.21 um, 7,250 um2 | 1466.88 x 733.32 um, 1,075,692 um2 | 113.40 x 56.70 um, 6,429.78 um2 | 118.26 x 59.13 um, 6,992.7 um2 | signoff (goals) |
| wire length | 157,007 um; ECO 2 157,158 um | 1,976,035 um; ECO 2 1,977,668 um | 137,443 um; ECO 2 137,564 um | 142,807 um | signoff |
| SLVT at most 35 % of cells | 0 % (RVT and LVT only) | no SLVT in the kit | 0 % | 2.6 % (678 cells; LVT 9.4 %) | project checks |
| static IR drop, 3 % and 2 % per rail | 0.69 % | 0.39 % | 0.58 % | 0.65 % | signoff |
| bit slices | 3,428 registers, none outside its slice | the same | 2,784 registers, none outside | 2,784 registers, none outside | project checks (slice report) |
| DRC and LVS | 0 markers on all 91 windows, LVS clean; ECO 2 0 markers on the 9 windows that its nets cross | 0 markers on the whole die, LVS clean, revision B and ECO 2 | 0 markers on all 72 windows, LVS clean; ECO 2 0 markers on the 7 crossed windows | 0 markers on all 72 windows, LVS clean | signoff, drc-windows |
| scan chains of at most 600 flops, shift through every chain | 11 chains, at most 582 flops, all shift | the same | 10 chains, at most 558, all shift | 10 chains, at most 558, all shift | project checks |
| no control output unknown after reset, with the block running and STATUS read | pass, 11 candidates | pass | pass | pass, 11 candidates | project checks (four-state) |
| floorplan, scan and spare-cell check on the final layout (ECO 2 with its used-spare list) | pass | pass | pass | pass | project checks (check-final) |
| mutants, coverage | 100 %, 100 % lines and branches | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % lines and branches | signoff |
| hand-off package: LEF against GDS; views against sign-off | pass, 487 pins; within 1.9 ps | pass, 487 pins; within 12.0 ps | pass, 445 pins; within 1.2 ps | pass, 445 pins; within 1.3 ps | handoff-check, handoff-compare (checkout) |
| strip of eight timed flat: inside each instance against alone; halo arcs, views against flat | | | 0.00 ps; within 0.89 ps, ECO 2 within 0.90 ps | 0.00 ps; within 0.99 ps | strip-timing (checkout package) |

On the 16-tower levels the equivalence check of sign-off leaves a few ring-sum compare points to
20,000 random cycles (18 of 16,639 on eg_cluster16_asap7, 19 on the grade), which it passes with a
note; the project's own proof of the placed netlist (make equiv-placed, in CI) leaves none.

ASAP7 maps the RTL to fewer cells than IHP because its library has full adders and AND-OR cells of
up to eight inputs, each of which takes the place of several of IHP's smaller gates (run record
First synthesis and the NUM_ETA choice).

## What is closed and what is open

Release 1.6 adds the grade and leaves the three revision B levels and their ECO 2 levels as
release 1.5 signed them off. The closing run of release 1.6 is one `make signoff` from a clean
clone of the release commit 08313db that builds and signs off all seven configurations, then
`signoff run --release` on each (run record Whole sign-off on both levels, section Release 1.6
closing run). Revision B was first signed off at a503a2d (release 1.4) and ECO 2 at 6820be3
(release 1.5).

Closed for the grade: the function of revision B with ECO 2 at 0.8 ns (bench and gate-level
simulation of every case, 13 cycles of latency and 24 per region, mutants and coverage at 100 %),
synthesis at 800 ps with every stage's logic within 566 ps and the netlist proved equal to the RTL,
every class of paths met after the clock tree with 2.6 % SLVT and no faster flop, SIGNOFF PASS in
the closing run and under `--release`, the project's checks on the final layout, DRC with no marker on all 72 windows (the run's own draw and further seeds, run record DRC windows on ASAP7), LVS clean, the
hand-off package read back and within 1.3 ps of sign-off, the strip of eight timed flat at 0.8 ns
(inside 0.00 ps, halo arcs within 0.99 ps), and the grade's copy, flow through placement, early
sign-off and function checks in CI (run record The 1.25 GHz grade of the 16-tower level).

Open, each with its cause:

- On the 16-tower levels sign-off's equivalence check leaves a few ring-sum compare points to
  random simulation (18 of 16,639 on eg_cluster16_asap7, 19 on the grade) and passes with a note;
  the project's own proof covers the placed netlist, not the routed one.
- From release 1.5 the abstract reserves the signal-routing layers whole, so a top can no longer
  route over the block on M1 to M7 (Metal1 to Metal5) through gaps in its wiring.
- Mutant survivors of ECO 2's extra draws lie off its changed line and got no new test.
- The Liberty views hold each reset as an ordinary setup arc, since the view writer drops every
  max delay, so the chip must restate the reset bounds.
- The ASAP7 regressions of revision B against release 1.2 (setup, hold buffers, clock power) were
  read but not traced to a fix, and the IHP clk spread is 176 ps against the tree's 150 ps target.
- flow/eco2.mk calls the equivalence proof by its tool-named make target rather than by `equiv`,
  against the rule that only tools/ names the tools; it was found after the closing commit and is
  left for the next release so that main keeps the signed-off make rules.
- Carried from earlier releases: ungated isolation sums and selector, the strip's assumptions, the
  scan shift check's blindness to swaps inside a chain, the four-state check's one enable and one
  region, mutant survivors that no input can show (ten redundant qualifiers of the drop bit among
  them, argued, not proved), one slot-energy bit at 20 towers on ASAP7 that no vector shows, the
  ASAP7 read-rule reads of case dropped, SCAN_CHAINS from a count, the model's default of 16
  towers, and the chip's clock ratio and reset order.

Nothing stands in signoff/pending.

## Building and testing

The test command is

    make ci

It runs the model's tests, regenerates the test vectors and compares them with the committed ones,
makes the source copies of ECO 2 and of the grade and runs their model tests, runs the sign-off
command's lock, design, bench, coverage and mutants checks on the four levels and the three ECO 2
configurations, takes each of the four levels through detailed placement with the placed-design
check (`scripts/check_placed.py`), proves the placed netlist equal to the RTL and runs the early
sign-off on each placed layout; the placed-design check also holds the spare cells. It ends with a
line `ci: N passed, N failed`.

`make signoff` rebuilds the four levels from the committed files to GDS, runs the project's
checks (`make LEVEL=... CHECK_STAGE=final checks check-final`: scan shift, four-state reset,
slice report, layout figures, and the floorplan, scan and spare-cell check on the final layout)
and the sign-off command, one level at a time, then the three ECO 2 levels the same way; it
reproduces every figure above but the DRC windows beyond the run's own draw. `make
LEVEL=... signoff-level` does the same for one level. Layouts repeat exactly only at a fixed
thread count, so the flows keep `THREADS=4`; `SIGNOFF_JOBS=N` gives the sign-off command its own
number of parallel jobs. The release 1.3 commit (a27fa8e) builds the
ECO 1 levels with `make LEVEL=... ECO=eco1 final`.

`ECO=eco2` builds a level's ECO 2 on its revision B layout into `build/LEVEL_eco2/`:
`make eco2-src` makes the patched copy of the RTL, model, bench and vectors, and `make LEVEL=...
ECO=eco2` takes `final` (the edit, the proof before routing, the routing of the changed nets and
the finish), `eco2-paths` (the new paths at every corner and mode), `gds-xor` (the masks that
change), `eco2-picture`, `handoff`, `handoff-check` and `handoff-compare`. `make ci` also runs
the patched copy's model tests and the ECO configurations' function checks. ECO 2 applies to the
three revision B levels only.

The grade builds from its own source copy. `make grade1250-src` copies the revision B files to
`build/grade1250/src/`, applies `eco/eco2.patch` and then `grade/eg_cluster16_1250.patch`, and
writes the 16-tower vectors at 800 and 5,000 ps (the dropped case with pclk at 2,560 ps);
`make grade1250-model-test` runs the copy's model tests. The ECO 2 copy and its vectors are not
touched. `make LEVEL=eg_cluster16_1250_asap7 final` takes the grade to GDS with the constraint
values in `constraints/grade1250/` and the settings in `flow/eg_cluster16_1250_asap7.mk`, and
`make LEVEL=eg_cluster16_1250_asap7 signoff-level` adds the project's checks and the sign-off
command.

Other targets take `LEVEL=eg_cluster_asap7`, `eg_cluster_ihp`, `eg_cluster16_asap7` or
`eg_cluster16_1250_asap7` (`KIT=asap7` or `KIT=ihp` still names the 20-wide level of a kit):
`make synth`, `make place`, `make final`, `make picture`, `make check-placed`, `make
equiv-placed`, `make signoff-function`, `make signoff-early`, `make power-sources`, `make
check-final`, `make path-classes CLASS_STAGE=stage` (the worst setup path of each class of paths on a stage's database, as in the run record of the 1.25 GHz grade), `make spares-picture`, `make spare-power` (the spare cells' power at the typical
corner), and `make scan-hops`, which times and classes every scan hop before hold repair (run
record Hold buffers and scan order, ASAP7). Every stage saves a database under `build/LEVEL/` and
reruns only when the content of its inputs changes. `make handoff` collects what chip integration
needs under `build/LEVEL/handoff/`: the GDS, the abstract LEF, Liberty views and SPEF files at the
slow, typical and fast corners, the final netlist, one stand-alone SDC file per mode and corner,
the scan chains, the slice report and a manifest (integration notes, section Hand-off package).
`make handoff-check` reads the package back with only the kit beside it, and `make
handoff-compare` times the views against a sign-off run of the same layout. On the ASAP7 levels
`make drc-draws` runs the DRC check for further seeds and `make drc-windows` lists the windows
that they and the whole run checked. `make LEVEL=eg_cluster16_asap7 strip-timing` (or `LEVEL=eg_cluster16_1250_asap7`) times eight
instances of the 16-tower level flat, as the trigger ASIC joins them (run record Strip of eight,
timed flat).

## Tools needed

- The machine's sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed
  off).
- The synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`,
  which also says which tool runs each step.
- OpenROAD and OpenSTA, Verilator, KLayout, the ASAP7 and IHP SG13G2 kits and the
  OpenROAD-flow-scripts platforms for both (`FLOW_HOME`).
- Python 3.11 with pytest (CI installs it from PyPI).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), review table (`design_review.rst`), integration notes, releases 1.0 to 1.5 (`releases.rst`) |
| `model/` | bit- and cycle-exact Python reference model and its tests |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench (a vector player) and the generator of its vectors in `tests/cases/` |
| `eco/` | the ECO 2 source patch |
| `grade/` | the grade's patch on the ECO 2 copy: its vector set at 800 and 5,000 ps and the testbench pointed at it |
| `constraints/` | SDC by clock and interface, per kit and mode; the grade's values and mode files in `constraints/grade1250/`; the strip's in `constraints/strip/` |
| `flow/` | one Tcl script per layout stage, driven by make, with the kit settings in `flow/asap7.mk` and `flow/ihp.mk`, the 16-tower level's in `flow/eg_cluster16_asap7.mk` and the grade's in `flow/eg_cluster16_1250_asap7.mk` (its source copy in `flow/grade1250.mk`); ECO 2 stages, hand-off and strip timing |
| `signoff/` | sign-off configuration per level and the locked limits |
| `designs/` | design descriptions per level |
| `scripts/` | project scripts: placed-design check, project checks, hand-off package, strip netlist and report, DRC windows, layout picture, content stamps, CI driver |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `runs/` | run table and run records |
