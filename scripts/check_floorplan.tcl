source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(HAE_SDC)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Prints a figure and counts it as a failure when it is outside its bounds.
proc figure {name value low high} {
  upvar failures failures
  set verdict [expr {$value >= $low && $value <= $high ? "ok" : "FAIL"}]
  puts [format "%-44s %12.3f   %s (%s to %s)" $name $value $verdict $low $high]
  if {$verdict eq "FAIL"} { incr failures }
}

# Counts a failure with its reason.
proc miss {text} {
  upvar failures failures
  puts "FAIL $text"
  incr failures
}

# OUTLINE
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $micron}]
set core_height [expr {[$core dy] / $micron}]
figure "core width (um)" $core_width 0 1e9
figure "core height (um)" $core_height 0 1e9
figure "aspect, east-west over north-south" [expr {$core_width / $core_height}] 1.58 1.62

# UTILIZATION
# The outline rests on the scan netlist's cells over the core less the macros, read from the
# floorplan database. Taps and end caps are not counted. The placed design adds port, scan enable
# and repair buffers on top.
proc cell_areas {block} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
lassign [cell_areas [[$floorplan_db getChip] getBlock]] scan_area
lassign [cell_areas $block] cell_area macro_area
set free_area [expr {$core_width * $core_height - $macro_area}]
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked_area [expr {$blocked_area + [$box getDX] * [$box getDY] / $micron / $micron}]
}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
figure "macro area (um2)" $macro_area 11938 11939
figure "scan netlist cell area (um2)" $scan_area 0 1e9
figure "utilization of the scan netlist (%)" [expr {100 * $scan_area / $free_area}] 51.5 54.5
figure "placed cell area (um2)" $cell_area 0 1e9
figure "placed utilization (%)" [expr {100 * $cell_area / $free_area}] 0 65
figure "placed density without keep-outs (%)" [expr {100 * $cell_area / ($free_area - $blocked_area)}] 0 70

# MACROS
# Two rows of nine, flush with the north and south core edges, inside the core and apart.
# West to east: pins east, west, east, west, west (template buffer), east, west, east, west.
set row_groups {
  north {u_capture*seg_a* u_capture*seg_a* u_capture*seg_a* u_capture*seg_a* u_template* u_accum* u_accum* u_accum* u_accum*}
  south {u_capture*seg_b* u_capture*seg_b* u_capture*seg_b* u_capture*seg_b* u_template* u_accum* u_accum* u_accum* u_accum*}
}
set bank_indices {north {0 1 2 3} south {4 5 6 7}}
set pin_sides {east west east west west east west east west}
set pin_side_of {R0 west MX west MY east R180 east}
set row_orientations {north {R180 MX} south {R0 MY}}
figure "macros" [llength $macros] 18 18
foreach {row groups} $row_groups {
  set members {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {($row eq "north" && [$box yMax] == [$core yMax]) || ($row eq "south" && [$box yMin] == [$core yMin])} {
      lappend members [list [$box xMin] $inst]
    }
  }
  set members [lsort -integer -index 0 $members]
  figure "macros flush with the $row core edge" [llength $members] 9 9
  set previous ""
  set banks {}
  foreach member $members group $groups side $pin_sides {
    set inst [lindex $member 1]
    if {$inst eq ""} break
    set name [$inst getName]
    set orientation [$inst getOrient]
    if {![string match $group $name]} { miss "$row row: $name stands where $group belongs" }
    if {$orientation ni [dict get $row_orientations $row]} { miss "$name is $orientation in the $row row" }
    if {[dict get $pin_side_of $orientation] ne $side} { miss "$name has its pins on the wrong side" }
    if {[string match u_accum* $name]} { lappend banks [lindex [regexp -all -inline {\d+} $name] end] }
    if {$previous ne ""} {
      set gap [expr {([[$inst getBBox] xMin] - [[$previous getBBox] xMax]) / $micron}]
      set facing [expr {[dict get $pin_side_of [$previous getOrient]] eq "east" || $side eq "west"}]
      if {$gap < 0} { miss "$name overlaps [$previous getName]" }
      if {!$facing && $gap != 0} { miss "backs of [$previous getName] and $name are [format %.3f $gap] um apart" }
      if {$facing && $gap < 5} { miss "pin channel before $name is [format %.3f $gap] um wide" }
    }
    set previous $inst
  }
  if {$banks ne [dict get $bank_indices $row]} { miss "$row row holds banks $banks" }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "[$inst getName] is [$inst getPlacementStatus]"
  }
}

# KEEP-OUTS
# Each macro has a placement blockage along its pin edge, as wide as the flow's keep-out and as tall
# as the macro, and no standard cell stands on a macro or a blockage once the cells are legalized.
set keepout [expr {round($::env(HAE_MACRO_KEEPOUT) * $micron)}]
set strips 0
foreach inst $macros {
  set box [$inst getBBox]
  set side [dict get $pin_side_of [$inst getOrient]]
  set edge [expr {$side eq "west" ? [$box xMin] - $keepout : [$box xMax]}]
  set found 0
  foreach blockage [$block getBlockages] {
    set strip [$blockage getBBox]
    if {[$strip xMin] == $edge && [$strip getDX] == $keepout && [$strip yMin] == [$box yMin] && [$strip yMax] == [$box yMax]} {
      set found 1
    }
  }
  if {!$found} { miss "[$inst getName] has no keep-out strip at its pin edge" }
  incr strips $found
}
figure "keep-out strips at macro pin edges" $strips 18 18
set obstacles [concat [lmap inst $macros { $inst getBBox }] [lmap blockage [$block getBlockages] { $blockage getBBox }]]
set site [[lindex [$block getRows] 0] getSite]
set off_grid 0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    incr off_grid
  }
  foreach obstacle $obstacles {
    if {[$box xMin] < [$obstacle xMax] && [$box xMax] > [$obstacle xMin] && [$box yMin] < [$obstacle yMax] && [$box yMax] > [$obstacle yMin]} {
      incr intruders
      break
    }
  }
}
if {$off_grid} {
  puts "cells on macros or keep-outs: not judged, $off_grid cells are not legalized yet"
} else {
  figure "cells on macros or keep-outs" $intruders 0 0
}

