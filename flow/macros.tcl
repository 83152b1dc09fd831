# MACRO GROUPS
# Each group: the macro's master and a pattern of its instance names. A macro's index within its
# group is the last number in its instance name.
set groups {
  capture_a {fakeram_256x64  u_capture*seg_a*}
  capture_b {fakeram_256x64  u_capture*seg_b*}
  template  {fakeram7_256x32 u_template*}
  bank      {fakeram_256x64  u_accum*}
}

# MACRO ROWS
# West to east. Pairs stand face to face around a shared pin channel with their backs abutted, and
# the template buffer faces the channel west of it. Each row turns its clock pins to the logic band.
set rows {
  north {capture_a 0 capture_a 1 capture_a 2 capture_a 3 template 0 bank 0 bank 1 bank 2 bank 3}
  south {capture_b 0 capture_b 1 capture_b 2 capture_b 3 template 1 bank 4 bank 5 bank 6 bank 7}
}
set pin_sides {east west east west west east west east west}
set orientations {
  north {east R180 west MX}
  south {east MY west R0}
}
set channel_after {1 0 1 1 0 1 0 1 0}
set keepout $::env(HAE_MACRO_KEEPOUT)

# FIND MACROS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set slots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set matches {}
  dict for {group entry} $groups {
    lassign $entry group_master pattern
    if {$master eq $group_master && [string match $pattern [$inst getName]]} {
      lappend matches $group
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 911 "Macro [$inst getName] ($master) matches [llength $matches] macro groups."
  }
  set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
  set key "[lindex $matches 0] $index"
  if {[dict exists $slots $key]} {
    utl::error FLW 912 "Macros [$inst getName] and [[dict get $slots $key] getName] both claim slot $key."
  }
  dict set slots $key $inst
}

# ROW GEOMETRY
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set macro_width 0
foreach {group index} [dict get $rows north] {
  if {![dict exists $slots "$group $index"]} {
    utl::error FLW 913 "No macro for slot $group $index."
  }
  incr macro_width [[[dict get $slots "$group $index"] getMaster] getWidth]
}
set channel_count [tcl::mathop::+ {*}$channel_after]
set channel [expr {($core_ux - $core_lx - $macro_width) / $channel_count}]
utl::info FLW 914 "Pin channels [format %.3f [expr {double($channel) / $micron}]] um wide."

# PLACE MACROS
foreach {row slot_list} $rows {
  set x $core_lx
  foreach {group index} $slot_list side $pin_sides gap $channel_after {
    set inst [dict get $slots "$group $index"]
    set master [$inst getMaster]
    set height [$master getHeight]
    set y [expr {$row eq "north" ? $core_uy - $height : $core_ly}]
    set orientation [dict get $orientations $row $side]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    # Placement blockage strip along the pin edge
    set strip [expr {round($keepout * $micron)}]
    if {$side eq "west"} {
      set strip_lx [expr {$x - $strip}]
      set strip_ux $x
    } else {
      set strip_lx [expr {$x + [$master getWidth]}]
      set strip_ux [expr {$strip_lx + $strip}]
    }
    odb::dbBlockage_create $block $strip_lx $y $strip_ux [expr {$y + $height}]

    set x [expr {$x + [$master getWidth] + $gap * $channel}]
  }
}
