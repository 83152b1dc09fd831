# Release 1.2's ECO after its route: the router's own check runs over the ECO's wires with every net regular,
# and each marker between an ECO net and another net is cleared by routing the ECO nets in it again, with
# the other net regular beside them and every other net held (flow/eco_route_held.tcl). A second route in
# the routing session left nets unrouted, so this runs in a session of its own on the routed database.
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

# CHECK
set markers [own_markers $own]
if {[llength $markers] == 0} {
  utl::info FLW 972 "ECO: no marker at the ECO's wires"
  exit
}

# SECOND ROUTE
set neighbours {}
foreach marker $markers {
  lassign $marker type layer box sources
  set text "$type on $layer at $box between [join $sources {, }]"
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source - name]} continue
    if {$name in $own} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    } elseif {![dict exists $neighbours $name]} {
      dict set neighbours $name $text
    }
  }
  utl::warn FLW 973 "ECO: $text, routed again with both nets regular"
}
set wiring_before [routed_wiring]
set released {}
hold_routed_nets [concat $own [dict keys $neighbours]]
utl::info FLW 974 "ECO: [llength $held_nets] routed nets held as fixed shapes"
route_held 2
global_connect

# WIRING KEPT
# A neighbour that the router moved to clear its marker is named, and a clock net stops the stage. Every
# other net outside the ECO must keep its shapes.
foreach name [changed_wiring $wiring_before [routed_wiring]] {
  if {$name in $own || $name in $released} continue
  if {![dict exists $neighbours $name]} {
    utl::error FLW 975 "ECO: wiring of held net $name changed."
  }
  if {[is_clock_net [$block findNet $name]]} {
    utl::error FLW 976 "ECO: clock net $name was moved to clear [dict get $neighbours $name]."
  }
  utl::warn FLW 977 "ECO: net $name was moved to clear [dict get $neighbours $name]"
}

# CHECK AGAIN
set markers [own_markers $own]
if {[llength $markers] > 0} {
  utl::error FLW 969 "ECO: [llength $markers] markers at the ECO's wires after the second route."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
