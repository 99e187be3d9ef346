FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT ?= /usr/local/bin/laypnr
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_LAYOUT = $(LAYOUT) -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA = sta -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
, = ,

# INPUTS
# The routed layout by default. With HANDOFF_SPEF empty, the timing models and constraints are
# written on parasitics estimated from placement, and no SPEF view can be built.
HANDOFF_RESULTS ?= build/flow/orfs/results/asap7/sopt_tracker/base
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_DEF ?= $(HANDOFF_RESULTS)/6_final.def
HANDOFF_NETLIST ?= $(HANDOFF_RESULTS)/6_final.v
HANDOFF_SPEF ?= $(HANDOFF_RESULTS)/6_final.spef
HANDOFF_PARASITICS = $(if $(HANDOFF_SPEF),parasitics from $(HANDOFF_SPEF),parasitics estimated from placement)

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

# The commit of the checkout that writes the views, and whether it had changes, for the manifest
# and the lane report.
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git status --porcelain \
  --untracked-files=no 2>/dev/null | grep -q . && echo ' with changes')
HANDOFF_LABEL ?= make handoff at commit $(HANDOFF_COMMIT) on the layout in $(HANDOFF_RESULTS)

# LIBRARIES
# Cells in the three flavours at each corner, as the flow reads them. The SRAM views have one
# typical corner and are read at every corner.
HANDOFF_CORNERS = ss tt ff
HANDOFF_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
HANDOFF_SRAM_LIBS = $(HANDOFF_LIB_DIR)/fakeram_256x128.lib $(HANDOFF_LIB_DIR)/fakeram7_64x256.lib
handoff_cell_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(HANDOFF_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
HANDOFF_LIBS_ss = $(call handoff_cell_libs,SS) $(HANDOFF_SRAM_LIBS)
HANDOFF_LIBS_tt = $(call handoff_cell_libs,TT) $(HANDOFF_SRAM_LIBS)
HANDOFF_LIBS_ff = $(call handoff_cell_libs,FF) $(HANDOFF_SRAM_LIBS)
HANDOFF_CONDITIONS_ss = SS (0.63 V, 100 C)
HANDOFF_CONDITIONS_tt = TT (0.70 V, 25 C)
HANDOFF_CONDITIONS_ff = FF (0.77 V, 0 C)

HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sopt_tracker_$(corner).lib)
HANDOFF_LANES = $(HANDOFF_DIR)/sopt_tracker_lanes.txt
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/sopt_tracker,.gds .lef .v _slow.spef _fast.spef _func.sdc _shift.sdc) \
  $(HANDOFF_MODELS) $(HANDOFF_LANES)

.PHONY: handoff handoff-check handoff-check-gds handoff-check-lef handoff-check-liberty handoff-check-netlist \
  handoff-check-sdc handoff-check-fault handoff-fault-lef handoff-fault-liberty handoff-fault-netlist \
  handoff-fault-sdc handoff-fault-gds handoff-fault-spef handoff-fault-lanes

# The views are written whatever the lane report says, and the hand-off fails unless it passes.
# $(1) lane report
handoff_lanes_verdict = tail -1 $(1); tail -1 $(1) | grep -q '^PASS lane_spread'

handoff: $(HANDOFF_DIR)/MANIFEST.txt
	$(call handoff_lanes_verdict,$(HANDOFF_LANES))

# A writing session must exit cleanly and leave no error and no warning in its log but those
# named in its second argument.
# $(1) log, $(2) pattern of the warnings that may stand
define handoff_written
	status=$$?; grep -E '^HANDOFF|\[WARNING' $(1); \
	  faults=$$(grep -E '^(Error|Warning)|\[(ERROR|WARNING)' $(1) | grep -vE '$(or $(2),^$$)' | head -10); \
	  if [ $$status -ne 0 ] || [ -n "$$faults" ]; then echo "$$faults"; tail -5 $(1); exit 1; fi
endef

# LAYOUT
# The kit ships the SRAMs as abstracts alone, so the merged layout has them as empty cells. Their
# outlines, pins and pin labels from the LEF go into those cells.
HANDOFF_SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

