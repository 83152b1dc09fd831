# Hold repair in the shift mode's view, in a session of its own after the tree, since the sign-off
# helper keeps one set of port delays a session. Reset pins past their synchronizers and the scan
# enable to the SE pins are timed only in this mode. Setup here is at 10 ns, so the functional view's
# repair after global route still judges setup.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Placement parasitics in a fresh session put up to 160 ps of false skew on the tree and showed 243
# hold misses here, where a global route showed none (run 015), so the repair works on a global route.
# The global route stage routes again from scratch.
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing

set ::clock_tree_built 1
read_sdc $::env(HAE_ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

# REPAIR
# The macro selects' scan-shift term hangs on test_mode, which the functional view holds at 0, so its nets
# are repaired for slew and capacitance only here (43 pins over the slew limit in run 025).
repair_design_helper
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_cts.odb
