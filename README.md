# eg_cluster

eg_cluster is the electron/photon cluster and isolation processor of a calorimeter trigger. Every
main-clock cycle it takes one phi row of NUM_ETA core tower energies plus two halo towers from each
neighbouring module, finds the 2x2 windows that are local maxima, sums the ring of twelve towers
around each, and reports the four lowest-eta maxima of the row with a calibrated energy and an
isolation bit. Calibration and threshold tables sit behind an APB slave on a clock of their own.
One SystemVerilog RTL is hardened as a flat, logic-only block at five levels: 20 towers on ASAP7
at 1.0 GHz (eg_cluster_asap7) and on IHP SG13G2 at 6.0 ns (eg_cluster_ihp), 16 towers on ASAP7 at
1.0 GHz (eg_cluster16_asap7) and at 1.25 GHz (eg_cluster16_1250_asap7, the grade), and the
SEU-tolerant derivative of the IHP level (eg_cluster_ihp_seu). Eight 16-tower blocks make the
strips of the Level-1 trigger ASIC, the space-borne ASIC takes the derivative, and the integration
notes say which level serves which product.

The RTL is revision C (release 1.7) with the derivative added in release 1.8, whose reset states
are voted from release 1.9. Revision C has the
function of revision B with ECO 2: rows that lose maxima are flagged in STATUS bit 1 (dropped), a
threshold entry with bit 11 set turns the isolation cut off, and clock gates on each core column's
sums of stages 5, 6 and 7 take about 30 % off the workload power. The derivative
(`SEU_TMR`, set by the define `EG_SEU_TMR` on eg_cluster_ihp_seu alone) keeps the calibration and
threshold tables, CTRL.enable, the scrub index and the enable synchronizer in three copies, reads
them through majority voters, corrects them with a scrubber in pclk, reports corrections in STATUS
bit 2 and UPSETS, and takes test flips through INJECT (specification, section The SEU-tolerant
derivative). Each of its copies, its APB slave and its datapath take the vote of each reset pin's
three synchronizers (specification, section Resets, Release). The four released levels keep revision C's function, netlists and GDS exactly.

![ASAP7 routed layout](runs/eg_cluster_asap7_final.png)

