# Creates a placed buffer NAME_buffer at x y (um) that drives a new net NAME. A net must not share
# its name with an instance: the SPEF reader takes the net's nodes (NAME:3) for that instance's pins
# and drops their parasitics.
proc clock_buffer {name master input x y {type CLOCK}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType $type
  [$buffer findITerm Y] connect $output
  return $output
}
