source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(CLOCK_CORNER)
set failures 0

# The summary also goes to CLOCK_SUMMARY when it is set, appended after the other corners.
set summary [expr {[info exists ::env(CLOCK_SUMMARY)] ? [open $::env(CLOCK_SUMMARY) a] : ""}]
proc say {line} {
  puts $line
  if {$::summary ne ""} {
    puts $::summary $line
  }
}

# Prints a figure and counts it as a failure when it is outside its bounds.
proc figure {name value low high unit} {
  upvar #0 failures failures
  set verdict [expr {$value >= $low && $value <= $high ? "ok" : "FAIL"}]
  set bounds [expr {$low == -Inf ? "at most $high" : ($high == Inf ? "at least $low" : "$low to $high")}]
  say [format "%-52s %9.1f %-4s %-4s (%s)" $name $value $unit $verdict $bounds]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# LIBRARIES AND LAYOUT
# One corner a session, so that no figure mixes corners.
set prefixes {slow WC typical TC fast BC}
if {![dict exists $prefixes $corner]} {
  error "clock_report: unknown corner $corner (slow, typical or fast)"
}
foreach library [concat $::env([dict get $prefixes $corner]_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)

# PARASITICS AND CONSTRAINTS
# The parasitics come first, since the SDC measures the tree's mean arrival. The constraints are the
# sign-off view of the functional mode: the scan enable is held at 0 and the tree is built.
set spef [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" ? $::env(CLOCK_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
read_spef $spef
unset -nocomplain ::env(HAE_FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HAE_SDC)
say "clock report at $corner: [file tail $::env(CLOCK_ODB)], parasitics [file normalize $spef]"

# ARRIVALS
# Each pin's rising-edge arrival is taken midway between its early and late arrival, that is
# without the derates.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    error "clock_report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [sta::find_pin "[$inst getName]/clk"]
  }
}

# Register clock pins of a clock. all_registers also returns the clock gates and the macros, which are
# left out here.
proc flop_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# INSERTION AND SKEW
# Skew is the spread of arrivals over all flops and macro clock pins of the clock.
set listing {}
foreach clock {core_clk apb_clk} {
  set flops [flop_pins $clock]
  set macros [expr {$clock eq "core_clk" ? $macro_pins : {}}]
  if {![llength $flops]} {
    error "clock_report: $clock reaches no flop"
  }
  set flop_arrivals [lmap pin $flops { arrival $pin }]
  set macro_arrivals [lmap pin $macros { arrival $pin }]
  set flop_mean [mean $flop_arrivals]
  foreach pin $flops time $flop_arrivals {
    lappend listing [list $clock register [get_full_name $pin] $time [expr {$time - $flop_mean}]]
  }
  foreach pin $macros time $macro_arrivals {
    lappend listing [list $clock macro [get_full_name $pin] $time [expr {$time - $flop_mean}]]
  }
  set all [concat $flop_arrivals $macro_arrivals]
  set latest [tcl::mathfunc::max {*}$all]
  set earliest [tcl::mathfunc::min {*}$all]
  say "$clock: [llength $flops] flops, [llength $macros] macro clock pins"
  figure "$clock insertion delay, maximum" $latest -Inf 350 ps
  figure "$clock insertion delay, mean" [mean $all] -Inf 350 ps
  figure "$clock insertion delay, minimum" $earliest 0 350 ps
  figure "$clock skew (spread of arrivals)" [expr {$latest - $earliest}] -Inf 80 ps
  if {[llength $macros]} {
    figure "$clock macro clock pins, maximum" [tcl::mathfunc::max {*}$macro_arrivals] -Inf 350 ps
    figure "$clock macro clock pins, minimum" [tcl::mathfunc::min {*}$macro_arrivals] 0 350 ps
    # The clock plan puts the macros about 30 ps ahead of the flops.
    figure "$clock macro mean ahead of flop mean" [expr {[mean $flop_arrivals] - [mean $macro_arrivals]}] 15 45 ps
  }
}

# PER-PIN LISTING
# Every flop and macro clock pin with its arrival, for the hand-off, when CLOCK_PINS names a file. The
# last line counts the pins, so that a cut file can be told from a whole one.
if {[info exists ::env(CLOCK_PINS)]} {
  set file [open $::env(CLOCK_PINS) w]
  puts $file "# clock arrivals at $corner in ps, midway between early and late: clock, kind, pin, arrival, arrival less the clock's flop mean"
  set counts {register 0 macro 0}
  foreach row $listing {
    lassign $row clock kind pin time offset
    puts $file [format "%s %s %s %.1f %.1f" $clock $kind $pin $time $offset]
    dict incr counts $kind
  }
  puts $file "# end: [dict get $counts register] register and [dict get $counts macro] macro clock pins"
  close $file
}

# PORT REGISTERS
# Port budgets count from the mean arrival of the registers (macros aside). The neighbours' trees end
# at 350 ps, and the margin the SDC adds is 350 ps less that mean, which must not be negative.
set register_mean [mean [lmap pin [flop_pins core_clk] { arrival $pin }]]
set core_flops {}
foreach pin [flop_pins core_clk] {
  dict set core_flops [get_full_name [$pin instance]] $pin
}
set port_registers {}
set held [get_ports {core_clk apb_clk test_mode scan_en}]
foreach port [all_inputs] {
  if {[lsearch -exact [lmap held_port $held { get_full_name $held_port }] [get_full_name $port]] >= 0} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $core_flops $name]} {
      dict set port_registers $name [dict get $core_flops $name]
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $core_flops $name]} {
      dict set port_registers $name [dict get $core_flops $name]
    }
  }
}
if {![dict size $port_registers]} {
  error "clock_report: no core_clk register on a port path"
}
set port_arrivals [lmap pin [dict values $port_registers] { arrival $pin }]
say "core_clk port registers: [dict size $port_registers]"
figure "core_clk register mean (the SDC's reference)" $register_mean -Inf 350 ps
figure "core_clk port register mean" [mean $port_arrivals] -Inf 350 ps
say [format "%-52s %9.1f ps" "core_clk port register mean less register mean" [expr {[mean $port_arrivals] - $register_mean}]]

# HOLD BUFFERS
# Hold buffers are the timing repair's hold* instances and the output hold chains of the clock tree
# step. Standard-cell area leaves out macros, fill, decaps and taps.
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(hold|output_hold_)} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
say [format "standard cells %.1f um2, hold buffers %d on %.1f um2" $cell_area $hold_count $hold_area]
figure "hold buffer share of standard-cell area" [expr {100 * $hold_area / $cell_area}] -Inf 10 %

if {$failures} {
  say "clock report at $corner: $failures misses"
} else {
  say "clock report at $corner: every figure within its target"
}
if {$summary ne ""} {
  close $summary
}
if {$failures} {
  exit 1
}
