source flow/waxwing_cmp/setup.tcl
set corners $timing_corners
set ::clock_tree_built 1
open_stage 8_eco
set_propagated_clock [all_clocks]

# NAMES
# A cell that shares its name with a net makes the netlist unreadable to
# Yosys and Icarus, and OpenSTA reads the SPEF's nodes of that net as the
# cell's pins. Such a cell takes _buffer after its name.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    puts "renamed $name to ${name}_buffer"
  }
}

# FINAL DATABASE
# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
save_stage 6_final
write_def $block_dir/6_final.def
write_sdc -no_timestamp -digits 3 $block_dir/6_final.sdc

# NETLIST
# Taps and fillers have no signal pin, so they are left out of the
# netlist as the stock flow does for equivalence and LVS.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "left out of 6_final.v: $physical"
write_verilog -remove_cells $physical $block_dir/6_final.v

# PARASITICS
# The SPEF is read back for each corner, because one read leaves the fast
# corner on the slow corner's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $block_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $block_dir/6_final.spef
}

# REPORTS
report_stage_timing 6_final
report_corners 6_final
report_clock_insertion 6_final
