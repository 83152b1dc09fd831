# Timing ECO on the routed database: an output whose setup at SS is below its hold at FF gets SLVT buffers
# in place of LVT ones in its hold chain, one at a time, while its hold keeps its margin and its setup is
# below the goal. Then any path still short of the path goal gets SLVT cells along it in the same way, and
# the earliest macros' own clock buffers go to LVT while the clock spread is over its goal. Only masters
# change, with the same footprint and pins, so no wire moves. The stage rewrites 6_final.odb and
# 6_final.def, from which the GDS is streamed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
# The kit has one set of RC rules, so one SPEF serves both corners. It is read ahead of the constraints,
# which measure the tree's mean arrival: read after them, the fast corner's arrival came out 37 ps early
# and every output's hold that much short (run 014).
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(HAE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set hold_target $::env(HAE_ECO_HOLD_MARGIN)
set setup_goal $::env(HAE_ECO_SETUP_GOAL)

# The chain buffers of an output, from the port back towards its register
proc hold_chain {port} {
  set block [ord::get_db_block]
  set chain {}
  set driver [[[$block findBTerm $port] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match output_hold_* [$inst getName]]} {
      lappend chain $inst
    } elseif {[llength $chain] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
  }
  return $chain
}

set swapped 0
set misses 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {$setup eq "" || $setup >= min($hold, $setup_goal)} continue
  foreach inst [hold_chain $name] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} continue
    set twin [[ord::get_db] findMaster [string range $master 0 end-1]SL]
    $inst swapMaster $twin
    if {[get_property $port slack_min] < $hold_target} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      break
    }
    incr swapped
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {$setup >= min($hold, $setup_goal)} break
  }
  utl::info FLW 970 [format "ECO: %-16s setup %6.1f ps, hold %6.1f ps" $name $setup $hold]
  if {$setup < 0 || $hold < 0} {
    incr misses
  }
}
utl::info FLW 971 "ECO: $swapped chain buffers swapped to SLVT, $misses outputs still short of setup or hold."

# PATHS SHORT OF SETUP
# A path below the path goal at SS gets SLVT cells in place of LVT ones along its worst path, from the start
# forward so that cells shared by many endpoints go first, one at a time and each kept only while every path
# through it keeps the hold margin. Registers and hold buffers keep their masters, since the shift mode's hold
# is not timed in this session.
set path_goal $::env(HAE_ECO_PATH_SETUP_GOAL)
set path_hold $::env(HAE_ECO_PATH_HOLD_MARGIN)
set tried [dict create]
set path_swaps 0
while {$path_swaps < 200} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -slack_max $path_goal]
  if {![llength $paths]} break
  set path [lindex $paths 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set changed 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    set slash [string last / $pin_name]
    if {$slash < 0 || [get_property $pin direction] ne "output"} continue
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} continue
    dict set tried [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [[$inst getMaster] isSequential] || [string match hold* [$inst getName]]} continue
    set twin [[ord::get_db] findMaster [string range $master 0 end-1]SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    if {[get_property $pin slack_min] < $path_hold} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    incr path_swaps
    set changed 1
    utl::info FLW 972 [format "ECO: %s to SLVT for %s, setup %.1f ps" [$inst getName] $endpoint \
      [get_property [get_pins $endpoint] slack_max]]
    break
  }
  if {!$changed} break
}
set short [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
utl::info FLW 973 "ECO: $path_swaps path cells swapped to SLVT, $short endpoints still short of setup."

# CLOCK SPREAD
# The spread of core_clk arrivals over flops and macros at SS must stay within the skew limit, and the macros
# are meant to lead the flops. While the spread is over the goal and its earliest pin is a macro's, the first
# SLVT buffer upstream of that macro that clocks macros alone goes to LVT, kept only while every macro below
# it keeps the hold margin at its data pins. Late arrivals are used, which in this session are the slow
# corner's.
set spread_goal $::env(HAE_ECO_SPREAD_GOAL)
set macro_hold $::env(HAE_ECO_MACRO_HOLD_MARGIN)
set flop_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend flop_pins $pin
  }
}
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}

# The macros that an instance's output reaches through buffers, or nothing if it reaches anything else
proc macros_below {inst} {
  set found {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {[[$sink getMaster] isBlock]} {
      lappend found $sink
    } elseif {[string match BUF* [[$sink getMaster] getName]]} {
      set below [macros_below $sink]
      if {![llength $below]} {
        return {}
      }
      lappend found {*}$below
    } else {
      return {}
    }
  }
  return $found
}

proc macro_hold_slack {macros} {
  set worst 1e9
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
      set slack [get_property [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"] slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set spread_swaps 0
set tried [dict create]
while {$spread_swaps < 12} {
  set latest [tcl::mathfunc::max {*}[lmap pin $flop_pins { get_property $pin arrival_max_rise }]]
  set earliest ""
  set earliest_arrival 1e9
  foreach macro $macro_insts {
    set arrival [get_property [sta::find_pin "[$macro getName]/clk"] arrival_max_rise]
    if {$arrival < $earliest_arrival} {
      set earliest $macro
      set earliest_arrival $arrival
    }
  }
  set flop_earliest [tcl::mathfunc::min {*}[lmap pin $flop_pins { get_property $pin arrival_max_rise }]]
  set spread [expr {$latest - min($earliest_arrival, $flop_earliest)}]
  if {$spread <= $spread_goal || $flop_earliest <= $earliest_arrival} break
  set candidate ""
  set driver [[[$earliest findITerm clk] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set below [macros_below $inst]
    if {![llength $below]} break
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master] && ![dict exists $tried [$inst getName]]} {
      set candidate $inst
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
  }
  if {$candidate eq ""} break
  dict set tried [$candidate getName] 1
  set master [[$candidate getMaster] getName]
  $candidate swapMaster [[ord::get_db] findMaster [string range $master 0 end-2]L]
  set below [macros_below $candidate]
  utl::info FLW 976 [format "ECO: trying %s, macro hold %.1f ps" [$candidate getName] [macro_hold_slack $below]]
  if {[macro_hold_slack $below] < $macro_hold} {
    $candidate swapMaster [[ord::get_db] findMaster $master]
    continue
  }
  incr spread_swaps
  utl::info FLW 974 [format "ECO: %s to LVT, %d macros later, spread was %.1f ps" [$candidate getName] \
    [llength $below] $spread]
}
utl::info FLW 975 [format "ECO: %d clock buffers swapped to LVT, core_clk spread %.1f ps at the slow corner." \
  $spread_swaps $spread]
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
