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

**Release 1.4 is the layout of commit 732de16, signed off: the release bars on it (`signoff run signoff/sopt_tracker.toml --release -j 8`, run `rel8-release`) give SIGNOFF PASS, 29 groups passed, `record` 17 of 17 against `rel8`'s record. Three targets of release 1.4 are missed and listed below: `core_clk` insertion (384.9 ps against 380 ps, in `signoff/pending`), power (93.26 mW against below 89.41 mW) and the count of HB delay cells (5,219 against at most 4,360).** Its whole sign-off run `rel8` (`make signoff SIGNOFF_JOBS=8 NUM_CORES=8` on a clean clone of 732de16: the flow to GDS at 8 threads, then `signoff run signoff/sopt_tracker.toml -j 8 --record`, 1 h 48 min from 07:45 UTC on 2026-12-27, then the project's own checks to 10:14) passed 27 groups and failed `goals` on one item alone: the pending row of the die area still stood, with nothing failing under it (the die area is 75,331 um2, within the goal of 75,332). That row came out in 618a447, with `rel8`'s record in `runs/signoff.csv`. The release bars then ran on `rel8`'s layout from a checkout of 118104a (`runs/signoff.rst`, sections rel8 and rel8-release; release note in `runs/release.rst`). The RTL was frozen at commit d6e30d7 (the specification's section "RTL freeze"); each later RTL change has a failing test, a report or a review as its reason in its commit message. Main after 732de16 changes no input of the flow. Its bench since 8429c11 has tests for mutants 93 and 106, and the function groups and gate-level runs pass on the release layout with it (`fn28`; `runs/excerpts.rst`).

In release 1.4 the RTL and CI do the following (tests and runs: `runs/rtl_mends_1_4.rst`):

- A pass serves one set of blocks, grouped by their starts (specification and interface, section Block pass); the top-level bench's `run_phase` test at four lanes (`make bench`) and at one (`make bench-lanes`) and the sequencer unit bench cover it.
- The acknowledge read data and the request words of the configuration channel have no reset, and the specification's minimum APB reset also counts 9 `core_clk` cycles; the APB unit bench's core-reset and APB-reset sweeps cover them.
- Overflows of even and odd lane cycles cross on two toggles, so each crossing holds its value for two lane cycles; the lane receiver bench's flood test asserts the hold and compares the core's count with the lane side's.
- The route check in CI times `shift` as well as `func` after the routed repair and fails on a miss of either that `signoff/pending` does not name; `make route-check-faults` shows it failing on a planted shift hold miss.

Release 1.4 also carries the `core_clk` tree built after release 1.3 (specification, clock tree section, Structure of release 1.4; `runs/clock_tree.rst`, Release 1.4 trials): gate copies drive their registers directly below taps for every 12 level-1 cells and a BUFx12f binary trunk with a node for each branch at every branch point. On the release layout insertion at SS is 378.2 ps on the flow's parasitics and 384.9 ps on sign-off's, 4.9 ps over the 380 ps cap (release 1.3: 407.1 and 422.4 ps), and skew at SS, TT and FF is 44.9, 44.9 and 50.8 ps on the flow's parasitics and 45.3, 49.3 and 54.9 ps on sign-off's, within the 60 ps cap. Three flow changes came from this release's layout runs: the die is the outline fixed at RTL freeze (672.30 x 112.05 um), not one sized from the current netlist; the routed repair gives `func` up to three rounds after the `shift` hold rounds; and a gate's small group of registers stays under one copy only within twice the copy span (a far register under one copy had pulled the whole routed sizing late on the first candidate).

The picture shows the layout of 732de16: buffer SRAM groups packed west and east, the covariance
SRAMs facing across the update engine in the centre, filler cells grey. The design is one level,
so the block's own timing is the flat timing.

## Targets and results

Runs: the release run `rel8`, `make signoff` on a clean clone of 732de16, and the release bars on
its layout (`runs/signoff.rst`). `make measure`, `make measure-signoff-parasitics` and `make
hold-cost` were run in the main build folder, whose layout is the same as `rel8`'s (the same final
netlist and reports), on `rel8`'s sign-off parasitics and power; `make signoff` then ran its own
steps in its checkout. The release 1.4 targets are the specification's (section Release 1.4
targets); the locked limits are unchanged.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| block time, `bench_block_cycles` | 4,250 cycles | 3,898 | `rel8` bench and goals (732de16) |
| each scalar update | 60 cycles | 59 (update 1), 25 (update 2) | `make update_engine_tb` (8dc033d) |
| bench runs | all pass | 20 of 20 bench items (12 runs on the RTL, `run_phase` among them); 24 of 24 gate-level runs on the synthesized and final netlists; the same with the bench of 8429c11 | `rel8` bench and gatesim (732de16); `fn28` (8429c11) |
| pass start at one measurement lane | the interface's promises | `run_phase` passes (`make bench-lanes`) | CI step `bench-lanes`, run `ci29` (60571d8; the RTL of 732de16, the bench of 60571d8) |
| coverage | 90% of lines and branches | 97.6% lines, 95.8% branches; 97.8% and 96.0% with the bench of 8429c11 | `rel8` coverage (732de16); `fn28` (8429c11) |
| mutants | 85% all, 70% control | 29 of 30, 18 of 20 with the bench of 8429c11; survivors 4, 94 and 109 (`runs/mutants.rst`, Top-level tests for 93 and 106). The release run read 16 of 20, with 93 and 106 as well | `fn28` mutants (8429c11, the RTL of 732de16); `rel8` (732de16) |
| setup and hold, sign-off, `func` and `shift`, SS, TT, FF | no negative slack | every item met (36 of 36): worst setup +21.2 ps (`func`, SS, from covariance bank A's read data), worst hold +7.5 ps (FF, both modes, on a scan hop) | `rel8` (732de16) |
| sign-off's worst setup, `func`, SS (release 1.4 target) | at least +20 ps | +21.2 ps (release 1.3: +22.3 ps) | `rel8` (732de16) |
| routed setup and hold, flow, SS and FF, both modes | no negative slack | `func` setup +24.92 ps, hold +7.70 ps; `shift` setup +349.20 ps, hold +7.70 ps | flow route check (732de16) |
| power, workload at TT (release 1.4 target) | below 89.41 mW, with the clock network's and the delay cells' shares | 93.26 mW, **missed** (release 1.3: 89.61 mW); clock network 9.96 mW, delay cells 0.17 mW | `rel8` power, `make hold-cost` (732de16) |
| HB delay cells (release 1.4 target) | at most 4,360 | 5,219, **missed** | `make hold-cost` (732de16) |
| core_clk skew, SS / TT / FF | 60 ps | 45.3 / 49.3 / 54.9 ps on sign-off's parasitics; 44.9 / 44.9 / 50.8 ps on the flow's | `make measure-signoff-parasitics`, `make measure` (732de16) |
| core_clk insertion, SS | 380 ps | 384.9 ps on sign-off's parasitics, **missed by 4.9 ps**; 378.2 ps on the flow's (release 1.3: 422.4 and 407.1 ps) | same |
| lane spread (data plus clock), SS and FF | 40 ps | at most 11.4 ps (SS, lane 3); window slack at least 296.5 ps setup, 108.6 ps hold | `make measure` (732de16) |
| port registers near their clock's mean arrival | 5% of the period (47.6 ps) | met: clocks group 25 of 25, `core_clk` port registers 9.5 ps from their mean at SS, lane 2's capture row 27.1 ps | `rel8` clocks (732de16) |
| SLVT share of logic cells | 32% | 13.2% of 147,429 | `make measure` (732de16) |
| static IR drop | 2% per rail | VDD 1.63%, VSS 1.85% | `rel8` (732de16) |
| outline | the one fixed at RTL freeze, 672.30 x 112.05 um | 672.30 x 112.05 um, 75,331 um2, 62.1% starting utilization | floorplan, `rel8` goals (732de16) |
| DRC, LVS, antenna | clean | DRC pass (the command's deck on 164 of the die's 816 windows; markers only in the rules that stock blocks break too), LVS pass, antenna N/A (the kit has no antenna rules) | `rel8` (732de16) |
| router violations, open nets | 0 | 0, 0 | flow (732de16) |
| equivalence, RTL to synthesized netlist to layout netlist | proved | `equiv` and `rtl` pass; the own two-step proof passes (both steps EQUIVALENT) | `rel8` (732de16) |
| clock-domain crossings | every crossing with its scheme | 11 of 11 items pass | `rel8` (732de16) |
| four-state reset simulation, scan shift through all 8 chains | pass | pass (SCAN PASS, RESET PASS) | `make signoff` in `rel8` (732de16) |
| hand-off views, their read-back | built, read | pass (lane report PASS, every view read back) | `make signoff` in `rel8` (732de16) |
| size | at most 168,000 cells (locked) | 147,429 logic cells, taps, fill and decap apart (`make measure`) | flow (732de16) |
| whole sign-off | SIGNOFF PASS | **SIGNOFF FAIL** on one item: the die-area row of `signoff/pending` stood with nothing failing under it; 27 groups pass, and every goal is met | `rel8` (732de16) |
| release bars (`--release`) | SIGNOFF PASS | **SIGNOFF PASS**: 29 passed (frozen, antenna, rebuilt, levels, faults not applicable), `record` 17 of 17, the same figures as `rel8` | `rel8-release` (rel8's layout, checkout of 118104a) |

Weaknesses and open items, besides `signoff/pending`:

- `core_clk` insertion misses its cap by 4.9 ps on sign-off's parasitics (384.9 ps at SS, at the
  clock pin of covariance bank A), while the flow's read 378.2 ps. Two trials of the routed sizing
  at 8 threads, one that holds its early passes below the latest sink (`sz8`) and one with a
  second late pass as well (`sz9`), read 373.3 and 373.5 ps on the flow's parasitics and 383.8
  and 383.7 ps on sign-off's, so neither is released (`runs/clock_tree.rst`, Routed sizing trials
  at 8 threads). Sign-off puts the sinks 7.5 ps later than the flow on the mean, and on the
  latest sink's clock path most of its 10.8 ps lie on the trunk's level-1 and eighth-node nets.
  The sizing stands at its limit on the latest sinks, so the cap needs a faster trunk from the
  tree stage. A routed sizing that holds the band at SS and FF together could not be built: in a
  session with both corners the flow's timer gives the paths of the slow corner only.
