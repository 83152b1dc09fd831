read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set listing [open $::env(SPARE_LISTING) w]
set failures 0

proc say {text} {
  puts $text
  puts $::listing $text
}

proc miss {text} {
  upvar failures failures
  say "SPARES FAIL: $text"
  incr failures
}

proc um {value} {
  return [format %.2f [expr {$value / $::micron}]]
}

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# EXPECTED MIX
set mix {}
foreach {master count} $::env(HAE_SPARE_MIX) {
  dict set mix $master $count
}
set per_group [tcl::mathop::+ {*}[dict values $mix]]

# REGIONS
# The logic band lies between the macro rows and is cut into thirds from west to east. Above and below
# it are the pin channels of the north and south rows.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set band_low [$core yMin]
set band_high [$core yMax]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box yMin] + [$box yMax] > 2 * $core_middle} {
    set band_high [expr {min($band_high, [$box yMin])}]
  } else {
    set band_low [expr {max($band_low, [$box yMax])}]
  }
}
set regions {{north channels} {band west} {band centre} {band east} {south channels}}

proc region {x y} {
  global band_low band_high core
  if {$y > $band_high} {
    return "north channels"
  }
  if {$y < $band_low} {
    return "south channels"
  }
  set third [expr {3 * ($x - [$core xMin]) / [$core dx]}]
  return "band [lindex {west centre east} [expr {min(2, max(0, int($third)))}]]"
}

# SPARES BY GROUP
set groups {}
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> group]} {
    dict set ties $group $inst
  } elseif {[regexp {^spare_(\d+)_[a-z]+[0-9]*_\d+$} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  miss "no spare cells in $::env(SPARE_ODB)"
  close $listing
  exit 1
}

# TIE CELLS
dict for {group tie} $ties {
  set name [$tie getName]
  if {![regexp {^TIE(LO|HI)} [[$tie getMaster] getName]]} {
    miss "$name is a [[$tie getMaster] getName], not a tie cell"
  }
  if {![$tie isDoNotTouch]} {
    miss "$name is not dont_touch"
  }
  if {![$tie isPlaced]} {
    miss "$name is not placed"
  }
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} && ($net eq "NULL" || [$net getSigType] ne [$iterm getSigType])} {
      miss "$name/[[$iterm getMTerm] getName] is off its supply net"
    }
    if {![$iterm isOutputSignal]} continue
    if {$net eq "NULL"} {
      miss "$name drives no net"
      continue
    }
    if {![$net isDoNotTouch]} {
      miss "tie net [$net getName] is not dont_touch"
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      if {![regexp "^spare_${group}_" [[$load getInst] getName]] || [$load getInst] eq $tie} {
        miss "tie net [$net getName] reaches [[$load getInst] getName]/[[$load getMTerm] getName], not a spare of group $group"
      }
    }
    if {[llength [$net getBTerms]]} {
      miss "tie net [$net getName] reaches a port"
    }
  }
}

# SPARE CELLS
# Every input is on a net whose only driver is the group's own tie cell, and the output drives nothing.
set spare_count 0
set type_counts {}
set group_places {}
dict for {group members} $groups {
  set tie [expr {[dict exists $ties $group] ? [dict get $ties $group] : "NULL"}]
  set found {}
  set x_sum 0.0
  set y_sum 0.0
  foreach inst $members {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    incr spare_count
    dict incr found $master
    if {![$inst isDoNotTouch]} {
      miss "$name is not dont_touch"
    }
    if {![$inst isPlaced]} {
      miss "$name is not placed"
    }
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
          miss "$name/$pin is off its supply net"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          miss "$name/$pin is open"
          continue
        }
        set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
        if {[llength [$net getBTerms]] || [llength $drivers] != 1 || [lindex $drivers 0] ne $tie} {
          miss "$name/$pin is on net [$net getName], which the group's tie cell does not drive alone"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads} {
          miss "$name/$pin drives net [$net getName], which reaches $loads other pins or ports"
        }
      }
    }
  }
  dict for {master count} $mix {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have < $count} {
      miss "group $group has $have of $count $master"
    }
  }
  if {$tie eq "NULL"} {
    miss "group $group has no tie cell"
  }
  set x [expr {$x_sum / [llength $members]}]
  set y [expr {$y_sum / [llength $members]}]
  dict set group_places $group [list $x $y [region $x $y]]
  dict for {master count} $found {
    dict incr type_counts [list [region $x $y] $master] $count
  }
}

