# SETUP REPAIR
# Setup is repaired on the placed design, so that the clock tree starts from met timing. Hold waits
# for the tree. This stage sets no cells aside by itself.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Cells that placement and repair added join the supply nets.
global_connect