- In `shift` the trees of lanes 2 and 3 come 79 and 44 ps after the core registers' mean on the
  estimate of trial `t19b3`, since their trees take 180 to 235 ps below their muxes and no trunk
  node near them is early enough; their crossings take the shift crossing margin.
- The routed repair gives `func` up to three rounds after the `shift` hold rounds and ends with
  one more `shift` hold round, which does not repair `func` setup. After it the route check times
  both modes on the flow's routed parasitics at SS and FF, `func` with `scan_en` held at 0 and
  `shift` with its own constraints and `scan_en` free, and fails on negative setup or hold slack
  in either mode that `signoff/pending` does not list. `func` setup is therefore reported and
  checked after the last `shift` round, but not repaired there. Two layouts lost `func` setup
  there (-26.4 ps on `w19a-6`, -59.9 ps on `t19c11`). The check compares the flow's figures with
  0, and the flow has read up to 11 ps better than sign-off on single endpoints (38eeac2: +10.08
  against -1.2 ps). It loads the shift constraints over the functional ones, as the repair does,
  where sign-off reads them alone, and it does not time TT. Its pending keys are the project's
  (`sopt_tracker:slack:<mode>`), not sign-off's item keys, and sign-off fails such a row where its
  own slack passes, so a miss of the flow's figure alone cannot be listed.