# SUMMARY BY TYPE AND REGION
set masters [lsort -unique [concat [dict keys $mix] [lmap key [dict keys $type_counts] { lindex $key 1 }]]]
set short [lmap master $masters { regsub {_ASAP7_75t_\w+$} $master {} }]
say "Spare cells of $::env(SPARE_ODB)"
say ""
say [format "%-16s %6s [join [lmap name $short { format %8s $name }] { }] %8s" region groups total]
foreach region $regions {
  set row {}
  set total 0
  foreach master $masters {
    set count [expr {[dict exists $type_counts [list $region $master]] ? [dict get $type_counts [list $region $master]] : 0}]
    lappend row [format %8d $count]
    incr total $count
  }
  set region_groups [llength [lmap place [dict values $group_places] { expr {[lindex $place 2] eq $region ? 1 : [continue]} }]]
  say [format "%-16s %6d [join $row { }] %8d" $region $region_groups $total]
}
set row {}
foreach master $masters {
  set count 0
  dict for {key value} $type_counts {
    if {[lindex $key 1] eq $master} {
      incr count $value
    }
  }
  lappend row [format %8d $count]
}
say [format "%-16s %6d [join $row { }] %8d" all [dict size $groups] $spare_count]

# GROUPS
say ""
say [format "%-6s %-16s %9s %9s %6s" group region "x (um)" "y (um)" cells]
foreach group [lsort -integer [dict keys $group_places]] {
  lassign [dict get $group_places $group] x y region
  say [format "%-6s %-16s %9s %9s %6d" $group $region [um $x] [um $y] [llength [dict get $groups $group]]]
}

# CELLS
# Every spare and tie cell with its master and origin, in the listing file alone.
puts $listing ""
puts $listing [format "%-20s %-22s %9s %9s" cell master "x (um)" "y (um)"]
foreach group [lsort -integer [dict keys $groups]] {
  set members [dict get $groups $group]
  if {[dict exists $ties $group]} {
    lappend members [dict get $ties $group]
  }
  foreach inst [lsort -command by_name $members] {
    lassign [$inst getLocation] x y
    puts $listing [format "%-20s %-22s %9s %9s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
  }
}

# NEAREST GROUP TO EACH CHIP ENABLE
# Each macro's ce_in is gated in release 1.1's change, so each one is matched to the group whose nearest
# AND2 is closest to the pin (Manhattan distance), and no group may be nearest to more macros than it
# has AND2 cells.
set ands {}
dict for {group members} $groups {
  foreach inst $members {
    if {[string match AND2* [[$inst getMaster] getName]]} {
      dict lappend ands $group $inst
    }
  }
}
set served {}
set links {}
set farthest 0.0
say ""
say [format "%-30s %9s %9s %6s %-16s %14s" macro "x (um)" "y (um)" group region "distance (um)"]
foreach macro [lsort -command by_name $macros] {
  set pin [$macro findITerm ce_in]
  if {$pin eq "NULL"} {
    miss "[$macro getName] has no ce_in pin"
    continue
  }
  set pin_box [$pin getBBox]
  set best ""
  set best_distance ""
  dict for {group members} $ands {
    foreach inst $members {
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - [$pin_box xCenter]) + abs(([$box yMin] + [$box yMax]) / 2.0 - [$pin_box yCenter])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
        set best_box $box
      }
    }
  }
  if {$best eq ""} {
    miss "no spare AND2 for [$macro getName]"
    continue
  }
  dict lappend served $best [$macro getName]
  lappend links [$pin_box xCenter] [$pin_box yCenter] [expr {([$best_box xMin] + [$best_box xMax]) / 2}] \
    [expr {([$best_box yMin] + [$best_box yMax]) / 2}]
  set farthest [expr {max($farthest, $best_distance)}]
  say [format "%-30s %9s %9s %6s %-16s %14s" [$macro getName] [um [$pin_box xCenter]] [um [$pin_box yCenter]] $best \
    [lindex [dict get $group_places $best] 2] [um $best_distance]]
}
say ""
say [format "%-6s %-16s %6s %6s  %s" group region macros AND2 "macros taking it as nearest"]
foreach group [lsort -integer [dict keys $served]] {
  set names [dict get $served $group]
  set and_count [llength [dict get $ands $group]]
  say [format "%-6s %-16s %6d %6d  %s" $group [lindex [dict get $group_places $group] 2] [llength $names] $and_count [join $names {, }]]
  if {[llength $names] > $and_count} {
    miss "group $group is the nearest to [llength $names] chip enables but has $and_count AND2"
  }
}

