set mode $::env(LIBERTY_MODE)
set corner $::env(LIBERTY_CORNER)
set library hae_${mode}_${corner}
set work $::env(LIBERTY_WORK)/$library
file mkdir $work
set nldm $::env(PLATFORM_DIR)/lib/NLDM
set_cmd_units -time ps -capacitance fF

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# BLOCK
# The arcs are measured on the routed block's own paths, since write_timing_model leaves the derates out
# and counts the SDC's output load twice. Its tables serve only for the pin capacitances and the load
# dependence of the output arcs. Only this corner is loaded, since with several corners loaded the fast
# view takes the slow delays.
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

  # CLOCK INSERTION
  # Earliest and latest arrival at the registers and macros, from the clock port
  set clock_ports {}
  set insertion {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach source [$clock sources] {
      dict set clock_ports [get_full_name $source] $name
    }
    foreach register [all_registers -clock $clock -clock_pins] {
      dict for {key time} [tag_arrivals $register 1] {
        lassign $key clock_name edge transition side
        if {$clock_name ne $name || $edge ne $transition} continue
        set entry [list $name $edge $side]
        if {[dict exists $insertion $entry]} {
          set time [tcl::mathfunc::$side $time [dict get $insertion $entry]]
        }
        dict set insertion $entry $time
      }
    }
  }

  # INPUT ARCS
  # A setup arc is the path from the port to a register, plus its setup time, less the register's clock
  # latency, at its worst over the registers; a hold arc is the reverse. Both count from the port ahead of
  # the SDC's driver and from the clock port. The SDC bounds the reset pins by set_max_delay
  # -ignore_clock_latency, so those arcs leave the latency out and the top applies the same bound. The
  # bound has no -to and also ends at gates where a constant stops the path (the test bypass in func).
  # Such ends have no clock and are left out.
  proc input_arcs {port} {
    set arcs {}
    foreach transition {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          if {[$end target_clk] eq "NULL" || [$end is_output_delay]} continue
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
        }
      }
    }
    return $arcs
  }

  # OUTPUT ARCS
  # Latest and earliest arrival at each output after each clock edge, at the SDC's load
  set inputs {}
  set outputs {}
  set loads {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    switch [get_property $port direction] {
      input {
        if {![dict exists $clock_ports $name]} {
          dict set inputs $name [input_arcs $port]
        }
      }
      output {
        dict set outputs $name [tag_arrivals [sta::get_port_pin_error pin $port] 0]
        dict set loads $name [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
      }
      power - ground {}
      default {
        error "$name: direction [get_property $port direction] is not supported"
      }
    }
  }

  # FEEDTHROUGH ARCS
  # In scan shift the test bypass takes the resets through gates to outputs. Each path from an input to an
  # output becomes a combinational arc, with its latest and earliest delay for each pair of transitions.
  set feedthroughs {}
  foreach output [all_outputs] {
    set name [get_full_name $output]
    foreach start [get_fanin -to $output -startpoints_only -flat] {
      if {![$start is_top_level_port]} continue
      set source [get_full_name $start]
      if {[dict exists $clock_ports $source]} continue
      foreach from {rise fall} {
        foreach to {rise fall} {
          foreach side {max min} {
            set end [lindex [find_timing_paths -${from}_from [get_ports $source] -${to}_to $output -path_delay $side] 0]
            if {$end eq ""} continue
            set start_arrival [get_property [lindex [get_property $end points] 0] arrival]
            dict set feedthroughs [list $name $source] [list $from $to $side] [expr {[ps [$end data_arrival_time]] - $start_arrival}]
          }
        }
      }
    }
  }

  foreach name [array names ::input_launched] {
    if {![llength [lsearch -all -index 0 [dict keys $feedthroughs] $name]]} {
      error "$name has data from an input port but no feedthrough was measured"
    }
  }

  set die [[ord::get_db_block] getDieArea]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]

  write_sdc -no_timestamp -digits 6 $work/block.sdc
  write_timing_model -library_name $library -cell_name hae $work/raw.lib
  set output [open $work/block.tcl w]
  foreach variable {clock_ports insertion inputs outputs feedthroughs loads area} {
    puts $output [list set $variable [set $variable]]
  }
  close $output
  puts "measured $mode $corner: [dict size $inputs] inputs, [dict size $outputs] outputs, [dict size $clock_ports] clocks, [dict size $feedthroughs] feedthroughs"
  exit 0
}

# MODEL
source $work/block.tcl

# Pin capacitances and load tables of write_timing_model
set input [open $work/raw.lib]
set pin ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(pin\("([^"]+)"\)|timing\(\))} $line -> group name]} {
    if {$name ne ""} {
      set pin $name
    }
    set related ""
    set edge ""
    set table ""
  } elseif {[regexp {^\s*capacitance : ([-0-9.e]+);} $line -> value] && $pin ne "" && ![info exists capacitance($pin)]} {
    set capacitance($pin) $value
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (rising|falling)_edge;} $line -> word]} {
    set edge [expr {$word eq "rising" ? "rise" : "fall"}]
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index] && $pin ne ""} {
    set load_index([list $pin $related $edge $table]) [lmap value [split $index ,] {string trim $value}]
  } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> values] && [info exists load_index([list $pin $related $edge $table])]} {
    set load_values([list $pin $related $edge $table]) [lmap value [split $values ,] {string trim $value}]
  } elseif {[regexp {^\s*nom_(process|temperature|voltage)\s*: ([-0-9.e]+);} $line -> quantity value]} {
    set nominal($quantity) $value
  }
}
close $input

