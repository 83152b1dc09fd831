source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(CHECK_ODB)

# Parasitics come before the SDC, which measures the tree's mean arrival.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[regexp {/[56]_[^/]*\.odb$} $::env(CHECK_ODB)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Sign-off's view of the functional mode: scan enable held at 0. From the clock tree on, clocks are
# propagated and the port budgets follow the built tree.
unset -nocomplain ::env(HAE_FLOW_SCAN_FREE)
set tree_built [regexp {/[456]_[^/]*\.odb$} $::env(CHECK_ODB)]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(HAE_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# SLACK BY CORNER
foreach scene {slow fast} {
  puts "== $scene setup WNS [format %.1f [worst_slack -max -scene $scene]] TNS [format %.1f [total_negative_slack -max -scene $scene]]"
  puts "== $scene hold WNS [format %.1f [worst_slack -min -scene $scene]] TNS [format %.1f [total_negative_slack -min -scene $scene]]"
}

# WORST PATHS
report_checks -path_delay max -scene slow -path_group core_clk -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scene slow -path_group core_clk -format full -fields {fanout cap slew} -digits 1

# CELLS
report_design_area
set cells 0
set buffers 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {[regexp {^(BUF|HB)} $master]} {
    incr buffers
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts "cells $cells buffers $buffers without_buffers [expr {$cells - $buffers}] slvt $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