- A pass that starts late in its set's window, when `run` rises within 256 cycles after the next
  set opened, keeps the block time and its half locks only while a subcarrier takes at most 250
  cycles; the bench measures about 244. The `run_phase` test sets `run` at four phases of a
  round, not at the window's last cycle. The sequencer keeps no flag for a served set, since a
  pass lasts longer than the set gap for turns over 222 cycles; an assertion checks it in the unit
  benches, not in the sign-off bench. The set gap and window are set for four lanes: with one
  lane a start far out of step (outside the traffic rules) can stop every pass (design review).
- The routed sizing lets taps and nodes step down to BUFx2 with no slew limit of their own. On the
  first release candidate (`rel7a`) an outlier of the tree stage drove it to a tap at 313 ps of
  slew; the tree now splits the group that made the outlier, but the sizing has no guard. On the
  release layout the latest sink on the flow's parasitics lies below a BUFx2 tap.
- The lane receiver bench finds its crossing flops by name through Verilator's VPI, so it runs in
  Verilator only, and a renamed crossing flop other than the only overflow name would be skipped.
  In simulation the FIFO fills on consecutive lane cycles only with the lane clock rising with
  `core_clk`, and its count check cannot show a lost event, which needs a metastable sample (the top-level
  bench's `stopped_lane` run shows one with lane edges 3 ps from the core's). The
  APB bench takes the core reset through its own synchronizer and sets `STATE` from its input.
