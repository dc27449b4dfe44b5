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
level serves which product.

The current RTL is revision C (release 1.7). It has the function of revision B with ECO 2: rows
that lose maxima are flagged in STATUS bit 1 (dropped), and a threshold entry with bit 11 set turns
the isolation cut off. It adds clock gates on each core column's sums of stages 5, 6 and 7, which
loaded every cycle before and are read only where the column holds a maximum, and so takes about
30 % off the workload power. Pins, outlines, clocks, modes, latency and the 32 spare-cell groups are
those of release 1.6.

![ASAP7 routed layout](runs/eg_cluster_asap7_final.png)

## Targets and results

Figures are sign-off's or the project's checks' in the closing run of release 1.7, one `make
signoff` from a clean clone of 2d29621 that built and signed off all four levels (run record Whole
sign-off on both levels, section Release 1.7 closing run), unless the row names another run. The
run record Revision C has the measurement before the change, the tries and the comparison with
release 1.6 level by level. Release 1.6's figures, the ECO 2 levels and earlier releases are in
the document eg_cluster releases.

| Target | eg_cluster_asap7 | eg_cluster_ihp | eg_cluster16_asap7 | eg_cluster16_1250_asap7 | Run |
|---|---|---|---|---|---|
| workload power at the typical corner, at most 85 % of release 1.6 (release 1.6's figure) | 6.21 mW, at most 7.66 (9.02) | 34.26 mW, at most 41.59 (48.93) | 5.02 mW, at most 5.96 (7.02) | 6.32 mW, at most 7.64 (9.00) | signoff (goals) |
| main clock, setup at the slow corner (1.0 GHz, the grade 1.25 GHz, SS 0.63 V 100 C; 6.0 ns slow 1.08 V 125 C) | +41.3 ps | +0.752 ns | +49.7 ps | +31.4 ps | signoff |
| APB clock (200 MHz; 50 MHz), both modes and corners | met | met | met | met | signoff |
| hold at every corner, both modes (project's target +10 ps on ASAP7) | +14.1 ps | +0.061 ns | +13.9 ps | +13.5 ps | signoff |
| shift mode (100 MHz; 25 MHz), setup at the slow corner | +3.41 ns | +12.70 ns | +3.31 ns | +3.68 ns | signoff |
| port budgets, drivers, loads, uncertainty, 5 % derates | met | met | met | met | signoff (sdc, constrained) |
| latency, at most 14 cycles; cycles per region, at most 24 | 13; 24 | 13; 24 | 13; 24 | 13; 24 | bench workload run |
| every bench case, cutoff included, on the RTL and the final netlist; routed netlist proved equal to the RTL | passes; proved | passes; proved | passes (cutoff as column_edges_cutoff); proved | passes (the same); proved | signoff (bench, gatesim, equiv, rtl), equiv-final |
| revision C against revision B with ECO 2, every output every cycle | 3 x 100,000 and 2,000,000 cycles, no mismatch | the same | the same | the same | lockstep (checkout) |
| placed cells (the grade's ceiling 52,000); clock gates | 26,635; 343 | 32,573; 343 | 23,547; 319 | 26,340; 319 | signoff, synthesis |
| hold buffers (release 1.6) | 718 (737) | 232 (238) | 710 (549) | 582 (497) | final netlist |
| utilization 58 % at the floorplan, 2:1 outline | 58.5 %, 64.8 % final | 58.3 %, 65.0 % | 58.2 %, 64.5 % | 58.3 %, 64.6 % | floorplan, signoff |
| outline (die area locked: at most 7,251, 1,075,700, 6,430 and 7,400 um2), as released | 120.42 x 60.21 um, 7,250 um2 | 1466.88 x 733.32 um, 1,075,692 um2 | 113.40 x 56.70 um, 6,429.78 um2 | 118.26 x 59.13 um, 6,992.7 um2 | signoff (goals) |
| wire length | 156,991 um | 1,957,268 um | 139,025 um | 146,390 um | signoff |
| SLVT at most 35 % of cells | 0 % | no SLVT in the kit | 0 % | 3.2 % (835 cells) | project checks |
| static IR drop, 3 % and 2 % per rail | 0.58 % | 0.36 % | 0.65 % | 0.62 % | signoff |
| bit slices | 3,428 registers, none outside its slice | the same | 2,784 registers, none outside | the same | project checks (slice report) |
| DRC and LVS | 0 markers on all 91 windows, LVS clean | 0 markers on the whole die, LVS clean | 0 markers on all 72 windows, LVS clean | 0 markers on all 72 windows, LVS clean | signoff, drc-windows (checkout draws, run record DRC windows on ASAP7) |
| scan chains of at most 600 flops, shift through every chain | 11 chains, at most 582 flops, all shift | the same | 10 chains, at most 558, all shift | the same | project checks |
| no control output unknown after reset, with the block running and STATUS read | pass, 11 candidates | pass | pass | pass | project checks (four-state) |
| floorplan, scan and spare-cell check on the final layout | pass | pass | pass | pass | project checks (check-final) |
| mutants, coverage | 100 %, 100 % lines and branches | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | signoff |
| hand-off package: LEF against GDS; views against sign-off | pass, 487 pins; within 1.2 ps | pass, 487 pins; within 11 ps | pass, 445 pins; within 1.3 ps | pass, 445 pins; within 1.6 ps | handoff-check, handoff-compare (checkout) |
| strip of eight timed flat: inside each instance against alone; halo arcs, views against flat | | | 0.00 ps; within 1.01 ps | 0.00 ps; within 0.96 ps | strip-timing (checkout package) |

On the 16-tower levels the equivalence check of sign-off leaves a few ring-sum compare points to
20,000 random cycles and passes with a note; the project's proof of the routed netlist (`make
equiv-final`, part of `make signoff`) covers them.

## What is closed and what is open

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

- The IHP clk arrival spread is 167 ps against the tree builder's own 150 ps target. The gated
  registers arrive about 60 ps after the free ones through the gate stage; a tighter skew bound,
  the router's repair of the routed tree and a tree built on extraction-correlated estimates did
  not move it (run record Revision C). Sign-off's clocks check passes.
- Hold buffers on eg_cluster16_asap7 rose from 549 to 710 and on the grade from 497 to 582,
  because stages 5, 6 and 7 now sit behind different gates; hold is met at every corner.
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
bench, coverage and mutants checks on the four levels, takes each level through detailed placement
with the placed-design check (`scripts/check_placed.py`), proves the placed netlist equal to the
RTL and runs the early sign-off on each placed layout. It ends with a line `ci: N passed, N
failed`.

`make signoff` rebuilds the four levels from the committed files to GDS and, one level at a time,
runs the project's checks (`make LEVEL=... CHECK_STAGE=final checks check-final equiv-final`: scan
shift, four-state reset, slice report, layout figures, the floorplan, scan and spare-cell check on
the final layout, and the proof of the routed netlist) and the sign-off command; it reproduces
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

Other targets take `LEVEL=eg_cluster_asap7`, `eg_cluster_ihp`, `eg_cluster16_asap7` or
`eg_cluster16_1250_asap7` (`KIT=asap7` or `KIT=ihp` still names the 20-wide level of a kit):
`make synth`, `make place`, `make final`, `make picture`, `make check-placed`, `make
equiv-placed`, `make equiv-final`, `make signoff-function`, `make signoff-early`, `make
power-sources`, `make check-final`, `make lockstep` (the RTL beside the release 1.6 RTL with ECO 2;
`LOCKSTEP_SEED`, `LOCKSTEP_CYCLES`), `make power-groups` (workload power by register group from a
sign-off run), `make path-classes CLASS_STAGE=stage` (the worst setup path of each class of paths
on a stage's database), `make spares-picture`, `make spare-power` and `make scan-hops`. Every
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
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), review table (`design_review.rst`), integration notes, releases 1.0 to 1.6 (`releases.rst`) |
| `model/` | bit- and cycle-exact Python reference model and its tests |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench (a vector player), the lockstep bench, and the generator of the vectors in `tests/cases/` |
| `grade/` | the grade's patch on the revision C files: its vector set at 800 and 5,000 ps and the testbench pointed at it |
| `constraints/` | SDC by clock and interface, per kit and mode; the grade's values and mode files in `constraints/grade1250/`; the strip's in `constraints/strip/` |
| `flow/` | one Tcl script per layout stage, driven by make, with the kit settings in `flow/asap7.mk` and `flow/ihp.mk`, the 16-tower level's in `flow/eg_cluster16_asap7.mk` and the grade's in `flow/eg_cluster16_1250_asap7.mk` (its source copy in `flow/grade1250.mk`); hand-off, strip timing and power groups |
| `signoff/` | sign-off configuration per level and the locked limits |
| `designs/` | design descriptions per level |
| `scripts/` | project scripts: placed-design check, project checks, power groups, hand-off package, strip netlist and report, DRC windows, layout picture, content stamps, CI driver |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `runs/` | run table and run records |
