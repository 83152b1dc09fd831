set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP FLOPS
# Each flop becomes the scan flop of its drive, edge and Vt. Both keep the flop's state as IQN, so
# QN is unchanged in function. The scan input stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan flop for [$inst getName] ($master_name)."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
    utl::error FLW 902 "[$inst getName] ([[$inst getMaster] getName]) has no scan flop."
  }
}
utl::info FLW 903 "Swapped $swapped flops for scan flops."

# CONSTRAINTS AGAIN
# Exceptions that named the old flops' pins would now cover every path of their clock, so the
# constraints are cleared and read again on the scan netlist.
sta::clear_sta
read_sdc $::env(HAE_SDC)
