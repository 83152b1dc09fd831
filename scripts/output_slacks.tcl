# Setup and hold slack of every output port as sign-off reads it, for one mode and corner a session
set mode $::env(OUTPUT_MODE)
set corner $::env(OUTPUT_CORNER)
set work [file normalize $::env(OUTPUT_WORK)/${mode}_$corner]
file mkdir $work
set library_copies $work
set_cmd_units -time ps -capacitance fF
source $::env(HAE_ROOT)/scripts/liberty_block.tcl

set ports [all_outputs]
if {[llength $ports] == 0} {
  error "no output ports"
}
set output [open $::env(OUTPUT_WORK)/${mode}_$corner.txt w]
foreach port $ports {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {$setup eq "" || $hold eq ""} {
    error "[get_full_name $port] is not timed in $mode at $corner"
  }
  puts $output [format "%s %.1f %.1f" [get_full_name $port] $setup $hold]
}
close $output
puts "OUTPUT SLACKS $mode $corner: [llength $ports] ports"
