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
commit message. The full-size design goes from RTL to GDS with scan, clock trees, routing and a
routed ECO, and meets setup and hold in the flow at both corners. The whole sign-off run on that
layout (run `full3`, layout of commit dea37c9) had judged 22 of its groups when it was stopped at 23:50 to land the session,
so it has no verdict yet; 12 groups (DRC, gate-level simulation, clocks and the record among them)
are still to be judged on this layout. Its misses so far and those of the own measurements are
the rows of `signoff/pending`, among them the `core_clk` skew and insertion, which the layout misses by about
145 ps and 106 ps at SS, the static drop on both rails (VSS 6.90%, VDD 2.04%), and hold in `shift` at the lane FIFO pointer
synchronizers. The design is one level, so there is no separate flat-timing run: the
block's own timing is the flat timing. The picture shows the final layout of commit dea37c9:
buffer SRAM groups packed west and east, the covariance SRAMs facing across the update engine in
the centre, filler cells grey.

## Targets and results

Runs: `make bench` at 023031a; CI runs of `.ci/run` on fresh clones at 28cb9fa and dea37c9
(function groups, flow to detailed routing, early run, equivalence; the one at 28cb9fa rebuilt the
routed layout with identical routed timing reports); the flow `make finish` at dea37c9, the final
layout; `make measure` and the other own checks of `make signoff` on it at dea37c9; the whole
sign-off run `full3` (`signoff run signoff/sopt_tracker.toml --record`) on it, with the pending
list of the commit that records it. Records are in `runs/` (`runs/signoff.rst` for the whole
runs).

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| block time, `bench_block_cycles` | 4,250 cycles | 3,897 | `make bench` (023031a) |
| interval between subcarriers of a block | 264 cycles | met in every bench run | top-level bench, workload (023031a) |
| each scalar update | 60 cycles | 59 (update 1), 25 (update 2) | `make update_engine_tb` (8dc033d) |
| bench runs | at most 12, all pass | 10 of 10 pass | `make bench` (023031a), CI (dea37c9) |
| coverage | 90% of lines and branches | 97.4% lines, 95.3% branches | CI `make function` (dea37c9) |
| mutants | 85% all, 70% control | 28 of 30, 18 of 20 (survivors listed below) | CI `make function` (dea37c9) |
| placed setup at SS | about -48 ps or better | +21.1 ps, TNS 0 (after placement repair) | flow (dea37c9) |
| routed setup and hold, flow, SS and FF | no negative slack | setup +10.1 ps, hold +11.5 ps | flow final report (dea37c9) |
| setup and hold, sign-off, both modes, SS, TT, FF | no negative slack | setup met everywhere but one endpoint in `func` at SS (-10.4 ps, `scan_in[7]` to a lane capture flop); hold in `shift` **missed** at the lane FIFO pointer synchronizers (-88.0 ps SS, -78.5 TT, -78.1 FF); all other items met | `full3` (dea37c9) |
| router violations, open nets | 0 | 0, 0 | flow (dea37c9) |
| global route overflow | none before detailed route | 29 gcell edges over capacity (at most 1 each), resolved by the router | flow (dea37c9) |
| core_clk skew, SS / TT / FF | 60 ps | 204.9 / 155.0 / 128.0 ps: **missed** | `make measure` (dea37c9) |
| core_clk insertion, SS | 380 ps | 281.1 to 485.9 ps: **missed** | same |
| lane spread (data plus clock), SS and FF | 40 ps | at most 9.2 ps (SS, lane 3); window slack at least 145.4 ps | same; the hand-off's lane report gives the same at 94eea87 (`runs/handoff.rst`) |
| SLVT share of logic cells | 32% | 12.7% | same |
| starting utilization | 62% | 61.9% | flow floorplan (dea37c9) |
| die aspect | 5.95 to 6.05 | 6.000 (672.30 x 112.05 um) | same |
| die area goal (outline of the frozen netlist) | 75,332 um2 | 75,331 um2 (the goals group was not yet judged) | flow floorplan (dea37c9) |
| macro area | at least 25,580 um2 | 25,584 um2 | same |
| size | at most 168,000 cells (locked) | 158,790 logic cells and 9,531 taps in the final layout | flow (dea37c9) |
| static IR drop | 2% per rail | VDD 2.04%, VSS 6.90%: **missed** | `full3` (dea37c9) |
| DRC, LVS, antenna | clean | LVS pass (metal traced; the kit has no LVS deck), antenna N/A (the kit has no antenna rules); DRC **not yet judged** by sign-off (full3 did not reach it), the router reports 0 violations | `full3` (dea37c9) |
| equivalence, RTL to synthesized netlist to layout netlist | proved | both steps EQUIVALENT (the direct layout-to-RTL proof is not decided, see below) | `make signoff` steps (dea37c9), CI at 5_route (dea37c9) |
| four-state reset simulation of the layout netlist | no control output unknown | pass | same |
| scan shift through all 8 chains, layout netlist | every bit out after the chain length | pass (2,623 or 2,624 flops, 13 lockup latches) | same |
| hand-off views and their read-back | built and read | pass (GDS with the SRAM abstracts, LEF, Liberty SS/TT/FF, netlist, SPEF slow and fast, SDC by mode, lane report), and every planted fault is caught | `make handoff`, `make handoff-check`, `make handoff-check-fault` at 94eea87 on the layout of dea37c9 (`runs/handoff.rst`) |
| whole sign-off | SIGNOFF PASS | **not reached**: full3 judged 22 groups before it was stopped; `ir` fails, `slack` is open on pending rows, 12 groups not judged (`runs/signoff.rst`) | `full3` (dea37c9) |

