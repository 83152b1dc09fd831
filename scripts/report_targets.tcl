read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Prints a figure and counts it as a failure when it is outside its bounds.
proc figure {name value low high} {
  upvar failures failures
  set verdict [expr {$value >= $low && $value <= $high ? "ok" : "FAIL"}]
  puts [format "%-44s %12.3f   %s (%s to %s)" $name $value $verdict $low $high]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# CELL MIX
# Standard cells only: macros, taps, fill and decap are left out. The repair step names its hold buffers
# hold*, and the tree script the output hold chains output_hold*, which is how they are told from other
# buffers.
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[string match hold* [$inst getName]] || [string match output_hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  puts "FAIL no standard cells in $::env(CHECK_ODB)"
  exit 1
}
figure "standard cells" $cells 1 1e9
figure "SLVT share of cells (%)" [expr {100.0 * $slvt_cells / $cells}] 0 35
figure "hold buffers" $hold_cells 0 1e9
figure "hold-buffer share of cell area (%)" [expr {100.0 * $hold_area / $cell_area}] 0 10

if {$failures > 0} {
  puts "report_targets: $failures failures"
  exit 1
}
puts "report_targets: passed"
