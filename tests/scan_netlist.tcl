read_db $::env(BLOCK_DIR)/4_place.odb
if {[info exists ::env(NETLIST_EDITS)]} {
  source $::env(NETLIST_EDITS)
}
write_verilog $::env(NETLIST)
