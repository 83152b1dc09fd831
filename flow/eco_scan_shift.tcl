# Release 1.1 on release 1.0's routed database: every macro's chip enable passes an AND gate whose other
# input is low while test_mode and scan_en are both 1. The start cells keep their places and wires; the
# new cells go into free sites beside the pins that they drive, and only the nets whose pins change, or
# whose wires cross a new cell, are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

# A net and an instance of one name cannot stand together in a Verilog netlist.
proc new_net {name} {
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "an instance is named $name"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc new_inst {master_name name x y} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "a net is named $name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

# ROUTING STATE
# HAE_ECO_ROUTE is held (release 1.2: only the ECO's nets are routed, every other wire is held) or full
# (release 1.1: the incremental global route watches every edit from here on, and the detailed router may
# move wires near the new cells).
set route $::env(HAE_ECO_ROUTE)
if {$route ni {held full}} {
  error "HAE_ECO_ROUTE is $route, not held or full"
}
source $::env(PLATFORM_DIR)/fastroute.tcl
if {$route eq "full"} {
  global_route -start_incremental
}
set start_insts [llength [$block getInsts]]
set new_insts {}
set touched_nets {}

# MACROS AND THEIR ENABLES
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 18} {
  error "found [llength $macros] macros, not 18"
}
set rows_bottom [lindex [lsort -integer [lmap inst $macros {[$inst getBBox] yMax}]] 0]
set rows_top [lindex [lsort -integer [lmap inst $macros {[$inst getBBox] yMin}]] end]

# SCAN-SHIFT GATE
# test_mode comes from its pin. scan_en is taken from the leaf of its tree nearest the middle of the logic
# band, where the tree's arrival already lies well after the macros' clock, so the shift mode's hold at
# the enables needs no delay of its own.
set centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set centre_y [expr {($rows_bottom + $rows_top) / 2}]
set tap_net ""
set tap_distance ""
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set enables 0
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "SE"} {
      incr enables
    }
  }
  if {$enables == 0} continue
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$tap_distance eq "" || $distance < $tap_distance} {
    set tap_net $net
    set tap_distance $distance
  }
}
if {$tap_net eq ""} {
  error "no scan-enable net found"
}
lassign [[[$tap_net getFirstOutput] getInst] getLocation] tap_x tap_y
set test_mode_net [[$block findBTerm test_mode] getNet]
set gate [new_inst $::env(HAE_ECO_NAND) eco_scan_shift_gate $tap_x $tap_y]
set shift_n [new_net eco_scan_shift_n]
[$gate findITerm A] connect $test_mode_net
[$gate findITerm B] connect $tap_net
[$gate findITerm Y] connect $shift_n
lappend touched_nets $test_mode_net $tap_net $shift_n
utl::info FLW 980 "ECO: scan-enable tap [$tap_net getName] at ([um $tap_x], [um $tap_y]) um"

# ENABLE GATES
# Each gate sits in the channel beside its macro's ce_in pin, on the pin's side.
set groups {}
foreach macro $macros {
  set pin [$macro findITerm ce_in]
  set enable [$pin getNet]
  set pin_box [$pin getBBox]
  set macro_box [$macro getBBox]
  set and_master [master $::env(HAE_ECO_AND)]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - 1000 - [$and_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + 1000}]
  }
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set prefix [string map {.u_macro ""} [$macro getName]]
  set and [new_inst $::env(HAE_ECO_AND) $prefix.eco_ce_gate $x $y]
  set gated [new_net $prefix.eco_ce]
  $pin disconnect
  [$and findITerm A] connect $enable
  [$and findITerm Y] connect $gated
  $pin connect $gated
  lappend touched_nets $enable $gated
  set side [expr {$y > $centre_y ? "north" : "south"}][expr {$x > $centre_x ? "_east" : "_west"}]
  dict lappend groups $side $and
}

