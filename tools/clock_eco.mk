CLOCK_ECO_DIR ?= $(BUILD)/clock_eco
CLOCK_ECO_INPUT ?= $(ORFS_RESULTS)/6_final
CLOCK_SIZING_BAND ?= 35
CLOCK_LEVELS_CORNERS = SS TT FF

.PHONY: clock-eco clock-eco-measure clock-levels

# ROUTED CLOCK SIZING
$(CLOCK_ECO_DIR)/clock_eco.odb: $(CLOCK_ECO_INPUT).odb $(CLOCK_ECO_INPUT).spef flow/clock_eco.tcl flow/clock_sizing.tcl flow/clock_levels.tcl
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow FUNC_SDC=$(CURDIR)/constraints/func.sdc SHIFT_SDC=$(CURDIR)/constraints/shift.sdc \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CLOCK_ECO_ODB=$(CLOCK_ECO_INPUT).odb \
	  CLOCK_ECO_SPEF=$(CLOCK_ECO_INPUT).spef CLOCK_ECO_OUT=$(CLOCK_ECO_DIR) CLOCK_SIZING_BAND=$(CLOCK_SIZING_BAND) \
	  $(LAYOUT) -no_init -no_splash -threads $(NUM_CORES) -exit flow/clock_eco.tcl > $(CLOCK_ECO_DIR)/clock_eco.log 2>&1 \
	  || { tail -5 $(CLOCK_ECO_DIR)/clock_eco.log; exit 1; }
	cat $(CLOCK_ECO_DIR)/clock_eco.txt | grep -v "	"

clock-eco: $(CLOCK_ECO_DIR)/clock_eco.odb

# The skew and insertion of the sized tree, read as the layout's own are.
clock-eco-measure: $(CLOCK_ECO_DIR)/clock_eco.odb
	$(MAKE) --no-print-directory measure MEASURE_NETLIST=$(CLOCK_ECO_DIR)/clock_eco.v \
	  MEASURE_SPEF=$(CLOCK_ECO_DIR)/clock_eco.spef MEASURE_DEF=$(CLOCK_ECO_DIR)/clock_eco.def \
	  MEASURE_DIR=$(CLOCK_ECO_DIR)/measure

# LEVEL SPLIT
# Arrivals at the taps, level-1 cells, leaves and sinks of a routed database, one session a corner.
CLOCK_LEVELS_ODB ?= $(CLOCK_ECO_INPUT).odb
CLOCK_LEVELS_SPEF ?= $(CLOCK_ECO_INPUT).spef
CLOCK_LEVELS_DIR ?= $(BUILD)/clock_levels

clock-levels:
	@mkdir -p $(CLOCK_LEVELS_DIR)
	for corner in $(CLOCK_LEVELS_CORNERS); do \
	  CLOCK_LEVELS_CORNER=$$corner CLOCK_LEVELS_ODB=$(CLOCK_LEVELS_ODB) CLOCK_LEVELS_SPEF=$(CLOCK_LEVELS_SPEF) \
	    CLOCK_LEVELS_SDC=constraints/func.sdc CLOCK_LEVELS_OUT=$(CLOCK_LEVELS_DIR)/$$corner.tsv \
	    PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow \
	    $(LAYOUT) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/measure_clock_levels.tcl \
	    > $(CLOCK_LEVELS_DIR)/$$corner.log 2>&1 || { tail -5 $(CLOCK_LEVELS_DIR)/$$corner.log; exit 1; }; \
	done
	$(PYTHON) -B scripts/clock_levels.py $(foreach corner,$(CLOCK_LEVELS_CORNERS),--table $(corner)=$(CLOCK_LEVELS_DIR)/$(corner).tsv) \
	  | tee $(CLOCK_LEVELS_DIR)/levels.txt
