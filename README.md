# eg_cluster

eg_cluster is the electron/photon cluster and isolation processor of a calorimeter trigger. Every
main-clock cycle it takes one phi row of 20 core tower energies plus two halo towers from each
neighbouring module, finds the 2x2 windows that are local maxima, sums the ring of twelve towers
around each, and reports the four lowest-eta maxima of the row with a calibrated energy and an
isolation bit. Calibration and threshold tables sit behind an APB slave on a clock of their own.
One SystemVerilog RTL is hardened as a flat, logic-only block on ASAP7 at 1.0 GHz
(level eg_cluster_asap7) and on IHP SG13G2 at 6.0 ns (level eg_cluster_ihp).

![ASAP7 placed layout](runs/eg_cluster_asap7_placed.png)

The design is **not signed off**. It has reached detailed placement on both kits; the clock tree,
routing, GDS and the full sign-off run have not been done yet.

## Targets and results

Figures are from the run named in the last column (records in `runs/`), at commit f26e5d1 unless
the row says otherwise.

| Target | ASAP7 | IHP | Run |
|---|---|---|---|
| main clock, setup at the slow corner (1.0 GHz SS 0.63 V 100 C; 6.0 ns slow 1.08 V 125 C) | +17.8 ps, placed, ideal clocks | +0.56 ns, placed, ideal clocks | placement |
| APB clock (200 MHz; 50 MHz) | met, placed, ideal clocks | met, placed, ideal clocks | placement |
| hold at the fast corner | not run (no clock tree yet) | not run | |
| latency, at most 14 cycles | 13 | 13 | bench workload run |
| cycles per region, at most 24 | 24 | 24 | bench workload run |
| cells, about 46,000 and 33,000 placed | 23,491 | 29,513 | placement, first-synthesis |
| utilization 58 %, 2:1 outline | 58.0 % after the scan swap, 59.2 % placed, 120.42 x 60.21 um | 58.0 %, 59.8 %, 1466.88 x 733.32 um | placement |
| SLVT at most 35 % of cells | 0 % (RVT and LVT only) | | placement |
| static IR drop, 3 % and 2 % per rail | not measured by sign-off yet | not measured | |
| bit slices | slice regions placed; slice report not written yet | the same | |
| DRC and LVS | not run | not run | |
| scan chains of at most 600 flops | 11 chains, at most 574 flops | the same | placement |
| mutants, coverage | pass, 100 % lines and branches | pass, 100 % | mutants |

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
runs the sign-off command's lock, design, bench and mutants checks on both levels, takes both kits
through detailed placement with the placed-design check (`scripts/check_placed.py`), proves the
placed netlist equal to the RTL and runs the early sign-off on each placed layout. It ends with a
line `ci: N passed, N failed`.

Other targets take `KIT=asap7` or `KIT=ihp`: `make synth`, `make place`, `make picture`,
`make check-placed`, `make equiv-placed`, `make signoff-function`, `make signoff-early`. Every
stage saves a database under `build/eg_cluster_KIT/` and reruns only when the content of its
inputs changes.

## Tools needed

- The sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off).
- The synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`.
- OpenROAD and OpenSTA, Verilator, KLayout, the ASAP7 and IHP SG13G2 kits and the
  OpenROAD-flow-scripts platforms for both (`FLOW_HOME`).
- Python 3.11 with pytest (CI installs it from PyPI).
