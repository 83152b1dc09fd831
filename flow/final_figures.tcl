set report [open $::env(REPORTS_DIR)/6_final_figures.rpt w]

# TIMING AT EACH CORNER
# The final report reads the extracted parasitics once. Here they are read for each corner, as
# signoff reads them.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -scene $corner -$side]
    set total [sta::total_negative_slack -scene $corner -$side]
    puts $report [format "%-6s %-6s worst %9.1f ps  total %11.1f ps" $corner $check $worst $total]
  }
}

# VT MIX
# Standard cells only: macros, fill, decaps and taps are left out.
set counts {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
  dict incr counts $flavor
  incr cells
}
dict for {flavor count} $counts {
  puts $report [format "cells %-4s %7d  %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_final_figures.rpt]