- A lane reset reloads the FIFO entries while the core's read side can stay out of reset for one to
  three cycles; the core reset reaches every core unit within four cycles and clears what was
  read, so the entries keep their reset.
- With the block set rule the case `locked_half` drops three starts, in its first pass only, where
  the old rule's expected outputs dropped eleven. The model gives every lane one crossing latency
  and assumes 8 cycles of margin at the set thresholds.
- The `run_phase` test checks order, timing and counters, not the coefficient values, and reads
  `SKIP_COUNT` when a set arrives.
- The power of the sign-off workload at TT rose from 89.61 mW (release 1.3) to 93.26 mW, against
  the release 1.4 target of below 89.41 mW. The clock network takes 9.96 mW (release 1.3: 6.17
  mW): the new local tree drives every register from one of 799 gate copies or 245 stand-in
  buffers below 93 taps, and its taps and stand-ins draw 6.13 mW (`runs/hold_cost.rst`, Release
  1.4). The delay cells grew from 4,360 to 5,219, over the target of at most 4,360; they draw
  0.17 mW.
- On the release layout the flow's slack reads up to 18.0 ps better than sign-off's on single
  setup endpoints and 9.6 ps on hold (`make correlation` on `rel8`, `runs/correlation.rst`,
  Release 1.4 layout); there its check of the committed constraints matches sign-off within 0.7 ps on
  every flop, SRAM, input and crossing endpoint but reads the `coef_*` outputs 7.6 to 48.2 ps
  and the scan lockup latches' D pins up to 31.5 ps below sign-off, for causes not confirmed.
- The lane capture fences (runs `w19a-4` to `w19a-6`) narrowed the lanes' data spread but their
  route missed `func` setup, so the capture move of release 1.3 stays
  (`runs/release_1_4_flow.rst`).
- Release 1.4 is signed off by the release bars run on `rel8`'s layout after the stale pending row
  came out, not by the whole run `rel8` itself, whose verdict is SIGNOFF FAIL on that row alone.
  The two runs read the same layout and gave the same 15 figures.
