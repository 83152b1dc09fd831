set mode $::env(LIBERTY_MODE)
set corner $::env(LIBERTY_CORNER)
set library hae_${mode}_${corner}
set work $::env(LIBERTY_WORK)/$library
file mkdir $work
set_cmd_units -time ps -capacitance fF

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# BLOCK
# The arcs are measured on the routed block's own paths, since write_timing_model leaves the derates out
# and counts the SDC's output load twice. It serves only for the pin capacitances. Only this corner is
# loaded, since with several corners loaded the fast view takes the slow delays.
if {$::env(LIBERTY_STEP) eq "block"} {
  set library_copies $work
  source $::env(HAE_ROOT)/scripts/liberty_block.tcl

  # Arrivals at a pin, {clock edge transition side} to the extreme time after the clock edge, from the
  # clock network's paths or from the data paths alone
  proc tag_arrivals {pin network} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) (\(clock \w+\) )?} $tag -> clock mark on_network]} {
            error "unexpected path tag at [get_full_name $pin]: $tag"
          }
          if {($on_network ne "") != $network} continue
          # Data launched at an input port has no launching clock pin for pessimism removal. Those paths are
          # feedthroughs, measured apart.
          if {!$network && [regexp { crpr_pin null } $tag]} {
            set ::input_launched([get_full_name $pin]) 1
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [ps [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
          set key [list $clock $edge $transition $side]
          if {[dict exists $found $key]} {
            set time [tcl::mathfunc::$side $time [dict get $found $key]]
          }
          dict set found $key $time
        }
        $paths finish
      }
    }
    return $found
  }

  # CLOCK PORTS
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      dict set clock_ports [get_full_name $source] [get_full_name $clock]
    }
  }

  # INPUT ARCS
  # A setup arc is the path from the port to a register, plus its setup time, less the register's clock
  # latency, at its worst over the registers; a hold arc is the reverse. Both count from the data pin and
  # from the clock pin. The SDC bounds the reset pins by set_max_delay -ignore_clock_latency, so those arcs
  # leave the latency out and the top applies the same bound. The bound has no -to and also ends at gates
  # where a constant stops the path (the test bypass in func). Such ends have no clock and are left out.
  proc input_arcs {port} {
    set arcs {}
    set kinds {}
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set side [$end min_max]
        if {[$end target_clk] eq "NULL" || [$end is_output_delay]} {
          dict set kinds [list $transition $side] mixed
          continue
        }
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set path [expr {[ps [$end data_arrival_time]] - $start}]
        set clock [get_full_name [$end target_clk]]
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set latency [expr {[$end is_path_delay] ? 0 : [ps [$end target_clk_delay]]}]
        set role [$end check_role]
        if {$role ni {recovery removal}} {
          set role [expr {$side eq "max" ? "setup" : "hold"}]
        }
        set type ${role}_[dict get {rise rising fall falling} $edge]
        if {$side eq "max"} {
          set value [expr {$path + [ps [$end margin]] - $latency}]
        } else {
          set value [expr {$latency + [ps [$end margin]] - $path}]
        }
        set key [list $clock $edge $type $transition [$end is_path_delay]]
        if {[dict exists $arcs $key]} {
          set value [expr {max($value, [dict get $arcs $key])}]
        }
        dict set arcs $key $value
        set kind [list $transition $side]
        if {[$end is_path_delay]} {
          dict set kinds $kind mixed
        } elseif {![dict exists $kinds $kind]} {
          dict set kinds $kind $key
        } elseif {[dict get $kinds $kind] ne $key} {
          dict set kinds $kind mixed
        }
      }
    }
    return [list $arcs $kinds]
  }

  # The required time at a port, for its one input delay
  proc port_required {port transition side} {
    set found {}
    set vertex [lindex [[sta::get_port_pin_error pin $port] vertices] 0]
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      lappend found [ps [[$paths next] required]]
    }
    $paths finish
    if {[llength $found] != 1} {
      return ""
    }
    return [lindex $found 0]
  }

  # PORTS
  set data_inputs {}
  set output_ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    switch [get_property $port direction] {
      input {
        if {![dict exists $clock_ports $name]} {
          lappend data_inputs $port
        }
      }
      output {
        lappend output_ports $port
      }
      power - ground {}
      default {
        error "$name: direction [get_property $port direction] is not supported"
      }
    }
  }

  # Pin capacitances of write_timing_model, with the SDC's driver still in place
  set die [[ord::get_db_block] getDieArea]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]
  write_timing_model -library_name $library -cell_name hae $work/raw.lib

  # FEEDTHROUGH PAIRS
  # In scan shift the test bypass takes the resets through gates to outputs.
  set pairs {}
  foreach output $output_ports {
    foreach start [get_fanin -to $output -startpoints_only -flat] {
      if {![$start is_top_level_port]} continue
      set source [get_full_name $start]
      if {[dict exists $clock_ports $source]} continue
      lappend pairs [list [get_full_name $output] $source]
    }
  }

  # TABLE POINTS
  # The SDC's driver comes off every input, so that each port sees the transition of its index alone. Each
  # of the 16 settings takes a load and a data and a clock transition whose indexes add up to the load's
  # index (modulo 4), so the settings visit every pair of data and clock transition, of clock transition
  # and load, and of data transition and load. A set_load reaches the reduced nets only when the SPEF is
  # read again.
  set transitions {5 20 80 320}
  set capacitances {0.5 4 20 92}
  set count [llength $transitions]
  foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  }
  set clock_pins [get_ports [dict keys $clock_ports]]
  set inputs [dict create {*}[concat {*}[lmap port $data_inputs {list [get_full_name $port] {}}]]]
  set outputs [dict create {*}[concat {*}[lmap port $output_ports {list [get_full_name $port] {}}]]]
  set output_slews {}
  set through_slews {}
  set feedthroughs {}
  set insertion {}
  set shortcuts [dict create {*}[concat {*}[lmap port $data_inputs {list [get_full_name $port] {}}]]]
  set offsets {}
  set first 1
  for {set load 0} {$load < $count} {incr load} {
    set_load [lindex $capacitances $load] $output_ports
    read_spef $spef
    for {set data 0} {$data < $count} {incr data} {
      set clocked [expr {($load - $data + $count) % $count}]
      set_input_transition [lindex $transitions $data] $data_inputs
      set_input_transition [lindex $transitions $clocked] $clock_pins
      sta::worst_slack_cmd max

      # INPUT ARCS
      # At the first point every port's paths are traced. Where all ends of a port for one transition and
      # side give one clocked arc, that arc moves from point to point exactly as the required time at the
      # port, which the timer has already found, and elsewhere the paths are traced at every point. The
      # required times are read ahead of any traced path, since its filtered search replaces them.
      sta::find_requireds
      set requireds {}
      foreach port $data_inputs {
        foreach transition {rise fall} {
          foreach side {max min} {
            dict set requireds [get_full_name $port] [list $transition $side] [port_required $port $transition $side]
          }
        }
      }
      foreach port $data_inputs {
        set name [get_full_name $port]
        dict for {kind key} [dict get $shortcuts $name] {
          lassign $kind transition side
          set required [dict get $requireds $name $kind]
          if {$required eq ""} {
            error "no single required time at $name"
          }
          set offset [dict get $offsets $name $kind]
          set value [expr {$side eq "max" ? $offset - $required : $required - $offset}]
          dict set inputs $name $key [list $data $clocked] $value
        }
        if {[dict size [dict get $shortcuts $name]] == 4} continue
        lassign [input_arcs $port] arcs kinds
        dict for {key value} $arcs {
          if {$first} {
            dict set inputs $name $key [list $data $clocked] $value
          } elseif {[lsearch -exact [dict values [dict get $shortcuts $name]] $key] < 0} {
            dict set inputs $name $key [list $data $clocked] $value
          }
        }
        if {$first} {
          foreach kind [dict keys $kinds] {
            set key [dict get $kinds $kind]
            lassign $kind transition side
            set required [dict get $requireds $name $kind]
            if {$key eq "mixed" || $required eq ""} continue
            dict set shortcuts $name $kind $key
            set value [dict get $arcs $key]
            dict set offsets $name $kind [expr {$side eq "max" ? $value + $required : $required - $value}]
          }
        }
      }
      set first 0

      # Latest and earliest arrival at each output after each clock edge, and its transition
      foreach port $output_ports {
        set name [get_full_name $port]
        dict for {key time} [tag_arrivals [sta::get_port_pin_error pin $port] 0] {
          dict set outputs $name $key [list $clocked $load] $time
        }
        foreach transition {rise fall} {
          foreach side {max min} {
            set slew [get_property $port slew_${side}_$transition]
            dict set output_slews $name [list $transition $side] [list $clocked $load] $slew
            dict set through_slews $name [list $transition $side] [list $data $load] $slew
          }
        }
      }

      # Each path from an input to an output, with its latest and earliest delay for each pair of transitions
      foreach pair $pairs {
        lassign $pair output source
        foreach from {rise fall} {
          foreach to {rise fall} {
            foreach end [find_timing_paths -${from}_from [get_ports $source] -${to}_to [get_ports $output] -path_delay min_max] {
              set start_arrival [get_property [lindex [get_property $end points] 0] arrival]
              dict set feedthroughs $pair [list $from $to [$end min_max]] [list $data $load] [expr {[ps [$end data_arrival_time]] - $start_arrival}]
            }
          }
        }
      }

      # Clock insertion depends on the clock transition alone.
      if {$data == 0} {
        foreach clock [all_clocks] {
          set clock_name [get_full_name $clock]
          foreach register [all_registers -clock $clock -clock_pins] {
            dict for {key time} [tag_arrivals $register 1] {
              lassign $key arrival_clock edge transition side
              if {$arrival_clock ne $clock_name || $edge ne $transition} continue
              set entry [list $clock_name $edge $side $clocked]
              if {[dict exists $insertion $entry]} {
                set time [tcl::mathfunc::$side $time [dict get $insertion $entry]]
              }
              dict set insertion $entry $time
            }
          }
        }
      }
      puts "measured $mode $corner at data transition [lindex $transitions $data], clock transition [lindex $transitions $clocked], load [lindex $capacitances $load]"
    }
  }

  foreach name [array names ::input_launched] {
    if {![llength [lsearch -all -index 0 $pairs $name]]} {
      error "$name has data from an input port but no feedthrough was measured"
    }
  }

  set output [open $work/block.tcl w]
  foreach variable {clock_ports transitions capacitances insertion inputs outputs output_slews through_slews feedthroughs area} {
    puts $output [list set $variable [set $variable]]
  }
  close $output
  puts "measured $mode $corner: [dict size $inputs] inputs, [dict size $outputs] outputs, [dict size $clock_ports] clocks, [dict size $feedthroughs] feedthroughs"
  exit 0
}

