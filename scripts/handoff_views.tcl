# Layout views of the routed block: LEF abstract and netlist.
read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/hae.lef
write_verilog $::env(HANDOFF_DIR)/hae.v
