# One corner's timing view of the routed block, in a session with only that corner loaded, since with
# several corners loaded the fast view takes the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set libs [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner_code}_nldm_*.lib*]]
lappend libs $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
foreach lib $libs {
  read_liberty $lib
}

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set ::env(HAE_VIEW_WITHOUT_DRIVER) 1
read_sdc $::env(HAE_SDC)
set_propagated_clock [all_clocks]

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/hae_$corner.lib
