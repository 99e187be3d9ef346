PYTHON ?= python3
CORRELATION_RESULTS ?= $(ORFS_RESULTS)
CORRELATION_SIGNOFF ?= build/signoff/sopt_tracker
CORRELATION_DIR ?= build/correlation
CORRELATION_COUNT ?= 300
CORRELATION_FAMILY_COUNT ?= 30
CORRELATION_THREADS ?= 2
CORRELATION_MODES ?= func shift
CORRELATION_CORNERS ?= SS TT FF
CORRELATION_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: correlation

# Flow and sign-off slack on the same endpoints of the same layout, a table for each mode and corner
correlation: $(CORRELATION_DIR)/nets.txt \
  $(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION_DIR)/$(mode)/$(corner)/table.txt))

# Both extractions net by net; ASAP7 has one set of rules, so the SS file serves
$(CORRELATION_DIR)/nets.txt: $(CORRELATION_RESULTS)/6_final.spef $(CORRELATION_SIGNOFF)/parasitics/SS.spef scripts/correlation.py
	@mkdir -p $(@D)
	$(PYTHON) -B scripts/correlation.py nets --flow-spef $< --signoff-spef $(CORRELATION_SIGNOFF)/parasitics/SS.spef \
	  --def $(CORRELATION_RESULTS)/6_final.def --lef $(CORRELATION_TECH_LEF) --out $@ > $@.log \
	  || { tail -5 $@.log; exit 1; }

correlation_mode = $(word 1,$(subst /, ,$(1)))
correlation_corner = $(word 2,$(subst /, ,$(1)))

# The flow times func with the constraints that it wrote after the tree, whose port budgets name
# the reference registers chosen then. Their driving cell names the slow library, which the
# other corners lack, so the copy leaves the library to the corner. The flow never times shift,
# so shift takes the committed file.
correlation_sdc = $(if $(filter func,$(call correlation_mode,$(1))),$(CORRELATION_DIR)/$(1)/written.sdc,constraints/$(call correlation_mode,$(1)).sdc)

# One session of the router's timer for one corner, parasitics and constraints. The committed
# run also times the inputs of a gate one by one, so that it is timed as sign-off times.
define correlation_time
	CORRELATION_ODB=$(CORRELATION_RESULTS)/6_final.odb CORRELATION_CORNER=$(call correlation_corner,$*) CORRELATION_JOINT_INPUTS=$(5) \
	  CORRELATION_SDC=$(3) CORRELATION_PARASITICS=$(2) CORRELATION_ENDPOINTS=$(@D)/$(4).txt \
	  CORRELATION_WORST=$(CORRELATION_COUNT) CORRELATION_OUT=$(@D)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) -no_init -no_splash -threads $(CORRELATION_THREADS) -exit tools/correlation_timing.tcl \
	  > $(@D)/$(1).log 2>&1 || { tail -5 $(@D)/$(1).log; exit 1; }
endef

$(CORRELATION_DIR)/%/endpoints.txt: $(CORRELATION_SIGNOFF)/timing/%/sta.tsv scripts/correlation.py
	@mkdir -p $(@D)
	$(PYTHON) -B scripts/correlation.py select --signoff $< --count $(CORRELATION_COUNT) --family-count $(CORRELATION_FAMILY_COUNT) --out $@

$(CORRELATION_DIR)/%/table.txt: $(CORRELATION_DIR)/%/endpoints.txt tools/correlation_timing.tcl flow/extraction_fit.tcl scripts/liberty_files.tcl scripts/correlation.py
	sed -e 's/ -library [^ ]*//' $(CORRELATION_RESULTS)/6_final.sdc > $(@D)/written.sdc
	$(call correlation_time,flow,$(CORRELATION_RESULTS)/6_final.spef,$(call correlation_sdc,$*),endpoints)
	$(PYTHON) -B scripts/correlation.py select --signoff $(CORRELATION_SIGNOFF)/timing/$*/sta.tsv --count $(CORRELATION_COUNT) --family-count $(CORRELATION_FAMILY_COUNT) \
	  --paths $(@D)/flow.worst_max.json $(@D)/flow.worst_min.json --out $(@D)/union.txt
	$(call correlation_time,swap,$(CORRELATION_SIGNOFF)/parasitics/$(call correlation_corner,$*).spef,$(call correlation_sdc,$*),union)
	$(call correlation_time,estimate,placement,$(call correlation_sdc,$*),union)
	$(if $(filter func,$(call correlation_mode,$*)),$(call correlation_time,committed,$(CORRELATION_SIGNOFF)/parasitics/$(call correlation_corner,$*).spef,constraints/func.sdc,union,0))
	$(PYTHON) -B scripts/correlation.py table --signoff $(CORRELATION_SIGNOFF)/timing/$*/sta.tsv \
	  --def $(CORRELATION_RESULTS)/6_final.def --lef $(CORRELATION_TECH_LEF) --count $(CORRELATION_COUNT) --family-count $(CORRELATION_FAMILY_COUNT) \
	  --title "$(call correlation_mode,$*) at $(call correlation_corner,$*)" --out $@ \
	  --spef flow=$(CORRELATION_RESULTS)/6_final.spef \
	  --spef signoff=$(CORRELATION_SIGNOFF)/parasitics/$(call correlation_corner,$*).spef \
	  $(foreach run,flow swap estimate $(if $(filter func,$(call correlation_mode,$*)),committed),\
	    --run $(run)=$(@D)/$(run).listed_max.json,$(@D)/$(run).worst_max.json,$(@D)/$(run).listed_min.json,$(@D)/$(run).worst_min.json) \
	  > $(@D)/table.log || { tail -5 $(@D)/table.log; exit 1; }

.SECONDARY: $(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION_DIR)/$(mode)/$(corner)/endpoints.txt))
