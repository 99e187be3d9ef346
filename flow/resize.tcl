# Before the design repair at placement: the port buffers, a fanout limit for repair so that
# the wide nets get buffer trees, and the test port trees held once built. The make include of
# the tools replaces this hook with one whose repair also buffers the nets of scan_en and
# test_mode, which are under case analysis and which repair otherwise leaves alone.
source $::env(FLOW_DIR)/port_buffers.tcl
set_max_fanout 24 [current_design]
repair_design
source $::env(FLOW_DIR)/test_trees.tcl