# DRIVER DELAY
# The block's arcs count from its ports ahead of the SDC's driver, which drove each port's routed net. A top
# times its own driver into the model pin's capacitance instead. That delay, found here on a probe cell with
# the model's pin capacitances and the SDC's drivers and derates, is taken off each arc, and what the net
# inside the block adds beyond it stays in the arc.
set driven [concat [dict keys $inputs] [dict keys $clock_ports]]
set probe [open $work/probe.lib w]
puts $probe "library (hae_probe) {\n  time_unit : \"1ps\";\n  capacitive_load_unit (1, ff);\n  cell (hae_probe) {"
for {set i 0} {$i < [llength $driven]} {incr i} {
  puts $probe "    pin (p$i) { direction : input; capacitance : $capacitance([lindex $driven $i]); }"
}
puts $probe "  }\n}"
close $probe
set ports {}
for {set i 0} {$i < [llength $driven]} {incr i} {
  lappend ports p$i
}
set netlist [open $work/probe.v w]
puts $netlist "module hae_probe_top ([join $ports {, }]);"
puts $netlist "  input [join $ports {, }];"
puts $netlist "  hae_probe probe ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $netlist "endmodule"
close $netlist

foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
read_liberty $work/probe.lib
read_verilog $work/probe.v
link_design hae_probe_top
create_clock -name probe -period 1000
set input [open $work/block.sdc]
while {[gets $input line] >= 0} {
  if {[regexp {^set_driving_cell (.*) \[get_ports \{(.*)\}\]$} $line -> options name]} {
    set i [lsearch -exact $driven $name]
    if {$i >= 0} {
      set_driving_cell {*}$options [get_ports p$i]
    }
  } elseif {[regexp {^set_timing_derate } $line] && ![regexp {\[get_} $line]} {
    eval $line
  }
}
close $input
set_input_delay 0 -clock probe [all_inputs]
sta::worst_slack_cmd max
set driver {}
for {set i 0} {$i < [llength $driven]} {incr i} {
  set vertex [lindex [[get_pins probe/p$i] vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        dict set driver [list [lindex $driven $i] $transition $side] [ps [[$paths next] arrival]]
      }
      $paths finish
    }
  }
}

proc driver_delay {port transition side} {
  global driver
  if {![dict exists $driver [list $port $transition $side]]} {
    error "no driver delay found at $port"
  }
  return [dict get $driver [list $port $transition $side]]
}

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

# Linear interpolation in a table, as the timer reads it
proc table_at {index values load} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $load > [lindex $index $i+1]} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# A load table of write_timing_model, shifted to give the measured delay at the SDC's load
proc load_table {pin related edge table delay pad} {
  global loads load_index load_values
  set key [list $pin $related $edge $table]
  if {![info exists load_values($key)]} {
    error "write_timing_model gave no $table table for $pin from $related"
  }
  set values $load_values($key)
  if {$delay ne ""} {
    set shift [expr {$delay - [table_at $load_index($key) $values [dict get $loads $pin]]}]
    set values [lmap value $values {expr {$value + $shift}}]
  }
  set text "${pad}$table (load) {\n"
  append text "${pad}  index_1 (\"[numbers $load_index($key)]\");\n"
  append text "${pad}  values (\"[numbers $values]\");\n"
  append text "${pad}}\n"
  return $text
}

