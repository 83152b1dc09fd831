source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set failures 0

# CONSTRAINTS AS READ
# Read as sign-off reads them, with the scan enable held. Every object that the SDC names must
# exist: the timer only warns about one that does not.
unset -nocomplain ::env(HAE_FLOW_SCAN_FREE)
sta::redirect_string_begin
read_sdc $::env(HAE_SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    puts "FAIL constraint: $line"
    incr failures
  }
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {Warning} $messages]} {
  puts "FAIL check_setup is not clean"
  incr failures
}

# EXCEPTIONS
# Each bound on a crossing or a reset pin must hold real paths.
set exceptions [list \
  "APB to core crossings" [list -from [get_clocks apb_clk] -to $core_crossing_ends] \
  "core to APB crossings" [list -from [get_clocks core_clk] -to $apb_crossing_ends] \
  "core reset pin" [list -from [get_ports core_rst_n]] \
  "APB reset pin" [list -from [get_ports apb_rst_n]]]
foreach {name arguments} $exceptions {
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000]
  set bounded [lmap path $paths { expr {[$path is_path_delay] ? $path : [continue]} }]
  puts [format "%-24s %5d paths, %5d bounded by set_max_delay" $name [llength $paths] [llength $bounded]]
  if {![llength $bounded] || [llength $bounded] != [llength $paths]} {
    puts "FAIL $name: the exception does not cover its paths"
    incr failures
  }
}

if {$failures} {
  puts "check_constraints: $failures failures"
  exit 1
}
puts "check_constraints: passed"
