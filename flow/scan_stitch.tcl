set block [ord::get_db_block]
set chain_total $::env(HAE_SCAN_CHAINS)
set chain_limit $::env(HAE_SCAN_MAX_LENGTH)
set clocks {core_clk apb_clk}

# SCAN FLOPS BY DOMAIN
# Flops behind a clock gate belong to the gate's clock.
set domain_flops {}
foreach clock $clocks {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set domain_flops $clock $flops
}
set flop_count 0
set flop_clock {}
dict for {clock flops} $domain_flops {
  incr flop_count [llength $flops]
  foreach flop $flops {
    dict set flop_clock [$flop getName] $clock
  }
}

# SYNCHRONIZER STAGES
# A flop fed from the other domain or from a reset pin, whose output drives one flop of its own
# domain alone, is taken as a synchronizer stage. The chain keeps the two flops in order, so that
# no chain ends on a first stage and a first stage drives the second stage alone.
set foreign_pins [get_fanout -from [get_ports {core_rst_n apb_rst_n}] -endpoints_only -flat]
foreach {clock other} {core_clk apb_clk apb_clk core_clk} {
  lappend foreign_pins {*}[get_fanout -from [all_registers -clock $other -output_pins] -endpoints_only -flat]
}
set next_stage {}
foreach pin $foreign_pins {
  set first [sta::sta_to_db_inst [$pin instance]]
  if {![string match */D [get_full_name $pin]] || ![string match SDF* [[$first getMaster] getName]]} {
    continue
  }
  set net [[$first findITerm QN] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set load $iterm }
    }
    set load_inst [$load getInst]
    if {[regexp {^(BUF|INV)} [[$load_inst getMaster] getName]]} {
      set net [[lindex [lmap iterm [$load_inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
      continue
    }
    set load_name [$load_inst getName]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $flop_clock $load_name] && [dict exists $flop_clock [$first getName]]
        && [dict get $flop_clock $load_name] eq [dict get $flop_clock [$first getName]]} {
      dict set next_stage [$first getName] $load_inst
    }
    break
  }
}

# CHAIN COUNTS
# The chains are shared between the domains in proportion to their flops.
set chain_counts {}
set remaining $chain_total
foreach clock [lrange $clocks 1 end] {
  set count [expr {max(1, round(double($chain_total) * [llength [dict get $domain_flops $clock]] / $flop_count))}]
  dict set chain_counts $clock $count
  incr remaining -$count
}
dict set chain_counts [lindex $clocks 0] $remaining

# ORDER BY LOCATION
# Each domain is cut into vertical strips of equal flop count, one chain each. A chain runs up the
# west half of its strip and down the east half, so it starts and ends at the south edge.
set seconds {}
foreach stage [dict values $next_stage] {
  dict set seconds [$stage getName] 1
}
set chains {}
dict for {clock flops} $domain_flops {
  set chain_count [dict get $chain_counts $clock]
  if {[llength $flops] > $chain_count * $chain_limit} {
    utl::error FLW 921 "$clock has [llength $flops] flops, more than $chain_count chains of $chain_limit."
  }
  set used {}
  set segments {}
  foreach pass {heads rest} {
    foreach flop $flops {
      if {[dict exists $used [$flop getName]] || ($pass eq "heads" && [dict exists $seconds [$flop getName]])} continue
      set segment {}
      set stage $flop
      while {$stage ne "" && ![dict exists $used [$stage getName]]} {
        lappend segment $stage
        dict set used [$stage getName] 1
        set stage [expr {[dict exists $next_stage [$stage getName]] ? [dict get $next_stage [$stage getName]] : ""}]
      }
      lassign [$flop getLocation] x y
      lappend segments [list $x $y $segment]
    }
  }
  set segments [lsort -integer -index 0 $segments]
  set per_chain [expr {double([llength $flops]) / $chain_count}]
  set taken 0
  set built 0
  set strip {}
  foreach segment $segments {
    lappend strip $segment
    incr taken [llength [lindex $segment 2]]
    if {($built < $chain_count - 1 && $taken >= round(($built + 1) * $per_chain)) || $segment eq [lindex $segments end]} {
      set half [expr {[llength $strip] / 2}]
      set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
      set order {}
      foreach item [concat $up $down] {
        lappend order {*}[lindex $item 2]
      }
      set centre [lindex [lindex $strip $half] 0]
      lappend chains [list $clock $centre $order]
      incr built
      set strip {}
    }
  }
}
if {[llength $chains] != $chain_total} {
  utl::error FLW 922 "Built [llength $chains] scan chains for $chain_total scan ports."
}

# STITCH
# Chains take the scan ports in order of their strips from west to east, as the ports stand on the
# south edge. Buffers that the flow put at the ports stay in place.
set chains [lsort -real -index 1 $chains]

# Every port meets its logic through a buffer of its own, as the flow gives the other ports. A scan
# port has none until it is stitched here (its RTL net is unread or tied). The buffer stands at the
# port and goes between the port and the net; the flow's detailed placement legalizes it. Returns
# the net on the logic's side.
proc port_buffer {port net direction} {
  set block [ord::get_db_block]
  set name "[string map {[ _ ] {}} $port]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HAE_SCAN_PORT_BUFFER)] $name]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # The net at the port takes the port's name, so that no inner net of the netlist shares it.
  if {$direction eq "input"} {
    set inner [odb::dbNet_create $block "${name}_out"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    return $inner
  }
  [$block findBTerm $port] disconnect
  set port_net [$block findNet $port]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $port]
  }
  [$block findBTerm $port] connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  return $net
}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Generated by flow/scan_stitch.tcl. Each flop inverts (SI to QN); flops listed from scan_in to scan_out."
set index 0
foreach chain $chains {
  lassign $chain clock centre order

  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    set net [[lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
  } else {
    set net [port_buffer "scan_in\[$index\]" $net input]
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$output_net getFirstOutput]
  while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set output_net [[[$driver getInst] findITerm A] getNet]
    set driver [$output_net getFirstOutput]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![regexp {^TIE} [[$tie getMaster] getName]]} {
      utl::error FLW 923 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  set last [lindex $order end]
  set last_net [[$last findITerm QN] getNet]
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
    $iterm connect $last_net
  }
  foreach bterm [$output_net getBTerms] {
    $bterm disconnect
    $bterm connect $last_net
  }
  odb::dbNet_destroy $output_net
  if {[[[$block findBTerm "scan_out\[$index\]"] getNet] getName] eq [$last_net getName]} {
    port_buffer "scan_out\[$index\]" $last_net output
  }

  puts $chain_file "chain $index $clock [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach flop $order {
    puts $chain_file "  [string map {\\ {}} [$flop getName]]"
  }
  incr index
}
close $chain_file

dict for {clock count} $chain_counts {
  set lengths [lmap chain $chains { expr {[lindex $chain 0] eq $clock ? [llength [lindex $chain 2]] : [continue]} }]
  utl::info FLW 924 "$clock: [llength [dict get $domain_flops $clock]] flops in $count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]."
}

# Port buffers from this stage join the supply nets.
global_connect
