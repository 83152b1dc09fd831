# Creates a placed buffer at x y (um) that drives a new net of the same name.
proc clock_buffer {name master input x y {type CLOCK}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType $type
  [$buffer findITerm Y] connect $output
  return $output
}