- The extraction fit is made on one layout (release 1.2's). Its aim is a mean gap of 3 ps. On the
  release 1.4 layout the mean hold gap is at most 3.1 ps at every corner and mode, and the mean
  setup gap at SS is -3.8 ps in `func` and -7.5 ps in `shift`, the flow pessimistic (`make
  correlation` on `rel8`, `runs/correlation.rst`, Release 1.4 layout). The hold crossings between the core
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
- The flow reads output port hold 26 to 52 ps worse than sign-off on the release layout (the
  constraints written after the tree against sign-off's own port budgets; `make correlation` on
  `rel8`), so it pads `coef_data` and `apb_prdata` outputs.
- The chains are reordered within each chain's own flops, so 578 leaves stay shared between
  chains and the chain wire grew from 39.4 to 46.6 mm. The walk follows the tree, not the arrival
  times.
- The stitch at placement could end a chain on a synchronizer's first stage (it traded one with a
  chain's head); the new chain check found it on the first trial with the fitted wire values, and
  a15d73d mends it. No earlier release hit it (their crossings groups pass).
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
- Mutants 4, 94 and 109 survive the sign-off bench (run `fn28` on 8429c11). No port shows them
  within the specification's traffic, resets and run lengths (94 and 109 are 92 and 107 of the
  earlier draws).
  The bench's `stopped_lane` and `run_phase` runs catch 93 and 106 since 8429c11, as the lane
  receiver and sequencer benches do; 93's test rests on the simulator's order of edges 3 ps
  apart and models no metastable sample, 106 is caught by its effect while the engine is idle
  and not by a pass carried through the opening of the set two after its own, and two of the
  new part's three guards were not seen to fail (`runs/mutants.rst`, Top-level tests for 93 and
  106). A block start into a half locked by a read is tested by the
  bench run `locked_half`, but only well inside a read.
- The lane report reads each spread within the late or the early analysis, as the specification's
  section Lane capture gives; across the analyses the spread is larger, and no check judges that
  reading.
- The SRAM views have one corner only; sign-off and the hand-off models derate them as the
  specification says.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI set: model tests, unit benches, script tests, sign-off function groups with coverage and mutants, the flow at full size through detailed routing and the ECO, the early sign-off run, the floorplan and scan check, the planted faults of the chain check and the scan reorder, the route check, the equivalence of the routed netlist through the synthesized one to the RTL |
| `make model`, `make unit`, `make bench`, `make function` | model tests, the six unit benches with the top testbench's pass start test at one measurement lane (`make bench-lanes`), the sign-off's bench, and bench with coverage and mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages; each reruns only when the content of its inputs changes |
| `make signoff` | from a clean checkout: the flow to GDS, the whole sign-off run with its record (`SIGNOFF_JOBS` cores, 2 by default; its sign-off run took 1 h 48 min at 8 in `rel8`), the own measurements (`make measure`), the hand-off views and their checks, the layout equivalence, the scan shift and the four-state reset simulations |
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
test`). The steps run side by side at 12 pinned threads: the flow at 8; beside it the model and
script tests, then the function groups and the early run, one at a time at 4 at most; and once
the route is done, its checks, the unit benches, both equivalence steps and the top bench at one
measurement lane. Each step writes its log to `build/ci/logs/`, a failing step prints the end of
its log and fails the run, and the table of start, end and elapsed times is printed at the end
and kept in `build/ci/steps.txt`. The run `ci29` (a clean clone of 60571d8, whose flow is the
release layout's, empty home folder, the machine otherwise idle) passed 18 of 18 steps in 16 min
13 s; its route is the release layout's (the same `5_route.odb`; `func` setup +24.9 ps, hold
+7.7 ps; `shift` +349.2 and +7.7 ps).

| Side by side | Steps in order (threads), elapsed, run `ci29` |
|---|---|
| flow | synthesis (8) 13 s, floorplan (8) 13 s, placement (8) 1 min 19 s, clock tree (8) 4 min 00 s, route (8) 4 min 01 s |
| beside the flow | model tests (1) 12 s, route check's planted fault (1) 0 s, script tests (1) 0 s, function groups (4) 10 min 51 s, early run (4) 5 min 08 s |
| after the route | route check (1) 0 s, chain check's and scan reorder's planted faults (1) 1 s, floorplan and scan check (1) 6 s, its planted faults (1) 23 s, unit benches (4) 1 min 10 s, equivalence of the synthesized netlist (4) 57 s, then of the routed netlist (4) 40 s, top bench at one lane (4) 1 min 47 s |
| whole `.ci/run` | 16 min 13 s (steps from 17:38:24 to 17:54:35 UTC on 2026-12-27, the early run last) |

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
