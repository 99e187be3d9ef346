PYTHON ?= python3
HOLD_COST_RESULTS ?= $(ORFS_RESULTS)
HOLD_COST_LOGS ?= $(subst /results/,/logs/,$(HOLD_COST_RESULTS))
HOLD_COST_SIGNOFF ?= build/signoff/sopt_tracker
HOLD_COST_DIR ?= build/hold_cost
HOLD_COST_STAGES ?= 3_place 4_cts 5_1_grt 5_2_route
HOLD_COST_POWER_MW ?=

# Sign-off adds the specification's IR figure of each SRAM to the instance power of its total.
HOLD_COST_MACRO_POWER ?= fakeram_256x128=0.6 fakeram7_64x256=2.5

.PHONY: hold-cost hold-cost-test

# Delay cells by repair, binding mode and path class, and power by group, on one layout
hold-cost: $(HOLD_COST_DIR)/tables.rst

define hold_cost_dump
	@mkdir -p $(@D)
	HOLD_COST_ODB=$< HOLD_COST_OUT=$@ HOLD_COST_CONNECTIONS=$(1) \
	  $(LAYOUT) -no_init -no_splash -threads 1 -exit tools/hold_cost_dump.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
endef

$(HOLD_COST_DIR)/layout/6_final.tsv: $(HOLD_COST_RESULTS)/6_final.odb tools/hold_cost_dump.tcl
	$(call hold_cost_dump,1)

$(HOLD_COST_DIR)/layout/%.tsv: $(HOLD_COST_RESULTS)/%.odb tools/hold_cost_dump.tcl
	$(call hold_cost_dump,0)

# The repair after the tree and the routed repair each run func and then shift hold; their
# hold cells are split by name number in the order of the log.
$(HOLD_COST_DIR)/tables.rst: $(HOLD_COST_DIR)/layout/6_final.tsv $(foreach stage,$(HOLD_COST_STAGES),$(HOLD_COST_DIR)/layout/$(stage).tsv) \
  $(HOLD_COST_LOGS)/4_1_cts.log $(HOLD_COST_LOGS)/5_2_route.log $(HOLD_COST_SIGNOFF)/power/instances.tsv scripts/hold_cost.py
	$(PYTHON) -B scripts/hold_cost.py --final $(HOLD_COST_DIR)/layout/6_final.tsv \
	  $(foreach stage,$(HOLD_COST_STAGES),--stage $(stage)=$(HOLD_COST_DIR)/layout/$(stage).tsv) \
	  --log 4_cts=$(HOLD_COST_LOGS)/4_1_cts.log --log 5_2_route=$(HOLD_COST_LOGS)/5_2_route.log \
	  --signoff $(HOLD_COST_SIGNOFF) $(if $(HOLD_COST_POWER_MW),--power-total $(HOLD_COST_POWER_MW)) \
	  $(foreach item,$(HOLD_COST_MACRO_POWER),--macro-power $(item)) --out $(HOLD_COST_DIR) \
	  > $(HOLD_COST_DIR)/tables.log 2>&1 || { cat $(HOLD_COST_DIR)/tables.log; exit 1; }
	cat $(HOLD_COST_DIR)/tables.log

hold-cost-test:
	$(PYTHON) -m pytest -p no:cacheprovider -q tests/test_hold_cost.py
