set mode $::env(LIBERTY_MODE)
set corner $::env(LIBERTY_CORNER)
set work $::env(LIBERTY_WORK)/check_${mode}_${corner}
file mkdir $work
set_cmd_units -time ps -capacitance fF

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# The time of the clock edge that launched a path
proc launch_edge {path} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
    error "unexpected path tag: [$path tag]"
  }
  return [ps [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]]
}

# Rows {port transition check clock slack arc}: the worst slack of each port for each transition of its
# data, check and clock (the capture clock of an input, the launch clock of an output), with the arc that
# the timer used there (a setup or hold time, a clock-to-output delay or a feedthrough delay). Feedthroughs
# are compared from their inputs, one output at a time, and then set false, so that an output's own
# clock-to-output arcs are compared even where a feedthrough has less slack. The SDC's set_max_delay on a
# reset pin has no -to, so it also ends at gates where a constant stops the path. Such ends have no clock
# and nothing to time beyond them, and are only counted, in ::unclocked.
proc port_checks {ports clock_ports} {
  set worst {}
  set ::unclocked 0
  set inputs {}
  set outputs {}
  foreach name $ports {
    if {$name in $clock_ports} continue
    if {[get_property [get_ports $name] direction] eq "input"} {
      lappend inputs $name
    } else {
      lappend outputs $name
    }
  }
  foreach direction {input output} {
    if {$direction eq "output" && [llength $inputs] && [llength $outputs]} {
      set_false_path -from [get_ports $inputs] -to [get_ports $outputs]
      set excepted 1
    }
    foreach name [set ${direction}s] {
      set port [get_ports $name]
      foreach transition {rise fall} {
        foreach side {max min} {
          if {$direction eq "input"} {
            set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
          } else {
            set ends [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
          }
          foreach end $ends {
            if {[$end target_clk] eq "NULL"} {
              incr ::unclocked
              continue
            }
            set check [$end check_role]
            if {$check ni {recovery removal}} {
              set check [expr {$side eq "max" ? "setup" : "hold"}]
            }
            if {$direction eq "output"} {
              set clock [get_full_name [get_property $end startpoint_clock]]
              set arc [expr {[ps [$end data_arrival_time]] - [launch_edge [$end path]]}]
            } elseif {[$end is_output_delay]} {
              set clock "[get_full_name [$end target_clk]] to [get_full_name [$end pin]]"
              set first [lindex [get_property $end points] 0]
              set arc [expr {[ps [$end data_arrival_time]] - [get_property $first arrival]}]
            } else {
              set clock [get_full_name [$end target_clk]]
              set arc [expr {abs([ps [$end margin]])}]
            }
            set slack [ps [$end slack]]
            set key [list $name $transition $check $clock]
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
              dict set worst $key [list $slack $arc]
            }
          }
        }
      }
    }
  }
  if {[info exists excepted]} {
    unset_path_exceptions -from [get_ports $inputs] -to [get_ports $outputs]
  }
  return [dict values [dict map {key value} $worst {concat $key $value}]]
}

# Rows {clock transition side time} of a clock's arrivals at a pin, early (min) or late (max)
proc clock_arrivals {pin} {
  set rows {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock \w+\)} [$path tag] -> clock mark]} continue
        if {($mark eq "^") != ($transition eq "rise")} continue
        lappend rows [list $clock $transition $side [expr {[ps [$path arrival]] - [launch_edge $path]}]]
      }
      $paths finish
    }
  }
  return $rows
}

