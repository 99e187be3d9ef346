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

**Release 1.2 is commit b7b7d20. Its whole sign-off run gives SIGNOFF PASS, as do the release bars (SIGNOFF PASS, 29 groups, `record` 17 of 17); of the two targets of the specification that the sign-off command does not judge, the `core_clk` skew is met at every corner and the insertion is missed by 21.6 ps.** The RTL is frozen at commit d6e30d7 (the
specification's section "RTL freeze"); a later RTL change needs a reason from a report, a review
or a failing test in its commit message. The release run `rel4` is `make signoff SIGNOFF_JOBS=8
NUM_CORES=8` on a clean checkout of b7b7d20 in an empty build folder: synthesis and the flow to GDS
at 8 threads, `signoff run signoff/sopt_tracker.toml -j 8 --record`, then the project's own checks.
Its sign-off verdict is **SIGNOFF PASS** (28 groups passed; frozen, antenna, rebuilt, levels,
faults and record not applicable) (`runs/signoff.rst`, record in `runs/signoff.csv`, release
note in `runs/release.rst`). The release bars (`signoff run signoff/sopt_tracker.toml --release`) on `rel4`'s layout, run at bf07dfe (the flow inputs of b7b7d20 and `rel4`'s record, with which a release run compares its figures), give **SIGNOFF PASS sopt_tracker** (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; `record` 17 of 17).

