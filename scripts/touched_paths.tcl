# Worst setup and hold at the macros' chip enables, and over the whole block, as sign-off reads them, for one
# mode and corner a session, and the block's slew and load limits. These are the paths that the scan-shift ECO
# touches.
set mode $::env(TOUCHED_MODE)
set corner $::env(TOUCHED_CORNER)
set work [file normalize $::env(TOUCHED_WORK)/${mode}_$corner]
file mkdir $work
set library_copies $work
set_cmd_units -time ps -capacitance fF
source $::env(HAE_ROOT)/scripts/liberty_block.tcl

# MACRO ENABLES
# The chip enables unless TOUCHED_PINS names other macro pins (ce_in we_in for a change of the write enables)
set pin_names [expr {[info exists ::env(TOUCHED_PINS)] ? $::env(TOUCHED_PINS) : "ce_in"}]
set enables {}
foreach name $pin_names {
  lappend enables {*}[get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == $name"]
}
if {[llength $enables] != 18 * [llength $pin_names]} {
  error "found [llength $enables] macro pins $pin_names, not [expr {18 * [llength $pin_names]}]"
}
set worst_setup ""
set worst_hold ""
foreach pin $enables {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || $hold eq ""} {
    error "[get_full_name $pin] is not timed in $mode at $corner"
  }
  puts [format "TOUCHED %-5s %s %-34s setup %8.1f hold %8.1f" $mode $corner [get_full_name $pin] $setup $hold]
  if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup; set setup_pin [get_full_name $pin] }
  if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold; set hold_pin [get_full_name $pin] }
}
report_checks -to $enables -path_delay max -digits 1 -fields {slew cap input_pins} > $work/enables_setup.rpt
report_checks -to $enables -path_delay min -digits 1 -fields {slew cap input_pins} > $work/enables_hold.rpt

# GOAL
# An enable whose hold is below the goal or whose setup is negative fails the check.
if {$worst_setup < 0 || $worst_hold < $::env(TOUCHED_HOLD_GOAL)} {
  puts [format "TOUCHED FAIL %s %s enables setup %.1f hold %.1f against a hold goal of %s" \
    $mode $corner $worst_setup $worst_hold $::env(TOUCHED_HOLD_GOAL)]
  exit 1
}

# SLEW AND LOAD
# A change can break the electrical limits where no path fails, as a spare driving across the die did in the
# metal-only trial's first try, so every pin of the block is held to the libraries' slew and load limits here.
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
if {$slews > 0 || $loads > 0} {
  report_check_types -max_slew -max_capacitance -violators > $work/electrical.rpt
  puts [format "TOUCHED FAIL %s %s %d pins over the slew limit, %d over the load limit (%s)" \
    $mode $corner $slews $loads $work/electrical.rpt]
  exit 1
}

# WHOLE BLOCK
set block_setup [sta::worst_slack_cmd max]
set block_hold [sta::worst_slack_cmd min]
puts [format "TOUCHED SUMMARY %s %s enables setup %.1f (%s) hold %.1f (%s); block setup %.1f hold %.1f; 0 pins over slew or load limits" \
  $mode $corner $worst_setup $setup_pin $worst_hold $hold_pin [expr {$block_setup * 1e12}] [expr {$block_hold * 1e12}]]