$(HANDOFF_DIR)/sopt_tracker.gds: $(HANDOFF_GDS) $(HANDOFF_SRAM_LEFS) flow/handoff_gds.py
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_PYTHON) flow/handoff_gds.py --gds $< --lef $(HANDOFF_SRAM_LEFS) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --out $@.new > $(HANDOFF_LOGS)/gds.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/gds.log; [ $$status -eq 0 ]
	mv $@.new $@

# COPIES
$(HANDOFF_DIR)/sopt_tracker.v: $(HANDOFF_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so the fast parasitics are those of the slow corner.
$(HANDOFF_DIR)/sopt_tracker_slow.spef: $(HANDOFF_SPEF)
	mkdir -p $(@D)
	test -n "$(HANDOFF_SPEF)"
	cp $< $@

$(HANDOFF_DIR)/sopt_tracker_fast.spef: $(HANDOFF_DIR)/sopt_tracker_slow.spef
	ln -f $< $@

# ABSTRACT
$(HANDOFF_DIR)/sopt_tracker.lef: $(HANDOFF_ODB) flow/handoff_abstract.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@.new \
	  $(HANDOFF_LAYOUT) flow/handoff_abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1; \
	  $(call handoff_written,$(HANDOFF_LOGS)/abstract.log)
	grep -q '^MACRO sopt_tracker' $@.new
	mv $@.new $@

# CONSTRAINTS BY MODE
# Each mode's constraints, read on the layout with the SS cells and written out flat, so that
# the port budgets hold numbers and the reference pins of this layout.
define handoff_sdc_rule
$(HANDOFF_DIR)/sopt_tracker_$(1).sdc: constraints/$(1).sdc $(HANDOFF_ODB) $(HANDOFF_SPEF) flow/handoff_sdc.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_LIBS="$(HANDOFF_LIBS_ss)" HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_MODE_SDC=constraints/$(1).sdc HANDOFF_OUT=$$@.new PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(HANDOFF_LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1).log 2>&1; \
	  $$(call handoff_written,$(HANDOFF_LOGS)/sdc_$(1).log)
	grep -q '^create_clock' $$@.new
	mv $$@.new $$@
endef
$(foreach mode,func shift,$(eval $(call handoff_sdc_rule,$(mode))))

# TIMING MODELS
# write_timing_model can count the driver of the clock port into every arc, so the models are
# written from a copy of the functional constraints without the driving cells.
$(HANDOFF_WORK)/func_model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -qE '^[[:space:]]*set_driving_cell[[:space:]]' $<
	sed -E '/^[[:space:]]*set_driv(ing_cell|e)([[:space:]]|$$)/d' $< > $@
	! grep -qE 'set_driv(ing_cell|e)([[:space:]]|$$)' $@

# The writer leaves out the crossing exceptions, which name clocks with -to. They bound paths
# between the block's own clocks, which no arc of the model holds.
HANDOFF_MODEL_WARNINGS = LPN-0006

# The SRAM views are typical only, so the model says in its comment that what rests on them is an
# estimate.
HANDOFF_MODEL_COMMENT = Corner $(1). The SRAM views (fakeram_256x128$(,) fakeram7_64x256) are typical only and \
  serve every corner$(,) so their arcs and all that rests on them$(,) such as the core_clk minimum period$(,) \
  are estimates.

# One session a corner, with only that corner's cells loaded. With several corners loaded, the
# fast model takes figures of the slow corner, such as the minimum period of every clock.
define handoff_model_rule
$(HANDOFF_DIR)/sopt_tracker_$(1).lib: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_WORK)/func_model.sdc flow/handoff_model.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_LIBRARY=sopt_tracker_$(1) HANDOFF_OUT=$$@.new \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(HANDOFF_LAYOUT) flow/handoff_model.tcl > $(HANDOFF_LOGS)/model_$(1).log 2>&1; \
	  $$(call handoff_written,$(HANDOFF_LOGS)/model_$(1).log,$(HANDOFF_MODEL_WARNINGS))
	grep -q '^  cell ("sopt_tracker")' $$@.new
	sed -i '0,/^  comment : ".*";$$$$/s//  comment : "$$(strip $$(call HANDOFF_MODEL_COMMENT,$(HANDOFF_CONDITIONS_$(1))))";/' $$@.new
	grep -q '^  comment : "Corner .* are estimates\.";$$$$' $$@.new
	mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(corner))))