# MODEL
source $work/block.tcl

# Pin capacitances of write_timing_model
set input [open $work/raw.lib]
set pin ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*capacitance : ([-0-9.e]+);} $line -> value] && $pin ne "" && ![info exists capacitance($pin)]} {
    set capacitance($pin) $value
  } elseif {[regexp {^\s*nom_(process|temperature|voltage)\s*: ([-0-9.e]+);} $line -> quantity value]} {
    set nominal($quantity) $value
  }
}
close $input

proc clock_port {clock} {
  global clock_ports
  dict for {port name} $clock_ports {
    if {$name eq $clock} {
      return $port
    }
  }
  error "clock $clock has no port on the block"
}

# LIBERTY
proc number {value} {
  return [format %.3f $value]
}

proc numbers {values} {
  return [join [lmap value $values {number $value}] ", "]
}

# A table from measurements keyed {row column}, rows over index_1 and columns over index_2. Every point
# must have been measured, since a timer would otherwise read a gap as a value.
proc table {kind template points rows columns pad {combine max}} {
  set lines {}
  for {set row 0} {$row < $rows} {incr row} {
    set values {}
    for {set column 0} {$column < $columns} {incr column} {
      set found {}
      foreach measured $points {
        if {[dict exists $measured [list $row $column]]} {
          lappend found [dict get $measured [list $row $column]]
        }
      }
      if {![llength $found]} {
        error "$kind has no measurement at index point $row $column"
      }
      lappend values [number [tcl::mathfunc::$combine {*}$found]]
    }
    lappend lines "\"[join $values {, }]\""
  }
  return "${pad}$kind ($template) {\n${pad}  values ([join $lines ", \\\n${pad}    "]);\n${pad}}\n"
}