# PICTURE
# A palette PNG 600 pixels wide: macros light grey with dark edges, keep-outs and the band's thirds mid
# grey, each group a blue disc at its cells' centre, each AND2 a red dot, and a red line from each ce_in
# to the AND2 nearest to it. Groups are drawn larger than their cells, which would be two pixels tall.
set die [$block getDieArea]
set width 600
set scale [expr {$width / double([$die xMax] - [$die xMin])}]
set height [expr {round($scale * ([$die yMax] - [$die yMin]))}]
set pixels [lrepeat $height [lrepeat $width 0]]
set palette [binary format H* ffffffd0d0d09090904040402050d0e02020]

proc dot {x y colour} {
  global pixels width height
  if {$x >= 0 && $x < $width && $y >= 0 && $y < $height} {
    lset pixels $y $x $colour
  }
}

proc column {x} {
  return [expr {int(($x - [$::die xMin]) * $::scale)}]
}

proc line {y} {
  return [expr {int(([$::die yMax] - $y) * $::scale)}]
}

proc area {x_low y_low x_high y_high colour {edge ""}} {
  for {set y [line $y_high]} {$y <= [line $y_low]} {incr y} {
    for {set x [column $x_low]} {$x <= [column $x_high]} {incr x} {
      set border [expr {$y == [line $y_high] || $y == [line $y_low] || $x == [column $x_low] || $x == [column $x_high]}]
      set paint [expr {$border && $edge ne "" ? $edge : $colour}]
      if {$paint ne ""} {
        dot $x $y $paint
      }
    }
  }
}

proc disc {x y radius colour} {
  set centre_x [column $x]
  set centre_y [line $y]
  for {set dy -$radius} {$dy <= $radius} {incr dy} {
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      if {$dx * $dx + $dy * $dy <= $radius * $radius} {
        dot [expr {$centre_x + $dx}] [expr {$centre_y + $dy}] $colour
      }
    }
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  area [$box xMin] [$box yMin] [$box xMax] [$box yMax] 2
}
foreach macro $macros {
  set box [$macro getBBox]
  area [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1 3
}
area [$core xMin] [$core yMin] [$core xMax] [$core yMax] "" 3
foreach third {1 2} {
  set x [column [expr {[$core xMin] + $third * [$core dx] / 3}]]
  for {set y [line $band_high]} {$y <= [line $band_low]} {incr y} {
    if {$y % 6 < 3} {
      dot $x $y 2
    }
  }
}
dict for {group place} $group_places {
  lassign $place x y
  disc $x $y 4 4
}
dict for {group members} $ands {
  foreach inst $members {
    set box [$inst getBBox]
    disc [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 1 5
  }
}
foreach {pin_x pin_y and_x and_y} $links {
  set steps [expr {max(1, 2 * int($scale * (abs($and_x - $pin_x) + abs($and_y - $pin_y))))}]
  for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$pin_x + ($and_x - $pin_x) * $step / double($steps)}]
    set y [expr {$pin_y + ($and_y - $pin_y) * $step / double($steps)}]
    dot [column $x] [line $y] 5
  }
}

# The PNG is written here, with Tcl's zlib for the compression and checksums, so that the check needs no
# image tool.
proc chunk {file type data} {
  puts -nonewline $file [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set image ""
foreach row $pixels {
  append image [binary format cc* 0 $row]
}
set picture [open $::env(SPARE_PNG) wb]
puts -nonewline $picture [binary format H* 89504e470d0a1a0a]
chunk $picture IHDR [binary format IIccccc $width $height 8 3 0 0 0]
chunk $picture PLTE $palette
chunk $picture tEXt "Comment\0Generated by scripts/check_spares.tcl from [file tail $::env(SPARE_ODB)]"
chunk $picture IDAT [zlib compress $image 9]
chunk $picture IEND ""
close $picture

# VERDICT
say ""
if {$spare_count != [dict size $groups] * $per_group} {
  say "note: $spare_count spares in [dict size $groups] groups, the mix has $per_group a group"
}
if {$failures} {
  say "check_spares: $failures failures"
  close $listing
  exit 1
}
say "SPARES PASS: $spare_count spares in [dict size $groups] groups, inputs tied in their groups, outputs open, all dont_touch\
  and placed, each ce_in within [um $farthest] um of an AND2 of its nearest group"
close $listing
