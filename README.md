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

**Status: not signed off.** The RTL is frozen at commit d6e30d7 (the specification's section "RTL
freeze"); a later RTL change needs a reason from a report, a review or a failing test in its
commit message. The whole sign-off run `full4` (`signoff run signoff/sopt_tracker.toml -j 8
--record`, from a clean checkout of commit 3315d25 whose flow stages were taken over from a
build with byte-identical inputs) judged every group on the layout of 3315d25 and gave SIGNOFF FAIL (25 groups passed; failed: crossings, slack; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record).
Its misses were two chain hops where a synchronizer's first stage fed a lockup latch (group
`crossings`, mended in f092cb8 and d18e92a, and passed by `crossings` on a trial layout with that
chain order) and a pending row for shift-mode hold with nothing left under it (removed in
f7df2c9), and the `clocks` group stayed open on its pending row, because the lane 1 and lane 2 capture rows sit 52.5 and 59.9 ps ahead of the mean arrival of their lane clocks at SS (limit 47.6 ps). Every setup and hold item of both modes at SS, TT and FF, DRC, LVS, routing,
static drop, equivalence and the gate-level simulations passed. The project's own measurements
miss the `core_clk` skew (86.2 ps at SS against 60 ps) and insertion (425.8 ps against 380 ps)
after three builds of a new local tree (`runs/clock_tree.rst`); these stay in `signoff/pending`.
The flow inputs of the latest commit differ from those of 3315d25 by the chain order (and by
comments). On the layout that they build (flow at db0eb7e, whose flow inputs are the latest) no
whole run was made; `signoff run ... --only crossings,structure,slack,clocks,electrical -j 8`
passed crossings, structure, electrical and slack (36 of 36 items, both modes, three corners)
while clocks stayed open on its pending row (lane 1 and lane 2 capture rows 52.9 and 54.8 ps ahead
of their clock's mean at SS), and `make measure` gives 89.1 / 71.8 / 63.5 ps of core_clk skew at SS / TT / FF and
425.2 ps of insertion. The picture shows the layout of 3315d25: buffer SRAM groups packed
west and east, the covariance SRAMs facing across the update engine in the centre, filler cells
grey. The design is one level, so the block's own timing is the flat timing.

## Targets and results

Runs: the whole sign-off run `full4` on the layout of 3315d25 (`runs/signoff.rst`, its record in
`runs/signoff.csv`); the flow `make finish` at 3315d25 (8 threads); `make measure`, `make
handoff`, `make handoff-check` and the verification steps of `make signoff` on that layout (at
f7df2c9, whose flow inputs are those of 3315d25); the function groups with the bench of 8a68a96
(`runs/mutants.rst`).

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| block time, `bench_block_cycles` | 4,250 cycles | 3,897 | `full4` bench (3315d25), function run at 8a68a96 |
| each scalar update | 60 cycles | 59 (update 1), 25 (update 2) | `make update_engine_tb` (8dc033d) |
| bench runs | all pass | 10 of 10 on the RTL; 20 of 20 gate-level runs on the synthesized and final netlists | `full4` (3315d25) |
| coverage | 90% of lines and branches | 96.9% lines, 94.5% branches | function run at 8a68a96 |
| mutants | 85% all, 70% control | 29 of 30, 18 of 20 (survivors 4, 92 and 107 have no test within the specification, `runs/mutants.rst`) | function run at 8a68a96; `full4` with the earlier bench: pass |
| setup and hold, sign-off, `func` and `shift`, SS, TT, FF | no negative slack | every item met (the only failing item of `slack` was the stale pending row) | `full4` (3315d25) |
| routed setup and hold, flow, SS and FF | no negative slack | setup +21.6 ps, hold +13.7 ps | flow final report (3315d25) |
| core_clk skew, SS / TT / FF | 60 ps | 86.2 / 68.6 / 59.1 ps: **missed** at SS and TT | `make measure` (layout of 3315d25) |
| core_clk insertion, SS | 380 ps | 339.6 to 425.8 ps: **missed** | same |
| lane spread (data plus clock), SS and FF | 40 ps | at most 9.9 ps (SS, lane 3); window slack at least 276.5 ps setup, 161.6 ps hold | `make handoff` lane report (layout of 3315d25) |
| SLVT share of logic cells | 32% | 13.5% of 150,626 | `make measure` (layout of 3315d25) |
| static IR drop | 2% per rail | VDD 1.47%, VSS 1.48% (both at clock taps in the centre and east) | `full4` (3315d25) |
| DRC, LVS, antenna | clean | DRC pass, LVS pass, antenna N/A (the kit has no antenna rules) | `full4` (3315d25) |
| router violations, open nets | 0 | 0, 0 | flow (3315d25) |
| equivalence, RTL to synthesized netlist to layout netlist | proved | `equiv` and `rtl` pass; the own two-step proof passes | `full4`, `make signoff` steps (layout of 3315d25) |
| clock-domain crossings | every crossing with its scheme | **failed** on two chain hops in front of lockup latches; pass on a trial layout with the mended chain order | `full4` (3315d25); `--only crossings,structure` on the trial layout of d18e92a |
| port registers near their clock's mean arrival | 5% of the period (47.6 ps) | core_clk, APB and lanes 0 and 3 met; lane 1 52.5 ps and lane 2 59.9 ps at SS: **missed**, on the pending row | `full4` clocks (3315d25) |
| four-state reset simulation, scan shift through all 8 chains | pass | pass (2,623 or 2,624 flops a chain, 28 lockup latches) | `make signoff` steps (layout of 3315d25) |
| hand-off views and their read-back | built and read | pass | `make handoff`, `make handoff-check` (layout of 3315d25) |
| die area goal | 75,332 um2 | 75,331 um2 | `full4` goals |
| size | at most 168,000 cells (locked) | 150,626 logic cells, taps, fill and decap apart (`make measure`) | flow (3315d25) |
| whole sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: `crossings` failed (mended after it), `slack` failed on its stale pending row only (removed), `clocks` open on its pending row; 25 groups passed | `full4` (3315d25) |

Weaknesses and open items, besides `signoff/pending`:

- The `core_clk` tree misses its skew and insertion budgets. The taps' output spread (about 30 ps
  at SS) is the largest part of the skew, because their sizing works on placement estimates, and
  the least-width trunk (kept so that the flow and sign-off extract it alike, `runs/correlation.rst`)
  takes about 300 ps of the insertion. A routed-layout sizing step and a spine below each tap are
  the next steps (`runs/clock_tree.rst`).