# BLOCK
# The routed block as sign-off reads it, at the SDC's driver and load and then at table points of the
# models: each port's worst slack, the constraints as the timer holds them and the clock arrival at every
# reference pin
if {$::env(LIBERTY_STEP) eq "block"} {
  set library_copies [file normalize $work/../libraries_$corner]
  source $::env(HAE_ROOT)/scripts/liberty_block.tcl

  # Table indexes of the late model. The points pair each end of every index with an end or an inner
  # point of the others.
  set input [open $::env(HANDOFF_DIR)/hae_${mode}_${corner}_late.lib]
  set text [read $input]
  close $input
  if {![regexp {lu_table_template \(constraint\) \{[^\}]*index_1 \("([^"]+)"\)} $text -> transitions] ||
      ![regexp {lu_table_template \(delay\) \{[^\}]*index_2 \("([^"]+)"\)} $text -> loads]} {
    error "no constraint or delay template in the late model"
  }
  set transitions [lmap value [split $transitions ,] {string trim $value}]
  set loads [lmap value [split $loads ,] {string trim $value}]
  if {[llength $transitions] < 3 || [llength $loads] < 2} {
    error "the model's indexes are too short for the check's points"
  }
  set points [list driver]
  foreach {data clocked load} {0 end 1  end 1 end  end-1 0 0} {
    lappend points [list [lindex $transitions $data] [lindex $transitions $clocked] [lindex $loads $load]]
  }

  # Constraints
  write_sdc -no_timestamp -digits 6 $work/block.sdc
  set input [open $work/block.sdc]
  set sdc [read $input]
  close $input
  set references [lsort -unique [lmap match [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $sdc] {
    regexp -inline {[^\{\}]+(?=\}\]$)} $match
  }]]
  set table [open $work/block.tsv w]

  # Ports
  set ports {}
  set data_inputs {}
  set output_ports {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    lappend ports [get_full_name $port]
    puts $table [join [list port [get_full_name $port] $direction] \t]
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_ports [get_full_name $source]
      puts $table [join [list clock [get_full_name $source] [get_full_name $clock]] \t]
    }
  }
  foreach name $ports {
    if {$name in $clock_ports} continue
    if {[get_property [get_ports $name] direction] eq "input"} {
      lappend data_inputs $name
    } else {
      lappend output_ports $name
    }
  }

  # Capacitance of each input's routed net, pins included
  foreach name $ports {
    if {[get_property [get_ports $name] direction] ne "input"} continue
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    sta::redirect_string_begin
    report_net -digits 4 [$net getName]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.e]+)(?:-([0-9.e]+))?} $report -> low high]} {
      error "no capacitance reported for net [$net getName]"
    }
    set capacitance [expr {$high eq "" ? $low : $high}]
    puts $table [join [list capacitance $name $capacitance] \t]
  }

  # POINTS
  # Away from the SDC's driver the driver comes off every input, and the ports take the point's transitions
  # and load. A set_load reaches the reduced nets only when the SPEF is read again.
  set number 0
  foreach point $points {
    if {$point ne "driver"} {
      lassign $point data clocked load
      foreach name [concat $data_inputs $clock_ports] {
        sta::set_drive_cell_cmd NULL NULL [get_ports $name] NULL 0 0 NULL rise_fall all
      }
      set_input_transition $data [get_ports $data_inputs]
      set_input_transition $clocked [get_ports $clock_ports]
      set_load $load [get_ports $output_ports]
      read_spef $spef
    }
    sta::worst_slack_cmd max
    puts $table [join [concat point $number $point] \t]

    # Reference arrivals
    foreach name $references {
      foreach row [clock_arrivals [get_pins $name]] {
        puts $table [join [concat reference $number $name $row] \t]
      }
    }

    # Slacks
    foreach row [port_checks $ports $clock_ports] {
      puts $table [join [concat check $number $row] \t]
    }
    puts $table [join [list unclocked $number $::unclocked] \t]

    # Earliest and latest clock arrival at the registers and macros. The arrivals are timed afresh, since
    # lifting the feedthrough exception leaves none behind.
    sta::worst_slack_cmd max
    array unset insertion
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      foreach register [all_registers -clock $clock -clock_pins] {
        foreach row [clock_arrivals $register] {
          lassign $row clock_name transition side time
          set key [list $name $transition $side]
          if {$clock_name eq $name && (![info exists insertion($key)] || [tcl::mathfunc::$side $time $insertion($key)] == $time)} {
            set insertion($key) $time
          }
        }
      }
    }
    foreach key [lsort [array names insertion]] {
      puts $table [join [concat insertion $number $key $insertion($key)] \t]
    }
    puts "block timing of $mode $corner at point $number ($point)"
    incr number
  }
  close $table
  puts "block timing of $mode $corner in $work/block.tsv"
  exit 0
}

