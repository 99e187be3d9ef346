MEASURE_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
MEASURE_PLATFORM ?= $(MEASURE_FLOW_HOME)/platforms/asap7
MEASURE_PYTHON ?= $(if $(PYTHON),$(PYTHON),python3)
STA ?= sta
MEASURE_THREADS ?= 4

# INPUTS
MEASURE_RESULTS ?= build/flow/orfs/results/asap7/sopt_tracker/base
MEASURE_NETLIST ?= $(MEASURE_RESULTS)/6_final.v
MEASURE_DEF ?= $(MEASURE_RESULTS)/6_final.def
MEASURE_SPEF ?= $(MEASURE_RESULTS)/6_final.spef
MEASURE_SDC ?= constraints/func.sdc
MEASURE_LEFS = $(foreach vt,L R SL,$(MEASURE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(MEASURE_PLATFORM)/lef/fakeram_256x128.lef $(MEASURE_PLATFORM)/lef/fakeram7_64x256.lef

MEASURE_DIR ?= build/measure
MEASURE_CORNERS = SS TT FF

.PHONY: measure measure-faults measure-signoff-parasitics lane-report

# TIMING DUMPS
# One session a corner, so that no corner's latency mixes with another's.
define measure_dump
	@mkdir -p $(dir $@)
	MEASURE_CORNER=$* MEASURE_NETLIST=$(1) MEASURE_SPEF=$(2) MEASURE_SDC=$(MEASURE_SDC) MEASURE_DUMP=$@ \
	  PLATFORM_DIR=$(MEASURE_PLATFORM) $(STA) -no_init -no_splash -threads $(MEASURE_THREADS) -exit \
	  scripts/measure_timing.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
endef

$(MEASURE_DIR)/timing/%.tsv: $(MEASURE_NETLIST) $(MEASURE_SPEF) $(MEASURE_SDC) scripts/measure_timing.tcl scripts/liberty_files.tcl
	$(call measure_dump,$(MEASURE_NETLIST),$(MEASURE_SPEF))

MEASURE_CLOCK = $(MEASURE_PYTHON) -B scripts/measure_clock.py --netlist $(1) --spef $(2) \
  $(foreach corner,SS TT FF,--dump $(corner)=$(3)/timing/$(corner).tsv) --out $(4)/core_clk.txt
MEASURE_LANES = $(MEASURE_PYTHON) -B scripts/measure_lanes.py --netlist $(1) --spef $(2) \
  $(foreach corner,SS FF,--dump $(corner)=$(3)/timing/$(corner).tsv) --out $(4) \
  $(if $(MEASURE_LABEL),--label '$(MEASURE_LABEL)')
MEASURE_SLVT = $(MEASURE_PYTHON) -B scripts/measure_slvt.py --def $(1) --lef $(MEASURE_LEFS) --out $(2)/slvt.txt
MEASURE_UTILIZATION = $(MEASURE_PYTHON) -B scripts/measure_utilization.py --def $(1) --lef $(MEASURE_LEFS) \
  --out $(2)/utilization.txt

# CHECKS
# Every check runs even when an earlier one fails, and a missing dump fails its check.
measure:
	@mkdir -p $(MEASURE_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/timing/$(corner).tsv) || status=1; \
	$(call MEASURE_CLOCK,$(MEASURE_NETLIST),$(MEASURE_SPEF),$(MEASURE_DIR),$(MEASURE_DIR)) || status=1; \
	$(call MEASURE_LANES,$(MEASURE_NETLIST),$(MEASURE_SPEF),$(MEASURE_DIR),$(MEASURE_DIR)/lanes.txt) || status=1; \
	$(call MEASURE_SLVT,$(MEASURE_DEF),$(MEASURE_DIR)) || status=1; \
	$(call MEASURE_UTILIZATION,$(MEASURE_DEF),$(MEASURE_DIR)) || status=1; \
	exit $$status

# SKEW AND INSERTION ON SIGN-OFF'S PARASITICS
# The core_clk figures again, each corner on the parasitics that the whole sign-off run extracted
# for it.
MEASURE_SIGNOFF_PARASITICS ?= $(BUILD)/signoff/sopt_tracker/parasitics
MEASURE_SIGNOFF_DIR ?= $(MEASURE_DIR)/signoff_parasitics

$(MEASURE_SIGNOFF_DIR)/timing/%.tsv: $(MEASURE_NETLIST) $(MEASURE_SIGNOFF_PARASITICS)/%.spef $(MEASURE_SDC) \
  scripts/measure_timing.tcl scripts/liberty_files.tcl
	$(call measure_dump,$(MEASURE_NETLIST),$(MEASURE_SIGNOFF_PARASITICS)/$*.spef)

measure-signoff-parasitics:
	@mkdir -p $(MEASURE_SIGNOFF_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k \
	  $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_SIGNOFF_DIR)/timing/$(corner).tsv) || status=1; \
	$(MEASURE_PYTHON) -B scripts/measure_clock.py --netlist $(MEASURE_NETLIST) \
	  $(foreach corner,$(MEASURE_CORNERS),--spef $(corner)=$(MEASURE_SIGNOFF_PARASITICS)/$(corner).spef \
	  --dump $(corner)=$(MEASURE_SIGNOFF_DIR)/timing/$(corner).tsv) --out $(MEASURE_SIGNOFF_DIR)/core_clk.txt || status=1; \
	exit $$status

# LANE REPORT
# The lane report alone, for the hand-off, which runs it on the netlist and SPEF of its views.
MEASURE_LANE_REPORT ?= $(MEASURE_DIR)/lanes.txt

lane-report: $(MEASURE_DIR)/timing/SS.tsv $(MEASURE_DIR)/timing/FF.tsv
	@mkdir -p $(dir $(MEASURE_LANE_REPORT))
	$(call MEASURE_LANES,$(MEASURE_NETLIST),$(MEASURE_SPEF),$(MEASURE_DIR),$(MEASURE_LANE_REPORT))

# BAD INPUTS
# One netlist holds both timing faults: a buffer chain in front of one SRAM clock pin, and one in
# front of the input buffer of one lane bit. They touch different clocks, so each check sees
# only its own.
FAULT_DIR = $(MEASURE_DIR)/faults
FAULT_SRAM_PIN ?= g_buffer[8].u_sram.u_macro/clk
FAULT_LANE_PORT ?= lane2_sym[5]
FAULT_NETLIST = $(FAULT_DIR)/netlist.v

$(FAULT_NETLIST): $(MEASURE_NETLIST) scripts/measure_faults.py
	@mkdir -p $(dir $@)
	$(MEASURE_PYTHON) -B scripts/measure_faults.py chain --netlist $< --out $@ \
	  --pin '$(FAULT_SRAM_PIN)' 16 --port '$(FAULT_LANE_PORT)' 8

$(FAULT_DIR)/timing/%.tsv: $(FAULT_NETLIST) $(MEASURE_SPEF) $(MEASURE_SDC) scripts/measure_timing.tcl scripts/liberty_files.tcl
	$(call measure_dump,$(FAULT_NETLIST),$(MEASURE_SPEF))

$(FAULT_DIR)/slvt.def: $(MEASURE_DEF) scripts/measure_faults.py
	@mkdir -p $(dir $@)
	$(MEASURE_PYTHON) -B scripts/measure_faults.py slvt --def $< --out $@

$(FAULT_DIR)/crowded.def: $(MEASURE_DEF) scripts/measure_faults.py
	@mkdir -p $(dir $@)
	$(MEASURE_PYTHON) -B scripts/measure_faults.py crowd --def $< --out $@

FAULT_EXPECT = $(MEASURE_PYTHON) -B scripts/measure_faults.py expect --name $(1) --reason '$(2)' --

measure-faults:
	@mkdir -p $(FAULT_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(foreach corner,$(MEASURE_CORNERS),$(FAULT_DIR)/timing/$(corner).tsv) \
	  $(FAULT_DIR)/slvt.def $(FAULT_DIR)/crowded.def || status=1; \
	$(call FAULT_EXPECT,core_clk,$(FAULT_SRAM_PIN)) \
	  $(call MEASURE_CLOCK,$(FAULT_NETLIST),$(MEASURE_SPEF),$(FAULT_DIR),$(FAULT_DIR)) || status=1; \
	$(call FAULT_EXPECT,lane_spread,$(FAULT_LANE_PORT)) \
	  $(call MEASURE_LANES,$(FAULT_NETLIST),$(MEASURE_SPEF),$(FAULT_DIR),$(FAULT_DIR)/lanes.txt) || status=1; \
	$(call FAULT_EXPECT,slvt_share,logic cells are SLVT) \
	  $(call MEASURE_SLVT,$(FAULT_DIR)/slvt.def,$(FAULT_DIR)) || status=1; \
	$(call FAULT_EXPECT,utilization,of the row area) \
	  $(call MEASURE_UTILIZATION,$(FAULT_DIR)/crowded.def,$(FAULT_DIR)) || status=1; \
	if [ $$status = 0 ]; then echo "PASS measure-faults"; else echo "FAIL measure-faults"; fi; \
	exit $$status