- The lane capture rows stand on the first level of their lane trees, which keeps the lane spread
  small, but the lane 1 and lane 2 rows then come 52.5 and 59.9 ps ahead of their clock's mean
  arrival at SS, over the sign-off's 47.6 ps for port registers. The lane trees need their other
  registers brought toward the capture row's level.
- The chain order mended after `full4` has passed `crossings` and `structure` on a trial layout,
  and the floorplan and scan check, but no whole run has judged the layout that it builds.
- Mutants 4, 92 and 107 survive: no port shows them within the specification's traffic, resets
  and run lengths (`runs/mutants.rst`). A block start into a half locked by a read has no test.
- The lane report reads each spread within the late or the early analysis, as the specification's
  section Lane capture gives; across the analyses the spread is larger but still far inside 40 ps,
  and no check judges that reading.
- The hand-off SPEF and the lane report rest on the flow's extraction, which reads the M2
  capacitance about 20% above sign-off's (`runs/correlation.rst`).
- The SRAM views have one corner only; sign-off and the hand-off models derate them as the
  specification says.
- Release 1.0 is not marked: the block is not signed off, and the release run of `make signoff` in
  a fresh build folder was not made (the whole run above took its flow stages over).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI set: model tests, unit benches, sign-off function groups with coverage and mutants, the flow at full size through detailed routing and the ECO, the early sign-off run, the floorplan and scan check, the route check, the equivalence of the routed netlist through the synthesized one to the RTL |
| `make model`, `make unit`, `make bench`, `make function` | model tests, the six unit benches, the sign-off's bench, and bench with coverage and mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages; each reruns only when the content of its inputs changes |
| `make signoff` | from a clean checkout: the flow to GDS, the whole sign-off run with its record (`SIGNOFF_JOBS` cores, 2 by default; `full4` took 1 h 34 min at 8), the own measurements (`make measure`), the hand-off views and their checks, the layout equivalence, the scan shift and the four-state reset simulations |
| `make measure`, `make handoff`, `make handoff-check` | each of those steps alone; `make handoff` writes the views and the lane report into `build/handoff/` and fails unless the lane report passes |
| `make handoff-check-fault`, `make measure-faults` | plant one fault in a copy of each view or input and pass only when each check fails |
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