# LANE REPORT
# The project's lane measurement on the netlist and SPEF of the views, with timing dumps of its
# own beside them. A dump of another netlist or SPEF fails the report.
HANDOFF_MEASURE = $(MAKE) --no-print-directory -f scripts/measure.mk MEASURE_NETLIST=$(HANDOFF_NETLIST) \
  MEASURE_SPEF=$(HANDOFF_SPEF) MEASURE_THREADS=$(HANDOFF_THREADS) MEASURE_PLATFORM=$(PLATFORM_DIR)

$(HANDOFF_LANES): $(HANDOFF_NETLIST) $(HANDOFF_SPEF) constraints/func.sdc scripts/measure.mk scripts/measure_timing.tcl scripts/liberty_files.tcl \
  scripts/measure_lanes.py scripts/measure_common.py
	mkdir -p $(@D)
	rm -f $@.new
	-$(HANDOFF_MEASURE) MEASURE_DIR=$(HANDOFF_WORK)/measure MEASURE_LANE_REPORT=$@.new \
	  MEASURE_LABEL='$(HANDOFF_LABEL)' lane-report
	grep -E '^(PASS|FAIL) lane_spread' $@.new
	mv $@.new $@

# MANIFEST
# $(1) view, $(2) source
handoff_entry = printf '%-24s %s  %s\n' $(1) $$(sha256sum < $(HANDOFF_DIR)/$(1) | cut -d' ' -f1) '$(2)';

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS)
	{ printf '%s\n\n' '$(HANDOFF_LABEL)'; \
	  printf '%-24s %-64s  %s\n' view sha256 source; \
	  $(call handoff_entry,sopt_tracker.gds,$(HANDOFF_GDS) with the outlines$(,) pins and pin labels of the SRAM abstracts) \
	  $(call handoff_entry,sopt_tracker.lef,write_abstract_lef -bloat_occupied_layers on $(HANDOFF_ODB)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,sopt_tracker_$(corner).lib,write_timing_model on \
	    $(HANDOFF_ODB) with $(HANDOFF_CONDITIONS_$(corner)) cells and the typical SRAM views (estimates)$(,) \
	    $(HANDOFF_PARASITICS)$(,) constraints/func.sdc without set_driving_cell$(,) in a session of its own)) \
	  $(call handoff_entry,sopt_tracker.v,copy of $(HANDOFF_NETLIST)) \
	  $(call handoff_entry,sopt_tracker_slow.spef,copy of $(HANDOFF_SPEF)) \
	  $(call handoff_entry,sopt_tracker_fast.spef,the same file$(,) since the kit has one set of extraction rules) \
	  $(foreach mode,func shift,$(call handoff_entry,sopt_tracker_$(mode).sdc,write_sdc after constraints/$(mode).sdc \
	    on $(HANDOFF_ODB) with SS cells$(,) $(HANDOFF_PARASITICS))) \
	  printf '%-24s %s  %s\n' sopt_tracker_lanes.txt $$(sha256sum < $(HANDOFF_LANES) | cut -d' ' -f1) \
	    "lane report from $(HANDOFF_NETLIST) and $(HANDOFF_SPEF) at SS and FF: $$(tail -1 $(HANDOFF_LANES))"; \
	} > $@.new
	mv $@.new $@
	cat $@

# CHECKS
# A check passes when its session exits cleanly with its pass line, and its log holds no error
# and no warning but those that name the kit's own files.
# $(1) log
define handoff_verdict
	status=$$?; grep '^HANDOFF' $(1); \
	  faults=$$(grep -E '^(Error|Warning)|\[(ERROR|WARNING)' $(1) | grep -vF '$(PLATFORM_DIR)/lib/' | head -10); \
	  if [ -n "$$faults" ]; then echo "$$faults"; fi; \
	  [ $$status -eq 0 ] && [ -z "$$faults" ] && grep -q '^HANDOFF CHECK PASS' $(1)
