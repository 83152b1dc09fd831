# A copy of a routed design whose dma_last pin is moved up to M8, where only power may run, in the
# database alone. The LEF written from it then differs from the DEF too, and the LEF check must fail.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm dma_last] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M8] {*}$corners

write_db $::env(FAULT_OUT)