# MODEL
# The model cell stands alone in a wrapper with the block's ports, the early model read as the minimum
# library and the late one as the maximum, under the same clocks, drivers or transitions, loads, derates and
# port budgets as the block at this point, each reference pin replaced by its arrival there. A port's slack
# then moves exactly as far as the arc behind it is off, so each slack is compared within 2 ps or 2% of its
# arc. From here on an error fails this mode and corner.
proc failed {message} {
  global mode corner
  puts "LIBERTY FAIL $mode $corner: $message"
  exit 1
}

set point $::env(LIBERTY_POINT)
set models {}
foreach label {early late} {
  lappend models $::env(HANDOFF_DIR)/hae_${mode}_${corner}_$label.lib
}
foreach file [concat $models [list $work/block.tsv $work/block.sdc]] {
  if {![file readable $file]} {
    failed "$file is missing"
  }
}

set ports {}
set clock_ports {}
set block_checks {}
set block_insertion {}
set block_capacitance {}
set input [open $work/block.tsv]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  set kind [lindex $fields 0]
  if {$kind in {point reference check unclocked insertion}} {
    if {[lindex $fields 1] != $point} continue
    set fields [lreplace $fields 1 1]
  }
  switch $kind {
    point {
      set setting [lrange $fields 1 end]
    }
    reference {
      lassign $fields - pin clock transition side time
      set reference([list $pin $clock $transition $side]) $time
    }
    port {
      lappend ports [lindex $fields 1]
      set direction([lindex $fields 1]) [lindex $fields 2]
    }
    clock {
      lappend clock_ports [lindex $fields 1]
    }
    check {
      lassign $fields - port transition check clock slack arc
      dict set block_checks [list $port $transition $check $clock] $slack
    }
    unclocked {
      set block_unclocked [lindex $fields 1]
    }
    insertion {
      lassign $fields - clock transition side time
      dict set block_insertion [list $clock $transition $side] $time
    }
    capacitance {
      dict set block_capacitance [lindex $fields 1] [lindex $fields 2]
    }
    default {
      failed "unparsed line in block.tsv: $line"
    }
  }
}
close $input
if {![info exists setting]} {
  failed "point $point is not in block.tsv"
}
if {![llength $ports] || ![dict size $block_checks] || ![dict size $block_insertion] || ![dict size $block_capacitance] || ![info exists block_unclocked]} {
  failed "block.tsv is incomplete at point $point"
}
if {$setting eq "driver"} {
  set where "the SDC's driver and load"
} else {
  lassign $setting data_transition clock_transition load
  set where "data $data_transition ps, clock $clock_transition ps, load $load fF"
}

# Wrapper netlist
set buses {}
foreach name $ports {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set netlist [open $work/wrapper.v w]
puts $netlist "module hae_wrapper ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  if {[llength $bits]} {
    puts $netlist "  $direction($base\[[lindex $bits 0]\]) \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
  } else {
    puts $netlist "  $direction($base) $base;"
  }
}
puts $netlist "  hae u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
puts $netlist "endmodule"
close $netlist

if {[catch {
  set nldm $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  read_liberty -min [lindex $models 0]
  read_liberty -max [lindex $models 1]
  read_verilog $work/wrapper.v
  link_design hae_wrapper
} message]} {
  failed "cannot read the model or link the wrapper: $message"
}
foreach name $ports {
  if {[llength [get_pins -quiet u_block/$name]] != 1} {
    failed "the model has no pin $name"
  }
}

# CONSTRAINTS
# The block's constraints are read in a safe interpreter. Those on ports and clocks apply to the wrapper,
# and those on the block's own pins, cells and libraries are already inside the model. A reference pin's
# arrival goes into the port delay, late for -max and early for -min, as the timer takes it.
set reader [interp create -safe]
foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
  $reader eval [list proc get_$kind {args} "return \[lmap name \[lindex \$args end\] {list $kind \$name}\]"]
}
foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock set_driving_cell
    set_load set_case_analysis set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_clock_groups set_clock_latency set_clock_transition
    set_input_transition set_max_transition set_max_capacitance set_max_fanout} {
  $reader alias $command apply_constraint $command
}

# The objects in one word of a constraint as {kind name} pairs, or none for a plain word
proc objects {word} {
  if {[llength $word] == 2 && [lindex $word 0] in {ports pins clocks cells nets lib_cells lib_pins}} {
    return [list $word]
  }
  set found {}
  foreach element $word {
    if {$element eq $word} {
      return {}
    }
    set inner [objects $element]
    if {![llength $inner]} {
      return {}
    }
    lappend found {*}$inner
  }
  return $found
}