endef

# Drivers with a load that the SPEF may leave without parasitics. A driver without a load has
# no wire, so it has none and is only counted.
HANDOFF_UNANNOTATED_LIMIT ?= 0
HANDOFF_CLOCKS_func = apb_clk core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3
HANDOFF_CLOCKS_shift = core_clk

# $(1) LEF, $(2) log
handoff_check_lef = HANDOFF_LEF=$(1) HANDOFF_DEF=$(HANDOFF_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(HANDOFF_OPENROAD) flow/handoff_check_lef.tcl > $(2) 2>&1; $(call handoff_verdict,$(2))
# $(1) model, $(2) corner, $(3) log
handoff_check_liberty = HANDOFF_MODEL=$(1) HANDOFF_LIBRARY=sopt_tracker_$(2) HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/sopt_tracker.v HANDOFF_WRAPPER=$(HANDOFF_WORK)/wrapper_$(2).v \
  $(HANDOFF_STA) flow/handoff_check_liberty.tcl > $(3) 2>&1; $(call handoff_verdict,$(3))
# $(1) netlist, $(2) SPEF, $(3) log
handoff_check_netlist = HANDOFF_NETLIST=$(1) HANDOFF_SPEF=$(2) HANDOFF_LIBS="$(HANDOFF_LIBS_ss)" \
  HANDOFF_UNANNOTATED_LIMIT=$(HANDOFF_UNANNOTATED_LIMIT) \
  $(HANDOFF_STA) flow/handoff_check_netlist.tcl > $(3) 2>&1; $(call handoff_verdict,$(3))
# $(1) SDC, $(2) mode, $(3) log
handoff_check_sdc = HANDOFF_SDC=$(1) HANDOFF_CLOCKS="$(HANDOFF_CLOCKS_$(2))" HANDOFF_LIBS="$(HANDOFF_LIBS_ss)" \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/sopt_tracker.v \
  $(HANDOFF_STA) flow/handoff_check_sdc.tcl > $(3) 2>&1; $(call handoff_verdict,$(3))

handoff-check: handoff-check-gds handoff-check-lef handoff-check-liberty handoff-check-netlist handoff-check-sdc

# The merged layout has one top cell and no empty cell, and each SRAM cell holds the labels of
# its pins.
define HANDOFF_GDS_READER
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
labels = {cell.name: sum(1 for index in layout.layer_indexes() for shape in cell.shapes(index).each() if shape.is_text())
          for cell in layout.each_cell() if cell.name.startswith("fakeram")}
top = layout.cell("sopt_tracker")
box = top.dbbox() if top else None
print("HANDOFF FIGURE top", " ".join(tops), "cells", layout.cells(), "box", box, "empty", " ".join(empty) or "none",
      "pin labels", " ".join(f"{name} {count}" for name, count in sorted(labels.items())))
passed = tops == ["sopt_tracker"] and not empty and len(labels) == 2 and all(labels.values())
print("HANDOFF CHECK", "PASS" if passed else "FAIL", sys.argv[1])
sys.exit(0 if passed else 1)
endef
export HANDOFF_GDS_READER

handoff-check-gds: $(HANDOFF_DIR)/sopt_tracker.gds
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_PYTHON) -c "$$HANDOFF_GDS_READER" $< > $(HANDOFF_LOGS)/check_gds.log 2>&1; \
	  $(call handoff_verdict,$(HANDOFF_LOGS)/check_gds.log)

handoff-check-lef: $(HANDOFF_DIR)/sopt_tracker.lef $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_check_lef,$<,$(HANDOFF_LOGS)/check_lef.log)

