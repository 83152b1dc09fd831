# SUPPLY CONNECTIONS
# The floorplan step parks new tie cells at the core's corner, on top of a macro. They are left
# unplaced for the placer, so that only the grid, taps and macros are checked here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# STATIC DROP AT FLOORPLAN
# The macros draw the plan's estimates at 1 GHz. The platform gives M8 and M9 no resistance, so
# they take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set macro_power {fakeram_256x64 0.008 fakeram7_256x32 0.004}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -voltage_file $::env(REPORTS_DIR)/2_floorplan_ir_$net.rpt
}
