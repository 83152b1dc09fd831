# Deliberate test bug: one capture macro's chip enable is tied high, so it is selected in scan shift and the
# scan flush's macro check must fail.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set macro [$block findInst u_capture.u_seg_a_0.u_macro]
set pin [$macro findITerm ce_in]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] fault_select_tie]
$tie setLocation [[$macro getBBox] xMax] [[$macro getBBox] yMin]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block fault_select_high]
$pin disconnect
$pin connect $net
[$tie findITerm H] connect $net
write_db $::env(FAULT_OUT)
