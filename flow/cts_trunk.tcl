# CLOCK WIRES
# Clock nets route on M5 to M7. The platform's clock wire estimate (51 ohm/um) is far above M5's.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set trunk_master [[ord::get_db] findMaster $::env(HAE_TRUNK_BUFFER)]

source $::env(HAE_ROOT)/flow/cts_procs.tcl

# SINKS OF THE CORE CLOCK
# Macro clock pins are taken off before the tree is built and get their own branches after it.
set port_net [[$block findBTerm core_clk] getNet]
set gates {}
set flops {}
set macro_count 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    $iterm disconnect
    incr macro_count
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend flops $iterm
  }
}
utl::info FLW 931 "core_clk: [llength $flops] flops, [llength $gates] clock gates, $macro_count macro clock pins taken off."

# GEOMETRY
# The logic band lies between the north and south macro rows.
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $micron}]
set core_ux [expr {[$core xMax] / $micron}]
set band_ly [expr {[$core yMin] / $micron}]
set band_uy [expr {[$core yMax] / $micron}]
set core_cy [expr {([$core yMin] + [$core yMax]) / 2 / $micron}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 / $micron < $core_cy} {
    set band_ly [expr {max($band_ly, [$box yMax] / $micron)}]
  } else {
    set band_uy [expr {min($band_uy, [$box yMin] / $micron)}]
  }
}
set centre_x [expr {($core_lx + $core_ux) / 2}]
set centre_y [expr {($band_ly + $band_uy) / 2}]
set quarter_x [expr {($core_ux - $core_lx) / 4}]
set quarter_y [expr {($band_uy - $band_ly) / 4}]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x
set port_x [expr {$port_x / $micron}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $micron}]

# TRUNK
# The root buffer sits below the port, and the trunk runs straight down to the centre of the band,
# with repeaters at even steps. The repeaters also set the insertion delay. The SDC holds every
# core_clk output for 350 ps less our insertion at FF, and a hold chain costs about twice its FF
# delay at SS, where the output budget is fixed. Below about 300 ps at SS the two can't both be met.
set root_y [expr {[$core yMax] / $micron - 2 * $row_height}]
set trunk [clock_buffer clock_root $trunk_master $port_net $port_x $root_y]
set trunk_nets [list $trunk]
set repeaters $::env(HAE_TRUNK_REPEATERS)
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {double($index) / ($repeaters + 1)}]
  set trunk [clock_buffer clock_trunk_$index $trunk_master $trunk \
    [expr {$port_x + $fraction * ($centre_x - $port_x)}] [expr {$root_y + $fraction * ($centre_y - $root_y)}]]
  lappend trunk_nets $trunk
}
set centre [clock_buffer clock_centre $trunk_master $trunk $centre_x $centre_y]

# H TREE
# The centre drives one tap in each quadrant that holds flops, halfway from the centre to each side
# and halfway to each macro row.
set quadrants {}
foreach iterm $flops {
  lassign [[$iterm getInst] getLocation] x y
  set row [expr {$y / $micron < $centre_y ? "south" : "north"}]
  set side [expr {$x / $micron < $centre_x ? "west" : "east"}]
  dict lappend quadrants ${row}_$side $iterm
}
set taps {}
foreach side {west east} sign {-1 1} {
  foreach row {north south} row_sign {1 -1} {
    if {![dict exists $quadrants ${row}_$side]} continue
    set tap_x [expr {$centre_x + $sign * $quarter_x}]
    set tap_y [expr {$centre_y + $row_sign * $quarter_y}]
    set tap [clock_buffer clock_tap_${row}_$side $trunk_master $centre $tap_x $tap_y]
    lappend taps $tap
    foreach iterm [dict get $quadrants ${row}_$side] {
      $iterm disconnect
      $iterm connect $tap
    }
  }
}

# CLOCK GATES
# The gates hang on the centre beside the taps. A gate stands for the tap's level, since its own
# delay is close to a tap buffer's.
set gated_nets {}
foreach iterm $gates {
  $iterm disconnect
  $iterm connect $centre
  lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
}

# NON-DEFAULT RULE
# Double spacing, and at least double width. The kit's deck forbids a width of an even multiple of the
# minimum on M4 to M7 (M6.W.3 flagged the doubled centre net in run 011), so M6 and M7 take three times
# the minimum. M5 keeps its own width: a wide M5 wire bends where the trunk drops to a buffer pin, and
# M5 must not bend (the router's Rect Only rule, seen on the centre net).
create_ndr -name clock_trunk -width {M5 *1 M6:M7 *3} -spacing {M5:M7 *2}
foreach net [concat $trunk_nets $centre] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# LEAF TREES
# The tree builder buffers only the nets listed: the taps, every gated branch and the APB clock.
set leaf_nets [concat [lmap net $taps { $net getName }] [lmap net $gated_nets { $net getName }] apb_clk]
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(HAE_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(HAE_CLUSTER_DIAMETER) -buf_list $::env(HAE_CLOCK_BUFFERS) -repair_clock_nets -dont_use_dummy_load -clk_nets $leaf_nets]
utl::info FLW 932 "Leaf trees on [llength $leaf_nets] nets: $leaf_nets"
