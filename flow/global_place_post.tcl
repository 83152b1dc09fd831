source $::env(HAE_ROOT)/flow/scan_stitch.tcl
source $::env(HAE_ROOT)/flow/spare_cells.tcl
