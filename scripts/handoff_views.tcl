# Layout views of the routed block (LEF abstract and netlists), or with HANDOFF_MODE set the SDC of
# that mode, each mode in a session of its own.
set out $::env(HANDOFF_DIR)

if {![info exists ::env(HANDOFF_MODE)]} {
  read_db $::env(HANDOFF_ODB)

  # LEF ABSTRACT
  # The abstract blocks M1 to M9 over the whole outline, so the top routes nothing across the block.
  write_abstract_lef -bloat_occupied_layers $out/hae.lef

  # NETLISTS
  write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} $out/hae.v
  write_verilog -include_pwr_gnd $out/hae.pg.v
  exit
}

# LIBRARIES AND PARASITICS
# All three corners are loaded, so that the SDC takes the slow corner's mean arrival for the inputs and
# the fast corner's for the outputs, which are the corners where each binds at sign-off.
set mode $::env(HANDOFF_MODE)
set corners {SS WC TT TC FF BC}
define_corners {*}[dict keys $corners]
dict for {corner prefix} $corners {
  foreach library [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(HANDOFF_PARASITICS)/$corner.spef
}

# CONSTRAINTS
# The top supplies its own drivers, so the view leaves out the SDC's driving cell where the SDC allows it
# (HAE_VIEW_WITHOUT_DRIVER).
unset -nocomplain ::env(HAE_FLOW_SCAN_FREE)
set ::clock_tree_built 1
set ::env(HAE_VIEW_WITHOUT_DRIVER) 1
read_sdc $::env(HAE_ROOT)/constraints/$mode.sdc

# SDC
# write_sdc leaves out the Tcl that derived the port delays, so the neighbours' insertion is stated at
# the head of the file.
set sdc $out/hae_$mode.sdc
write_sdc -no_timestamp $sdc
set file [open $sdc]
set body [read $file]
close $file
set driver [expr {[string match *set_driving_cell* $body] ? "the SDC's driving cell on it" : "no driving cell, since the top drives the port"}]
set file [open $sdc w]
puts $file "# hae, $mode mode: write_sdc output of constraints/$mode.sdc on the routed block, with SS, TT and FF loaded."
puts $file "# Port delays count from a register clock pin at the mean clock arrival (-reference_pin). The neighbours'"
puts $file "# 350 ps insertion is in the core_clk budgets once: input delays +[format %.1f $input_margin] ps (350 less the SS register"
puts $file "# mean of [format %.1f $latest_insertion] ps) and output hold delays -[format %.1f $output_margin] ps (350 less the FF mean of [format %.1f $earliest_insertion] ps)."
puts $file "# The means count from the clock port with $driver. Times in ps, loads in fF."
puts -nonewline $file $body
close $file