# Each model alone, then its pins against the netlist, and the clock to output of coef_valid
# falling from SS through TT to FF, late and early.
handoff-check-liberty: $(HANDOFF_MODELS) $(HANDOFF_DIR)/sopt_tracker.v
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	$(foreach corner,$(HANDOFF_CORNERS),( $(call handoff_check_liberty,$(HANDOFF_DIR)/sopt_tracker_$(corner).lib,$(corner),$(HANDOFF_LOGS)/check_lib_$(corner).log) ) &&) true
	awk '/^HANDOFF FIGURE coef_valid/ { late[FILENAME] = $$5; early[FILENAME] = $$7; order[++n] = FILENAME } \
	  END { if (n != 3) { print "HANDOFF CHECK FAIL figures missing"; exit 1 } for (i = 1; i < n; i++) if (late[order[i]] <= late[order[i + 1]] || \
	  early[order[i]] <= early[order[i + 1]]) { print "HANDOFF CHECK FAIL corners out of order"; exit 1 } \
	  print "HANDOFF CHECK PASS corners in order" }' $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/check_lib_$(corner).log)

handoff-check-netlist: $(HANDOFF_DIR)/sopt_tracker.v $(HANDOFF_DIR)/sopt_tracker_slow.spef $(HANDOFF_DIR)/sopt_tracker_fast.spef
	mkdir -p $(HANDOFF_LOGS)
	cmp $(HANDOFF_DIR)/sopt_tracker_slow.spef $(HANDOFF_DIR)/sopt_tracker_fast.spef
	$(call handoff_check_netlist,$<,$(HANDOFF_DIR)/sopt_tracker_slow.spef,$(HANDOFF_LOGS)/check_netlist.log)

handoff-check-sdc: $(HANDOFF_DIR)/sopt_tracker_func.sdc $(HANDOFF_DIR)/sopt_tracker_shift.sdc $(HANDOFF_DIR)/sopt_tracker.v
	mkdir -p $(HANDOFF_LOGS)
	$(foreach mode,func shift,( $(call handoff_check_sdc,$(HANDOFF_DIR)/sopt_tracker_$(mode).sdc,$(mode),$(HANDOFF_LOGS)/check_sdc_$(mode).log) ) &&) true

# BAD INPUTS
# Each check must fail on a copy of its view with one fault, and name the fault: a GDS with a
# second top cell, a LEF without the coef_valid pin, the SS model cut in half, a netlist with
# one cell that no library has, a SPEF without its first net, constraints on a port that does not
# exist, and a lane report whose FF timing dump is cut short.
HANDOFF_FAULTS = $(HANDOFF_WORK)/fault

handoff-check-fault: handoff-fault-gds handoff-fault-lef handoff-fault-liberty handoff-fault-netlist \
  handoff-fault-spef handoff-fault-sdc handoff-fault-lanes

define HANDOFF_GDS_STRAY
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.create_cell("handoff_stray")
layout.write(sys.argv[2])
endef
export HANDOFF_GDS_STRAY

handoff-fault-gds: $(HANDOFF_DIR)/sopt_tracker.gds
	mkdir -p $(HANDOFF_FAULTS)
	$(HANDOFF_PYTHON) -c "$$HANDOFF_GDS_STRAY" $< $(HANDOFF_FAULTS)/sopt_tracker.gds
	! ( $(HANDOFF_PYTHON) -c "$$HANDOFF_GDS_READER" $(HANDOFF_FAULTS)/sopt_tracker.gds > $(HANDOFF_FAULTS)/check_gds.log 2>&1; \
	  $(call handoff_verdict,$(HANDOFF_FAULTS)/check_gds.log) )
	grep -q '^HANDOFF FIGURE top .*handoff_stray' $(HANDOFF_FAULTS)/check_gds.log

handoff-fault-lef: $(HANDOFF_DIR)/sopt_tracker.lef $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_FAULTS)
	perl -0pe 's/  PIN coef_valid\n.*?  END coef_valid\n//s' $< > $(HANDOFF_FAULTS)/sopt_tracker.lef
	! grep -q 'PIN coef_valid' $(HANDOFF_FAULTS)/sopt_tracker.lef
	! ( $(call handoff_check_lef,$(HANDOFF_FAULTS)/sopt_tracker.lef,$(HANDOFF_FAULTS)/check_lef.log) )
	grep -q '^HANDOFF FAULT pin coef_valid missing' $(HANDOFF_FAULTS)/check_lef.log

