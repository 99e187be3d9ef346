# A fanout limit for repair, so that the wide nets get buffer trees. Repair leaves the nets
# of ports under case analysis alone, so scan_en and test_mode get theirs here, with the cells
# that the flow allows.
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 24 [current_design]
repair_design -case_ports
