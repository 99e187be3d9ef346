# Before the design repair at placement: the port buffers, a fanout limit for repair so that
# the wide nets get buffer trees, and the test port trees held once built. laypnr's repair leaves
# the nets of ports under case analysis alone unless told (-case_ports), so scan_en and
# test_mode get their trees here, with the cells that the flow allows.
source $::env(FLOW_DIR)/port_buffers.tcl
set_max_fanout 24 [current_design]
repair_design -case_ports
source $::env(FLOW_DIR)/test_trees.tcl