Release 1.2 differs from release 1.1 (2972205) in the `core_clk` tree and the routed repair: a tap
for every 12 level-1 cells, sizing ladders in order of delay, the lane and APB clock muxes fed
through a buffer at their trunk node, the tree sized again on the routed wires inside the flow,
and shift hold repaired with an 18 ps margin in place of a point fix on 31 registers. Skew at SS
fell from 91.1 to 48.7 ps and insertion from 428.7 to 401.6 ps on the flow's parasitics (`make
measure`), and from 92.9 to 53.1 ps and 443.3 to 419.8 ps on the parasitics of the whole sign-off
runs (`make measure-signoff-parasitics`; `runs/clock_tree.rst`). The flow's extraction and
sign-off's agree with the drawn geometry of the least-width trunk; the target is judged on the
flow's. The insertion cap of 380 ps stays missed after four further
changes to the tree, and is listed in `signoff/pending` with the stages that limit it.

The picture shows the layout of b7b7d20: buffer SRAM groups packed west and east, the covariance
SRAMs facing across the update engine in the centre, filler cells grey. The design is one level,
so the block's own timing is the flat timing.

## Targets and results

Runs: the release run `rel4` on the layout of b7b7d20 (`runs/signoff.rst`), with its own
`make measure`, `make measure-signoff-parasitics`, `make handoff`, `make handoff-check` and
verification steps.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| block time, `bench_block_cycles` | 4,250 cycles | 3,897 | `rel4` bench and goals (b7b7d20) |
| each scalar update | 60 cycles | 59 (update 1), 25 (update 2) | `make update_engine_tb` (8dc033d) |
| bench runs | all pass | 11 of 11 on the RTL; 22 of 22 gate-level runs on the synthesized and final netlists | `rel4` bench and gatesim (b7b7d20) |
| coverage | 90% of lines and branches | 97.2% lines, 94.9% branches | `rel4` coverage (b7b7d20) |
| mutants | 85% all, 70% control | 29 of 30, 18 of 20 (survivors 4, 92 and 107 have no test within the specification, `runs/mutants.rst`) | `rel4` mutants (b7b7d20) |
| setup and hold, sign-off, `func` and `shift`, SS, TT, FF | no negative slack | every item met (36 of 36): worst setup +13.2 ps (`func`, SS), worst hold +16.9 ps (`shift`, FF), +18.7 ps in `func` at FF | `rel4` (b7b7d20) |
| routed setup and hold, flow, SS and FF | no negative slack | setup +5.96 ps, hold +18.88 ps | flow final report (b7b7d20) |
| core_clk skew, SS / TT / FF | 60 ps | 48.7 / 45.5 / 44.2 ps on the flow's parasitics; 53.1 / 50.3 / 49.3 ps on sign-off's | `make measure`, `make measure-signoff-parasitics` (b7b7d20) |
| core_clk insertion, SS | 380 ps | 352.9 to 401.6 ps on the flow's parasitics, **missed**; 366.7 to 419.8 ps on sign-off's | same |
| lane spread (data plus clock), SS and FF | 40 ps | at most 12.9 ps (SS, lane 3); window slack at least 297.8 ps setup, 114.1 ps hold | `make handoff` lane report and `make measure` (b7b7d20) |
| port registers near their clock's mean arrival | 5% of the period (47.6 ps) | met: capture rows 18.3, 28.2, 30.4 and 19.2 ps ahead of their lane clock's mean at SS (lanes 0 to 3), core_clk port registers 14.6 ps | `rel4` clocks (b7b7d20) |
| SLVT share of logic cells | 32% | 11.5% of 157,043 | `make measure` (b7b7d20) |
| static IR drop | 2% per rail | VDD 1.554%, VSS 1.520% (both at a clock tap east of the centre) | `rel4` (b7b7d20) |
| DRC, LVS, antenna | clean | DRC pass (the command's deck on 164 of the die's 816 windows; markers only in the 15 rules that stock blocks break too), LVS pass, antenna N/A (the kit has no antenna rules) | `rel4` (b7b7d20) |
| router violations, open nets | 0 | 0, 0 | flow (b7b7d20) |
| equivalence, RTL to synthesized netlist to layout netlist | proved | `equiv` and `rtl` pass; the own two-step proof passes | `rel4`; `make signoff` step at b7b7d20 |
| clock-domain crossings | every crossing with its scheme | 11 of 11 items pass | `rel4` (b7b7d20) |
| four-state reset simulation, scan shift through all 8 chains | pass | pass (2,623 or 2,624 flops a chain, 28 lockup latches) | `make signoff` steps (b7b7d20) |
| hand-off views, their read-back and planted faults | built, read, each fault caught | pass | `make handoff`, `make handoff-check` (b7b7d20), `make handoff-check-fault` (bf07dfe on rel4's layout, same scripts) |
| power, workload at TT | information | 89.41 mW (workload run, `func`, TT) | `rel4` power (b7b7d20) |
| die area goal | 75,332 um2 | 75,331 um2 | `rel4` goals (b7b7d20) |
| size | at most 168,000 cells (locked) | 157,043 logic cells, taps, fill and decap apart (`make measure`) | flow (b7b7d20) |
| whole sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 groups passed) | `rel4` (b7b7d20) |
| release bars (`--release`) | SIGNOFF PASS | **SIGNOFF PASS sopt_tracker** (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; `record` 17 of 17) | `--release` at bf07dfe on `rel4`'s layout (b7b7d20) |

Weaknesses and open items, besides `signoff/pending`:

- The `core_clk` insertion misses its cap by 21.6 ps at SS. The trunk takes 242 to 254 ps to its
  eighth-node outputs against its 225 ps line, and the tap stage 46 to 75 ps against 35; lighter
  leaves, BUFx24 trunk nodes and a 0.160 um trunk did not bring it under (`runs/clock_tree.rst`).
  The skew of 48.7 ps at SS is over the 45 ps that the tree is built for, inside the 60 ps cap, so
  a new route of the same placement can move it by about 10 ps.
- The routed sizing and the 18 ps shift hold margin cost delay cells: 14,878 against 8,316 in
  release 1.1, with the cell area up from 47,025 to 47,426 um2, and routed setup in the flow fell
  from +18.55 to +5.96 ps (sign-off's worst setup from +23.3 to +13.2 ps).
- Read back after release 1.2 and not mended, since each would change flow inputs after the
  released layout: the route stage extracts and reads the routed parasitics for the tree's sizing
  with the same commands as `flow/route_report.tcl` does later; `tools/route_eco.tcl` writes the
  shift hold margin as 18 beside `SHIFT_HOLD_SLACK_MARGIN` in `flow/config.mk`, whose section the
  route stage's stamp does not cover, so the two must be kept in step by hand; the placement
  sizing orders each ladder by delay at its level's median load, not at each cell's own load; the
  comment on the test clock feeds quotes the arrivals of the 0.160 um trial; `make clock-eco`, the
  stand-alone wrapper of the routed sizing, was not run after the sizing moved into
  `flow/clock_sizing.tcl` (the route stage runs the same procedure).
- The deck of the `drc` group ran on 164 of the die's 816 windows, as the command samples them.
- Release 1.0's routed ECO worked against a phantom path: its reload of the `func` constraints
  after `shift` unset the port delays without a clock, which removes nothing, so `scan_en` kept its
  `shift` budget, and every functional round read setup at -5.5 ns and ended short of its
  target. Release 1.1 mends the reload and checks it (FLW 942). The repair's margins (5 ps for setup and hold on the flow's extraction)
  are the same, and its gain of about 7 ps of routed setup in the flow did not reach sign-off's
  worst setup path (+23.3 ps against +23.5 ps in release 1.0). Which changes of release 1.0's
  rounds cost those 7 ps was not traced. The mended reload names the ports that the shift
  constraints leave untimed (clocks, resets, `test_mode`) in a list of its own, and its check
  covers `scan_en` alone: a port added to the shift constraints later would need both kept in step.
- Shift hold is repaired in the flow with an 18 ps margin, the widest gap that the correlation
  record measured for that mode; a path family whose gap is wider would show only in sign-off.
  On a trial with the 0.160 um trunk sign-off read one such path 36 ps below the flow
  (`runs/clock_tree.rst`), which is why the trunk keeps the least width.
- Sign-off's extraction reads a wire drawn wider than the least width of M6 and M7 at the least
  width's resistance and capacitance (3.3 times the drawn resistance on a 0.160 um trunk net,
  `runs/clock_tree.rst`, `scripts/trunk_extraction.py`). No net of the released layout is drawn
  wide on those layers, so no figure of the release rests on that reading.
- The two buffer stages in front of each lane capture row are fixed in number and cell; no check
  in the flow compares the row with its clock's mean before sign-off. The lane data nets are
  held against repair, so the flow would not mend a slew or load miss on them (sign-off's
  `electrical` group judges them). Why hold repair at global route put delay cells on lanes 1 and
  2 before the nets were held was not found.
- Mutants 4, 92 and 107 survive: no port shows them within the specification's traffic, resets
  and run lengths (`runs/mutants.rst`). A block start into a half locked by a read is tested by the
  bench run `locked_half` (11 drops, from the model), but only well inside a read: a start in the
  first or last cycles of a lock is not tested.
- The lane report reads each spread within the late or the early analysis, as the specification's
  section Lane capture gives; across the analyses the spread is larger but still far inside 40 ps,
  and no check judges that reading.
- The hand-off SPEF and the lane report rest on the flow's extraction, which reads the M2
  capacitance about 20% above sign-off's (`runs/correlation.rst`).
- The SRAM views have one corner only; sign-off and the hand-off models derate them as the
  specification says.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI set: model tests, unit benches, sign-off function groups with coverage and mutants, the flow at full size through detailed routing and the ECO, the early sign-off run, the floorplan and scan check, the route check, the equivalence of the routed netlist through the synthesized one to the RTL |
| `make model`, `make unit`, `make bench`, `make function` | model tests, the six unit benches, the sign-off's bench, and bench with coverage and mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages; each reruns only when the content of its inputs changes |
| `make signoff` | from a clean checkout: the flow to GDS, the whole sign-off run with its record (`SIGNOFF_JOBS` cores, 2 by default; its sign-off run took 1 h 22 min at 8 in `rel3`), the own measurements (`make measure`), the hand-off views and their checks, the layout equivalence, the scan shift and the four-state reset simulations |
| `make measure`, `make handoff`, `make handoff-check` | each of those steps alone; `make handoff` writes the views and the lane report into `build/handoff/` and fails unless the lane report passes |
| `make handoff-check-fault`, `make measure-faults` | plant one fault in a copy of each view or input and pass only when each check fails |
| `make measure-signoff-parasitics` | the `core_clk` skew and insertion again, each corner on the parasitics of the whole sign-off run (`make signoff` runs it) |
| `make clock-levels` | the `core_clk` tree's arrivals split by level on a routed database |
| `make integration-tables` | writes the tables of the integration notes that come from the layout and from the sign-off run's power group, with the run that made them |

CI runs `bash .ci/run`, which installs its packages and calls `make test`.

The project needs the sign-off command `signoff` (its configuration is `signoff/sopt_tracker.toml`,
which includes the locked limits `signoff/sopt_tracker.limits.toml`; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, OpenSTA, KLayout, and Python 3
with numpy and pytest. The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | top-level testbench, unit benches, reset and scan netlist benches |
| `model/` | bit-exact reference model and its tests; `model/cases.py` writes `tests/cases/` |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | flow settings, floorplan, power grid, scan, port buffers, clock tree, routing and hand-off scripts |
| `scripts/` | own checks: floorplan and scan, route, skew and insertion, lane report, SLVT share, utilization |
| `tools/` | synthesis script, make includes and hooks of the tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, layout picture, report excerpts, the sign-off record |
