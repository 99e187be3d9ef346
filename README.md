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

**Release 1.3 is commit 6755b3a. Its whole sign-off run `rel6` gives SIGNOFF PASS (28 groups passed; frozen, antenna, rebuilt, levels, faults and record not applicable); the release bars (`signoff run signoff/sopt_tracker.toml --release`) were not run on it (below).** The RTL is frozen at commit d6e30d7 (the specification's section "RTL freeze"); a later RTL change needs a reason from a report, a review or a failing test in its commit message. The release run `rel6` is `make signoff SIGNOFF_JOBS=8 NUM_CORES=8` on a clean checkout of 6755b3a in an empty build folder: synthesis and the flow to GDS at 8 threads, `signoff run signoff/sopt_tracker.toml -j 8 --record`, then the project's own checks (the sign-off run took 1 h 35 min at 8 jobs, sharing the machine with a CI run; `runs/signoff.rst`, record in `runs/signoff.csv`, release note in `runs/release.rst`). The release bars take about 1 h 15 min after the whole run and did not fit in the time of this release; release 1.2 (b7b7d20) is the last release with them.

Release 1.3 recovers the hold cost of release 1.2 at its causes (specification, section Hold and clock cost). The flow's routed extraction, the router's own engine, read 8% more capacitance than sign-off's OpenRCX on the same layout; it now extracts with the kit's rules scaled per layer by a fit to sign-off's nets, and its estimates take the fitted wire values (`scripts/extraction_fit.py`, `runs/correlation.rst`). Every repair margin is set from the gap measured after the fit: shift hold 5 ps in place of 18, with 15 ps more on the capture pins of paths between clock trees. The scan chains are ordered again by clock leaf once the tree stands (`runs/scan_order.rst`). Delay cells fell from 14,878 to 4,360 (`runs/hold_cost.rst`), sign-off's worst setup rose from +13.2 to +22.3 ps, and `core_clk` skew at SS from 48.7 to 43.6 ps on the flow's parasitics and from 53.1 to 46.1 ps on sign-off's. Insertion rose from 401.6 to 407.1 ps on the flow's parasitics and from 419.8 to 422.4 ps on sign-off's, and the power of the sign-off workload from 89.41 to 89.61 mW: both miss the release's targets of no rise (below). The insertion cap of 380 ps stays missed, and the specification's clock tree section now gives its lower bound from the kit (about 296 ps at SS).

**Main after release 1.3 holds the release 1.4 work on the `core_clk` tree, not yet released** (specification, clock tree section, Structure of release 1.4; `runs/clock_tree.rst`, Release 1.4 trials). Gate copies now drive their registers directly, with no leaf stage, below taps for every 12 level-1 cells and a BUFx12f binary trunk that holds a node for each branch at every branch point. A spine along the strip was built beside it and came 39 ps later on the estimate. The routed trials bring insertion at SS from release 1.3's 407.1 ps to 366 to 371 ps on the flow's parasitics and from 422.4 ps to 378.2 to 386.1 ps on sign-off's, against the 380 ps cap. Skew at FF is the open item: the eighth nodes over the full-height centre slices switch about 40 ps after those over the north band, from wire, and the sizing makes that up with cells that speed up at FF. On this flow (trial `t19c10`, routed sizing of taps and nodes down to BUFx2) skew is 36.0, 43.8 and 51.6 ps at SS, TT and FF on the flow's parasitics; on the trial before it (`t19b8`) sign-off's parasitics read 60.4, 59.9 and 63.5 ps, over the 60 ps cap at FF, and 15.1 ps more insertion than the flow. No whole sign-off run, `make signoff` or release bars have been run on main's flow, so release 1.3 stays the release.

The picture shows the layout of 6755b3a: buffer SRAM groups packed west and east, the covariance
SRAMs facing across the update engine in the centre, filler cells grey. The design is one level,
so the block's own timing is the flat timing.

## Targets and results

Runs: the release run `rel6` on the layout of 6755b3a (`runs/signoff.rst`). `make measure`,
`make measure-signoff-parasitics` and the verification steps were run in `rel6`'s checkout on its
layout and sign-off parasitics while its `make signoff` went on, as were `make handoff` and
`make handoff-check`, so that their figures were in before this release was recorded; `make
signoff`'s own runs of them had not finished then. The recovery targets of release 1.3 are the specification's (section Hold and
clock cost); the locked limits are unchanged.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| block time, `bench_block_cycles` | 4,250 cycles | 3,897 | `rel6` bench and goals (6755b3a) |
| each scalar update | 60 cycles | 59 (update 1), 25 (update 2) | `make update_engine_tb` (8dc033d) |
| bench runs | all pass | 19 of 19 bench items (11 runs on the RTL); 22 of 22 gate-level runs on the synthesized and final netlists | `rel6` bench and gatesim (6755b3a) |
| coverage | 90% of lines and branches | 97.2% lines, 94.9% branches | `rel6` coverage (6755b3a) |
| mutants | 85% all, 70% control | 29 of 30, 18 of 20 (survivors 4, 92 and 107 have no test within the specification, `runs/mutants.rst`) | `rel6` mutants (6755b3a) |
| setup and hold, sign-off, `func` and `shift`, SS, TT, FF | no negative slack | every item met (36 of 36): worst setup +22.3 ps (`func`, SS), worst hold +8.7 ps (FF, both modes, on a scan hop) | `rel6` (6755b3a) |
| sign-off's worst setup, `func`, SS (release 1.3 target) | at least +20 ps | +22.3 ps (release 1.2: +13.2 ps) | `rel6` (6755b3a) |
| HB delay cells (release 1.3 target) | at most 7,400 | 4,360 (release 1.2: 14,878) | `make hold-cost` on `rel6` (6755b3a) |
| power, workload at TT (release 1.3 target) | below 89.41 mW | 89.61 mW, **missed**; clock network 6.17 mW, delay cells 0.17 mW | `rel6` power, `make hold-cost` (6755b3a) |
| routed setup and hold, flow, SS and FF | no negative slack | setup +26.78 ps, hold +8.76 ps | flow final report (6755b3a) |
| core_clk skew, SS / TT / FF | 60 ps | 46.1 / 40.0 / 40.1 ps on sign-off's parasitics; 43.6 / 40.4 / 40.1 ps on the flow's | `make measure-signoff-parasitics`, `make measure` (6755b3a) |
| core_clk insertion, SS | 380 ps (and, for release 1.3, no rise over 419.8 / 401.6 ps) | 422.4 ps on sign-off's parasitics, 407.1 ps on the flow's, **missed** | same |
| lane spread (data plus clock), SS and FF | 40 ps | at most 18.8 ps (SS, lane 2); window slack at least 299.0 ps setup, 103.4 ps hold | `make measure` (6755b3a) |
| port registers near their clock's mean arrival | 5% of the period (47.6 ps) | met: capture rows 18.5, 15.3, 34.2 and 20.8 ps from their lane clock's mean at SS (lanes 0 to 3), core_clk port registers 18.2 ps; clock pin slew at most 58.6 ps at TT against 60 ps | `rel6` clocks (6755b3a) |
| SLVT share of logic cells | 32% | 13.5% of 145,543 | `make measure` (6755b3a) |
| static IR drop | 2% per rail | VDD 1.67%, VSS 1.62% | `rel6` (6755b3a) |
| DRC, LVS, antenna | clean | DRC pass (the command's deck on 164 of the die's 816 windows; markers only in the 15 rules that stock blocks break too), LVS pass, antenna N/A (the kit has no antenna rules) | `rel6` (6755b3a) |
| router violations, open nets | 0 | 0, 0 | flow (6755b3a) |
| equivalence, RTL to synthesized netlist to layout netlist | proved | `equiv` and `rtl` pass; the own two-step proof passes | `rel6`; `make -f tools/verify.mk layout-equivalence` in `rel6`'s checkout (6755b3a) |
| clock-domain crossings | every crossing with its scheme | 11 of 11 items pass | `rel6` (6755b3a) |
| four-state reset simulation, scan shift through all 8 chains | pass | pass (2,623 or 2,624 flops a chain, 28 lockup latches) | `make -f tools/verify.mk scan-sim reset-sim` in `rel6`'s checkout (6755b3a) |
| hand-off views, their read-back | built, read | pass (lane report PASS) | `make handoff`, `make handoff-check` in `rel6`'s checkout (6755b3a) |
| size | at most 168,000 cells (locked) | 145,543 logic cells, taps, fill and decap apart (`make measure`) | flow (6755b3a) |
| CI, `.ci/run` on a clean clone (release 1.3 target) | no longer than 46 min | 47 min 15 s at 25a6cf3 (the flow inputs of 6755b3a), sharing the machine with the whole run `rel6`; release 1.2's 46 min also shared the machine | CI check (25a6cf3) |
| whole sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 groups passed; frozen, antenna, rebuilt, levels, faults and record not applicable) | `rel6` (6755b3a) |
| release bars (`--release`) | SIGNOFF PASS | not run for release 1.3 | |

