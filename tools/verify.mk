FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTHESIS ?= gatesyn
LAYOUT ?= /usr/local/bin/laypnr
VERIFY_THREADS ?= 4

# eqcheck refuses paths through a symbolic link, and build/ is one
VERIFY_DIR := $(shell mkdir -p build/verify && readlink -f build/verify)
FLOW_SYNTH = $(CURDIR)/build/flow/synth/sopt_tracker.v
# The layout netlist comes from the last stage that the flow reached: 5_route in CI, 6_final
# after the whole flow.
LAYOUT_STAGE ?= 6_final
FLOW_LAYOUT = $(CURDIR)/build/flow/orfs/results/asap7/sopt_tracker/base/$(LAYOUT_STAGE).odb
FLOW_CHAINS = $(CURDIR)/build/flow/orfs/reports/asap7/sopt_tracker/base/scan_chains.txt

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
RTL_COPY = $(addprefix $(VERIFY_DIR)/rtl/,$(notdir $(RTL_FILES)))
MACRO_MODELS = $(CURDIR)/rtl/macros/fakeram_256x128.sv $(CURDIR)/rtl/macros/fakeram7_64x256.sv
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib

.PHONY: layout-equivalence synth-equivalence routed-equivalence eqcheck eqcheck-synth eqcheck-final eqcheck-layout reset-sim scan-sim verify-synth verify-faults \
  eqcheck-fault reset-sim-fault scan-sim-fault

# RTL SNAPSHOT
# Synthesis and both references read one copy of the RTL, so that edits during a run cannot
# split them.
$(VERIFY_DIR)/rtl.stamp: $(RTL_FILES)
	rm -rf $(VERIFY_DIR)/rtl
	mkdir -p $(VERIFY_DIR)/rtl
	cp $(RTL_FILES) $(VERIFY_DIR)/rtl/
	cd $(VERIFY_DIR)/rtl && sha256sum *.sv > $@

# SYNTHESIS WITH STAGES
# The flow's script, with the inner stages written for the proof; they leave the netlist as it is.
verify-synth: $(VERIFY_DIR)/synth/sopt_tracker.v

$(VERIFY_DIR)/synth/sopt_tracker.v: $(VERIFY_DIR)/rtl.stamp tools/synth.tcl constraints/func.sdc
	mkdir -p $(VERIFY_DIR)/synth
	sed 's|^synthesize .*|& -stages $$out_dir/stages|' tools/synth.tcl > $(VERIFY_DIR)/synth/synth.tcl
	grep -q -- '-stages' $(VERIFY_DIR)/synth/synth.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(VERIFY_THREADS) /usr/bin/time -f "synthesis: %e s, %M kB" \
	  $(SYNTHESIS) $(VERIFY_DIR)/synth/synth.tcl $(VERIFY_DIR)/synth constraints/func.sdc $(RTL_COPY) \
	  > $(VERIFY_DIR)/synth/synth.log 2>&1
	tail -1 $(VERIFY_DIR)/synth/synth.log
	@if cmp -s $@ $(FLOW_SYNTH); then echo "same netlist as build/flow/synth"; \
	  else echo "differs from build/flow/synth (older or newer RTL there)"; fi

# EQUIVALENCE
# eqcheck refuses inputs in its working folder, so it runs in build/verify on files one folder
# below. The job files name their libraries LIBRARIES and their netlist and reports NAME.
empty =
space = $(empty) $(empty)
comma = ,
EQ_LIBRARIES = $(subst $(space),$(comma)$(space),$(strip $(CELL_LIBS) $(MACRO_LIBS)))
REF_LIBS = $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib))

# $(1) job template, $(2) folder, $(3) netlist name
define run_eqcheck
	sed -e 's|LIBRARIES|$(EQ_LIBRARIES)|' -e 's|NAME|$(3)|g' $(1) > $(VERIFY_DIR)/$(2)/$(3).yaml && \
	  cd $(VERIFY_DIR) && /usr/bin/time -f "eqcheck $(2)/$(3): %e s, %M kB" \
	  eqcheck --config $(2)/$(3).yaml > $(2)/$(3).out 2>&1; \
	  status=$$?; tail -1 $(2)/$(3).out; grep "Verdict" $(2)/$(3).out; exit $$status
endef

eqcheck: eqcheck-synth eqcheck-final eqcheck-layout

