# After an ECO's route (release 1.2's and the metal-only stage): the router's own check runs over the ECO's
# wires with every net regular, and each marker between an ECO net and another net is cleared by routing the
# ECO nets in it again, with the other net regular beside them and every other net held
# (flow/eco_route_held.tcl). A second route in the routing session left nets unrouted, so this runs in a
# session of its own on the routed database, one round a session (below).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
if {$::env(HAE_ECO_ROUTE) ne "held"} {
  utl::info FLW 970 "ECO: release 1.1's route, no check of held wires"
  exit
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(HAE_ROOT)/flow/eco_wiring.tcl
source $::env(HAE_ROOT)/flow/eco_route_held.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

set input [open $::env(RESULTS_DIR)/eco_nets.txt]
set own [split [string trim [read $input]] \n]
close $input
if {[llength $own] == 0} {
  utl::error FLW 971 "ECO: no nets in eco_nets.txt."
}

# ROUNDS
# The router's check runs over the ECO's wires. For each marker between an ECO net and another net, the ECO
# nets in it lose their wires, and they are routed again with that other net regular beside them, so that the
# router sees the rule; every other net is held, the neighbours of earlier rounds too. A second route can make
# a new marker of the same kind elsewhere on a rerouted net, so the check and route repeat, at most
# HAE_ECO_CLEAR_ROUNDS times, until the check finds none. A neighbour that the router moved is named with its
# marker, and a clock net stops the stage. The checks after a round cover the moved neighbours' wires too, and
# a moved neighbour in a marker is routed again like the ECO's nets. Every other net outside the ECO keeps its
# shapes in every round, so over the stage too.
#
# A second route in one session left nets unrouted (FLW-0989, in the first change file's second round, run
# 028), so each session does one round: it reads the rounds so far from eco_clear_state.tcl, writes the
# database and the state after its round, and writes eco_clear.done once a check finds no marker. The caller
# runs the stage again until that file exists or the stage fails.
set rounds [expr {[info exists ::env(HAE_ECO_CLEAR_ROUNDS)] ? $::env(HAE_ECO_CLEAR_ROUNDS) : 4}]
set state_file $::env(RESULTS_DIR)/eco_clear_state.tcl
set done_file $::env(RESULTS_DIR)/eco_clear.done
file delete $done_file
set round 1
set neighbours {}
set released {}
set moved {}
if {[file exists $state_file]} {
  source $state_file
}

set markers [own_markers [concat $own $moved]]
if {[llength $markers] == 0} {
  utl::info FLW 972 "ECO: no marker at the ECO's wires after [expr {$round - 1}] rounds of clearing"
  utl::info FLW 979 "ECO: [llength $moved] neighbours moved: [lsort $moved]; [llength $released] held nets released: [lsort $released]"
  set output [open $done_file w]
  puts $output "rounds [expr {$round - 1}] moved [lsort $moved] released [lsort $released]"
  close $output
  exit
}
if {$round > $rounds} {
  utl::error FLW 969 "ECO: [llength $markers] markers at the ECO's wires after $rounds rounds of clearing."
}
set wiring_before [routed_wiring]
set current {}
foreach marker $markers {
  lassign $marker type layer box sources
  set text "$type on $layer at $box between [join $sources {, }]"
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source - name]} continue
    if {$name in $own || $name in $moved} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    } else {
      if {![dict exists $current $name]} {
        dict set current $name $text
      }
      if {![dict exists $neighbours $name]} {
        dict set neighbours $name $text
      }
    }
  }
  utl::warn FLW 973 "ECO: round $round: $text, routed again with both nets regular"
}
hold_routed_nets [concat $own [dict keys $current]]
utl::info FLW 974 "ECO: round $round: [llength $held_nets] routed nets held as fixed shapes"
route_held [expr {$round + 1}]
global_connect

# WIRING KEPT
foreach name [changed_wiring $wiring_before [routed_wiring]] {
  if {$name in $own || $name in $released || $name in $moved} continue
  if {![dict exists $neighbours $name]} {
    utl::error FLW 975 "ECO: wiring of held net $name changed."
  }
  if {[is_clock_net [$block findNet $name]]} {
    utl::error FLW 976 "ECO: clock net $name was moved to clear [dict get $neighbours $name]."
  }
  utl::warn FLW 977 "ECO: round $round: net $name was moved to clear [dict get $neighbours $name]"
  lappend moved $name
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set output [open $state_file w]
puts $output [list set round [expr {$round + 1}]]
puts $output [list set neighbours $neighbours]
puts $output [list set released $released]
puts $output [list set moved $moved]
close $output
utl::info FLW 980 "ECO: round $round written; the next session checks it"