set skipped 0
proc apply_constraint {command args} {
  global skipped reference
  if {$command eq "current_design"} return
  set real {}
  set inside 0
  set reference_pin ""
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word eq "-reference_pin"} {
      incr i
      set reference_pin [lindex [objects [lindex $args $i]] 0 1]
      continue
    }
    set found [objects $word]
    if {![llength $found]} {
      lappend real $word
      continue
    }
    set kinds [lsort -unique [lmap object $found {lindex $object 0}]]
    set names [lmap object $found {lindex $object 1}]
    if {$kinds eq "ports"} {
      lappend real [get_ports $names]
    } elseif {$kinds eq "clocks"} {
      lappend real [get_clocks $names]
    } else {
      set inside 1
    }
  }
  if {$inside} {
    incr skipped
    return
  }
  if {$reference_pin ne ""} {
    if {"-max" ni $real && "-min" ni $real} {
      error "$command with a reference pin names neither -min nor -max"
    }
    set clock [get_full_name [lindex $real [lsearch -exact $real -clock]+1]]
    set transition [expr {"-clock_fall" in $real ? "fall" : "rise"}]
    set side [expr {"-max" in $real ? "max" : "min"}]
    set key [list $reference_pin $clock $transition $side]
    if {![info exists reference($key)]} {
      error "no arrival recorded at reference pin $reference_pin"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set real [lreplace $real 0 0 [expr {[lindex $real 0] + $sign * $reference($key)}]]
  }
  $command {*}$real
}

# The timer looks for the SDC's file and line in the call frames, which the interpreter hides.
proc ::sta::sdc_filename {} {
  return block.sdc
}
proc ::sta::sdc_file_line {} {
  return 0
}

if {[catch {
  $reader invokehidden source $work/block.sdc
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # The model's arcs carry the block's derates already.
  set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
  if {$setting ne "driver"} {
    set data_inputs {}
    set output_ports {}
    foreach name $ports {
      if {$name in $clock_ports} continue
      if {$direction($name) eq "input"} {
        lappend data_inputs $name
      } else {
        lappend output_ports $name
      }
    }
    foreach name [concat $data_inputs $clock_ports] {
      sta::set_drive_cell_cmd NULL NULL [get_ports $name] NULL 0 0 NULL rise_fall all
    }
    set_input_transition $data_transition [get_ports $data_inputs]
    set_input_transition $clock_transition [get_ports $clock_ports]
    set_load $load [get_ports $output_ports]
  }
} message]} {
  failed "cannot apply the block's constraints: $message"
}

# PORT SLACKS
set model_checks {}
foreach row [port_checks $ports $clock_ports] {
  lassign $row port transition check clock slack arc
  dict set model_checks [list $port $transition $check $clock] [list $slack $arc]
}
# A Liberty pin is one lumped capacitance, so at the SDC's driver the top's timer drives the whole routed net
# at once where the block's timer sees its wire resistance shield the far end. The tables cannot hold that
# difference, and no other drive has it, so at the driver point a difference over 2 ps or 2% is listed as
# lumped and does not fail. Missing arcs, pin capacitances and every table point are judged as usual.
set misses {}
set lumped {}
proc over {text} {
  global setting misses lumped
  if {$setting eq "driver"} {
    lappend lumped $text
  } else {
    lappend misses $text
  }
}
if {$::unclocked} {
  lappend misses "$::unclocked port paths end without a clock in the model"
}

# The kind of arc behind a check, for the largest difference of each kind
proc kind {key} {
  global direction
  lassign $key port transition check clock
  set side [expr {$check in {setup recovery} ? "late" : "early"}]
  if {$direction($port) eq "output"} {
    return "clock-to-output $side"
  } elseif {[string match "* to *" $clock]} {
    return "feedthrough $side"
  }
  return [expr {$check in {setup recovery} ? "setup" : "hold"}]
}

set largest {}
proc record {kind difference allowed text} {
  global largest
  if {![dict exists $largest $kind] || abs($difference) > abs([lindex [dict get $largest $kind] 0])} {
    dict set largest $kind [list $difference $allowed $text]
  }
}

