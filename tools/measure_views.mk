MEASURE_VIEW_STAGE ?= 4_cts
MEASURE_VIEW_DIR ?= build/measure/views

.PHONY: measure-views

# A stage's database as netlist, DEF and SPEF, so that scripts/measure.mk can measure it before
# the final stage has run.
measure-views: $(MEASURE_VIEW_DIR)/$(MEASURE_VIEW_STAGE).spef

$(MEASURE_VIEW_DIR)/%.spef: $(ORFS_RESULTS)/%.odb scripts/measure_views.tcl
	@mkdir -p $(dir $@)
	MEASURE_ODB=$< MEASURE_VIEW=$(basename $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) -no_init -no_splash -threads 4 -exit scripts/measure_views.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	grep "^parasitics:" $(basename $@).log
