# The router's own check over boxes of the ECO's nets, on the ECO's database read afresh with every net
# regular. Run by flow/eco_route_held.tcl in a session of its own, since a check in the routing session
# reads the router's copy of the design, with the held nets still fixed.
read_db $::env(HAE_CHECK_ODB)
set input [open $::env(HAE_CHECK_BOXES)]
set index 0
while {[gets $input box] >= 0} {
  drt::check_drc -output_file $::env(HAE_CHECK_REPORTS)_$index.rpt -box $box
  incr index
}
close $input
puts "HAE CHECK DONE $index"