# TAPS
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set untapped 0
set rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1 }
    }
  }
  if {!$found} { incr untapped }
}
figure "rows" $rows 1 1e9
figure "rows without a tap" $untapped 0 0

# PINS
set edges {
  west  {ddc_*}
  east  {dma_*}
  north {core_clk core_rst_n apb_* hop_*}
  south {test_mode scan_en scan_in* scan_out*}
}
set die [$block getDieArea]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set side ""
  if {[$box xMin] == [$die xMin]} { set side west }
  if {[$box xMax] == [$die xMax]} { set side east }
  if {[$box yMax] == [$die yMax]} { set side north }
  if {[$box yMin] == [$die yMin]} { set side south }
  set name [$bterm getName]
  set wanted ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $edge }
    }
  }
  if {$side ne $wanted} {
    miss "pin $name is on the '$side' edge, not the $wanted edge"
    incr misplaced
  }
}
figure "pins off their edge" $misplaced 0 0
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
figure "core_clk from the north centre (um)" [expr {abs([$clock_box xCenter] - [$die xCenter]) / $micron}] 0 1.0

# ROUTING LAYERS
# Signals route on M2 to M7, pins included; M8 and M9 carry supply only, and the supply pins are on M9.
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  miss "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set signal_layers {M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} { miss "supply pin [$bterm getName] on $layer" }
      } elseif {$layer ni $signal_layers} {
        miss "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} { miss "signal net [$net getName] has special wiring" }
}

# SUPPLY PINS
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} { incr open_supply }
  }
}
figure "supply pins off their supply net" $open_supply 0 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { miss "$net grid: $message" }
}

# SCAN CHAINS
# At most the flow's length, each in one clock domain, the chains shared between the domains in
# proportion to their flops, every scan flop in one chain, and the netlist wired as the order says.
set domain {}
foreach clock {core_clk apb_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {[string match SDF* [[[sta::sta_to_db_inst $cell] getMaster] getName]]} { dict set domain [get_full_name $cell] $clock }
  }
}
set chain_file [open $::env(CHECK_CHAINS)]
set chains {}
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) (\S+)} $line -> index clock]} {
    dict set chains $index [list $clock {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $index $name
  }
}
close $chain_file
set seen {}
set longest 0
set per_domain {core_clk 0 apb_clk 0}
dict for {index chain} $chains {
  set clock [lindex $chain 0]
  set flops [lrange $chain 2 end]
  set longest [expr {max($longest, [llength $flops])}]
  dict incr per_domain $clock
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach name $flops {
    set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$flop eq "NULL"} { miss "chain $index: no flop $name"; break }
    if {[dict exists $seen $name]} { miss "$name is on two chains" }
    dict set seen $name 1
    if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} { miss "chain $index ($clock) holds $name" }
    set source [[$flop findITerm SI] getNet]
    while {$source ne $net && [$source getFirstOutput] ne "NULL" && [regexp {^BUF} [[[[$source getFirstOutput] getInst] getMaster] getName]]} {
      set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
    }
    if {$source ne $net} { miss "chain $index: $name is not fed by the flop before it" }
    set net [[$flop findITerm QN] getNet]
  }
  set source [[$block findBTerm "scan_out\[$index\]"] getNet]
  while {$source ne $net && [$source getFirstOutput] ne "NULL" && [regexp {^BUF} [[[[$source getFirstOutput] getInst] getMaster] getName]]} {
    set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
  }
  if {$source ne $net} { miss "chain $index does not end at scan_out\[$index\]" }

  # A first stage takes its data from the other domain or a reset pin and drives the second alone.
  set last [lindex $flops end]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]} }]
  set foreign 0
  foreach source [get_fanin -to [get_pins $last/D] -startpoints_only -flat] {
    set source_name [get_full_name $source]
    set source_cell [file dirname $source_name]
    if {$source_name in {core_rst_n apb_rst_n} || ([dict exists $domain $source_cell] && [dict get $domain $source_cell] ne $clock)} {
      set foreign 1
    }
  }
  if {$foreign && [llength [lsearch -all $loads D]] == 1 && [llength $loads] <= 2} {
    miss "chain $index ends on $last, a synchronizer's first stage"
  }
}
figure "scan flops on chains" [dict size $seen] [dict size $domain] [dict size $domain]
figure "longest chain" $longest 1 $::env(HAE_SCAN_MAX_LENGTH)
figure "chains" [dict size $chains] $::env(HAE_SCAN_CHAINS) $::env(HAE_SCAN_CHAINS)
set flop_total [dict size $domain]
foreach clock {core_clk apb_clk} {
  set flops [llength [lmap {name flop_clock} $domain { expr {$flop_clock eq $clock ? $name : [continue]} }]]
  set share [expr {double($::env(HAE_SCAN_CHAINS)) * $flops / $flop_total}]
  figure "$clock chains ($flops flops)" [dict get $per_domain $clock] [expr {floor($share)}] [expr {ceil($share)}]
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