proc pin_body {name pad} {
  global inputs outputs feedthroughs clock_ports capacitance insertion

  # An output pin's capacitance would add to the load on its own arcs.
  if {[dict exists $outputs $name]} {
    set text "${pad}capacitance : 0;\n"
  } elseif {[info exists capacitance($name)]} {
    set text "${pad}capacitance : [number $capacitance($name)];\n"
  } else {
    error "write_timing_model gave no capacitance for $name"
  }

  # Clock pins
  if {[dict exists $clock_ports $name]} {
    set clock [dict get $clock_ports $name]
    append text "${pad}clock : true;\n"
    foreach side {min max} {
      append text "${pad}timing () {\n"
      append text "${pad}  timing_type : ${side}_clock_tree_path;\n"
      append text "${pad}  timing_sense : positive_unate;\n"
      foreach edge {rise fall} {
        set value [expr {[dict get $insertion [list $clock $edge $side]] - [driver_delay $name $edge $side]}]
        append text "${pad}  cell_$edge (scalar) { values (\"[number $value]\"); }\n"
      }
      append text "${pad}}\n"
    }
    return $text
  }

  # Inputs
  if {[dict exists $inputs $name]} {
    set arcs [dict get $inputs $name]
    foreach group [lsort -unique [lmap key [dict keys $arcs] {lrange $key 0 2}]] {
      lassign $group clock edge type
      set clock_pin [clock_port $clock]
      append text "${pad}timing () {\n"
      append text "${pad}  related_pin : \"$clock_pin\";\n"
      append text "${pad}  timing_type : $type;\n"
      foreach transition {rise fall} {
        set values {}
        foreach path_delay {0 1} {
          set key [list $clock $edge $type $transition $path_delay]
          if {![dict exists $arcs $key]} continue
          # Setup takes the data late and the clock early, hold the reverse.
          set clocked [expr {!$path_delay}]
          if {[regexp {^(setup|recovery)} $type]} {
            lappend values [expr {[dict get $arcs $key] - [driver_delay $name $transition max] + $clocked * [driver_delay $clock_pin $edge min]}]
          } else {
            lappend values [expr {[dict get $arcs $key] + [driver_delay $name $transition min] - $clocked * [driver_delay $clock_pin $edge max]}]
          }
        }
        if {[llength $values]} {
          append text "${pad}  ${transition}_constraint (scalar) { values (\"[number [tcl::mathfunc::max {*}$values]]\"); }\n"
        }
      }
      append text "${pad}}\n"
    }
    return $text
  }

  # Outputs, with a late and an early arc from each clock edge. A timer takes the later arc for setup and
  # the earlier for hold. The sdf_cond keeps the two apart, since OpenSTA merges timing groups that are
  # otherwise alike.
  set arcs [dict get $outputs $name]
  foreach group [lsort -unique [lmap key [dict keys $arcs] {lrange $key 0 1}]] {
    lassign $group clock edge
    set clock_pin [clock_port $clock]
    foreach {side label} {max late min early} {
      append text "${pad}timing () {\n"
      append text "${pad}  related_pin : \"$clock_pin\";\n"
      append text "${pad}  timing_type : [dict get {rise rising fall falling} $edge]_edge;\n"
      append text "${pad}  sdf_cond : \"$label\";\n"
      foreach transition {rise fall} {
        set key [list $clock $edge $transition $side]
        if {![dict exists $arcs $key]} continue
        set value [expr {[dict get $arcs $key] - [driver_delay $clock_pin $edge $side]}]
        append text [load_table $name $clock_pin $edge cell_$transition $value "$pad  "]
        append text [load_table $name $clock_pin $edge ${transition}_transition "" "$pad  "]
      }
      append text "${pad}}\n"
    }
  }

  # Feedthroughs, late and early alike
  dict for {pair delays} $feedthroughs {
    lassign $pair output source
    if {$output ne $name} continue
    set same [expr {[dict exists $delays {rise rise max}] || [dict exists $delays {fall fall max}]}]
    set opposite [expr {[dict exists $delays {rise fall max}] || [dict exists $delays {fall rise max}]}]
    set sense [expr {$same && $opposite ? "non_unate" : ($same ? "positive_unate" : "negative_unate")}]
    foreach {side label} {max late min early} {
      append text "${pad}timing () {\n"
      append text "${pad}  related_pin : \"$source\";\n"
      append text "${pad}  timing_type : combinational;\n"
      append text "${pad}  timing_sense : $sense;\n"
      append text "${pad}  sdf_cond : \"$label\";\n"
      foreach to {rise fall} {
        set values {}
        foreach from {rise fall} {
          if {[dict exists $delays [list $from $to $side]]} {
            lappend values [expr {[dict get $delays [list $from $to $side]] - [driver_delay $source $from $side]}]
          }
        }
        if {![llength $values]} continue
        append text [load_table $name $source "" cell_$to [tcl::mathfunc::$side {*}$values] "$pad  "]
        append text [load_table $name $source "" ${to}_transition "" "$pad  "]
      }
      append text "${pad}}\n"
    }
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

set text "library ($library) {\n"
append text "  comment : \"HERAT-HAE block, $mode mode, $corner corner, written by scripts/handoff_corner.tcl from the routed database and sign-off parasitics. The arcs carry the block's derates. Each output has a late and an early arc.\";\n"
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
append text "  lu_table_template (load) {\n"
append text "    variable_1 : total_output_net_capacitance;\n"
append text "    index_1 (\"[numbers $load_index([lindex [array names load_index] 0])]\");\n"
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
    append text [pin_body $base "      "]
    append text "    }\n"
    continue
  }
  set bits [lsort -integer -decreasing $bits]
  append text "    bus ($base) {\n"
  append text "      bus_type : $base;\n"
  append text "      direction : [direction $base\[[lindex $bits 0]\]];\n"
  foreach bit $bits {
    append text "      pin ($base\[$bit\]) {\n"
    append text [pin_body $base\[$bit\] "        "]
    append text "      }\n"
  }
  append text "    }\n"
}
append text "  }\n}\n"

set model $::env(HANDOFF_DIR)/$library.lib
set output [open $model.partial w]
puts -nonewline $output $text
close $output
file rename -force $model.partial $model
puts "wrote $model"
