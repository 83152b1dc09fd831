# ROUTING WITH HELD WIRES
# The detailed router also rips up and reroutes wires of nets that it was not asked to route, clock trunks
# with their non-default rule among them, and neither wire type FIXED nor dont_touch stops it. So every
# routed net outside touched_nets is made special for the route, with its wire's shapes copied as special
# wiring, and global and detailed route see those nets only as fixed shapes. The router still destroys the
# regular wire of every net when it writes back, special nets included, so each held net's own wire is
# detached beforehand and attached again after the route, when the copies are removed.
set tech [ord::get_db_tech]

set held_nets {}
set held_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact $touched_nets $net] < 0} {
    lappend held_nets $net
  }
}

proc hold_net {net} {
  global tech held_wires
  $net clearGuides
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      odb::dbSBox_create $special [$tech findVia $name] $x $y NONE
    } else {
      lassign $shape layer x_low y_low x_high y_high
      odb::dbSBox_create $special [$tech findLayer $layer] $x_low $y_low $x_high $y_high NONE
    }
  }
  dict set held_wires [$net getName] $wire
  $wire detach
  $net setSpecial
}

proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    return 1
  }
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc release_net {net} {
  global held_wires
  $net destroySWires
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 994 "ECO: held net [$net getName] has a new wire."
  }
  [dict get $held_wires [$net getName]] attach $net
}

foreach net $held_nets {
  hold_net $net
}

# The router stops in its write-back of pin access (a crash in dbITerm::setAccessPoint) while access points
# from release 1.0's route are still stored, so they are removed and found again.
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
utl::info FLW 985 "ECO: [llength $held_nets] routed nets held as fixed shapes, [llength $touched_nets] nets to route"

# ROUTE
# A held net that stands in the way of a marker that the router cannot clear is released, named and routed
# with the rest in a further round. A clock net is never released: the stage stops instead.
set released {}
for {set round 1} {1} {incr round} {
  global_route -verbose
  set drc_report $::env(REPORTS_DIR)/5_route_drc_$round.rpt
  detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1
  set blocking {}
  set markers 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set text [read $report]
    close $report
    set markers [regexp -all {violation type:} $text]
    foreach {- type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
      foreach source $sources {
        if {![regexp {^net:(.*)$} $source - name]} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && [lsearch -exact $held_nets $net] >= 0 && ![dict exists $blocking $name]} {
          dict set blocking $name $type
        }
      }
    }
  }
  if {$markers == 0} {
    break
  }
  if {[dict size $blocking] == 0 || $round == 3} {
    utl::error FLW 986 "ECO: $markers markers left after round $round, see $drc_report."
  }
  dict for {name type} $blocking {
    set net [$block findNet $name]
    if {[is_clock_net $net]} {
      utl::error FLW 987 "ECO: clock net $name stands in a $type marker that the router cannot clear."
    }
    utl::warn FLW 988 "ECO: held net $name released, it stands in a $type marker"
    release_net $net
    set index [lsearch -exact $held_nets $net]
    set held_nets [lreplace $held_nets $index $index]
    lappend released $name
  }
}
if {![design_is_routed]} {
  utl::error FLW 989 "ECO: nets left unrouted."
}
foreach net $held_nets {
  release_net $net
}
