# The windows of the die, counted as scripts/drc_windows.py counts signoff's drc windows (the die cut into
# ceil(side / 10 um) equal parts each way from its lower left corner), that hold a wire or via of the nets
# listed in WINDOWS_NETS, one name a line, on WINDOWS_ODB; written to WINDOWS_OUT as "column row" lines, for
# drc_windows.py --focus. A listed net that is missing or has no wire stops it.
source [file dirname [info script]]/../flow/eco_wiring.tcl
read_db $::env(WINDOWS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([$die dx])}]
set height [expr {double([$die dy])}]
set columns [expr {int(ceil($width / $micron / 10.0))}]
set lines [expr {int(ceil($height / $micron / 10.0))}]
proc window_column {x} {
  return [expr {min($::columns - 1, int(($x - [$::die xMin]) / $::width * $::columns))}]
}
proc window_row {y} {
  return [expr {min($::lines - 1, int(($y - [$::die yMin]) / $::height * $::lines))}]
}
set input [open $::env(WINDOWS_NETS)]
set names [split [string trim [read $input]] \n]
close $input
if {[llength $names] == 0} {
  error "net_windows: no net in $::env(WINDOWS_NETS)"
}
set cells {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "net_windows: no wire for net '$name'"
  }
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - - x_low y_low
      lassign $shape - - x_high y_high
    } else {
      lassign $shape - x_low y_low x_high y_high
    }
    for {set column [window_column $x_low]} {$column <= [window_column $x_high]} {incr column} {
      for {set row [window_row $y_low]} {$row <= [window_row $y_high]} {incr row} {
        dict set cells "$column $row" 1
      }
    }
  }
}
set output [open $::env(WINDOWS_OUT) w]
puts $output [join [lsort [dict keys $cells]] \n]
close $output
puts "NET WINDOWS: [dict size $cells] windows hold the wires of [llength $names] nets"