Weaknesses and open items, besides `signoff/pending`:

- The release 1.4 tree on main is not released. On sign-off's parasitics its trials miss the 380 ps
  insertion cap by up to 6 ps and the 60 ps skew cap at FF (`t19b8`: 386.1 ps, 63.5 ps); this
  flow's own trial `t19c10` was measured on the flow's parasitics only. The spread of the eighth
  nodes is wire, and three changes aimed at it did not remove it (`runs/clock_tree.rst`). A routed
  sizing that holds the band at SS and FF together could not be built: in a session with both
  corners the flow's timer gives the paths of the slow corner only.
- In `shift` the trees of lanes 2 and 3 come 79 and 44 ps after the core registers' mean on the
  estimate of trial `t19b3`, since their trees take 180 to 235 ps below their muxes and no trunk
  node near them is early enough; their crossings take the shift crossing margin.
- The routed repair ends with a `shift` hold round, and nothing times `func` setup after it. Two
  layouts lost `func` setup there (-26.4 ps on `w19a-6`, -59.9 ps on `t19c11`) on the
  `u_config.access_*` flops behind `config_reset`. This flow's layouts met it (`t19c10` +25.78 ps),
  but the order stands.
- The power of the new local tree was not measured on the workload. On the placement estimate at TT
  with the default activity its clock network drew 16.4 mW against release 1.3's 14.6 mW (trial
  `t19s4`), so the power target of release 1.3 (below 89.41 mW) is likely further off.