# The last netlist of the flow against the RTL, in two proofs through the synthesized netlist:
# the direct proof of the layout netlist against the RTL ends without an answer. The first needs
# no layout, so CI runs it beside the flow.
layout-equivalence: eqcheck-synth eqcheck-layout
synth-equivalence: eqcheck-synth
routed-equivalence: eqcheck-layout

$(VERIFY_DIR)/synth/ref.v: $(VERIFY_DIR)/rtl.stamp
	mkdir -p $(VERIFY_DIR)/synth
	$(SYNTHESIS) ref --top sopt_tracker $(REF_LIBS) --threads $(VERIFY_THREADS) \
	  --findings $(VERIFY_DIR)/synth/ref.findings -o $@ $(RTL_COPY) > $(VERIFY_DIR)/synth/ref.log 2>&1

eqcheck-synth: $(VERIFY_DIR)/synth/sopt_tracker.v $(VERIFY_DIR)/synth/ref.v tools/eqcheck_synth.yaml
	$(call run_eqcheck,tools/eqcheck_synth.yaml,synth,sopt_tracker)

# The layout netlist with scan, from laypnr's database. The chains drive scan_out, so it leaves
# the reference and a copy of the netlist, and scan_en is held at 0.
$(VERIFY_DIR)/final/sopt_tracker.v: $(FLOW_LAYOUT) $(FLOW_CHAINS) tools/verify_write_netlist.tcl
	mkdir -p $(VERIFY_DIR)/final
	cp $(FLOW_LAYOUT) $(FLOW_CHAINS) $(VERIFY_DIR)/final/
	LAYOUT_ODB=$(VERIFY_DIR)/final/$(LAYOUT_STAGE).odb LAYOUT_NETLIST=$@ \
	  $(LAYOUT) -no_init -exit -threads $(VERIFY_THREADS) tools/verify_write_netlist.tcl > $(VERIFY_DIR)/final/write.log 2>&1

# $(1) netlist, $(2) copy without the scan_out port
define remove_scan_out
	perl -0pe 's/,\s*scan_out\);/);/; s/^(\s*)output \[7:0\] scan_out;/$$1wire [7:0] scan_out;/m' $(1) > $(2)
	grep -qE '^\s*wire \[7:0\] scan_out;' $(2)
	! grep -q 'output \[7:0\] scan_out' $(2)
endef

$(VERIFY_DIR)/final/sopt_tracker_noscanout.v: $(VERIFY_DIR)/final/sopt_tracker.v
	$(call remove_scan_out,$<,$@)

$(VERIFY_DIR)/final/ref.v: $(VERIFY_DIR)/rtl.stamp
	mkdir -p $(VERIFY_DIR)/final
	$(SYNTHESIS) ref --top sopt_tracker $(REF_LIBS) --threads $(VERIFY_THREADS) --remove-port scan_out \
	  --findings $(VERIFY_DIR)/final/ref.findings -o $@ $(RTL_COPY) > $(VERIFY_DIR)/final/ref.log 2>&1

eqcheck-final: $(VERIFY_DIR)/final/sopt_tracker_noscanout.v $(VERIFY_DIR)/final/ref.v \
  $(VERIFY_DIR)/synth/sopt_tracker.v tools/eqcheck_final.yaml
	$(call run_eqcheck,tools/eqcheck_final.yaml,final,sopt_tracker_noscanout)

# The layout netlist against the netlist that placement started from, which holds even where the
# RTL has moved on since the flow's synthesis.
$(VERIFY_DIR)/layout/synth_noscanout.v: $(FLOW_LAYOUT)
	mkdir -p $(VERIFY_DIR)/layout
	cp $(dir $(FLOW_LAYOUT))1_2_yosys.v $(VERIFY_DIR)/layout/synth.v
	$(call remove_scan_out,$(VERIFY_DIR)/layout/synth.v,$@)

eqcheck-layout: $(VERIFY_DIR)/layout/synth_noscanout.v $(VERIFY_DIR)/final/sopt_tracker_noscanout.v \
  tools/eqcheck_layout.yaml
	$(call run_eqcheck,tools/eqcheck_layout.yaml,layout,layout)

# FOUR-STATE SIMULATION
# The kit has cell models for RVT only. Copies of the netlists take them for every threshold
# flavour, which leaves each cell's function as it is.
CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
POPPY = poppy sim -nospecify --threads $(VERIFY_THREADS) --seed 1
# The synthesized netlist by default; RESET_STAGE=final takes the layout netlist.
RESET_STAGE ?= synth
RESET_NETLIST = $(VERIFY_DIR)/$(RESET_STAGE)/sopt_tracker.v
RESET_CASE ?= tests/cases/workload
SCAN_NETLIST ?= $(VERIFY_DIR)/final/sopt_tracker.v

