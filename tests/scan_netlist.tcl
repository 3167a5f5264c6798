read_db $::env(DATABASE)
if {[info exists ::env(NETLIST_EDITS)]} {
  source $::env(NETLIST_EDITS)
}

# Cells without a signal pin are left out, as in the final netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
