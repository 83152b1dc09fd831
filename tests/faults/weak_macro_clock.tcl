# A copy of a routed design whose macro clock branches end in minimum-size buffers, so that the
# macros are clocked late. The clock report must fail on it.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  [$driver getInst] swapMaster $weak
}

write_db $::env(FAULT_OUT)