# Lockup latches are transparent while the clock is low, so a chain shifts once per flop.
CHAIN_LENGTHS = $$(awk -F'\t' 'NR > 1 && $$4 == "flop" { n[$$1]++ } \
  END { for (c = 0; c < 8; c++) printf "+chain%d=%d ", c, n[c] }' $(VERIFY_DIR)/final/scan_chains.txt)

# $(1) netlist, $(2) folder, $(3) run name
define rvt_copy
	mkdir -p $(VERIFY_DIR)/$(2) && \
	  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(1) > $(VERIFY_DIR)/$(2)/$(3)_rvt.v && \
	  ! grep -qE '_ASAP7_75t_(L|SL)\b' $(VERIFY_DIR)/$(2)/$(3)_rvt.v
endef

define run_reset_sim
	$(call rvt_copy,$(1),reset,$(2)) && \
	  cd $(VERIFY_DIR)/reset && /usr/bin/time -f "reset-sim $(2): %e s" \
	  $(POPPY) --top reset_xcheck_tb $(2)_rvt.v $(MACRO_MODELS) $(CURDIR)/tb/reset_xcheck_tb.sv $(CELL_MODELS) \
	  +case=$(CURDIR)/$(RESET_CASE) > $(2).log 2>&1; \
	  status=$$?; tail -4 $(2).log; [ $$status -eq 0 ] && grep -q "^RESET PASS" $(2).log
endef

define run_scan_sim
	$(call rvt_copy,$(1),scan,$(2)) && \
	  cd $(VERIFY_DIR)/scan && /usr/bin/time -f "scan-sim $(2): %e s" \
	  $(POPPY) --top scan_shift_tb $(2)_rvt.v $(MACRO_MODELS) $(CURDIR)/tb/scan_shift_tb.sv $(CELL_MODELS) \
	  $(CHAIN_LENGTHS) > $(2).log 2>&1; \
	  status=$$?; tail -10 $(2).log; [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(2).log
endef

reset-sim: $(RESET_NETLIST) tb/reset_xcheck_tb.sv
	$(call run_reset_sim,$(RESET_NETLIST),sopt_tracker)

scan-sim: $(SCAN_NETLIST) tb/scan_shift_tb.sv
	$(call run_scan_sim,$(SCAN_NETLIST),sopt_tracker)

# BAD INPUTS
# Each check must fail on a copy of the netlist with one fault: the coefficient valid register
# fed from its own output (no reset reaches it), and one scan chain cut in its middle.
LOOP_REGISTER = u_coef_writer.coef_valid$$_DFF_P_
verify-faults: eqcheck-fault reset-sim-fault scan-sim-fault

$(VERIFY_DIR)/synth/fault_loop.v: $(VERIFY_DIR)/synth/sopt_tracker.v scripts/netlist_fault.py
	python3 scripts/netlist_fault.py $< $@ --loop-register '$(LOOP_REGISTER)'

$(VERIFY_DIR)/scan/fault_cut.v: $(VERIFY_DIR)/final/sopt_tracker.v scripts/netlist_fault.py
	mkdir -p $(VERIFY_DIR)/scan
	python3 scripts/netlist_fault.py $< $@ --cut-chain $(VERIFY_DIR)/final/scan_chains.txt 3 1000

eqcheck-fault: $(VERIFY_DIR)/synth/fault_loop.v $(VERIFY_DIR)/synth/ref.v tools/eqcheck_synth.yaml
	! ( $(call run_eqcheck,tools/eqcheck_synth.yaml,synth,fault_loop) )
	grep -q "exit 1" $(VERIFY_DIR)/synth/fault_loop.out

reset-sim-fault: $(VERIFY_DIR)/synth/fault_loop.v tb/reset_xcheck_tb.sv
	! ( $(call run_reset_sim,$(VERIFY_DIR)/synth/fault_loop.v,fault_loop) )
	grep -q "coef_valid is unknown" $(VERIFY_DIR)/reset/fault_loop.log

scan-sim-fault: $(VERIFY_DIR)/scan/fault_cut.v tb/scan_shift_tb.sv
	! ( $(call run_scan_sim,$(VERIFY_DIR)/scan/fault_cut.v,fault_cut) )
	grep -q "SCAN FAIL chain 3 " $(VERIFY_DIR)/scan/fault_cut.log
