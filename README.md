# sopt_tracker

The SOPT tracker is the joint polarization and phase Kalman tracker of one wavelength of a 400G
digital-subcarrier coherent receiver. Four forwarded-clock lanes from the equalizer carry every
32nd symbol of sixteen DP-16QAM subcarriers. The block buffers 512-symbol blocks of each
subcarrier in SRAM, measures each against the current state in four measurement lanes, applies
two sequential scalar Kalman updates per subcarrier to a 20-term state, and writes each
subcarrier's 2x2 complex correction to the rotator bank. It is one flat level in ASAP7 at
1.05 GHz (952 ps) with 16 `fakeram_256x128` buffer SRAMs and 2 `fakeram7_64x256` covariance
SRAMs.

![layout](runs/layout.png)

**Status: not signed off.** The RTL, the reference model and the testbench are complete and pass,
with coverage and mutants. The flow reaches placement with scan at full size; the clock tree stage
does not yet finish with its repair, nothing has been routed, and the placed design misses timing
by 189 ps. Every open item is a row of `signoff/pending`, and `runs/` has the records. There is one
level, so there is no separate flat-timing run. The picture shows the placed design (run at
commit 46f3412): buffer SRAM groups packed west and east, the covariance SRAMs facing across the
update engine in the centre.

## Targets and results

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| block time, `bench_block_cycles` | 4,250 cycles | 3,897 | `make bench` (03f86eb) |
| interval between subcarriers of a block | 264 cycles | met in every run (largest 241 at 66692d9) | top-level bench, workload |
| each scalar update | 60 cycles | 59 (update 1), 25 (update 2) | `make update_engine_tb` (8dc033d) |
| bench runs | all pass | 9 of 9 | `make bench` (03f86eb) |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass, pass | `make function` (4517c37) |
| setup and hold, both modes, SS and FF | no negative slack | not met: placed WNS -189 ps, TNS -18.3 ns, before repair | placement, `runs/rtl_path_fixes.rst` (46f3412) |
| core_clk skew | 60 ps | about 220 ps (trial tree) | `runs/first_placement.rst` (102587d) |
| core_clk insertion | 380 ps | 256 to 492 ps (trial tree) | same |
| lane spread and window slack | 40 ps | not measured (needs extracted parasitics) | |
| SLVT share | 32% of cells | not measured | |
| static IR drop | 2% per rail | not measured | |
| die aspect | 5.95 to 6.05 | 6.000 (672.30 x 112.05 um) | placement (46f3412) |
| starting utilization | 62% | 61.9% | same |
| macro area | at least 25,580 um2 | 25,584 um2 | same |
| size | 168,000 cells planned in the locked limits | about 128,000 synthesized, 143,454 placed with scan and taps | same |
| early sign-off (lock, taps, sdc, constrained, exceptions) | pass | pass | `signoff run --early` on the placed DEF (46f3412) |
| equivalence, synthesized netlist to RTL | proved | equivalent (exit 0) | `make -f tools/verify.mk eqcheck-synth` (RTL of 03f86eb) |
| four-state reset simulation | no control output unknown | pass | `make -f tools/verify.mk reset-sim` (same) |
| scan shift through all 8 chains | every bit out after the chain length | pass on the placement of 102587d | `make -f tools/verify.mk scan-sim` |
| whole sign-off | SIGNOFF PASS | not run | |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI set: model tests, unit benches, sign-off function groups with coverage and mutants, the flow at full size through placement, the early sign-off run, the floorplan and scan check |
| `make model`, `make unit`, `make bench`, `make function` | model tests, the six unit benches, the sign-off's bench, and bench with coverage and mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages; each reruns only when the content of its inputs changes |
| `make signoff` | the whole sign-off run |

CI runs `bash .ci/run`, which installs its packages and calls `make test`.

The project needs the sign-off command `signoff` (its configuration is `signoff/sopt_tracker.toml`,
which includes the locked limits `signoff/sopt_tracker.limits.toml`), OpenROAD-flow-scripts with
the ASAP7 platform, Verilator, and Python 3 with numpy and pytest. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | top-level testbench and unit benches |
| `model/` | bit-exact reference model and its tests; `model/cases.py` writes `tests/cases/` |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | flow settings, floorplan, power grid, scan, clock tree and routing scripts |
| `tools/` | synthesis script and make includes of the tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, layout picture, report excerpts |