handoff-fault-liberty: $(HANDOFF_DIR)/sopt_tracker_ss.lib $(HANDOFF_DIR)/sopt_tracker.v
	mkdir -p $(HANDOFF_FAULTS)
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $(HANDOFF_FAULTS)/sopt_tracker_ss.lib
	! ( $(call handoff_check_liberty,$(HANDOFF_FAULTS)/sopt_tracker_ss.lib,ss,$(HANDOFF_FAULTS)/check_lib_ss.log) )
	grep -E '^Error' $(HANDOFF_FAULTS)/check_lib_ss.log | grep -qF 'fault/sopt_tracker_ss.lib'

handoff-fault-netlist: $(HANDOFF_DIR)/sopt_tracker.v
	mkdir -p $(HANDOFF_FAULTS)
	perl -pe 'if (!$$done && s/^(\s+)\w+_ASAP7_75t_S?[LR](\s+\S+\s*\()/$$1HANDOFF_MISSING_CELL$$2/) { $$done = 1 }' $< \
	  > $(HANDOFF_FAULTS)/sopt_tracker.v
	test $$(grep -c HANDOFF_MISSING_CELL $(HANDOFF_FAULTS)/sopt_tracker.v) -eq 1
	! ( $(call handoff_check_netlist,$(HANDOFF_FAULTS)/sopt_tracker.v,,$(HANDOFF_FAULTS)/check_netlist.log) )
	grep -q 'module HANDOFF_MISSING_CELL not found' $(HANDOFF_FAULTS)/check_netlist.log

handoff-fault-spef: $(HANDOFF_DIR)/sopt_tracker.v $(HANDOFF_DIR)/sopt_tracker_slow.spef
	mkdir -p $(HANDOFF_FAULTS)
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(HANDOFF_DIR)/sopt_tracker_slow.spef > $(HANDOFF_FAULTS)/sopt_tracker.spef
	test $$(grep -c '^\*D_NET' $(HANDOFF_FAULTS)/sopt_tracker.spef) -eq $$(( $$(grep -c '^\*D_NET' $(HANDOFF_DIR)/sopt_tracker_slow.spef) - 1 ))
	! ( $(call handoff_check_netlist,$<,$(HANDOFF_FAULTS)/sopt_tracker.spef,$(HANDOFF_FAULTS)/check_spef.log) )
	grep -q '^HANDOFF FAULT no parasitics on ' $(HANDOFF_FAULTS)/check_spef.log

handoff-fault-sdc: $(HANDOFF_DIR)/sopt_tracker_func.sdc $(HANDOFF_DIR)/sopt_tracker.v
	mkdir -p $(HANDOFF_FAULTS)
	{ cat $<; echo 'set_load 4 [get_ports coef_missing]'; } > $(HANDOFF_FAULTS)/sopt_tracker_func.sdc
	! ( $(call handoff_check_sdc,$(HANDOFF_FAULTS)/sopt_tracker_func.sdc,func,$(HANDOFF_FAULTS)/check_sdc_func.log) )
	grep -q "^Warning.*port 'coef_missing' not found" $(HANDOFF_FAULTS)/check_sdc_func.log

handoff-fault-lanes: $(HANDOFF_LANES)
	mkdir -p $(HANDOFF_FAULTS)/measure/timing
	rm -f $(HANDOFF_FAULTS)/lanes.txt
	cp $(HANDOFF_WORK)/measure/timing/SS.tsv $(HANDOFF_FAULTS)/measure/timing/SS.tsv
	grep -v '^end$$' $(HANDOFF_WORK)/measure/timing/FF.tsv > $(HANDOFF_FAULTS)/measure/timing/FF.tsv
	-$(HANDOFF_MEASURE) MEASURE_DIR=$(HANDOFF_FAULTS)/measure MEASURE_LANE_REPORT=$(HANDOFF_FAULTS)/lanes.txt lane-report
	! ( $(call handoff_lanes_verdict,$(HANDOFF_FAULTS)/lanes.txt) )
	grep -q '^FAIL lane_spread: .*FF.tsv is cut short' $(HANDOFF_FAULTS)/lanes.txt
