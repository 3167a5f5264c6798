source flow/cmp_lane/setup.tcl
set ::clock_tree_built 1

foreach input [list [stage_file 9_swap] $block_dir/9_swap.spef] {
  if {![file exists $input]} {
    error "missing $input, run the lane's swap stage first"
  }
}

open_stage 9_swap
set_propagated_clock [all_clocks]

# FINAL DATABASE
save_stage 6_final
write_def $block_dir/6_final.def
file copy -force $block_dir/9_swap.spef $block_dir/6_final.spef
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