Weaknesses and open items, besides `signoff/pending`:

- The `core_clk` tree misses its skew and insertion budgets. Gated registers sit three tree
  levels, a gate and two more levels below a tap, ungated ones three levels; a local tree with
  the gates on a tap's first level and the ungated registers padded to the gated depth is the
  next step (`runs/first_pass.rst`).
- The layout netlist is proved equal to the synthesized netlist, and that one to the RTL; the
  direct proof of the layout netlist against the RTL did not decide (8,953 registers unpaired) and
  counts as not done.
- Mutant survivors open for a better test: the `cfg_core` read mux bit 25 (unreachable in a
  short run), the lane 3 clock mux with its functional clock inverted (the bench's lane timing
  does not show a half-period move), the lane 0 FIFO's write-side reset-done flag stuck at 1, and
  the engine's capture of `h1` inverted as a condition (`runs/mutants.rst`).
- The lane report reads each spread within the late or the early analysis, as the specification's
  section Lane capture gives with its reason. Across the analyses (the report's data min and max
  columns) the data spread is larger, at most 10.8 ps (SS, lane 3, 11.6 ps with its clock spread),
  still well inside 40 ps, but no check judges that reading.
- The hand-off SPEF and the lane report rest on the flow's extraction. Sign-off's own extraction
  reads 46 ps less slack on the one `func` path that it finds short, and 9 ps less window hold
  slack on lane 1 at SS, with the spreads within 0.8 ps (`runs/handoff.rst`).
- The static drop misses on both rails, and the ground drop is three times the supply drop on a
  grid that is the same for both; its cause is not found (`runs/signoff.rst`).
- Hold in `shift` misses at the lane FIFO pointer synchronizers, where both sides run on
  `core_clk` and the lane tree comes later; the flow repairs hold with the functional constraints
  only.
- Sign-off has not yet judged DRC, the gate-level simulation, clocks, goals, faults, levels,
  routing and the record on the final layout.
- A stage's stamp sums its input files by path, so a flow in another build folder runs again from
  the floorplan (seen at dea37c9, where it rebuilt an equal clock tree database).
- The SRAM views have one corner only; sign-off and the hand-off models derate them as the
  specification says.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI set: model tests, unit benches, sign-off function groups with coverage and mutants, the flow at full size through detailed routing and the ECO, the early sign-off run, the floorplan and scan check, the route check, the equivalence of the routed netlist through the synthesized one to the RTL |
| `make model`, `make unit`, `make bench`, `make function` | model tests, the six unit benches, the sign-off's bench, and bench with coverage and mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages; each reruns only when the content of its inputs changes |
| `make signoff` | from a clean checkout: the flow to GDS, the whole sign-off run with its record, the own measurements (`make measure`), the hand-off views and their checks, the layout equivalence, the scan shift and the four-state reset simulations |
| `make measure`, `make handoff`, `make handoff-check` | each of those steps alone; `make handoff` writes the views and the lane report into `build/handoff/` and fails unless the lane report passes |
| `make handoff-check-fault`, `make measure-faults` | plant one fault in a copy of each view or input and pass only when each check fails |
| `make integration-tables` | writes the tables of the integration notes that come from the layout and from the sign-off run's power group, with the run that made them |

CI runs `bash .ci/run`, which installs its packages and calls `make test` (35 minutes on the
8-thread flow).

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
