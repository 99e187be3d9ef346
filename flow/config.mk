# DESIGN
export DESIGN_NAME = sopt_tracker
export DESIGN_NICKNAME = sopt_tracker
export PLATFORM = asap7

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_BUILD_DIR ?= $(PROJECT_DIR)/build/flow

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# Wire values fitted to sign-off's extraction replace the platform's for every estimate, and the
# routed stages extract with the kit's rules scaled per layer by the same fit (run record of the
# correlation, release 1.3 fit).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/extraction_fit.tcl
override export RCX_RULES = $(FLOW_BUILD_DIR)/extraction/rcx_fitted.rules

# The platform bars every cell with xp in its name, the HB delay cells among them, and sets the
# list after this file is read; the override keeps this one. Flops without a scan twin, latches
# and scan cells stay out of repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp25_ASAP7* *xp75_ASAP7* \
  *xp2_ASAP7* INVxp67* AOI31xp67* OAI31xp67* NAND2xp67* NOR2xp67* \
  SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc

# FLOORPLAN
-include $(FLOW_BUILD_DIR)/floorplan/outline.mk
export FLOORPLAN_OUTLINE = $(FLOW_BUILD_DIR)/floorplan/outline.json
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_MAX_SKEW = 40
export CLOCK_TRUNK = binary
export CLOCK_SPINE_PITCH = 108
export CLOCK_TAP_LOADS = 12
export CLOCK_REGISTERS_PER_COPY = 22
export CLOCK_COPY_SPAN = 40
export CLOCK_MIN_COPY_REGISTERS = 4
export CLOCK_NODE_TAPS = 4
# Slew at SS that a clock cell may leave at its loads: sign-off allows 60 ps at TT, and a copy's
# slew at SS is about 1.2 times that at TT.
export CLOCK_SINK_SLEW = 68
# Trunk node of each test clock feed, by the shift arrivals of the trees below the muxes and the
# wire from the node to the mux.
export CLOCK_TEST_FEEDS = apb repeater_1 lane0 repeater_2 lane1 repeater_2 lane2 0_0_1 lane3 1_1_1

# REPAIR
# Margins in ps, each set from the gap between the flow's timing and sign-off's on the same
# endpoints (specification, section Hold and clock cost). The placement estimate read func hold
# at most 7 ps better than sign-off; setup it reads both ways, which the routed repair mends.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 8
# Shift hold, after the tree and in the routed repair, and the extra margin of hold paths that
# run between the core tree and a lane or APB tree in shift.
export SHIFT_HOLD_SLACK_MARGIN = 5
export SHIFT_CROSSING_HOLD_MARGIN = 15
# The routed repair, on the router's extraction with the fitted rules. The setup margin holds the
# specification's 20 ps at SS at sign-off.
export ROUTED_SETUP_MARGIN = 24
export ROUTED_HOLD_MARGIN = 5
# Slew limit of the routed repair, in ps, below the kit's 320 ps at SS: on the first trial with
# the fitted extraction a scan enable net read 315 ps in the flow and 325 ps at sign-off.
export ROUTED_MAX_TRANSITION = 300

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64
# Band in ps below the latest core_clk sink into which the routed sizing brings the early sinks.
export CLOCK_SIZING_BAND = 35
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl
# Filler cells only, in each threshold flavour, since a row takes the implant of its cells:
# decaps placed after routing can break spacing to the wires.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