![The derivative's table region, copies 0, 1 and 2 in red, green and blue, read voters in yellow](runs/eg_cluster_ihp_seu_copies.png)

## Targets and results

Figures are sign-off's or the project's checks' in the closing run of release 1.9, one `make
signoff` from a clean clone of 491a0c3 that built and signed off all five levels (run record Whole
sign-off on both levels, section Release 1.9 closing run), unless the row names another run. The
four released levels keep the GDS of release 1.7 byte for byte, and with it its figures. The
derivative's run record The SEU-tolerant derivative has the first synthesis, the floorplan, the
tries and the comparison with eg_cluster_ihp, and The derivative's reset vote the layout of
release 1.9 against release 1.8's. Earlier releases' figures are in the document eg_cluster
releases.

| Target | eg_cluster_asap7 | eg_cluster_ihp | eg_cluster16_asap7 | eg_cluster16_1250_asap7 | eg_cluster_ihp_seu | Run |
|---|---|---|---|---|---|---|
| workload power at the typical corner, at most 85 % of release 1.6 (release 1.6's figure) | 6.21 mW, at most 7.66 (9.02) | 34.26 mW, at most 41.59 (48.93) | 5.02 mW, at most 5.96 (7.02) | 6.32 mW, at most 7.64 (9.00) | 36.91 mW, at most 37.7, 110 % of eg_cluster_ihp's 34.26 (its own goal) | signoff (goals) |
| main clock, setup at the slow corner (1.0 GHz, the grade 1.25 GHz, SS 0.63 V 100 C; 6.0 ns slow 1.08 V 125 C) | +41.3 ps | +0.752 ns | +49.7 ps | +31.4 ps | +0.425 ns | signoff |
| APB clock (200 MHz; 50 MHz), both modes and corners | met | met | met | met | met | signoff |
| hold at every corner, both modes (project's target +10 ps on ASAP7) | +14.1 ps | +0.061 ns | +13.9 ps | +13.5 ps | +0.051 ns | signoff |
| shift mode (100 MHz; 25 MHz), setup at the slow corner | +3.41 ns | +12.70 ns | +3.31 ns | +3.68 ns | +13.53 ns | signoff |
| port budgets, drivers, loads, uncertainty, 5 % derates | met | met | met | met | met | signoff (sdc, constrained) |
| latency, at most 14 cycles; cycles per region, at most 24 | 13; 24 | 13; 24 | 13; 24 | 13; 24 | 13; 24 | bench workload run |
| every bench case, cutoff included, on the RTL and the final netlist; routed netlist proved equal to the RTL | passes; proved | passes; proved | passes (cutoff as column_edges_cutoff); proved | passes (the same); proved | passes (its own folder, case seu added); proved | signoff (bench, gatesim, equiv, rtl), equiv-final |
| revision C against revision B with ECO 2, every output every cycle | 3 x 100,000 and 2,000,000 cycles, no mismatch | the same | the same | the same | not run: the derivative reads differently at CONFIG, STATUS and the free offsets | lockstep (checkout) |
| placed cells (the grade's ceiling 52,000); clock gates | 26,635; 343 | 32,573; 343 | 23,547; 319 | 26,340; 319 | 47,032 (ceiling 78,000); 730 | signoff, synthesis |
| hold buffers (release 1.6) | 718 (737) | 232 (238) | 710 (549) | 582 (497) | 249 (eg_cluster_ihp 232) | final netlist |
| utilization 58 % at the floorplan, 2:1 outline | 58.5 %, 64.8 % final | 58.3 %, 65.0 % | 58.2 %, 64.5 % | 58.3 %, 64.6 % | 59.8 % and 57.2 % by band, 65.2 % final | floorplan, signoff |
| outline (die area locked: at most 7,251, 1,075,700, 6,430 and 7,400 um2), as released | 120.42 x 60.21 um, 7,250 um2 | 1466.88 x 733.32 um, 1,075,692 um2 | 113.40 x 56.70 um, 6,429.78 um2 | 118.26 x 59.13 um, 6,992.7 um2 | 1716.48 x 858.06 um, 1,472,843 um2 (at most 1,600,000) | signoff (goals) |
| wire length | 156,991 um | 1,957,268 um | 139,025 um | 146,390 um | 3,900,244 um (read voters' inputs 9.1 %) | signoff |
| SLVT at most 35 % of cells | 0 % | no SLVT in the kit | 0 % | 3.2 % (835 cells) | no SLVT in the kit | project checks |
| static IR drop, 3 % and 2 % per rail | 0.58 % | 0.36 % | 0.65 % | 0.62 % | 0.38 % | signoff |
| bit slices | 3,428 registers, none outside its slice | the same | 2,784 registers, none outside | the same | 3,428 registers, none outside its slice | project checks (slice report) |
| DRC and LVS | 0 markers on all 91 windows, LVS clean | 0 markers on the whole die, LVS clean | 0 markers on all 72 windows, LVS clean | 0 markers on all 72 windows, LVS clean | 0 markers on the whole die, LVS clean | signoff, drc-windows (checkout draws, run record DRC windows on ASAP7) |
| scan chains of at most 600 flops, shift through every chain | 11 chains, at most 582 flops, all shift | the same | 10 chains, at most 558, all shift | the same | 15 chains (6 on pclk), at most 582 flops, all shift | project checks |
| no control output unknown after reset, with the block running and STATUS read | pass, 11 candidates | pass | pass | pass | pass, 11 candidates | project checks (four-state) |
| floorplan, scan and spare-cell check on the final layout | pass | pass | pass | pass | pass | project checks (check-final) |
| mutants, coverage | 100 %, 100 % lines and branches | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 100 % (control 20 of 20, 7 more proved equivalent), 99.4 % lines and 98.4 % branches (UPSETS saturation only in the force bench) | signoff |
| hand-off package: LEF against GDS; views against sign-off | pass, 487 pins; within 1.2 ps | pass, 487 pins; within 11 ps | pass, 445 pins; within 1.3 ps | pass, 445 pins; within 1.6 ps | pass, 495 pins; within 6 ps | handoff-check, handoff-compare (checkout; the derivative in the clone of 491a0c3) |
| strip of eight timed flat: inside each instance against alone; halo arcs, views against flat |  |  | 0.00 ps; within 1.01 ps | 0.00 ps; within 0.96 ps | not made (16-tower levels only) | strip-timing (checkout package) |
| copies of every protected bit; fan-in of every copy (one cell reaches two copies only as the write data or the strobe); copies at least 20 um apart; bands at most 65 % at the floorplan | | | | | 3,099 copies of 1,033 bits, 118 voters; pass; 33.60 um at the least; 59.8 % and 57.2 % | project checks (seu-checks) |
| cases that force internal nets: strobe pulsed while enabled, single-copy upsets, UPSETS saturation, reset synchronizers one edge apart | | | | | 1,311 checks pass on the RTL | force bench (sim-force, CI) |
| clk and pclk arrival spread at the slow corner | 34.8 and 31.5 ps | 167.1 and 120.5 ps | 26.8 and 22.9 ps | 30.7 and 9.4 ps | 183.0 and 345.6 ps | project checks (layout figures) |

On the 16-tower levels the equivalence check of sign-off leaves a few ring-sum compare points to
20,000 random cycles and passes with a note, and on the derivative its RTL check leaves 12 of
25,409 window-sum compare points to them; the project's proof of the routed netlist (`make
equiv-final`, part of `make signoff`) covers them.

## What is closed and what is open

Closed in release 1.9: the derivative's reset reconvergence. Its copies, its APB slave and its
datapath now take the vote of each reset pin's three synchronizers, so a write acknowledged in the
first cycle after a pclk reset reaches all three copies, and the release cycles of both domains
hold although the synchronizers may resolve a pin on different edges (run record The derivative's
reset vote). The force bench releases and asserts the copies' synchronizers one edge apart; it
failed 27 checks on the release 1.8 RTL and passes now. The derivative was laid out again and
signed off, and the four released levels were signed off again with release 1.7's GDS, all five
in one `make signoff`. Eight statements of the specification, the interface document and the
integration notes were made true or exact: the candidates of a plateau, the derivative's release
cycle of active, the scrub bound with later injections, a visit in the first pclk reset cycle, a
CTRL write of 1 while enabled, the rows before an early tower_first, the path from presetn and
scan_mode to pready, and the derivative's clock ratio. Release 1.8's record is in the document
eg_cluster releases.

Open, each with its cause:

- The derivative's force bench makes a synchronizer late or early by a whole clock edge, with no
  metastable value, and leaves out a setup phase in cycle b + 1 with the copies apart, threshold
  writes, and cand_valid at a clk reset with the copies apart.
- The derivative's new layout reads 0.48 mW more workload power (0.45 mW of it in the clock tree)
  and 0.12 ns less setup slack than release 1.8's on the same floorplan, after synthesis mapped
  the datapath differently around the new voters; we did not trace either further. Both stay
  within their limits.
- The drop flag, UPSETS and STATUS.corrected outlast a region but stay single, since the logic
  that sets them exists once (specification, section Protected state).
- The fan-in check is structural and trusts the voters' names and shape and the strobe's net name;
  the distance check measures the copies' flops, not their gates, multiplexers or voters.
- The derivative's pclk arrival spread is 346 ps (eg_cluster_ihp 121 ps), since the tree reaches
  579 gates over the table block; its clk spread is 183 ps against the tree's 150 ps target
  (eg_cluster_ihp 167 ps). Sign-off's clocks check passes.
- The derivative's global routes end with 1 track of overflow (eg_cluster_ihp 6); detailed routing
  and the ECO round close it.
- The lockstep bench was not run on the derivative, whose register map and enable timing differ
  from revision B's by design.
- The IHP clk arrival spread of eg_cluster_ihp stays 167 ps against the tree builder's 150 ps
  target (run record Revision C).
- Hold buffers on eg_cluster16_asap7 (710) and the grade (582) stay above release 1.6's.
- A copy of the RTL without s4_valid in the stage 5 enable, and the mutant that holds one term of
  that enable at 1, change no output; only the power figure covers them.
- From release 1.5 the abstract reserves the signal-routing layers whole, so a top can no longer
  route over the block on M1 to M7 (Metal1 to Metal5) through gaps in its wiring.
- The Liberty views hold each reset as an ordinary setup arc, since the view writer drops every
  max delay, so the chip must restate the reset bounds.
- Carried from earlier releases: the strip's assumptions, the scan shift check's blindness to swaps
  inside a chain, the four-state check's one enable and one region, mutant survivors that no input
  can show (ten redundant qualifiers of the drop bit among them, argued, not proved), one
  slot-energy bit at 20 towers on ASAP7 that no vector shows, the ASAP7 read-rule reads of case
  dropped, SCAN_CHAINS from a count, the model's default of 16 towers, and the chip's clock ratio
  and reset order.

Nothing stands in signoff/pending.

## Building and testing

The test command is

    make ci

It runs the model's tests, regenerates the test vectors and compares them with the committed ones,
makes the grade's source copy and runs its model tests, runs the sign-off command's lock, design,
bench, coverage and mutants checks on the five levels, runs the derivative's force bench, takes
each level through detailed placement with the placed-design check (`scripts/check_placed.py`),
the derivative also with its copy checks, proves the placed netlist equal to the RTL and runs the
early sign-off on each placed layout. It ends with a line `ci: N passed, N
failed`.

`make signoff` rebuilds the five levels from the committed files to GDS and, one level at a time,
runs the project's checks (`make LEVEL=... CHECK_STAGE=final checks check-final equiv-final`: scan
shift, four-state reset, slice report, layout figures, the floorplan, scan and spare-cell check on
the final layout, the proof of the routed netlist, and on the derivative the copy checks) and the
sign-off command; it reproduces
every figure above but the DRC windows beyond the run's own draw. `make LEVEL=... signoff-level`
does the same for one level. Layouts repeat exactly only at a fixed thread count, so the flows
keep `THREADS=4`; `SIGNOFF_JOBS=N` gives the sign-off command its own number of parallel jobs.

The grade builds from its own source copy: `make grade1250-src` copies the revision C files to
`build/grade1250/src/`, applies `grade/eg_cluster16_1250.patch` and writes the 16-tower vectors at
800 and 5,000 ps (the dropped case with pclk at 2,560 ps), and `make grade1250-model-test` runs the
copy's model tests. `make LEVEL=eg_cluster16_1250_asap7 final` takes the grade to GDS with the
constraint values in `constraints/grade1250/` and the settings in
`flow/eg_cluster16_1250_asap7.mk`.

The configurations of release 1.6 are built by its commit 08313db: after `git checkout 08313db`,
`make signoff` builds and signs off revision B at three levels, their ECO 2 levels and the grade on
revision B with ECO 2; `make LEVEL=... final` builds a revision B level, `make LEVEL=... ECO=eco2
final` its ECO 2 level on that layout, and `make LEVEL=eg_cluster16_1250_asap7 final` the grade.
The release 1.3 commit (a27fa8e) builds the ECO 1 levels with `make LEVEL=... ECO=eco1 final`.

Other targets take `LEVEL=eg_cluster_asap7`, `eg_cluster_ihp`, `eg_cluster16_asap7`,
`eg_cluster16_1250_asap7` or `eg_cluster_ihp_seu` (`KIT=asap7` or `KIT=ihp` still names the
20-wide level of a kit):
`make synth`, `make place`, `make final`, `make picture`, `make check-placed`, `make
equiv-placed`, `make equiv-final`, `make signoff-function`, `make signoff-early`, `make
power-sources`, `make check-final`, `make lockstep` (the RTL beside the release 1.6 RTL with ECO 2;
`LOCKSTEP_SEED`, `LOCKSTEP_CYCLES`), `make power-groups` (workload power by register group from a
sign-off run), `make path-classes CLASS_STAGE=stage` (the worst setup path of each class of paths
on a stage's database), `make spares-picture`, `make spare-power` and `make scan-hops`; on the derivative `make
seu-checks CHECK_STAGE=synth|placed|final` (copies, fan-in, distance, bands), `make seu-picture`,
`make sim-force` (the force bench) and `make power-split` (workload power of the tables, the
copies' logic, the clock tree and the rest). Every
stage saves a database under `build/LEVEL/` and reruns only when the content of its inputs
changes. `make handoff` collects what chip integration needs under `build/LEVEL/handoff/` (the
GDS, the abstract LEF, Liberty views and SPEF files at the slow, typical and fast corners, the
final netlist, one stand-alone SDC file per mode and corner, the scan chains, the slice report and
a manifest; integration notes, section Hand-off package). `make handoff-check` reads the package
back with only the kit beside it, and `make handoff-compare` times the views against a sign-off
run of the same layout. On the ASAP7 levels `make drc-draws` runs the DRC check for further seeds
and `make drc-windows` lists the windows that they and the whole run checked. `make
LEVEL=eg_cluster16_asap7 strip-timing` (or `LEVEL=eg_cluster16_1250_asap7`) times eight instances
of the 16-tower level flat, as the trigger ASIC joins them (run record Strip of eight, timed
flat).

## Tools needed

- The machine's sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed
  off).
- The synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`,
  which also says which tool runs each step.
- OpenROAD and OpenSTA, Verilator, KLayout, the ASAP7 and IHP SG13G2 kits and the
  OpenROAD-flow-scripts platforms for both (`FLOW_HOME`).
- git, for the lockstep run's reference RTL.
- Python 3.11 with pytest (CI installs it from PyPI).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), review table (`design_review.rst`), integration notes, releases 1.0 to 1.7 (`releases.rst`) |
| `model/` | bit- and cycle-exact Python reference model and its tests |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench (a vector player), the lockstep bench, the derivative's force bench, and the generator of the vectors in `tests/cases/` |
| `grade/` | the grade's patch on the revision C files: its vector set at 800 and 5,000 ps and the testbench pointed at it |
| `constraints/` | SDC by clock and interface, per kit and mode; the grade's values and mode files in `constraints/grade1250/`; the strip's in `constraints/strip/` |
| `flow/` | one Tcl script per layout stage, driven by make, with the kit settings in `flow/asap7.mk` and `flow/ihp.mk`, the 16-tower level's in `flow/eg_cluster16_asap7.mk`, the grade's in `flow/eg_cluster16_1250_asap7.mk` (its source copy in `flow/grade1250.mk`) and the derivative's in `flow/eg_cluster_ihp_seu.mk` with its table fences, voter nets and port branches; hand-off, strip timing and power groups |
| `signoff/` | sign-off configuration per level and the locked limits |
| `designs/` | design descriptions per level |
| `scripts/` | project scripts: placed-design check, project checks, power groups, hand-off package, strip netlist and report, DRC windows, layout picture, content stamps, CI driver |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `runs/` | run table and run records |
