# After an ECO's route (release 1.2's and the metal-only stage): the router's own check runs over the ECO's
# wires with every net regular, and each marker between an ECO net and another net is cleared by routing the
# ECO nets in it again, with the other net regular beside them and every other net held
# (flow/eco_route_held.tcl). A second route in the routing session left nets unrouted, so this runs in a
# session of its own on the routed database.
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
# a moved neighbour in a marker is routed again like the ECO's nets. Every other net outside the ECO must keep
# its shapes from the start of this stage.
set rounds [expr {[info exists ::env(HAE_ECO_CLEAR_ROUNDS)] ? $::env(HAE_ECO_CLEAR_ROUNDS) : 4}]
set wiring_start [routed_wiring]
set neighbours {}
set released {}
set moved {}
for {set round 1} {1} {incr round} {
  set markers [own_markers [concat $own $moved]]
  if {[llength $markers] == 0} {
    utl::info FLW 972 "ECO: no marker at the ECO's wires after [expr {$round - 1}] rounds of clearing"
    break
  }
  if {$round > $rounds} {
    utl::error FLW 969 "ECO: [llength $markers] markers at the ECO's wires after $rounds rounds of clearing."
  }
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
  foreach name [changed_wiring $wiring_start [routed_wiring]] {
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
}
utl::info FLW 979 "ECO: [llength $moved] neighbours moved: [lsort $moved]; [llength $released] held nets released: [lsort $released]"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
