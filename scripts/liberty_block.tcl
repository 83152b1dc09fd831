# The routed block as sign-off reads it, for one mode and corner: the corner's libraries, the database, the
# corner's SPEF and the mode's constraints, clocks propagated. Sign-off reads the clock gates without the
# condition on their falling clock arc, since OpenSTA passes no edge through an ICG whose enable is held at
# 1 (scan shift), so the sequential libraries are read from copies made the same way, in library_copies.
set nldm $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $library_copies
suppress_message STA 1212
suppress_message ORD 2056
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set source $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib
    if {$group ne "SEQ"} {
      read_liberty $source.gz
      continue
    }
    set input [open $source]
    set text [read $input]
    close $input
    if {![regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]} {
      error "no clock gate condition found in $source"
    }
    set copy $library_copies/[file tail $source]
    set output [open $copy.[pid] w]
    puts -nonewline $output $text
    close $output
    file rename -force $copy.[pid] $copy
    read_liberty $copy
  }
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram7_256x32.lib

read_db $::env(LIBERTY_ODB)
set spef [string map [list \{corner\} $corner] $::env(LIBERTY_SPEF)]
read_spef $spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cd $::env(HAE_ROOT)
source constraints/$mode.sdc
cd $work
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The SDC's reference arrivals were taken before its loads, which reach the reduced nets only now.
read_spef $spef
sta::worst_slack_cmd max