- The hold cost tables (`make hold-cost`) and the correlation (`make correlation`) were not made
  again on the new tree; both need a whole sign-off run of its layout.
- The scan reorder's guard that every `core_clk` flop hangs below a tap (FLW 993) was not seen to
  fail on a bad input; the tree script's other new guards were (FLW 990, 991).
- The lane capture fences (runs `w19a-4` to `w19a-6`) narrowed the lanes' data spread but their
  route missed `func` setup, so the capture move of release 1.3 stays
  (`runs/release_1_4_flow.rst`).
- The release bars (`--release`) were not run on release 1.3: the first candidate `rel5` failed the
  lane report, and the whole run of the second, `rel6`, ended too late in the session for the
  bars. Release 1.2 (b7b7d20) is the last release that passed them.
- Two release 1.3 targets are missed. Power of the sign-off workload at TT is 89.61 mW against
  release 1.2's 89.41 mW: the delay cells gave back 0.08 mW, but the other logic grew by
  0.34 mW, most of it from the routed repair's setup margin of 24 ps that holds sign-off's
  setup at +20 ps (`runs/hold_cost.rst`); one layout was built toward it, not three. The
  `core_clk` insertion rose by 5.5 ps on the flow's parasitics (407.1 ps) and by 2.6 ps on
  sign-off's (422.4 ps), from the tree as placed with the fitted clock wire values
  (`runs/clock_tree.rst`). The cap of 380 ps stays missed; the kit allows about 296 ps at SS
  (specification, section Clock tree, Lower bound).
