# ROUTING WITH HELD WIRES
# The detailed router also rips up and reroutes wires of nets that it was not asked to route, clock trunks
# with their non-default rule among them, and neither wire type FIXED nor dont_touch stops it. So every
# routed net outside the ECO is made special for the route, with its wire's shapes copied as special wiring,
# and global and detailed route see those nets only as fixed shapes and route only the ECO's. The router still
# destroys the regular wire of every net when it writes back, special nets included, so each held net's own
# wire is detached beforehand and attached again after the route, when the copies are removed.
set tech [ord::get_db_tech]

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

# Holds every routed net but the ECO's own. The ECO's nets stay regular in a further route, since a held
# ECO net came out of one with a new wire.
proc hold_routed_nets {own} {
  global held_nets held_wires
  set held_nets {}
  set held_wires {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $own} {
      hold_net $net
      lappend held_nets $net
    }
  }

  # The router stops in its write-back of pin access (a crash in dbITerm::setAccessPoint) while access
  # points from an earlier route are still stored, so they are removed and found again.
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# Markers of a report as {type layer box sources}
proc read_markers {path} {
  set markers {}
  if {![file exists $path]} {
    return $markers
  }
  set report [open $path]
  set text [read $report]
  close $report
  set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
  foreach {- type sources x_low y_low x_high y_high layer} [regexp -all -inline $pattern $text] {
    lappend markers [list $type $layer [list $x_low $y_low $x_high $y_high] $sources]
  }
  if {[llength $markers] != [regexp -all {violation type:} $text]} {
    utl::error FLW 995 "ECO: unread markers in $path."
  }
  return $markers
}

# ROUTE
# In each round the router routes the nets without a wire. A held net that stands in a marker that the
# router cannot clear is released, named and routed with them in a further round. A clock net is never
# released: the stage stops instead.
proc route_held {pass} {
  global held_nets released
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    global_route -verbose
    set drc_report $::env(REPORTS_DIR)/5_route_drc_${pass}_$round.rpt
    detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1
    set markers [read_markers $drc_report]
    if {[llength $markers] == 0} {
      break
    }
    set blocking {}
    foreach marker $markers {
      lassign $marker type - - sources
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source - name] && [lsearch -exact $held_nets [$block findNet $name]] >= 0} {
          dict set blocking $name $type
        }
      }
    }
    if {[dict size $blocking] == 0 || $round == 3} {
      utl::error FLW 986 "ECO: [llength $markers] markers left after round $round, see $drc_report."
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
}

# CHECK WITH EVERY NET REGULAR
# The router misses corner spacing between its new wires and held shapes (sign-off found six such markers
# next to held nets, a clock net among them), and a blockage around such a marker does not move its patches.
# So once every net is regular again, the router's checker runs over the ECO's wires, in a session of its own
# on the database as written. For each marker between an ECO net and another net, the ECO nets in it lose
# their wires, and they are routed again with the other net left regular beside them, so that the router
# sees the rule. Every other net stays held.
proc own_markers {names} {
  set block [ord::get_db_block]
  set tile 20000
  set margin 1000
  set base $::env(RESULTS_DIR)/5_route_check

  # Tiles of 20 um that hold a shape of an ECO net, each checked with a margin of 1 um. One box over a long
  # net took the checker past 15 GB.
  set tiles {}
  foreach name $names {
    foreach shape [wire_shapes [[$block findNet $name] getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - - x_low y_low
        lassign $shape - - x_high y_high
      } else {
        lassign $shape - x_low y_low x_high y_high
      }
      for {set column [expr {$x_low / $tile}]} {$column <= $x_high / $tile} {incr column} {
        for {set row [expr {$y_low / $tile}]} {$row <= $y_high / $tile} {incr row} {
          dict set tiles [list $column $row] 1
        }
      }
    }
  }
  set boxes [open $base.boxes w]
  foreach key [lsort [dict keys $tiles]] {
    lassign $key column row
    puts $boxes [list [expr {$column * $tile - $margin}] [expr {$row * $tile - $margin}] \
      [expr {($column + 1) * $tile + $margin}] [expr {($row + 1) * $tile + $margin}]]
  }
  close $boxes
  file delete {*}[glob -nocomplain ${base}_*.rpt]
  write_db $base.odb
  set log [open $base.log w]
  puts $log [exec env HAE_CHECK_ODB=$base.odb HAE_CHECK_BOXES=$base.boxes HAE_CHECK_REPORTS=$base \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(HAE_ROOT)/flow/eco_route_check.tcl 2>@1]
  close $log

  set found {}
  for {set index 0} {$index < [dict size $tiles]} {incr index} {
    if {![file exists ${base}_$index.rpt]} {
      utl::error FLW 999 "ECO: the router's check wrote no report for box $index, see $base.log."
    }
    foreach marker [read_markers ${base}_$index.rpt] {
      lassign $marker - - - sources
      set nets [lsort -unique [lmap source $sources {expr {[regexp {^net:(.*)$} $source - net] ? $net : [continue]}}]]
      set mine [lmap net $nets {expr {$net in $names ? $net : [continue]}}]
      if {[llength $mine] > 0 && [llength $nets] > 1 && [lsearch -exact $found $marker] < 0} {
        lappend found $marker
      }
    }
  }
  utl::info FLW 978 "ECO: the router's check over [dict size $tiles] boxes found [llength $found] markers at the ECO's nets"
  file delete $base.odb
  return $found
}
