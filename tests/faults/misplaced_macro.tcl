# A copy of a placed design with the westmost north macro flipped to face west and ddc_valid moved
# to the east edge. The floorplan check must fail on it.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match u_capture*seg_a*0* [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
}

set pin [lindex [[$block findBTerm ddc_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [[$block getDieArea] xMax]
set y [$box yMin]
set height [$box getDY]
set length [$box getDX]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$width - $length}] $y $width [expr {$y + $height}]

write_db $::env(FAULT_OUT)