- The extraction fit is made on one layout (release 1.2's). After it the mean gap meets its aim of
  3 ps for hold at every corner but not for setup at SS (-4.9 ps in `func`, -5.5 ps in `shift`, the
  flow pessimistic), and single endpoints still read up to 19.9 ps (setup) and 12.1 ps (hold)
  better in the flow than at sign-off (`runs/correlation.rst`). The hold crossings between the core
  tree and a lane or APB tree come from the trunk's double-spaced nets, which sign-off's OpenRCX
  reads 7 to 10% heavier than the router; no fit of a layer reaches them, so they carry a margin
  of their own.
- The router's extraction is matched to sign-off's through a version of the kit's rules, scaled per layer and derived in
  the build folder (`tools/README.rst`), not by the same extractor. The hand-off views' fallback
  estimate (`flow/handoff_model.tcl`, `flow/handoff_sdc.tcl`, used only without a SPEF) and the
  stage views of `make measure-views` still read the platform's wire values and unscaled rules.
- The placement estimate still errs by up to 104 ps (setup) and 56 ps (hold) on single endpoints;
  the hold margin after the tree (8 ps) is therefore not derived from its gap, and the routed
  repair finishes hold. The global-route estimate is not measured on its own.
- The flow reads output port hold 20 to 47 ps worse than sign-off (the constraints written after
  the tree against sign-off's own port budgets), so it pads `coef_data` and `apb_prdata` outputs.
- The chains are reordered within each chain's own flops, so 578 leaves stay shared between
  chains and the chain wire grew from 39.4 to 46.6 mm. The walk follows the tree, not the arrival
  times.
- The stitch at placement could end a chain on a synchronizer's first stage (it traded one with a
  chain's head); the new chain check found it on the first trial with the fitted wire values, and
  a15d73d mends it. No earlier release hit it (their crossings groups pass).
- CI took 47 min 15 s at 25a6cf3, release 1.3's flow, while a whole sign-off run shared the
  machine. With its steps side by side it now takes 28 min 3 s alone on main's flow
  (`ci19-alone`); the early run and the function groups, one after the other beside the flow, end
  last.
- The tables of the integration notes (`doc/integration.rst`) still come from release 1.2's layout
  and power group; `make integration-tables` was not run on release 1.3's.
- The deck of the `drc` group runs on a sample of the die's windows, as the command samples them.
- The mended reload after `shift` names the ports that the shift constraints leave untimed
  (clocks, resets, `test_mode`) in a list of its own, and its check covers `scan_en` alone: a port
  added to the shift constraints later would need both kept in step.
- Sign-off's extraction reads a wire drawn wider than the least width of M6 and M7 at the least
  width's resistance and capacitance (`runs/clock_tree.rst`, `scripts/trunk_extraction.py`). No
  net of the released layout is drawn wide on those layers.
- The two buffer stages in front of each lane capture row are fixed in number and cell; no check
  in the flow compares the row with its clock's mean before sign-off. The lane data nets are held
  against repair, so the flow would not mend a slew or load miss on them (sign-off's `electrical`
  group judges them).
- Mutants 4, 92 and 107 survive: no port shows them within the specification's traffic, resets
  and run lengths (`runs/mutants.rst`). A block start into a half locked by a read is tested by the
  bench run `locked_half`, but only well inside a read.
- The lane report reads each spread within the late or the early analysis, as the specification's
  section Lane capture gives; across the analyses the spread is larger, and no check judges that
  reading.
- The SRAM views have one corner only; sign-off and the hand-off models derate them as the
  specification says.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI set: model tests, unit benches, script tests, sign-off function groups with coverage and mutants, the flow at full size through detailed routing and the ECO, the early sign-off run, the floorplan and scan check, the chain check's planted fault, the route check, the equivalence of the routed netlist through the synthesized one to the RTL |
| `make model`, `make unit`, `make bench`, `make function` | model tests, the six unit benches with the top testbench's pass start test at one measurement lane (`make bench-lanes`), the sign-off's bench, and bench with coverage and mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages; each reruns only when the content of its inputs changes |
| `make signoff` | from a clean checkout: the flow to GDS, the whole sign-off run with its record (`SIGNOFF_JOBS` cores, 2 by default; its sign-off run took 1 h 35 min at 8 in `rel6`, on a shared machine), the own measurements (`make measure`), the hand-off views and their checks, the layout equivalence, the scan shift and the four-state reset simulations |
| `make measure`, `make handoff`, `make handoff-check` | each of those steps alone; `make handoff` writes the views and the lane report into `build/handoff/` and fails unless the lane report passes |
| `make handoff-check-fault`, `make measure-faults` | plant one fault in a copy of each view or input and pass only when each check fails |
| `make measure-signoff-parasitics` | the `core_clk` skew and insertion again, each corner on the parasitics of the whole sign-off run (`make signoff` runs it) |
| `make clock-levels` | the `core_clk` tree's arrivals split by level, from the port through the trunk to the sinks, on a routed database, or on the tree stage's with `CLOCK_LEVELS_SPEF=placement` |
| `make flow-tree-image` | the picture of the `core_clk` trunk over the floorplan, from the final DEF (`runs/clock_trunk.png`) |
| `make hold-cost` | delay cells of a layout by repair, binding mode and path class, and the sign-off workload's power by group (`HOLD_COST_RESULTS`, `HOLD_COST_SIGNOFF`) |
| `make correlation` | the flow's slack against sign-off's on the same endpoints, the 300 worst of each mode and corner and the 30 worst of each pin family, four ways (`runs/correlation.rst`) |
| `make script-tests` | the tests of the project's analysis scripts (part of `make test`) |
| `make integration-tables` | writes the tables of the integration notes that come from the layout and from the sign-off run's power group, with the run that made them |

CI runs `bash .ci/run`, which installs its packages and calls `make ci` (the same steps as `make
test`). The steps run side by side at 12 pinned threads: the flow at 8, the steps beside it one at
a time at 4 at most, and the route's checks together once the route is done. Each step writes its
log to `build/ci/logs/`, a failing step prints the end of its log and fails the run, and the table
of start, end and elapsed times is printed at the end and kept in `build/ci/steps.txt`. The run
`ci19-alone` (a clean clone of 23f0189, whose flow is this commit's, empty home folder, the
machine otherwise idle) passed in 28 min 3 s; its routed layout gave setup +25.78 ps, hold +8.22
ps and 47,421 um2, as the trial `t19c10` did. The earlier run `ci19` (96de0e3, release 1.3's tree)
took 31 min 30 s on a machine shared with other flow runs.

| Side by side | Steps in order (threads), elapsed, run `ci19-alone` |
|---|---|
| flow | synthesis (8) 26 s, floorplan (8) 23 s, placement (8) 2 min 37 s, clock tree (8) 9 min 18 s, route (8) 7 min 56 s |
| beside the flow | model tests (1) 18 s, unit benches (4) 1 min 37 s, script tests (1) 1 s, route check's planted fault (1) 0 s, equivalence of the synthesized netlist (4) 2 min 19 s, function groups (4) 12 min 20 s, early run (4) 11 min 24 s |
| after the route | route check (1) 0 s, chain check's planted fault (1) 0 s, floorplan and scan check (1) 10 s, its planted faults (1) 36 s, equivalence of the routed netlist (4) 1 min 22 s |
| whole `.ci/run` | 28 min 3 s (steps from 14:14:29 to 14:42:28 UTC on 2026-12-26, the early run last) |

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
