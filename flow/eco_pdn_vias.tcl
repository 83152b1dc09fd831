# MACRO SUPPLY VIAS
# The grid generator leaves a crossing of a core M5 strap with a macro's M4 supply stripe without a via
# when the overlap is narrower than its via with end enclosure (PDN-0110). This happens where a strap
# straddles the abutment of a template buffer and its bank, and overlaps the buffer's stripe ends by one
# cut width. Each such crossing gets a single V4 cut, enclosed on M4 across the stripe, so that every
# shape stays inside the existing stripe and strap.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]

# Cut and enclosure of the kit's M4 to M5 via
set cut 0
set enclosure 0
foreach box [[$tech findVia VIA45] getBoxes] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "V4"} {
    set cut [expr {[$box xMax] - [$box xMin]}]
  } elseif {$layer eq "M4"} {
    set enclosure [expr {[$box xMax]}]
  }
}
set enclosure [expr {$enclosure - $cut / 2}]
if {$cut <= 0 || $enclosure <= 0} {
  utl::error FLW 951 "No cut or enclosure found in via VIA45."
}

set via [$block findVia VIA45_STRIPE_END]
if {$via eq "NULL"} {
  set via [odb::dbVia_create $block VIA45_STRIPE_END]
  set half [expr {$cut / 2}]
  odb::dbBox_create $via $v4 -$half -$half $half $half
  odb::dbBox_create $via $m4 -$half [expr {-$half - $enclosure}] $half [expr {$half + $enclosure}]
  odb::dbBox_create $via $m5 -$half [expr {-$half - $enclosure}] $half [expr {$half + $enclosure}]
}

# Returns the crossings of the net's M5 straps with macro M4 supply stripes that no V4 cut reaches.
proc open_crossings {block net m4 v4} {
  # Cuts are binned by the micron square they start in.
  set bin [$block getDbUnitsPerMicron]
  set straps {}
  set cuts [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne $v4} continue
          set key "[expr {($x + [$shape xMin]) / $bin}] [expr {($y + [$shape yMin]) / $bin}]"
          dict lappend cuts $key [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set crossings {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set bounds [$inst getBBox]
    set near {}
    foreach strap $straps {
      lassign $strap lx ly ux uy
      if {$ux > [$bounds xMin] && $lx < [$bounds xMax] && $uy > [$bounds yMin] && $ly < [$bounds yMax]} {
        lappend near $strap
      }
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer ne $m4} continue
      foreach strap $near {
        lassign $strap lx ly ux uy
        set x0 [expr {max($lx, [$rect xMin])}]
        set y0 [expr {max($ly, [$rect yMin])}]
        set x1 [expr {min($ux, [$rect xMax])}]
        set y1 [expr {min($uy, [$rect yMax])}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set reached 0
        for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
          for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
            if {![dict exists $cuts "$i $j"]} continue
            foreach c [dict get $cuts "$i $j"] {
              lassign $c cx0 cy0 cx1 cy1
              if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
                set reached 1
              }
            }
          }
        }
        if {!$reached} {
          lappend crossings [list [$inst getName] $lx $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  return $crossings
}

# ADD CUTS
set added 0
set micron [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set crossings [open_crossings $block $net $m4 $v4]
  if {[llength $crossings] == 0} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set per_strap {}
  foreach crossing $crossings {
    lassign $crossing inst_name strap_x x0 y0 x1 y1
    if {$x1 - $x0 < $cut || $y1 - $y0 < $cut + 2 * $enclosure} {
      utl::error FLW 952 "Crossing of $net_name at ([expr {double($x0) / $micron}], [expr {double($y0) / $micron}]) on $inst_name is too small for a cut."
    }
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    dict lappend per_strap $strap_x $inst_name
    incr added
  }
  dict for {strap_x names} $per_strap {
    utl::info FLW 953 "$net_name strap at x [format %.3f [expr {double($strap_x) / $micron}]] um: [llength $names] cuts on [lsort -unique $names]."
  }
}

# CHECK
# The template buffers' stripe ends are expected to need cuts, so a run that adds none has lost its target.
if {$added == 0} {
  utl::error FLW 954 "No macro supply crossing without a via was found."
}
foreach net_name {VDD VSS} {
  set left [llength [open_crossings $block [$block findNet $net_name] $m4 $v4]]
  if {$left > 0} {
    utl::error FLW 955 "$left crossings of $net_name still have no via."
  }
}
utl::info FLW 956 "Added $added V4 cuts at macro supply stripe ends."
