# Deliberate test bug: the spare AND2 nearest to the westmost north macro's ce_in drives that pin, as a
# half-made metal fix would leave it, so the spare check must fail.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set pin [[$block findInst u_capture.u_seg_a_0.u_macro] findITerm ce_in]
set pin_box [$pin getBBox]
set spare NULL
set nearest ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_and2_\d+$} [$inst getName]]} continue
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$pin_box xCenter]) + abs([$box yMin] - [$pin_box yCenter])}]
  if {$nearest eq "" || $distance < $nearest} {
    set spare $inst
    set nearest $distance
  }
}
if {$spare eq "NULL"} {
  error "no spare AND2 found"
}

# odb refuses to connect a pin of a dont_touch instance, so the flag is lifted around the edit.
set net [odb::dbNet_create $block spare_fault_ce]
$pin disconnect
$pin connect $net
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
puts "[$spare getName]/Y drives u_capture.u_seg_a_0.u_macro/ce_in"
write_db $::env(FAULT_OUT)
