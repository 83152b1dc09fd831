source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {round($::env(HAE_ECO_REACH) * $micron)}]
source $::env(HAE_ROOT)/flow/eco_wiring.tcl
source $::env(HAE_ROOT)/flow/eco_route_held.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

proc um {dbu} {
  return [format %.2f [expr {$dbu / double($::micron)}]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BASE LAYERS
# A metal-only change keeps every instance, fill included, with its master, place and orientation.
proc base_layers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc check_base_layers {step} {
  global start_cells
  set cells [base_layers]
  set changed {}
  dict for {name cell} $start_cells {
    if {![dict exists $cells $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $cells $name] ne $cell} {
      lappend changed "$name is [dict get $cells $name], was $cell"
    }
  }
  dict for {name cell} $cells {
    if {![dict exists $start_cells $name]} {
      lappend changed "$name added"
    }
  }
  if {[llength $changed] > 0} {
    utl::error FLW 950 "ECO: [llength $changed] cells differ from the start $step: [lrange $changed 0 9]"
  }
  utl::info FLW 951 "ECO: [dict size $cells] cells with the start's masters and places $step"
}

set start_cells [base_layers]

# CHANGE FILE
# HAE_ECO_CHANGE is a Tcl file, sourced here, whose operations each put one spare gate into the netlist:
#
#   gate NET TYPE {PIN SOURCE ...} LOAD ...
#
# A free spare of master TYPE drives the new net NET, and every LOAD (INSTANCE/PIN) moves onto NET. Each PIN
# leaves the spare's tie net for SOURCE: a net, INSTANCE/PIN for that pin's net in the start database, or
# "old" for the net that the loads leave. Inputs not listed stay tied. A gate may have no loads when later
# gates read NET. The file may query the database to find names. The spare must lie within HAE_ECO_REACH um
# of the pins that NET drives, or the stage stops, and a used spare stays dont_touch.
set operations {}
proc gate {net type inputs args} {
  lappend ::operations [dict create net $net type $type inputs $inputs loads $args]
}
source $::env(HAE_ECO_CHANGE)
if {[llength $operations] == 0} {
  utl::error FLW 952 "ECO: no operation in $::env(HAE_ECO_CHANGE)."
}

proc pin_of {path} {
  set split [string last / $path]
  set inst [[ord::get_db_block] findInst [string range $path 0 [expr {$split - 1}]]]
  if {$split < 0 || $inst eq "NULL" || [set pin [$inst findITerm [string range $path [expr {$split + 1}] end]]] eq "NULL"} {
    utl::error FLW 953 "ECO: no pin $path."
  }
  return $pin
}

proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
}

# SPARES
# A spare is free while every input is on its group's tie net and its output is open.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]] || [string match *_tie [$inst getName]]} continue
  set free 1
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] && ![$pin isOutputSignal]} continue
    set net [$pin getNet]
    if {[$pin isOutputSignal]} {
      set free [expr {$free && $net eq "NULL"}]
    } elseif {$net eq "NULL" || [$net getFirstOutput] eq "NULL" ||
              ![regexp {^spare_\d+_tie$} [[[$net getFirstOutput] getInst] getName]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
utl::info FLW 954 "ECO: free spares [lsort -stride 2 [dict map {type insts} $spares {llength $insts}]]"

# OPERATIONS
# Sources are read from the start database, before any edit.
set names [lmap operation $operations {dict get $operation net}]
set readers {}
set index 0
foreach operation $operations {
  dict with operation {
    set master [$db findMaster $type]
    if {$master eq "NULL"} {
      utl::error FLW 955 "ECO: no master $type for $net."
    }
    if {[$block findNet $net] ne "NULL" || [$block findInst $net] ne "NULL" || [llength [lsearch -all -exact $names $net]] > 1} {
      utl::error FLW 955 "ECO: the name $net is taken."
    }
    set old ""
    foreach load $loads {
      set load_net [[pin_of $load] getNet]
      if {$load_net eq "NULL" || ($old ne "" && $load_net ne $old)} {
        utl::error FLW 955 "ECO: the loads of $net do not share one net."
      }
      set old $load_net
    }
    set sources {}
    foreach {pin source} $inputs {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} {
        utl::error FLW 955 "ECO: $type has no input $pin."
      }
      if {$source eq "old"} {
        if {$old eq ""} {
          utl::error FLW 955 "ECO: $net reads the old net but has no loads."
        }
        lappend sources $pin [$old getName]
      } elseif {$source in $names} {
        lappend sources $pin $source
        dict lappend readers $source [list $index $pin]
      } elseif {[$block findNet $source] ne "NULL"} {
        lappend sources $pin $source
      } elseif {[[pin_of $source] getNet] ne "NULL"} {
        lappend sources $pin [[[pin_of $source] getNet] getName]
      } else {
        utl::error FLW 955 "ECO: $source is not connected."
      }
    }
  }
  lset operations $index [dict replace $operation sources $sources]
  incr index
}

# MAPPING
# Each gate's target is the mean of the pins that its net will drive: its loads, and the inputs of the
# spares that later gates read it with. So gates are mapped from the loads back, and in each round the
# nearest pairs of gate and free spare are taken first.
set mapped {}
set taken {}
set pending {}
for {set index 0} {$index < [llength $operations]} {incr index} {
  lappend pending $index
}
while {[llength $pending] > 0} {
  set ready {}
  foreach index $pending {
    set operation [lindex $operations $index]
    set points [lmap load [dict get $operation loads] {centre [[pin_of $load] getBBox]}]
    set waiting 0
    foreach reader [expr {[dict exists $readers [dict get $operation net]] ? [dict get $readers [dict get $operation net]] : {}}] {
      lassign $reader reader_index pin
      if {![dict exists $mapped $reader_index]} {
        set waiting 1
        break
      }
      lappend points [centre [[[lindex [dict get $mapped $reader_index] 0] findITerm $pin] getBBox]]
    }
    if {$waiting} continue
    if {[llength $points] == 0} {
      utl::error FLW 956 "ECO: [dict get $operation net] drives nothing."
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    dict set ready $index [list $x $y [llength $points]]
  }
  if {[dict size $ready] == 0} {
    utl::error FLW 956 "ECO: the gates of [lmap index $pending {dict get [lindex $operations $index] net}] read each other."
  }

  set pairs {}
  dict for {index target} $ready {
    lassign $target x y
    set type [dict get [lindex $operations $index] type]
    foreach spare [expr {[dict exists $spares $type] ? [dict get $spares $type] : {}}] {
      if {[dict exists $taken $spare]} continue
      lassign [centre [[output_pin $spare] getBBox]] spare_x spare_y
      lappend pairs [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $index $spare]
    }
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index spare
    if {$distance > $reach || [dict exists $mapped $index] || [dict exists $taken $spare]} continue
    dict set mapped $index [list $spare $distance [dict get $ready $index]]
    dict set taken $spare 1
  }
  dict for {index target} $ready {
    if {[dict exists $mapped $index]} continue
    lassign $target x y
    set operation [lindex $operations $index]
    set nearest [lsort -integer -index 0 [lmap pair $pairs {expr {[lindex $pair 1] == $index && ![dict exists $taken [lindex $pair 2]] ? $pair : [continue]}}]]
    if {![dict exists $spares [dict get $operation type]]} {
      set text "no spare group holds one"
    } elseif {[llength $nearest] == 0} {
      set text "every one is taken"
    } else {
      set text "the nearest free one, [[lindex $nearest 0 2] getName], lies [um [lindex $nearest 0 0]] um away"
    }
    utl::error FLW 957 "ECO: no spare [dict get $operation type] within $::env(HAE_ECO_REACH) um of ([um $x], [um $y]) um\
      for [dict get $operation net]; $text."
  }
  set pending [lmap index $pending {expr {[dict exists $mapped $index] ? [continue] : $index}}]
}

utl::info FLW 958 [format "ECO: %-36s %-20s %-18s %9s  %s" net type spare distance target]
set index 0
foreach operation $operations {
  lassign [dict get $mapped $index] spare distance target
  lassign $target x y count
  set loads [dict get $operation loads]
  set where [expr {$count == 1 && [llength $loads] == 1 ? [lindex $loads 0] : "mean of $count pins at ([um $x], [um $y])"}]
  utl::info FLW 958 [format "ECO: %-36s %-20s %-18s %6s um  %s" [dict get $operation net] [dict get $operation type] \
    [$spare getName] [um $distance] $where]
  incr index
}

# EDITS
# odb refuses to change a pin of a dont_touch instance or net, so the flags of the spares, their tie nets and
# every net and load that an edit reaches are lifted for the edits and set again after them.
set touched {}
set lifted {}
proc lift {object} {
  global lifted
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend lifted $object
  }
}

set index 0
foreach operation $operations {
  set spare [lindex [dict get $mapped $index] 0]
  lift $spare
  set net [odb::dbNet_create $block [dict get $operation net]]
  [output_pin $spare] connect $net
  dict set touched [$net getName] 1
  incr index
}
set index 0
foreach operation $operations {
  set spare [lindex [dict get $mapped $index] 0]
  set net [$block findNet [dict get $operation net]]
  foreach {pin name} [dict get $operation sources] {
    set source [$block findNet $name]
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    lift $tie
    lift $source
    $iterm disconnect
    $iterm connect $source
    dict set touched [$tie getName] 1
    dict set touched [$source getName] 1
  }
  foreach load [dict get $operation loads] {
    set iterm [pin_of $load]
    set old [$iterm getNet]
    lift [$iterm getInst]
    lift $old
    $iterm disconnect
    $iterm connect $net
    dict set touched [$old getName] 1
  }
  incr index
}
foreach object $lifted {
  $object setDoNotTouch 1
}
check_base_layers "after the edits"

# ELECTRICAL LIMITS
# The spares are small, and a gate mapped far from its loads breaks the slew limit where no path fails (0.397
# ns at SS after the route in run 027). Before the route every pin on the nets whose pins changed is held to
# the slew and load limits at the session's corners, with placement parasitics, and the stage stops on a pin
# over one.
estimate_parasitics -placement
set over {}
foreach name [lsort [dict keys $touched]] {
  set net [get_nets $name]
  set worst ""
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      utl::error FLW 946 "ECO: no slew at [get_full_name $pin]."
    }
    if {$worst eq "" || $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    utl::error FLW 946 "ECO: net $name has no pin."
  }
  utl::info FLW 948 [format "ECO: worst slew %6.1f ps at %-40s net %s" $worst $worst_pin $name]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net -violators -verbose
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    lappend over $name
    puts $report
  }
}
if {[llength $over] > 0} {
  utl::error FLW 947 "ECO: [llength $over] nets over the slew or load limit before the route: $over"
}
utl::info FLW 948 "ECO: every pin of [dict size $touched] nets within the slew and load limits before the route"

# ROUTING
# Only the nets whose pins changed lose their wires, and every other routed net is held.
set own [lsort [dict keys $touched]]
foreach name $own {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 959 "ECO: [llength $own] nets to route: $own"
set wiring_before [routed_wiring]
set released {}
hold_routed_nets $own
utl::info FLW 959 "ECO: [llength $held_nets] routed nets held as fixed shapes"
route_held 1

# WIRING KEPT
set moved {}
foreach name [changed_wiring $wiring_before [routed_wiring]] {
  if {$name ni $own && $name ni $released} {
    lappend moved $name
  }
}
utl::info FLW 959 "ECO: [llength $own] nets of the ECO routed, [llength $released] held nets released, [llength $moved] other nets changed"
if {[llength $moved] > 0} {
  utl::error FLW 949 "ECO: wiring of held nets changed: $moved"
}
global_connect
check_base_layers "after the route"

# RESULT
set output [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $output [join $own \n]
close $output
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
