set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set trunk_master [[ord::get_db] findMaster $::env(HAE_TRUNK_BUFFER)]
set macro_master [[ord::get_db] findMaster $::env(HAE_MACRO_BUFFER)]
set pad_master [[ord::get_db] findMaster $::env(HAE_PAD_BUFFER)]

source $::env(HAE_ROOT)/flow/cts_procs.tcl

# The clock pins at the ends of a clock net, through its buffers and inverters.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Late arrival of the clock's rising edge at each pin, in ps, the worst over the loaded corners.
proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}

# A pad buffer in front of a pin, beside it; the pin's net then drives the pad.
proc insert_pad {iterm master {prefix clock_pad} {type CLOCK}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set name ${prefix}_[incr ::pad_count($prefix)]
  lassign [[$iterm getInst] getLocation] x y
  set output [clock_buffer $name $master [$iterm getNet] [expr {double($x) / $micron}] [expr {double($y) / $micron}] $type]
  $iterm disconnect
  $iterm connect $output
  return [$block findInst ${name}_buffer]
}

proc remove_pad {pad iterm} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  $iterm connect $input
}

# Sets the chain of pads in front of a root pin to a count, adding or removing pads at its upstream
# end, and returns the chain from the root up.
proc set_pads {root pads count master {prefix clock_pad} {type CLOCK}} {
  while {[llength $pads] < $count} {
    set pin [expr {[llength $pads] ? [[lindex $pads end] findITerm A] : $root}]
    lappend pads [insert_pad $pin $master $prefix $type]
  }
  while {[llength $pads] > $count} {
    set pad [lindex $pads end]
    set pads [lrange $pads 0 end-1]
    remove_pad $pad [expr {[llength $pads] ? [[lindex $pads end] findITerm A] : $root}]
  }
  return $pads
}

# Pads a root pin with the count of pads that brings its sinks' mean arrival nearest the target.
# The count is found from the mean delay of the pads inserted so far.
proc pad_to_target {root sinks target master} {
  set unpadded [mean_arrival $sinks]
  set arrival $unpadded
  set pads {}
  set count [expr {$unpadded < $target ? 1 : 0}]
  for {set round 0} {$round < 4 && $count != [llength $pads]} {incr round} {
    set pads [set_pads $root $pads $count $master]
    estimate_parasitics -placement
    set arrival [mean_arrival $sinks]
    if {![llength $pads] || $arrival <= $unpadded} break
    set step [expr {($arrival - $unpadded) / [llength $pads]}]
    set count [expr {max(0, int(round(($target - $unpadded) / $step)))}]
  }
  return [list [llength $pads] $arrival]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FLOP GROUPS
# Each quadrant tap and each clock gate roots a subtree of its own. The earlier subtrees are padded
# at their roots to the latest one's mean arrival.
set groups {}
foreach net [$block getNets] {
  if {[string match clock_tap_* [$net getName]]} {
    dict set groups [$net getName] [list [[$net getFirstOutput] getInst] [tree_sinks $net]]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set groups [$inst getName] [list $inst [tree_sinks [[$inst findITerm GCLK] getNet]]]
  }
}
set latest 0.0
dict for {name group} $groups {
  set arrival [mean_arrival [lindex $group 1]]
  utl::info FLW 941 "[format {%-32s %5d sinks, mean arrival %6.1f ps} $name [llength [lindex $group 1]] $arrival]"
  set latest [expr {max($latest, $arrival)}]
}
dict for {name group} $groups {
  lassign $group inst sinks
  set root [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  lassign [pad_to_target $root $sinks $latest $pad_master] pads arrival
  utl::info FLW 942 "[format {%-32s %2d pads, mean arrival %6.1f ps} $name $pads $arrival]"
}
set flops {}
dict for {name group} $groups {
  lappend flops {*}[lindex $group 1]
}
estimate_parasitics -placement
set flop_mean [mean_arrival $flops]

# MACRO BRANCHES
# Macro clock pins within a cluster span in one row share a buffer beside them. Each half of each
# macro row has a branch from the centre, and every cluster is padded to arrive the macro lead
# ahead of the flops' mean.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL"} {
    lappend macro_pins [$inst findITerm clk]
  }
}
set centre [$block findNet clock_centre]
lassign [[[$centre getFirstOutput] getInst] getLocation] centre_x centre_y
set centre_x [expr {$centre_x / $micron}]
set centre_y [expr {$centre_y / $micron}]
set core [$block getCoreArea]
set quarter_x [expr {[$core dx] / 4 / $micron}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $micron}]

set located {}
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
  lappend located [list [expr {$y < $centre_y ? "south" : "north"}] $x $y $iterm]
}
set span $::env(HAE_MACRO_CLUSTER_SPAN)
set clusters {}
foreach entry [lsort -index 0 [lsort -index 1 -real $located]] {
  lassign $entry row x y iterm
  set last [lindex $clusters end]
  if {[llength $last] && [lindex $last 0] eq $row && $x - [lindex $last 1] <= $span} {
    lset clusters end 2 [concat [lindex $last 2] [list [list $x $y $iterm]]]
  } else {
    lappend clusters [list $row $x [list [list $x $y $iterm]]]
  }
}

