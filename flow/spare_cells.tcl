set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# MACRO ROWS AND LOGIC BAND
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set band_low [$core yMin]
set band_high [$core yMax]
set north_row {}
foreach macro $macros {
  set box [$macro getBBox]
  set north [expr {[$box yMin] + [$box yMax] > 2 * $core_middle}]
  dict set north_row $macro $north
  if {$north} {
    set band_high [expr {min($band_high, [$box yMin])}]
  } else {
    set band_low [expr {max($band_low, [$box yMax])}]
  }
}

# PIN CHANNEL GROUPS
# Each pin channel takes a group at its mouth, level with the chip-enable pins of the macros that face
# it, and a second one two thirds of the way from there to the core edge. The macros of a channel
# share the mouth group, so that each group has an AND2 for each of them.
set channels {}
foreach macro $macros {
  set box [$macro getBBox]
  set pin [[$macro findITerm ce_in] getBBox]
  set north [dict get $north_row $macro]
  set west [expr {[$pin xCenter] - [$box xMin] < [$box xMax] - [$pin xCenter]}]
  set near [expr {$west ? [$box xMin] : [$box xMax]}]
  set far [expr {$west ? [$core xMin] : [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[dict get $north_row $other] != $north} continue
    if {$west && [$other_box xMax] <= $near} {
      set far [expr {max($far, [$other_box xMax])}]
    } elseif {!$west && [$other_box xMin] >= $near} {
      set far [expr {min($far, [$other_box xMin])}]
    }
  }
  set key [list $north [expr {min($near, $far)}] [expr {max($near, $far)}]]
  dict lappend channels $key [$pin yCenter]
}
set points {}
dict for {key pin_ys} $channels {
  lassign $key north low high
  set x [expr {($low + $high) / 2}]
  set mouth [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
  set edge [expr {$north ? [$core yMax] : [$core yMin]}]
  lappend points [list $x $mouth] [list $x [expr {$mouth + ($edge - $mouth) * 2 / 3}]]
}
set channel_groups [llength $points]

# LOGIC BAND GRID
lassign $::env(HAE_SPARE_GRID) columns rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double($band_high - $band_low) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list [expr {[$core xMin] + ($column + 0.5) * $pitch_x}] [expr {$band_low + ($row + 0.5) * $pitch_y}]]
  }
}
if {[llength $points] != $::env(HAE_SPARE_GROUPS)} {
  utl::error FLW 961 "Spare groups: $channel_groups in pin channels and [expr {$columns * $rows}] in the logic band, not $::env(HAE_SPARE_GROUPS)."
}
set obstacles [concat [lmap macro $macros { $macro getBBox }] [lmap blockage [$block getBlockages] { $blockage getBBox }]]
foreach point $points {
  lassign $point x y
  foreach obstacle $obstacles {
    if {$x > [$obstacle xMin] && $x < [$obstacle xMax] && $y > [$obstacle yMin] && $y < [$obstacle yMax]} {
      utl::error FLW 964 "Spare group point ([expr {$x / $micron}], [expr {$y / $micron}]) um lies on a macro or keep-out."
    }
  }
}

# GROUP CELLS
# The tie cell first, then the spares in the order of the mix. The cells stand in three lines around the
# group's point, so that legalization moves them little.
set cells [list [list $::env(HAE_SPARE_TIE) tie]]
set total_width [[$db findMaster $::env(HAE_SPARE_TIE)] getWidth]
foreach {master_name count} $::env(HAE_SPARE_MIX) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "No spare master $master_name."
  }
  regexp {^([A-Z]+[0-9]*)x} $master_name -> base
  for {set n 1} {$n <= $count} {incr n} {
    lappend cells [list $master_name "[string tolower $base]_$n"]
    incr total_width [$master getWidth]
  }
}
set lines {{}}
set line_width 0
foreach cell $cells {
  if {$line_width >= $total_width / 3} {
    lappend lines {}
    set line_width 0
  }
  lset lines end [concat [lindex $lines end] [list $cell]]
  incr line_width [[$db findMaster [lindex $cell 0]] getWidth]
}

# CREATE AND TIE
# Outputs stay open.
set points [lsort -real -index 1 [lsort -real -index 0 $points]]
set group 0
set spares {}
set tie_nets {}
foreach point $points {
  lassign $point x y
  set tie_net [odb::dbNet_create $block spare_${group}_lo]
  lappend tie_nets $tie_net
  set line_y [expr {$y - [llength $lines] * $row_height / 2}]
  foreach line $lines {
    set width [tcl::mathop::+ {*}[lmap cell $line { [$db findMaster [lindex $cell 0]] getWidth }]]
    set cell_x [expr {$x - $width / 2}]
    foreach cell $line {
      lassign $cell master_name suffix
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
      set column [expr {round(($cell_x - [$core xMin]) / $site_width)}]
      set site_row [expr {round(($line_y - [$core yMin]) / $row_height)}]
      $inst setLocation [expr {[$core xMin] + $column * $site_width}] [expr {[$core yMin] + $site_row * $row_height}]
      $inst setPlacementStatus PLACED
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        if {$suffix eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      set cell_x [expr {$cell_x + [$master getWidth]}]
    }
    set line_y [expr {$line_y + $row_height}]
  }
  incr group
}
utl::info FLW 963 "Spare cells: [expr {$group * ([llength $cells] - 1)}] spares and $group tie cells in $group groups,\
  $channel_groups of them in the pin channels."

# DONT TOUCH
# Every spare, tie cell and tie net is dont_touch, so that repair, the tree and the removal of unloaded
# cells leave them. The supply pins are joined first, since odb refuses to connect a pin of a dont_touch
# instance.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
