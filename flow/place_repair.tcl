# SETUP REPAIR AT PLACEMENT
# Clocks are still ideal, so only setup is repaired here; hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