set branches {}
set index 0
set cluster_roots {}
foreach cluster $clusters {
  lassign $cluster row first members
  set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
  set y [lindex $members 0 1]
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set toward_band [expr {$row eq "north" ? -2 * $row_height : 2 * $row_height}]
  if {![dict exists $branches $row$side]} {
    set branch_x [expr {$centre_x + ($side eq "west" ? -1 : 1) * $quarter_x}]
    dict set branches $row$side [clock_buffer clock_macro_${row}_$side $trunk_master $centre $branch_x [expr {$y + $toward_band}]]
  }
  set net [clock_buffer clock_macro_$index $macro_master [dict get $branches $row$side] $x [expr {$y + $toward_band}]]
  foreach member $members {
    [lindex $member 2] connect $net
  }
  lappend cluster_roots [list clock_macro_$index [[$block findInst clock_macro_${index}_buffer] findITerm A] [lmap member $members { lindex $member 2 }]]
  incr index
}

set macro_target [expr {$flop_mean - $::env(HAE_MACRO_LEAD)}]
foreach root $cluster_roots {
  lassign $root name pin sinks
  lassign [pad_to_target $pin $sinks $macro_target $pad_master] pads arrival
  utl::info FLW 943 "[format {%-32s %d macro pins, %2d pads, mean arrival %6.1f ps, target %6.1f ps} $name [llength $sinks] $pads $arrival $macro_target]"
}
utl::info FLW 944 "[llength $macro_pins] macro clock pins in [llength $clusters] clusters, flop mean arrival [format %.1f $flop_mean] ps."

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(HAE_SDC)
estimate_parasitics -placement

# OUTPUT HOLD
# Our tree ends well ahead of the neighbours' 350 ps at FF, so every core_clk output must hold for the
# difference after our clock. Repair met it with buffers shared with other paths, 80 ps past the
# need, and broke setup at SS. Each output gets its own chain here, ahead of its port buffer. The
# chain is LVT, whose delay at SS is about 2.2 times that at FF; SLVT's is 3 times.
# The chains aim at their own hold margin and stop where setup at SS would fall below its floor.
set hold_master [[ord::get_db] findMaster $::env(HAE_OUTPUT_HOLD_BUFFER)]
set setup_floor $::env(HAE_OUTPUT_SETUP_FLOOR)
set chains {}
set targets {}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set hold_target [expr {[string match scan_out* $name] ? $::env(HAE_SCAN_OUTPUT_HOLD_MARGIN) : $::env(HAE_OUTPUT_HOLD_MARGIN)}]
  set hold [get_property $port slack_min]
  set setup [get_property $port slack_max]
  set driver [[[$block findBTerm $name] getNet] getFirstOutput]
  if {$hold eq "" || $hold >= $hold_target || $driver eq "NULL"} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  dict set chains $name [list [[$driver getInst] findITerm A] $hold $setup {}]
  dict set targets $name $hold_target
}

# The first count comes from the pad's Liberty delay at the fast corner. Later counts come from each
# chain's own delay, measured once the chains are legalized: chains stacked on one spot measured
# 40 ps at FF short of the same chains placed (run 014).
set library_step [expr {$::env(HAE_OUTPUT_HOLD_STEP)}]
dict for {port chain} $chains {
  lassign $chain root hold setup pads
  set count [expr {int(ceil(([dict get $targets $port] - $hold) / $library_step))}]
  dict set chains $port [list $root $hold $setup [set_pads $root $pads $count $hold_master output_hold SIGNAL]]
}
for {set round 1} {$round <= 2} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  dict for {port chain} $chains {
    lassign $chain root hold setup pads
    if {![llength $pads]} continue
    set hold_step [expr {([get_property [get_ports $port] slack_min] - $hold) / [llength $pads]}]
    set setup_step [expr {($setup - [get_property [get_ports $port] slack_max]) / [llength $pads]}]
    if {$hold_step <= 1} continue
    set count [expr {int(ceil(([dict get $targets $port] - $hold) / $hold_step))}]
    if {$setup_step > 1} {
      set count [expr {min($count, int(floor(($setup - $setup_floor) / $setup_step)))}]
    }
    set count [expr {max(0, $count)}]
    dict set chains $port [list $root $hold $setup [set_pads $root $pads $count $hold_master output_hold SIGNAL]]
  }
}
detailed_placement
estimate_parasitics -placement
set inserted [tcl::mathop::+ 0 {*}[lmap chain [dict values $chains] { llength [lindex $chain 3] }]]
utl::info FLW 945 "[dict size $chains] outputs padded for hold with $inserted buffers."
foreach port [get_ports -filter "direction == output"] {
  utl::info FLW 946 [format "%-16s setup %6.1f ps, hold %6.1f ps" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
