FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTHESIS ?= gatesyn
LAYOUT ?= /usr/local/bin/laypnr
NUM_CORES ?= 8

FLOW_BUILD_DIR ?= $(CURDIR)/build/flow
SYNTH_DIR = $(FLOW_BUILD_DIR)/synth
STAMP_DIR = $(FLOW_BUILD_DIR)/stamps
ORFS_RESULTS = $(FLOW_BUILD_DIR)/orfs/results/asap7/sopt_tracker/base
ORFS_REPORTS = $(FLOW_BUILD_DIR)/orfs/reports/asap7/sopt_tracker/base

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
TOP_RTL ?= rtl/sopt_tracker.sv
NETLIST = $(SYNTH_DIR)/sopt_tracker.v
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD_DIR)/orfs \
  FLOW_BUILD_DIR=$(FLOW_BUILD_DIR) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(NUM_CORES) \
  PRE_RESIZE_TCL=$(CURDIR)/tools/resize.tcl POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_eco.tcl

# A stage runs again only when the content of its inputs changes: the sum of its files and of
# its sections of flow/config.mk is written to its stamp only when the sum differs. Files are
# named from the repository's root, so that a build in another folder or checkout reuses a
# stage whose inputs are the same.
define stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(patsubst $(CURDIR)/%,%,$(1)); awk -v want='DESIGN,LIBRARIES AND CORNERS,CONSTRAINTS,ROUTING,$(2),$(3),$(4)' \
	  'BEGIN { split(want, names, ",") } /^# [A-Z ]+$$/ { keep = 0; for (i in names) if (substr($$0, 3) == names[i]) keep = 1 } keep' \
	  flow/config.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: synth floorplan place cts route finish flow-check flow-image flow-tree-image flow-ci FORCE

synth: $(NETLIST)
floorplan: $(FLOW_BUILD_DIR)/floorplan.done
place: $(FLOW_BUILD_DIR)/place.done
cts: $(FLOW_BUILD_DIR)/cts.done
route: $(FLOW_BUILD_DIR)/route.done
finish: $(FLOW_BUILD_DIR)/finish.done

# SYNTHESIS
$(STAMP_DIR)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl constraints/func.sdc,)

$(NETLIST): $(STAMP_DIR)/synth.sum
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) /usr/bin/time -v \
	  $(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1
	grep -E "FLOW-04[0-2]|Elapsed|Maximum resident" $(SYNTH_DIR)/synth.log

# FLOORPLAN
$(STAMP_DIR)/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(TOP_RTL) constraints/func.sdc flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl,FLOORPLAN)

$(FLOW_BUILD_DIR)/floorplan.done: $(STAMP_DIR)/floorplan.sum
	python3 flow/floorplan.py size --netlist $(NETLIST) --top-rtl $(TOP_RTL) --lef $(CELL_LEFS) \
	  --out $(FLOW_BUILD_DIR)/floorplan
	mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

# PLACEMENT
$(STAMP_DIR)/place.sum: $(FLOW_BUILD_DIR)/floorplan.done FORCE
	$(call stamp,$(ORFS_RESULTS)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc flow/scan_stitch.tcl \
	  tools/resize.tcl flow/port_buffers.tcl flow/lane_nets.tcl flow/test_trees.tcl flow/place_repair.tcl flow/place_report.tcl \
	  flow/extraction_fit.tcl,PLACEMENT)

$(FLOW_BUILD_DIR)/place.done: $(STAMP_DIR)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	rm -f $(ORFS_REPORTS)/scan_chains_place.txt
	touch $@

# CLOCK TREE
$(STAMP_DIR)/cts.sum: $(FLOW_BUILD_DIR)/place.done FORCE
	$(call stamp,$(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc constraints/shift.sdc flow/test_trees.tcl flow/clock_trunk.tcl \
	  flow/post_tree.tcl flow/lane_nets.tcl flow/scan_reorder.tcl flow/scan_check.tcl flow/clock_levels.tcl flow/extraction_fit.tcl,CLOCK TREE,REPAIR)

$(FLOW_BUILD_DIR)/cts.done: $(STAMP_DIR)/cts.sum
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

# EXTRACTION RULES
# The kit's rules with the capacitance of each routing layer scaled by the fit to sign-off's
# extraction, for the routed stages.
FITTED_RULES = $(FLOW_BUILD_DIR)/extraction/rcx_fitted.rules

$(FITTED_RULES): flow/extraction_fit.tcl scripts/extraction_fit.py $(PLATFORM_DIR)/rcx_patterns.rules
	mkdir -p $(@D)
	python3 -B scripts/extraction_fit.py rules --fit flow/extraction_fit.tcl --rules $(PLATFORM_DIR)/rcx_patterns.rules --out $@

# ROUTING
$(STAMP_DIR)/route.sum: $(FLOW_BUILD_DIR)/cts.done $(FITTED_RULES) FORCE
	$(call stamp,$(ORFS_RESULTS)/4_cts.odb $(ORFS_RESULTS)/4_cts.sdc constraints/func.sdc constraints/shift.sdc \
	  flow/test_trees.tcl flow/global_route.tcl flow/route_report.tcl flow/clock_sizing.tcl flow/clock_levels.tcl \
	  flow/routed_parasitics.tcl flow/extraction_fit.tcl scripts/extraction_fit.py tools/route_eco.tcl,GLOBAL ROUTE,DETAILED ROUTE,REPAIR)

$(FLOW_BUILD_DIR)/route.done: $(STAMP_DIR)/route.sum
	$(ORFS) do-route
	touch $@

# FILL, FINAL REPORT AND GDS
$(STAMP_DIR)/finish.sum: $(FLOW_BUILD_DIR)/route.done $(FITTED_RULES) FORCE
	$(call stamp,$(ORFS_RESULTS)/5_route.odb flow/final_report.tcl flow/extraction_fit.tcl scripts/extraction_fit.py,FINISH)

$(FLOW_BUILD_DIR)/finish.done: $(STAMP_DIR)/finish.sum
	$(ORFS) do-finish
	$(ORFS) do-gds
	echo "read_db $(ORFS_RESULTS)/6_final.odb" > $(FLOW_BUILD_DIR)/write_def.tcl
	echo "write_def $(ORFS_RESULTS)/6_final.def" >> $(FLOW_BUILD_DIR)/write_def.tcl
	$(LAYOUT) -no_init -exit $(FLOW_BUILD_DIR)/write_def.tcl > $(FLOW_BUILD_DIR)/write_def.log 2>&1
	touch $@

# CHECK AND PICTURE
flow-check: $(FLOW_BUILD_DIR)/place.done
	python3 scripts/check_floorplan.py --def $(ORFS_RESULTS)/3_place.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
	  --config flow/config.mk --outline $(FLOW_BUILD_DIR)/floorplan/outline.json --limits signoff/sopt_tracker.limits.toml

# The picture of a stage's DEF: 3_place after placement, 6_final after the whole flow
IMAGE_STAGE ?= 6_final
flow-image: $(ORFS_RESULTS)/$(IMAGE_STAGE).def
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$< IMAGE_PNG=$(FLOW_BUILD_DIR)/$(IMAGE_STAGE).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/image.tcl

# The core_clk trunk over the floorplan, from the final DEF
flow-tree-image: $(ORFS_RESULTS)/6_final.def
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$< IMAGE_PNG=$(FLOW_BUILD_DIR)/clock_trunk.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/tree_image.tcl

FORCE:
