set mode shift
set corner TT
set work $::env(SHIFT_POWER_WORK)
set library_copies [file normalize $work/libraries]
set report_file $::env(SHIFT_POWER_REPORT)
file delete -force $report_file

# BLOCK
# The routed block at TT in the shift mode's constraints, both clocks at 10 ns
source $::env(HAE_ROOT)/scripts/liberty_block.tcl
foreach clock {core_clk apb_clk} {
  set period [get_property [get_clocks $clock] period]
  if {abs($period - 10000) > 1e-3} {
    error "shift_power: $clock has a period of $period ps, not the shift clock's 10000 ps"
  }
}

# ACTIVITY
read_vcd -scope scan_flush_tb/dut $::env(SHIFT_POWER_VCD)

# Every input and every net driver must take its activity from the simulation, or the timer would fill
# in its own default. Register clock pins take the clocks' own activity, which is the same 10 ns.
set driven 0
set unread {}
set drivers [all_inputs]
foreach net [get_nets *] {
  lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
}
foreach driver $drivers {
  incr driven
  if {[lindex [get_property $driver activity] 2] ni {vcd clock}} {
    dict set unread [get_full_name $driver] $driver
  }
}
# A VCD of another netlist or scope leaves most drivers without activity, and stops here.
if {$driven == 0 || [dict size $unread] > $driven / 10} {
  error "shift_power: [dict size $unread] of $driven drivers have no activity from the VCD, first [lrange [dict keys $unread] 0 4]"
}

# The macro models leave their read data unknown in every cycle without a read, and their contents are
# unknown too, so the VCD holds no activity for rd_out and the gates that it alone decides. Those drivers
# are given no switching. Registers shift in every cycle, so any register or other driver without activity
# stops the run.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
if {[llength $macros] != 18} {
  error "shift_power: [llength $macros] SRAM macros found, not 18"
}
set unknown {}
foreach inst $macros {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[dict exists $unread [get_full_name $pin]]} {
      dict set unknown [get_full_name $pin] $pin
      dict unset unread [get_full_name $pin]
    }
  }
}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set grown 1
while {$grown} {
  set grown 0
  dict for {name pin} $unread {
    if {[dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $input]
      if {$net eq ""} {
        continue
      }
      foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[dict exists $unknown [get_full_name $source]]} {
          dict set unknown $name $pin
          dict unset unread $name
          set grown 1
          break
        }
      }
      if {[dict exists $unknown $name]} {
        break
      }
    }
  }
}
if {$driven == 0 || [dict size $unread]} {
  error "shift_power: [dict size $unread] of $driven drivers have no activity from the VCD, first [lrange [dict keys $unread] 0 4]"
}
if {[dict size $unknown]} {
  set_power_activity -pins [dict values $unknown] -activity 0 -duty 0.5
}

# Mean select rate of the macros over the window, from the duty of each ce_in
set selects 0.0
foreach inst $macros {
  set selects [expr {$selects + [lindex [get_property [get_pins [get_full_name $inst]/ce_in] activity] 1]}]
}

# POWER
with_output_to_variable text { report_power -digits 6 }
puts $text
set groups {}
foreach {group name} {Sequential sequential Combinational combinational Clock clock Macro macro Total total} {
  set number {([-+0-9.eE]+)}
  if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $text -> internal switching leakage total]} {
    error "shift_power: no $group line in the power report"
  }
  dict set groups $name [list $internal $switching $leakage $total]
}
set total [lindex [dict get $groups total] 3]
if {!($total > 0)} {
  error "shift_power: total power $total W"
}

# REPORT
set output [open $report_file.[pid] w]
puts $output "shift power at $corner: [file normalize $::env(LIBERTY_ODB)]"
puts $output "parasitics: [file normalize $spef]"
puts $output "activity: $::env(SHIFT_POWER_WINDOW)"
puts $output "annotated: [expr {$driven - [dict size $unknown]}] of $driven inputs and net drivers from the VCD, [dict size $unknown] behind unknown macro read data without switching"
puts $output ""
puts $output [format "%-26s %10s %10s %10s %10s" group internal switching leakage total]
foreach name {sequential combinational clock macro total} {
  set label [expr {$name eq "macro" ? "macro (Liberty, estimate)" : $name}]
  puts -nonewline $output [format "%-26s" $label]
  foreach value [dict get $groups $name] {
    puts -nonewline $output [format " %10.3f" [expr {$value * 1e3}]]
  }
  puts $output ""
}
puts $output "(mW)"
puts $output ""
puts $output [format "macro selects: %.3f a cycle over %d macros (mean ce_in duty summed)" $selects [llength $macros]]
puts $output [format "SHIFT POWER PASS: %.3f mW at TT" [expr {$total * 1e3}]]
close $output
file rename -force $report_file.[pid] $report_file
