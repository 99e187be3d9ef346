CLOCK_LEVELS_CORNERS = SS TT FF

.PHONY: clock-levels

# LEVEL SPLIT
# Arrivals at the taps, level-1 cells, leaves and sinks of a routed database, one session a corner.
CLOCK_LEVELS_ODB ?= $(ORFS_RESULTS)/6_final.odb
CLOCK_LEVELS_SPEF ?= $(ORFS_RESULTS)/6_final.spef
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
