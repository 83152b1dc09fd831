# Deliberate test bug: every LVT cell that has an SLVT twin is swapped to it, so the SLVT share check must fail.
read_db $::env(FAULT_IN)
set db [ord::get_db]
set swapped 0
# Spare cells are dont_touch, and odb refuses to swap them.
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(FAULT_OUT)