# A table over the clock transition alone
proc clock_table {kind points pad} {
  global transitions
  set values {}
  for {set row 0} {$row < [llength $transitions]} {incr row} {
    if {![dict exists $points $row]} {
      error "$kind has no measurement at clock transition [lindex $transitions $row]"
    }
    lappend values [number [dict get $points $row]]
  }
  return "${pad}$kind (insertion) { values (\"[join $values {, }]\"); }\n"
}

proc pin_body {name pad side} {
  global inputs outputs output_slews through_slews feedthroughs clock_ports capacitance insertion transitions capacitances
  set steps [llength $transitions]
  set loads [llength $capacitances]

  # An output pin's capacitance would add to the load on its own arcs.
  if {[dict exists $outputs $name]} {
    set text "${pad}capacitance : 0;\n"
  } elseif {[info exists capacitance($name)]} {
    set text "${pad}capacitance : [number $capacitance($name)];\n"
  } else {
    error "write_timing_model gave no capacitance for $name"
  }

  # Clock pins, with both insertion arcs in either model
  if {[dict exists $clock_ports $name]} {
    set clock [dict get $clock_ports $name]
    append text "${pad}clock : true;\n"
    foreach extreme {min max} {
      append text "${pad}timing () {\n"
      append text "${pad}  timing_type : ${extreme}_clock_tree_path;\n"
      append text "${pad}  timing_sense : positive_unate;\n"
      foreach edge {rise fall} {
        set points {}
        dict for {key time} $insertion {
          lassign $key clock_name clock_edge clock_side step
          if {$clock_name eq $clock && $clock_edge eq $edge && $clock_side eq $extreme} {
            dict set points $step $time
          }
        }
        append text [clock_table cell_$edge $points "$pad  "]
      }
      append text "${pad}}\n"
    }
    return $text
  }

  # Inputs, the same in either model. A reset pin's bounded arc and its clocked arc share one table,
  # at the larger value.
  if {[dict exists $inputs $name]} {
    set arcs [dict get $inputs $name]
    foreach group [lsort -unique [lmap key [dict keys $arcs] {lrange $key 0 2}]] {
      lassign $group clock edge type
      append text "${pad}timing () {\n"
      append text "${pad}  related_pin : \"[clock_port $clock]\";\n"
      append text "${pad}  timing_type : $type;\n"
      foreach transition {rise fall} {
        set points {}
        foreach path_delay {0 1} {
          set key [list $clock $edge $type $transition $path_delay]
          if {[dict exists $arcs $key]} {
            lappend points [dict get $arcs $key]
          }
        }
        if {[llength $points]} {
          append text [table ${transition}_constraint constraint $points $steps $steps "$pad  "]
        }
      }
      append text "${pad}}\n"
    }
    return $text
  }

  # Outputs, one arc from each clock edge, late or early by the model
  set arcs [dict get $outputs $name]
  set slews [dict get $output_slews $name]
  foreach group [lsort -unique [lmap key [dict keys $arcs] {lrange $key 0 1}]] {
    lassign $group clock edge
    append text "${pad}timing () {\n"
    append text "${pad}  related_pin : \"[clock_port $clock]\";\n"
    append text "${pad}  timing_type : [dict get {rise rising fall falling} $edge]_edge;\n"
    foreach transition {rise fall} {
      set key [list $clock $edge $transition $side]
      if {![dict exists $arcs $key]} continue
      append text [table cell_$transition delay [list [dict get $arcs $key]] $steps $loads "$pad  "]
      append text [table ${transition}_transition delay [list [dict get $slews [list $transition $side]]] $steps $loads "$pad  "]
    }
    append text "${pad}}\n"
  }

  # Feedthroughs
  dict for {pair delays} $feedthroughs {
    lassign $pair output source
    if {$output ne $name} continue
    set same [expr {[dict exists $delays {rise rise max}] || [dict exists $delays {fall fall max}]}]
    set opposite [expr {[dict exists $delays {rise fall max}] || [dict exists $delays {fall rise max}]}]
    set sense [expr {$same && $opposite ? "non_unate" : ($same ? "positive_unate" : "negative_unate")}]
    append text "${pad}timing () {\n"
    append text "${pad}  related_pin : \"$source\";\n"
    append text "${pad}  timing_type : combinational;\n"
    append text "${pad}  timing_sense : $sense;\n"
    foreach to {rise fall} {
      set points {}
      foreach from {rise fall} {
        if {[dict exists $delays [list $from $to $side]]} {
          lappend points [dict get $delays [list $from $to $side]]
        }
      }
      if {![llength $points]} continue
      append text [table cell_$to delay $points $steps $loads "$pad  " $side]
      append text [table ${to}_transition delay [list [dict get $through_slews $name [list $to $side]]] $steps $loads "$pad  "]
    }
    append text "${pad}}\n"
  }
  return $text
}

