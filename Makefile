PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 2
CHECK_JOBS ?= 4
CONFIG = signoff/sopt_tracker.toml
BUILD = build
.DEFAULT_GOAL := all

include tools/tools.mk

# UNIT BENCHES
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
KIT_CELLS = $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
RTL_ALL = $(wildcard rtl/*.sv) $(wildcard rtl/macros/*.sv)
VERILATOR_FLAGS = --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD -Wno-DECLFILENAME
UNITS = lane_rx_tb buffer_tb datapath_tb update_engine_tb sequencer_tb apb_tb
lane_rx_tb_ARGS =
buffer_tb_ARGS =
datapath_tb_ARGS = +case=tests/cases/unit_datapath
update_engine_tb_ARGS = +case=tests/cases/unit_update_engine
sequencer_tb_ARGS =
apb_tb_ARGS =
# The lane receiver's bench finds the receiver's crossing flops by name at run time
lane_rx_tb_FLAGS = --vpi --public-flat-rw

.PHONY: all ci test flow-test route-check flow-check-faults cts-check-faults route-check-faults model model-long script-tests cases unit bench function early signoff \
  integration-tables bench-lanes $(UNITS)

all: test

include tools/handoff.mk
include scripts/measure.mk
include tools/measure_views.mk
include tools/correlation.mk
include tools/clock_levels.mk
include tools/hold_cost.mk

# CI SET
# The flow runs at full size through detailed routing. The early sign-off run and the floorplan
# and scan check hold the placed design to its targets, the route check reads the router's
# markers, open nets and routed slack in both modes, and the last netlist is proved equal to the
# RTL through the synthesized netlist. The steps run side by side as set out under CI STEPS, a
# failed step stops only the steps that come after it, and the table of their times is printed
# and kept in build/ci/steps.txt.
test ci:
	rm -rf $(CI_DIR)
	@status=0; $(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) ci-steps || status=1; \
	  echo; scripts/ci_step.sh table $(CI_DIR) $(CI_STEPS) || status=1; exit $$status

# The flow's part of the CI set, one step after another
flow-test: early
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory flow-check-faults
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory route-check
	$(MAKE) --no-print-directory route-check-faults
	$(MAKE) --no-print-directory cts-check-faults
	$(MAKE) --no-print-directory -f tools/verify.mk layout-equivalence LAYOUT_STAGE=5_route

route-check: $(FLOW_BUILD_DIR)/route.done
	$(PYTHON) scripts/check_route.py --reports $(ORFS_REPORTS) --pending signoff/pending

# BAD INPUTS
# Each flow check must fail on a copy of its input with one fault: a die larger than the outline
# fixed at RTL freeze, a covariance SRAM turned to the wrong orientation, the first flop of chain 0
# moved to the east end, the flop in front of the first lockup latch renamed as a synchronizer
# stage, one router marker with a pending list that names no routing row, and negative shift hold
# with a pending list that names no slack row.
FLOW_FAULT_DIR = $(BUILD)/faults
CHECK_FLOORPLAN_ARGS = --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) --config flow/config.mk \
  --outline $(FLOW_BUILD_DIR)/floorplan/outline.json --limits signoff/sopt_tracker.limits.toml

# The clock tree stage orders the chains again and keeps the placement's record beside its own,
# and the faults of the placed DEF are planted on the elements of that record.
PLACE_SCAN_RECORD = $(firstword $(wildcard $(ORFS_REPORTS)/scan_chains_place.txt) $(ORFS_REPORTS)/scan_chains.txt)

flow-check-faults: $(FLOW_BUILD_DIR)/place.done
	mkdir -p $(FLOW_FAULT_DIR)
	sed -E '0,/^DIEAREA .*/s//DIEAREA ( 0 0 ) ( 673920 112320 ) ;/' $(ORFS_RESULTS)/3_place.def > $(FLOW_FAULT_DIR)/grown_die.def
	! cmp -s $(FLOW_FAULT_DIR)/grown_die.def $(ORFS_RESULTS)/3_place.def
	! python3 scripts/check_floorplan.py --def $(FLOW_FAULT_DIR)/grown_die.def $(CHECK_FLOORPLAN_ARGS) \
	  > $(FLOW_FAULT_DIR)/grown_die.log 2>&1
	grep -q "differs from the outline fixed at RTL freeze" $(FLOW_FAULT_DIR)/grown_die.log
	@echo "flow-check fails on a die larger than the frozen outline"
	sed -E '0,/(u_engine\.u_bank_a\.u_macro fakeram7_64x256 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/s//\1 N ;/' \
	  $(ORFS_RESULTS)/3_place.def > $(FLOW_FAULT_DIR)/turned_sram.def
	! cmp -s $(FLOW_FAULT_DIR)/turned_sram.def $(ORFS_RESULTS)/3_place.def
	! python3 scripts/check_floorplan.py --def $(FLOW_FAULT_DIR)/turned_sram.def $(CHECK_FLOORPLAN_ARGS) \
	  > $(FLOW_FAULT_DIR)/turned_sram.log 2>&1
	grep -q "covariance SRAMs do not face each other" $(FLOW_FAULT_DIR)/turned_sram.log
	@echo "flow-check fails on a turned SRAM"
	HEAD=$$(awk -F'\t' '$$1 == 0 && $$4 == "flop" { print $$3; exit }' $(PLACE_SCAN_RECORD)) \
	  awk '$$1 == "-" && $$2 == ENVIRON["HEAD"] { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 600000 100000 )") } { print }' \
	  $(ORFS_RESULTS)/3_place.def > $(FLOW_FAULT_DIR)/far_chain_head.def
	! cmp -s $(FLOW_FAULT_DIR)/far_chain_head.def $(ORFS_RESULTS)/3_place.def
	! python3 scripts/check_floorplan.py --def $(FLOW_FAULT_DIR)/far_chain_head.def $(CHECK_FLOORPLAN_ARGS) \
	  > $(FLOW_FAULT_DIR)/far_chain_head.log 2>&1
	grep -q "chain 0 starts .* um from scan_in\[0\]" $(FLOW_FAULT_DIR)/far_chain_head.log
	@echo "flow-check fails on a chain that starts far from its port"
	FEEDER=$$(awk -F'\t' '$$4 == "latch" { print previous; exit } { previous = $$3 }' $(PLACE_SCAN_RECORD)) \
	  python3 -c 'import os, re, sys; name = os.environ["FEEDER"]; name = re.escape(name if "\\" in name else name.replace("[", "\\[").replace("]", "\\]")); \
	  sys.stdout.write(re.sub(r"(?<=[-(] )" + name + r"(?= )", lambda m: m.group(0) + ".meta_planted", open(sys.argv[1]).read()))' \
	  $(ORFS_RESULTS)/3_place.def > $(FLOW_FAULT_DIR)/synchronizer_before_latch.def
	! cmp -s $(FLOW_FAULT_DIR)/synchronizer_before_latch.def $(ORFS_RESULTS)/3_place.def
	! python3 scripts/check_floorplan.py --def $(FLOW_FAULT_DIR)/synchronizer_before_latch.def $(CHECK_FLOORPLAN_ARGS) \
	  > $(FLOW_FAULT_DIR)/synchronizer_before_latch.log 2>&1
	grep -q "feeds the lockup latch .* from the synchronizer stage" $(FLOW_FAULT_DIR)/synchronizer_before_latch.log
	@echo "flow-check fails on a synchronizer stage that feeds a lockup latch"

# The chain check of the clock tree stage, run on its own layout and then with the scan input of
# chain 3's flop at position 1000 moved to the flop two places before it. Then the reorder of that
# stage runs on its own chains with one core_clk flop of chain 0 clocked from the trunk root.
cts-check-faults: $(FLOW_BUILD_DIR)/cts.done
	mkdir -p $(FLOW_FAULT_DIR)
	! FLOW_DIR=$(CURDIR)/flow SCAN_LAYOUT=$(ORFS_RESULTS)/4_cts.odb SCAN_RECORD=$(ORFS_REPORTS)/scan_chains.txt \
	  $(LAYOUT) -no_init -exit scripts/scan_chain_fault.tcl > $(FLOW_FAULT_DIR)/moved_scan_input.log 2>&1
	grep -q "^chains pass on the layout" $(FLOW_FAULT_DIR)/moved_scan_input.log
	grep -q "FLW-0965.*chain 3: " $(FLOW_FAULT_DIR)/moved_scan_input.log
	@echo "the chain check fails on a moved scan input"
	rm -rf $(FLOW_FAULT_DIR)/above_taps
	mkdir -p $(FLOW_FAULT_DIR)/above_taps
	cp $(ORFS_REPORTS)/scan_chains.txt $(FLOW_FAULT_DIR)/above_taps/scan_chains_place.txt
	! FLOW_DIR=$(CURDIR)/flow SCAN_LAYOUT=$(ORFS_RESULTS)/4_cts.odb SCAN_RECORD=$(ORFS_REPORTS)/scan_chains.txt \
	  REPORTS_DIR=$(FLOW_FAULT_DIR)/above_taps $(LAYOUT) -no_init -exit scripts/scan_reorder_fault.tcl \
	  > $(FLOW_FAULT_DIR)/above_taps.log 2>&1
	grep -q "now clocked from" $(FLOW_FAULT_DIR)/above_taps.log
	grep -q "FLW-0993.*is not below a tap" $(FLOW_FAULT_DIR)/above_taps.log
	@echo "the scan reorder stops on a core_clk flop above the taps"

route-check-faults:
	mkdir -p $(FLOW_FAULT_DIR)/reports
	printf 'unrouted nets 0\n' > $(FLOW_FAULT_DIR)/reports/routed_nets.txt
	printf 'worst slack max 1.0\n' > $(FLOW_FAULT_DIR)/reports/routed_wns.txt
	printf 'worst slack min 1.0\n' > $(FLOW_FAULT_DIR)/reports/routed_hold_wns.txt
	printf 'worst slack max 1.0\n' > $(FLOW_FAULT_DIR)/reports/routed_shift_wns.txt
	printf 'worst slack min 1.0\n' > $(FLOW_FAULT_DIR)/reports/routed_shift_hold_wns.txt
	printf 'violation type: Short\n\tsrcs: net:a net:b\n' > $(FLOW_FAULT_DIR)/reports/5_route_drc.rpt
	grep -v "^sopt_tracker:routing" signoff/pending > $(FLOW_FAULT_DIR)/pending
	! $(PYTHON) scripts/check_route.py --reports $(FLOW_FAULT_DIR)/reports --pending $(FLOW_FAULT_DIR)/pending \
	  > $(FLOW_FAULT_DIR)/route_check.log 2>&1
	grep -q "1 router DRC violations" $(FLOW_FAULT_DIR)/route_check.log
	@echo "route-check fails on a router marker"
	rm -rf $(FLOW_FAULT_DIR)/shift_hold
	cp -r $(FLOW_FAULT_DIR)/reports $(FLOW_FAULT_DIR)/shift_hold
	: > $(FLOW_FAULT_DIR)/shift_hold/5_route_drc.rpt
	printf 'worst slack min -12.0\n' > $(FLOW_FAULT_DIR)/shift_hold/routed_shift_hold_wns.txt
	grep -v "^sopt_tracker:slack" signoff/pending > $(FLOW_FAULT_DIR)/pending_no_slack
	! $(PYTHON) scripts/check_route.py --reports $(FLOW_FAULT_DIR)/shift_hold --pending $(FLOW_FAULT_DIR)/pending_no_slack \
	  > $(FLOW_FAULT_DIR)/shift_hold.log 2>&1
	grep -q "shift hold WNS -12.0 ps, and signoff/pending has no slack row" $(FLOW_FAULT_DIR)/shift_hold.log
	@echo "route-check fails on negative shift hold"

# CI STEPS
# Each step runs in a make of its own with one job, its output in build/ci/logs. The order keeps
# the pinned threads at 12: the flow takes NUM_CORES (8), and beside it one step runs at a time
# at 4 at most, the function groups first and the early run after them, since those two take
# longest. The unit benches and the equivalence steps wait for the route's threads and then run
# side by side with the route's checks and the early run. A check of a flow stage takes the stage
# as made (-o), so that it never writes the stamps that the flow may be writing.
CI_DIR = $(BUILD)/ci
CI_STEP = scripts/ci_step.sh run $(CI_DIR)
CI_MAKE = $(MAKE) --no-print-directory -j1
CI_STEPS = model script-tests route-check-faults function early \
  synth floorplan place cts route route-check flow-check flow-check-faults cts-check-faults \
  unit synth-equivalence routed-equivalence bench-lanes

.PHONY: ci-steps $(addprefix ci-,$(CI_STEPS))

ci-steps: $(addprefix ci-,$(CI_STEPS))

# Beside the flow
ci-model:
	@$(CI_STEP) $(@:ci-%=%) 1 $(CI_MAKE) model

ci-script-tests: ci-model
	@$(CI_STEP) $(@:ci-%=%) 1 $(CI_MAKE) script-tests

ci-route-check-faults: ci-script-tests
	@$(CI_STEP) $(@:ci-%=%) 1 $(CI_MAKE) route-check-faults

ci-function: ci-route-check-faults
	@$(CI_STEP) $(@:ci-%=%) $(CHECK_JOBS) $(CI_MAKE) function

ci-early: ci-function ci-place
	@$(CI_STEP) $(@:ci-%=%) $(CHECK_JOBS) $(CI_MAKE) -o $(FLOW_BUILD_DIR)/place.done early

# Flow
ci-synth:
	@$(CI_STEP) $(@:ci-%=%) $(NUM_CORES) $(CI_MAKE) synth

ci-floorplan: ci-synth
	@$(CI_STEP) $(@:ci-%=%) $(NUM_CORES) $(CI_MAKE) floorplan

ci-place: ci-floorplan
	@$(CI_STEP) $(@:ci-%=%) $(NUM_CORES) $(CI_MAKE) place

ci-cts: ci-place
	@$(CI_STEP) $(@:ci-%=%) $(NUM_CORES) $(CI_MAKE) cts

ci-route: ci-cts
	@$(CI_STEP) $(@:ci-%=%) $(NUM_CORES) $(CI_MAKE) route

# After the route
ci-route-check: ci-route
	@$(CI_STEP) $(@:ci-%=%) 1 $(CI_MAKE) -o $(FLOW_BUILD_DIR)/route.done route-check

ci-flow-check: ci-route
	@$(CI_STEP) $(@:ci-%=%) 1 $(CI_MAKE) -o $(FLOW_BUILD_DIR)/place.done flow-check

ci-flow-check-faults: ci-route
	@$(CI_STEP) $(@:ci-%=%) 1 $(CI_MAKE) -o $(FLOW_BUILD_DIR)/place.done flow-check-faults

ci-cts-check-faults: ci-route
	@$(CI_STEP) $(@:ci-%=%) 1 $(CI_MAKE) -o $(FLOW_BUILD_DIR)/cts.done cts-check-faults

ci-unit: ci-route
	@$(CI_STEP) $(@:ci-%=%) 4 $(CI_MAKE) $(UNITS)

ci-synth-equivalence: ci-route
	@$(CI_STEP) $(@:ci-%=%) 4 $(CI_MAKE) -f tools/verify.mk synth-equivalence VERIFY_THREADS=4

ci-routed-equivalence: ci-synth-equivalence
	@$(CI_STEP) $(@:ci-%=%) 4 $(CI_MAKE) -f tools/verify.mk routed-equivalence LAYOUT_STAGE=5_route VERIFY_THREADS=4

ci-bench-lanes: ci-unit
	@$(CI_STEP) $(@:ci-%=%) 4 $(CI_MAKE) bench-lanes

unit: $(UNITS) bench-lanes

$(UNITS):
	mkdir -p $(BUILD)/unit
	verilator $(VERILATOR_FLAGS) $($@_FLAGS) --top-module $@ -Mdir $(BUILD)/unit/$@ tb/unit/$@.sv $(RTL_ALL) \
	  $(KIT_CELLS) > $(BUILD)/unit/$@.build.log 2>&1 || { tail -30 $(BUILD)/unit/$@.build.log; exit 1; }
	$(BUILD)/unit/$@/V$@ $($@_ARGS) > $(BUILD)/unit/$@.log 2>&1 || { tail -20 $(BUILD)/unit/$@.log; exit 1; }
	tail -n 8 $(BUILD)/unit/$@.log | grep -q "^BENCH PASS" || { tail -20 $(BUILD)/unit/$@.log; exit 1; }
	@echo "$@: BENCH PASS"

# TOP BENCH AT ONE MEASUREMENT LANE
# The pass start test of the top testbench on the design with MEAS_LANES at 1, where blocks come
# 10,240 ns apart. The sign-off bench builds the design at its default of four lanes.
# The test's sequence becomes one coroutine of about 6.6 MB of C++, which took 12 minutes to
# compile optimized (ci25) and runs for 17 s; unoptimized it compiles in under a minute and runs
# in about 95 s.
BENCH_LANES_ARGS = +test=run_phase +seed=1
BENCH_LANES_CFLAGS = -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
bench-lanes:
	mkdir -p $(BUILD)/unit
	verilator $(VERILATOR_FLAGS) $(BENCH_LANES_CFLAGS) --top-module sopt_tracker_tb -GMEAS_LANES=1 +define+BENCH_MEAS_LANES -Mdir $(BUILD)/unit/$@ \
	  tb/sopt_tracker_tb.sv $(RTL_ALL) $(KIT_CELLS) > $(BUILD)/unit/$@.build.log 2>&1 || { tail -30 $(BUILD)/unit/$@.build.log; exit 1; }
	$(BUILD)/unit/$@/Vsopt_tracker_tb $(BENCH_LANES_ARGS) > $(BUILD)/unit/$@.log 2>&1 || { tail -20 $(BUILD)/unit/$@.log; exit 1; }
	tail -n 8 $(BUILD)/unit/$@.log | grep -q "^BENCH PASS" || { tail -20 $(BUILD)/unit/$@.log; exit 1; }
	@echo "$@: BENCH PASS"

# SCRIPT TESTS
# The project's own analysis scripts, each on small inputs with one fault.
script-tests:
	$(PYTHON) -m pytest -p no:cacheprovider -q tests

# MODEL
model:
	$(PYTHON) -m pytest -p no:cacheprovider -q -m "not long" model

model-long:
	$(PYTHON) -m pytest -p no:cacheprovider -q model

cases:
	$(PYTHON) model/cases.py
	$(PYTHON) tb/unit/datapath_vectors.py
	$(PYTHON) tb/unit/update_engine_vectors.py

# SIGN-OFF GROUPS
bench:
	$(SIGNOFF) run $(CONFIG) -j $(CHECK_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) -j $(CHECK_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) -j $(CHECK_JOBS) --early $(ORFS_RESULTS)/3_place.def --out $(BUILD)/signoff/early

# WHOLE SIGN-OFF
# From a clean checkout: the flow to GDS, the sign-off command with its record, then the
# project's own checks on the final layout. Every step runs even when an earlier one fails, and
# the target fails if any did.
SIGNOFF_STEPS = measure measure-signoff-parasitics handoff handoff-check
VERIFY_STEPS = layout-equivalence scan-sim reset-sim

signoff: finish
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	for step in $(VERIFY_STEPS); do $(MAKE) --no-print-directory -f tools/verify.mk $$step RESET_STAGE=final || status=1; done; \
	exit $$status

# INTEGRATION TABLES
# The tables of the integration notes that come from the layout and from the sign-off run's power
# group, written into doc/integration.rst between their markers with the run that made them.
INTEGRATION_POWER ?= build/signoff/sopt_tracker/power/instances.tsv
INTEGRATION_SOURCE ?= $(HANDOFF_LABEL)
INTEGRATION_POWER_SOURCE ?= power group of the sign-off run in $(patsubst %/power/instances.tsv,%,$(INTEGRATION_POWER))
HANDOFF_REPORTS ?= $(subst /results/,/reports/,$(HANDOFF_RESULTS))

integration-tables: $(HANDOFF_DIR)/sopt_tracker_func.sdc $(HANDOFF_DIR)/sopt_tracker_shift.sdc $(HANDOFF_LANES)
	$(HANDOFF_MEASURE) MEASURE_DIR=$(HANDOFF_WORK)/measure $(HANDOFF_WORK)/measure/timing/TT.tsv
	$(PYTHON) -B scripts/integration_tables.py --def $(HANDOFF_DEF) \
	  --sdc func=$(HANDOFF_DIR)/sopt_tracker_func.sdc --sdc shift=$(HANDOFF_DIR)/sopt_tracker_shift.sdc \
	  $(foreach corner,SS TT FF,--dump $(corner)=$(HANDOFF_WORK)/measure/timing/$(corner).tsv) \
	  --chains $(HANDOFF_REPORTS)/scan_chains.txt --power $(INTEGRATION_POWER) \
	  --source '$(INTEGRATION_SOURCE)' --power-source '$(INTEGRATION_POWER_SOURCE)' --doc doc/integration.rst
