# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Before the tree is built the core clock is ideal with the 300 ps of insertion that the clock plan
# expects. Port paths then see the same neighbour margin (350 ps less our insertion) as after the tree.
set pre_cts_insertion 300
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {!$tree_built} {
  set_clock_latency $pre_cts_insertion [get_clocks core_clk]
}

# MODE
# Scan shift mode: the test bypasses of resets and clock gates are on
set_case_analysis 1 [get_ports test_mode]
# The scan enable is left free and timed as a port of the shift clock, so that this mode times the
# scan-enable tree to every SE pin at 10 ns as well as the capture cycle between shifts.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have only a typical view, so they carry 10% of derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# REFERENCE ARRIVALS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set apb_reference [at_mean_arrival apb_clk]

# The neighbours' trees end at the 350 ps insertion cap. Core inputs get the part of it that our own
# tree lacks on top of their budget, and core outputs lose it from their hold budget. Inputs bind at the
# slow corner's setup and outputs at the fast corner's hold, so with several corners loaded the inputs
# take the latest mean arrival and the outputs the earliest; with one corner loaded both take its own.
if {$tree_built} {
  set latest_insertion -Inf
  set earliest_insertion Inf
  foreach scene [sta::scenes] {
    set arrival [mean_clock_arrival core_clk $scene]
    set latest_insertion [expr {max($latest_insertion, $arrival)}]
    set earliest_insertion [expr {min($earliest_insertion, $arrival)}]
  }
} else {
  set latest_insertion $pre_cts_insertion
  set earliest_insertion $pre_cts_insertion
}
set input_margin [expr {350 - $latest_insertion}]
set output_margin [expr {350 - $earliest_insertion}]

# SCAN PORT CLOCKS
# The pins of a list that are also in a reference list.
proc pins_among {pins reference} {
  set names {}
  foreach pin $reference { dict set names [get_full_name $pin] 1 }
  return [lmap pin $pins { expr {[dict exists $names [get_full_name $pin]] ? $pin : [continue]} }]
}

# Each scan chain lies in one clock domain, so each scan port is timed against the clock of the
# registers that it feeds or that feed it. An unstitched port counts as a core port.
set apb_scan_inputs {}
set core_scan_inputs {}
foreach port [get_ports scan_in*] {
  set loads [get_fanout -from $port -endpoints_only -flat]
  if {[llength [pins_among $loads [all_registers -clock apb_clk -data_pins]]]} {
    lappend apb_scan_inputs $port
  } else {
    lappend core_scan_inputs $port
  }
}
set apb_scan_outputs {}
set core_scan_outputs {}
foreach port [get_ports scan_out*] {
  set sources [get_fanin -to $port -startpoints_only -flat]
  if {[llength [pins_among $sources [all_registers -clock apb_clk -clock_pins]]]} {
    lappend apb_scan_outputs $port
  } else {
    lappend core_scan_outputs $port
  }
}

# DATA PORTS
# In scan shift every port has a budget of 4.0 ns on either side.
set core_inputs [concat [get_ports {ddc_* hop_* dma_ready test_mode scan_en}] $core_scan_inputs]
set core_outputs [concat [get_ports {dma_valid dma_data* dma_last}] $core_scan_outputs]
set apb_inputs [concat [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] $apb_scan_inputs]
set apb_outputs [concat [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}] $apb_scan_outputs]
set_input_delay {*}$core_reference -max [expr {4000 + $input_margin}] $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 4000 $core_outputs
set_output_delay {*}$core_reference -min [expr {0 - $output_margin}] $core_outputs
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# RESETS
# In scan shift the test bypass takes each reset pin straight to its registers, past the reset
# synchronizers, so a reset pin is timed like any other input of its domain, with the same 4.0 ns
# budget, and has no bound or hold exception of its own.
set_input_delay {*}$core_reference -max [expr {4000 + $input_margin}] [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_reference -max 4000 [get_ports apb_rst_n]
set_input_delay {*}$apb_reference -min 0 [get_ports apb_rst_n]
# Each pin still enters its two-stage reset synchronizer, as in the functional mode, and the first
# stage has no hold requirement against the asynchronous pin. Only that stage is left out of hold. The
# APB reset also reaches the core-side synchronizer of the done toggle's clear, whose first stage is
# left out in the same way.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_core_reset_sync.first_stage*/D}]
set_false_path -hold -from [get_ports apb_rst_n] -to [get_pins {u_apb_reset_sync.first_stage*/D}]
set_false_path -hold -from [get_ports apb_rst_n] -to [get_pins {u_regs.u_apb_reset_core_sync.first_stage*/D}]

# CLOCK DOMAIN CROSSINGS
# The receiving registers of each crossing are found from the fan-out of the other domain's
# registers: synchronizer first stages and the registers that take held handshake data.
set apb_register_outputs [all_registers -clock apb_clk -output_pins]
set core_crossing_ends [pins_among [get_fanout -from $apb_register_outputs -endpoints_only -flat] [all_registers -clock core_clk -data_pins]]
set core_register_outputs [all_registers -clock core_clk -output_pins]
set apb_crossing_ends [pins_among [get_fanout -from $core_register_outputs -endpoints_only -flat] [all_registers -clock apb_clk -data_pins]]
if {![llength $core_crossing_ends] || ![llength $apb_crossing_ends]} {
  error "shift.sdc: no clock domain crossing found"
}
# APB to core crossings go through two-stage synchronizers or carry data held by a request and
# acknowledge handshake, so one core period bounds their skew between bits.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_crossing_ends
# The synchronizer or the held data makes hold at an APB to core crossing irrelevant.
set_false_path -hold -from [get_clocks apb_clk] -to $core_crossing_ends
# Core to APB crossings go through two-stage synchronizers or carry data held by a request and
# acknowledge handshake, so one core period bounds their skew between bits.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_crossing_ends
# The synchronizer or the held data makes hold at a core to APB crossing irrelevant.
set_false_path -hold -from [get_clocks core_clk] -to $apb_crossing_ends
