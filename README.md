# eg_cluster

eg_cluster is the electron/photon cluster and isolation processor of a calorimeter trigger. Every
main-clock cycle it takes one phi row of 20 core tower energies plus two halo towers from each
neighbouring module, finds the 2x2 windows that are local maxima, sums the ring of twelve towers
around each, and reports the four lowest-eta maxima of the row with a calibrated energy and an
isolation bit. Calibration and threshold tables sit behind an APB slave on a clock of their own.
One SystemVerilog RTL is hardened as a flat, logic-only block on ASAP7 at 1.0 GHz
(level eg_cluster_asap7) and on IHP SG13G2 at 6.0 ns (level eg_cluster_ihp).

![ASAP7 routed layout](runs/eg_cluster_asap7_final.png)

Both levels are **signed off**: `make signoff`, run from a clean checkout of commit 421cb6d, ended
in SIGNOFF PASS on eg_cluster_asap7 and on eg_cluster_ihp, and the project's own checks passed
(runs/signoff.rst). That clone had no locked limits beside it, so its lock check printed N/A; whole
runs in the project's checkout on the same layouts then gave SIGNOFF PASS on both levels with the
lock and record checks passing (runs/excerpts/). The RTL is frozen at commit 51adf75
(runs/rtl-freeze.rst).

## Targets and results

Figures are sign-off's or the project's checks' on the final layouts of the `signoff` run (commit
421cb6d) unless the row names another run; records in `runs/`.

| Target | ASAP7 | IHP | Run |
|---|---|---|---|
| main clock, setup at the slow corner (1.0 GHz SS 0.63 V 100 C; 6.0 ns slow 1.08 V 125 C) | +38.8 ps | +0.448 ns | signoff |
| APB clock (200 MHz; 50 MHz), both modes and corners | met | met | signoff |
| hold at the fast corner | +6.1 ps | +0.042 ns | signoff |
| shift mode (100 MHz; 25 MHz), setup and hold | +3.40 ns, +6.1 ps | +14.71 ns, +0.042 ns | signoff |
| port budgets, drivers, loads, uncertainty, 5 % derates | met | met | signoff (sdc, constrained) |
| latency, at most 14 cycles | 13 | 13 | bench workload run |
| cycles per region, at most 24 | 24 | 24 | bench workload run |
| cells, about 46,000 and 33,000 placed | 26,363 | 31,569 | signoff, first-synthesis |
| utilization 58 % at the floorplan, 2:1 outline | 58.0 % after the scan swap, 64.2 % final; 120.42 x 60.21 um | 58.0 %, 63.2 % final; 1466.88 x 733.32 um | placement, signoff |
| SLVT at most 35 % of cells | 0 % (RVT and LVT only) | no SLVT in the kit | signoff |
| static IR drop, 3 % and 2 % per rail | 0.74 % | 0.35 % | signoff |
| bit slices | 3,428 registers, none outside its slice | the same | signoff (slice report) |
| DRC and LVS | 0 markers on the 36 of 91 windows that the deck checks (and on three more draws), LVS clean | 0 markers, LVS clean | signoff |
| scan chains of at most 600 flops, shift through every chain | 11 chains, at most 574 flops, all shift | the same | signoff |
| no control output unknown after reset | pass | pass | signoff |
| mutants, coverage | 100 %, 100 % lines and branches | 100 %, 100 % | signoff |

ASAP7 comes out at about 57 % of its planned cell count even at the largest NUM_ETA of 20, and IHP
at about 96 %; runs/first-synthesis.rst gives the counts and the reason.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), review table (`design_review.rst`), integration notes |
| `model/` | bit- and cycle-exact Python reference model and its tests |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench (a vector player) and the generator of its vectors in `tests/cases/` |
| `constraints/` | SDC by clock and interface, per kit and mode |
| `flow/` | one Tcl script per layout stage, driven by make, with the kit settings in `flow/asap7.mk` and `flow/ihp.mk` |
| `signoff/` | sign-off configuration per level and the locked limits |
| `designs/` | design descriptions per level |
| `scripts/` | project scripts: placed-design check, layout picture, content stamps, CI driver |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `runs/` | run table and run records |

## Building and testing

The test command is

    make ci

It runs the model's tests, regenerates the test vectors and compares them with the committed ones,
runs the sign-off command's lock, design, bench, coverage and mutants checks on both levels, takes both kits
through detailed placement with the placed-design check (`scripts/check_placed.py`), proves the
placed netlist equal to the RTL and runs the early sign-off on each placed layout. It ends with a
line `ci: N passed, N failed`.

`make signoff` rebuilds both levels from the committed files to GDS, runs the project's checks
(`make KIT=... CHECK_STAGE=final checks`: scan shift, four-state reset, slice report, layout
figures) and the sign-off command, one level at a time; it reproduces every figure above.

Other targets take `KIT=asap7` or `KIT=ihp`: `make synth`, `make place`, `make final`,
`make picture`, `make check-placed`, `make equiv-placed`, `make signoff-function`,
`make signoff-early`, `make power-sources`. Every stage saves a database under
`build/eg_cluster_KIT/` and reruns only when the content of its inputs changes.
`make handoff` collects what chip integration needs under `build/eg_cluster_KIT/handoff/`: the
GDS, the abstract LEF, Liberty views at the slow, typical and fast corners (`make views` writes
these alone), the final netlist and SPEF, both modes' constraints and the slice report.

## Tools needed

- The sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off).
- The synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`.
- OpenROAD and OpenSTA, Verilator, KLayout, the ASAP7 and IHP SG13G2 kits and the
  OpenROAD-flow-scripts platforms for both (`FLOW_HOME`).
- Python 3.11 with pytest (CI installs it from PyPI).
