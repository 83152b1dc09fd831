# Places the ports at even steps from start to end along one edge, each on the nearest track.
# Pins on the west and east edges take M4 tracks, those on the north and south edges M5 tracks.
proc place_edge_pins {ports edge start end} {
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set die_lx [expr {[$die xMin] / double($micron)}]
  set die_ly [expr {[$die yMin] / double($micron)}]
  set die_ux [expr {[$die xMax] / double($micron)}]
  set die_uy [expr {[$die yMax] / double($micron)}]
  set track_offset 0.012
  set track_pitch 0.048
  set pin_length 0.240
  set inset [expr {$pin_length / 2}]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      west  { set layer M4; set location [list [expr {$die_lx + $inset}] $along]; set size [list $pin_length 0.024] }
      east  { set layer M4; set location [list [expr {$die_ux - $inset}] $along]; set size [list $pin_length 0.024] }
      north { set layer M5; set location [list $along [expr {$die_uy - $inset}]]; set size [list 0.024 $pin_length] }
      south { set layer M5; set location [list $along [expr {$die_ly + $inset}]]; set size [list 0.024 $pin_length] }
    }
    place_pin -pin_name [get_name $port] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Ports of a group in bit order.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return [lmap name $names { get_ports $name }]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set die_lx [expr {[$die xMin] / double($micron)}]
set die_ux [expr {[$die xMax] / double($micron)}]
set macro_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($micron)}]

# WEST AND EAST
# Samples and readout enter the logic band between the macro rows.
set band_ly [expr {[$core yMin] / double($micron) + $macro_height + 2.0}]
set band_uy [expr {[$core yMax] / double($micron) - $macro_height - 2.0}]
place_edge_pins [ports_of {ddc_valid ddc_data*}] west $band_ly $band_uy
place_edge_pins [ports_of {dma_valid dma_ready dma_last dma_data*}] east $band_ly $band_uy

# NORTH
# The core clock sits at the centre of the north edge, the hop sequencer west of it and APB east.
set centre [expr {($die_lx + $die_ux) / 2}]
set north_pitch 0.960
place_edge_pins [ports_of core_clk] north $centre $centre
set west_group [ports_of {hop_trigger hop_tag* core_rst_n}]
set west_end [expr {$centre - $north_pitch}]
place_edge_pins $west_group north [expr {$west_end - ([llength $west_group] - 1) * $north_pitch}] $west_end
set east_group [ports_of {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_irq apb_paddr* apb_pwdata* apb_prdata*}]
set east_start [expr {$centre + $north_pitch}]
place_edge_pins $east_group north $east_start [expr {$east_start + ([llength $east_group] - 1) * $north_pitch}]

# SOUTH
# Test controls at the centre, and each chain's scan input beside its scan output, spread evenly.
place_edge_pins [ports_of {test_mode scan_en}] south [expr {$centre - $north_pitch}] [expr {$centre + $north_pitch}]
set scan_ports {}
foreach input [ports_of scan_in*] output [ports_of scan_out*] {
  lappend scan_ports $input $output
}
set chain_count [expr {[llength $scan_ports] / 2}]
set chain_width [expr {($die_ux - $die_lx) / $chain_count}]
set index 0
foreach {input output} $scan_ports {
  set middle [expr {$die_lx + ($index + 0.5) * $chain_width}]
  if {abs($middle - $centre) < 3 * $north_pitch} {
    set middle [expr {$middle + ($middle < $centre ? -3 : 3) * $north_pitch}]
  }
  place_edge_pins [list $input $output] south [expr {$middle - $north_pitch / 2}] [expr {$middle + $north_pitch / 2}]
  incr index
}
