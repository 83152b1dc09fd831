# WIRING
# Shapes of a wire as {layer x_low y_low x_high y_high} or {via name x y}. A patch (RECT) is read from the
# wire's raw entries, its four offsets from the last point, since no decoder call returns them here.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set start 0
  while {1} {
    set opcode [$decoder next]
    set id [$decoder getJunctionId]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $odb::dbWireDecoder_PATH} {
      set start 1
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$start} {
        set start 0
        continue
      }
      set shape [$wire getShape $id]
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend shapes [list via [[$decoder getTechVia] getName] $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [lmap index {0 1 2 3} {$wire getData [expr {$id + $index}]}] x_low y_low x_high y_high
      lappend shapes [list [[$decoder getLayer] getName] [expr {$x + min($x_low, $x_high)}] [expr {$y + min($y_low, $y_high)}] \
        [expr {$x + max($x_low, $x_high)}] [expr {$y + max($y_low, $y_high)}]]
    } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE \
                             $odb::dbWireDecoder_VIA]} {
      utl::error FLW 990 "[[$wire getNet] getName]: wire opcode $opcode is not handled."
    }
  }
  return $shapes
}

# Shapes of every routed signal net by name
proc routed_wiring {} {
  set wiring {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set wiring [$net getName] [lsort [wire_shapes [$net getWire]]]
    }
  }
  return $wiring
}

# Names of the nets whose shapes differ between two such snapshots
proc changed_wiring {before after} {
  set changed {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {![dict exists $before $name] || ![dict exists $after $name] ||
        [dict get $before $name] ne [dict get $after $name]} {
      lappend changed $name
    }
  }
  return $changed
}