set table [open $work/comparison_$point.tsv w]
puts $table [join {port transition check clock block model difference allowed} \t]
dict for {key block_slack} $block_checks {
  if {![dict exists $model_checks $key]} {
    lappend misses "[join $key] missing from the model (block slack [format %.2f $block_slack] ps)"
    continue
  }
  lassign [dict get $model_checks $key] model_slack arc
  set difference [expr {$model_slack - $block_slack}]
  set allowed [expr {max(2.0, 0.02 * $arc)}]
  puts $table [join [concat $key [lmap value [list $block_slack $model_slack $difference $allowed] {format %.3f $value}]] \t]
  if {abs($difference) > $allowed} {
    over "[join $key] off by [format %+.2f $difference] ps, over [format %.2f $allowed] ps (block slack [format %.2f $block_slack], model [format %.2f $model_slack])"
  }
  record [kind $key] $difference $allowed [join $key]
}
dict for {key value} $model_checks {
  if {![dict exists $block_checks $key]} {
    lappend misses "[join $key] in the model but not in the block (model slack [format %.2f [lindex $value 0]] ps)"
  }
}

# CLOCK INSERTION
# The latency that the timer reads from the model's clock tree arcs, on top of the wrapper's driver
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 3
set report [sta::redirect_string_end]
set model_insertion {}
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
  } elseif {[regexp {^(rise|fall) -> } $line -> transition]} {
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
    dict set model_insertion [list $clock $transition min] $early
    dict set model_insertion [list $clock $transition max] $late
  }
}
dict for {key block_time} $block_insertion {
  if {![dict exists $model_insertion $key]} {
    lappend misses "[join $key] clock insertion missing from the model"
    continue
  }
  set model_time [dict get $model_insertion $key]
  set difference [expr {$model_time - $block_time}]
  set allowed [expr {max(2.0, 0.02 * abs($block_time))}]
  puts $table [join [concat [lrange $key 0 1] insertion [lindex $key 2] [lmap value [list $block_time $model_time $difference $allowed] {format %.3f $value}]] \t]
  if {abs($difference) > $allowed} {
    over "[join $key] clock insertion off by [format %+.2f $difference] ps, over [format %.2f $allowed] ps (block [format %.2f $block_time], model [format %.2f $model_time])"
  }
  record insertion $difference $allowed [join $key]
}

# PIN CAPACITANCE
# Each input pin of either model against its routed net in the block, within 0.01 fF or 2%
foreach label {early late} {
  dict for {name block_value} $block_capacitance {
    set model_value [get_property [get_lib_pins hae_${mode}_${corner}_$label/hae/$name] capacitance]
    set allowed [expr {max(0.01, 0.02 * $block_value)}]
    puts $table [join [list $name - capacitance $label $block_value $model_value [format %.4f [expr {$model_value - $block_value}]] $allowed] \t]
    if {abs($model_value - $block_value) > $allowed} {
      lappend misses "$name capacitance [format %.3f $model_value] fF in the $label model, [format %.3f $block_value] fF in the block"
    }
  }
}
close $table

# RESULT
# The check names its timer, since a model that passes here has been read by this timer alone.
set timer "OpenSTA [sta::version] (sta)"
foreach kind [lsort [dict keys $largest]] {
  lassign [dict get $largest $kind] difference allowed at
  puts [format "LIBERTY LARGEST %s %s %s %s %+.3f %.2f %s" $mode $corner $point [string map {" " _} $kind] $difference $allowed $at]
}
set summary "[dict size $block_checks] port checks, [dict size $block_insertion] clock insertions and [dict size $block_capacitance] pin capacitances, $skipped constraints on block internals left to the model, $block_unclocked unclocked ends in the block, timed in $timer"
if {[llength $misses]} {
  foreach miss $misses {
    puts "LIBERTY MISS $mode $corner at $where: $miss"
  }
  failed "[llength $misses] [expr {[llength $misses] == 1 ? "miss" : "misses"}] at $where in $summary"
}
foreach text $lumped {
  puts "LIBERTY LUMPED $mode $corner at $where: $text"
}
puts "LIBERTY PASS $mode $corner point $point at $where: $summary, [llength $lumped] lumped"