# GROUP BUFFERS
# One buffer for each quarter of the die drives its gates, at their mean x along the edge of their macro row.
foreach side [lsort [dict keys $groups]] {
  set gates [dict get $groups $side]
  set x [expr {[tcl::mathop::+ {*}[lmap inst $gates {lindex [$inst getLocation] 0}]] / [llength $gates]}]
  set y [expr {[string match north* $side] ? $rows_top - 2 * $site_height : $rows_bottom + $site_height}]
  set buffer [new_inst $::env(HAE_ECO_BUFFER) eco_scan_shift_buffer_$side $x $y]
  set branch [new_net eco_scan_shift_n_$side]
  [$buffer findITerm A] connect $shift_n
  [$buffer findITerm Y] connect $branch
  foreach inst $gates {
    [$inst findITerm B] connect $branch
  }
  lappend touched_nets $branch
}
global_connect

# PLACEMENT
# Fill cells around each new cell are taken out to make room, every start cell is locked, and the
# detailed placer then moves only the new cells to legal sites. The gaps are filled again afterwards.
set fill_masters $::env(FILL_CELLS)
set window_x $::env(HAE_ECO_WINDOW)
set removed_fill {}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set x_low [expr {$x - $window_x}]
  set x_high [expr {$x + $width + $window_x}]
  set y_low [expr {$y - 2 * $site_height}]
  set y_high [expr {$y + 3 * $site_height}]
  foreach fill [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$fill getMaster] getName]] < 0} continue
    set box [$fill getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    lappend removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
}
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set wanted {}
foreach inst $new_insts {
  dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  lassign [dict get $wanted [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  utl::info FLW 981 [format "ECO: %-36s %-20s at (%.3f, %.3f) um, moved %.2f um by the placer" [$inst getName] \
    [[$inst getMaster] getName] [um $placed_x] [um $placed_y] [um [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
}
filler_placement $fill_masters
check_placement -verbose
set fill_back 0
foreach name $removed_fill {
  if {[$block findInst $name] ne "NULL"} {
    incr fill_back
  }
}
utl::info FLW 982 "ECO: [llength $new_insts] cells added, [llength $removed_fill] fill cells taken out, $fill_back of them back in place"

# SUPPLY VIAS
# The grid's missing M4 to M5 cuts at the template buffers' supply stripes go in with the ECO, since
# they move no cell.
source $::env(HAE_ROOT)/flow/eco_pdn_vias.tcl

# ROUTING
# Only the nets whose pins changed lose their wires.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 983 "ECO: [llength $touched_nets] nets to route: [lmap net $touched_nets {$net getName}]"
source $::env(HAE_ROOT)/flow/eco_wiring.tcl
set wiring_before [routed_wiring]
set released {}
if {$route eq "held"} {
  source $::env(HAE_ROOT)/flow/eco_route_held.tcl
  set own [lmap net $touched_nets {$net getName}]
  hold_routed_nets $own
  utl::info FLW 985 "ECO: [llength $held_nets] routed nets held as fixed shapes"
  route_held 1
} else {
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "ECO: nets left unrouted"
  }
}

# WIRING KEPT
# Every routed net other than the ECO's own must keep exactly its shapes. The held route stops if one does
# not; release 1.1's route only lists them.
set own [lmap net $touched_nets {$net getName}]
set moved {}
foreach name [changed_wiring $wiring_before [routed_wiring]] {
  if {$name ni $own && $name ni $released} {
    lappend moved $name
  }
}
utl::info FLW 991 "ECO: [llength $own] nets of the ECO routed, [llength $released] held nets released, [llength $moved] other nets changed"
if {[llength $moved] > 0} {
  if {$route eq "held"} {
    utl::error FLW 992 "ECO: wiring of held nets changed: $moved"
  }
  utl::warn FLW 993 "ECO: wiring changed on nets outside the ECO: $moved"
}
global_connect

# RESULT
# Written as the fill stage of the ECO's own flow variant, from which the flow's final report and GDS follow.
set added [expr {[llength [$block getInsts]] - $start_insts}]
utl::info FLW 984 "ECO: instances $start_insts before, [llength [$block getInsts]] after ($added)"
set output [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $output [join [lsort $own] \n]
close $output
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