proc direction {name} {
  global outputs
  return [expr {[dict exists $outputs $name] ? "output" : "input"}]
}

# Pins by bus, with no bits for a single pin
set groups {}
foreach name [lsort -dictionary [concat [dict keys $inputs] [dict keys $outputs] [dict keys $clock_ports]]] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend groups $base $bit
  } else {
    dict set groups $name {}
  }
}

# EARLY AND LATE MODELS
# The two models differ only in the clock-to-output and feedthrough delays and the output transitions.
foreach {side label} {max late min early} {
  set text "library (${library}_$label) {\n"
  append text "  comment : \"HERAT-HAE block, $mode mode, $corner corner, $label arcs, written by scripts/handoff_corner.tcl from the routed database and sign-off parasitics. The arcs carry the block's derates.\";\n"
  append text "  delay_model : table_lookup;\n"
  append text "  time_unit : \"1ps\";\n"
  append text "  capacitive_load_unit (1, ff);\n"
  append text "  voltage_unit : \"1V\";\n"
  append text "  current_unit : \"1mA\";\n"
  append text "  pulling_resistance_unit : \"1kohm\";\n"
  append text "  leakage_power_unit : \"1pW\";\n"
  foreach threshold {input_threshold_pct output_threshold_pct} {
    append text "  ${threshold}_rise : 50;\n  ${threshold}_fall : 50;\n"
  }
  append text "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;\n"
  append text "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;\n"
  foreach quantity {process temperature voltage} {
    append text "  nom_$quantity : $nominal($quantity);\n"
  }
  append text "  lu_table_template (constraint) {\n"
  append text "    variable_1 : constrained_pin_transition;\n    variable_2 : related_pin_transition;\n"
  append text "    index_1 (\"[numbers $transitions]\");\n    index_2 (\"[numbers $transitions]\");\n"
  append text "  }\n"
  append text "  lu_table_template (delay) {\n"
  append text "    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n"
  append text "    index_1 (\"[numbers $transitions]\");\n    index_2 (\"[numbers $capacitances]\");\n"
  append text "  }\n"
  append text "  lu_table_template (insertion) {\n"
  append text "    variable_1 : input_net_transition;\n"
  append text "    index_1 (\"[numbers $transitions]\");\n"
  append text "  }\n"
  dict for {base bits} $groups {
    if {![llength $bits]} continue
    set bits [lsort -integer -decreasing $bits]
    append text "  type ($base) {\n"
    append text "    base_type : array;\n    data_type : bit;\n"
    append text "    bit_width : [llength $bits];\n    bit_from : [lindex $bits 0];\n    bit_to : [lindex $bits end];\n    downto : true;\n"
    append text "  }\n"
  }
  append text "  cell (hae) {\n"
  append text "    area : [number $area];\n"
  append text "    is_macro_cell : true;\n"
  append text "    dont_touch : true;\n"
  append text "    dont_use : true;\n"
  dict for {base bits} $groups {
    if {![llength $bits]} {
      append text "    pin ($base) {\n"
      append text "      direction : [direction $base];\n"
      append text [pin_body $base "      " $side]
      append text "    }\n"
      continue
    }
    set bits [lsort -integer -decreasing $bits]
    append text "    bus ($base) {\n"
    append text "      bus_type : $base;\n"
    append text "      direction : [direction $base\[[lindex $bits 0]\]];\n"
    foreach bit $bits {
      append text "      pin ($base\[$bit\]) {\n"
      append text [pin_body $base\[$bit\] "        " $side]
      append text "      }\n"
    }
    append text "    }\n"
  }
  append text "  }\n}\n"

  set model $::env(HANDOFF_DIR)/${library}_$label.lib
  set output [open $model.partial w]
  puts -nonewline $output $text
  close $output
  file rename -force $model.partial $model
  puts "wrote $model"
}
