source flow/cmp_lane/setup.tcl
source flow/cmp_lane/corners.tcl
source flow/scan_order.tcl
source flow/threshold_swap.tcl
set ::clock_tree_built 1

# THRESHOLD SWAPS ON THE ROUTED LANE
# The ECO routes every signal net again from its guides, and the new
# routes read some repaired paths worse than the extraction that its
# repair worked on: by 23 ps on the requantizer's segment compare in
# eco-9 (+15.0 ps in repair, -7.9 ps extracted). This stage takes the
# last setup misses on the ECO's routed and extracted database by
# swapping cells between the RVT and LVT flavours only. The two flavours
# of a cell have the same outline, pins and metal obstructions in the
# kit's LEF (they differ only in their threshold layers), so no wire
# changes and the ECO's extraction still holds: it is read again after
# the swaps, and the figures of the stage come from it. SLVT stays out,
# as everywhere in the flow.
foreach input [list [stage_file 8_eco] $block_dir/8_eco.spef $block_dir/8_eco.drc.rpt] {
  if {![file exists $input]} {
    error "missing $input, run the lane ECO stage first"
  }
}
open_stage 8_eco
limit_clock_slew
set_propagated_clock [all_clocks]
set_dont_use $dont_use
proc read_eco_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::block_dir/8_eco.spef
  }
}
read_eco_parasitics
report_corners 9_swap_before

set swap_margin 2.0     ;# ps over zero at SS
set swap_rounds 8
set swap_paths 2000     ;# worst paths read a round, one an endpoint
set block [ord::get_db_block]
set before [cell_snapshot]
set hold_before [sta::worst_slack_scene [sta::find_scene ff] min]

# The lane's views time the input ports at their stated slews, without
# the sign-off's driving cell, and the views session stops on a port path
# that misses setup there. That reads a port path up to 4.5 ps worse than
# here (rst_n into the active table: +2.4 ps here, -2.1 ps in the views
# of the release run's ECO), so paths from the data inputs get more margin.
set port_margin 10.0    ;# ps over swap_margin, on paths from data inputs
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend data_inputs $port
  }
}

# The RVT cells on the paths within the margin: the worst path of each
# endpoint, and the paths from the data inputs within their larger margin.
# Each query's paths are read before the next query, which frees them.
proc round_candidates {frozen} {
  set paths [find_timing_paths -path_delay max -scenes ss -sort_by_slack -group_path_count $::swap_paths \
    -endpoint_path_count 1 -slack_max $::swap_margin]
  set ::round_paths [llength $paths]
  set candidates [swap_candidates $paths $frozen]
  set paths [find_timing_paths -from $::data_inputs -path_delay max -scenes ss -sort_by_slack \
    -group_path_count $::swap_paths -endpoint_path_count 1 -slack_max [expr {$::swap_margin + $::port_margin}]]
  incr ::round_paths [llength $paths]
  return [dict merge $candidates [swap_candidates $paths $frozen]]
}

set frozen {}
set swapped_cells {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set setup [sta::worst_slack_scene [sta::find_scene ss] max]
  set candidates [round_candidates $frozen]
  if {!$round_paths} break
  if {![dict size $candidates]} {
    puts [format "swap: round %d, setup %.1f ps at SS, no RVT cell left on %d paths" $round [expr {$setup * 1e12}] $round_paths]
    break
  }
  dict for {name twin} $candidates {
    set inst [$block findInst $name]
    dict set swapped_cells $name [$inst getMaster]
    $inst swapMaster $twin
  }
  # A swap speeds up every path through the cell, so hold at FF is read
  # again. The cells of this round on the paths that now miss it (or miss
  # it by more than after the ECO) go back to RVT and stay there.
  set hold_floor [expr {min(0.0, $hold_before)}]
  set hold [sta::worst_slack_scene [sta::find_scene ff] min]
  set reverted 0
  if {$hold < $hold_floor} {
    set hold_paths [find_timing_paths -path_delay min -scenes ff -sort_by_slack -group_path_count $swap_paths \
      -endpoint_path_count 1 -slack_max [expr {$hold_floor * 1e12}]]
    foreach path $hold_paths {
      foreach point [get_property $path points] {
        set inst [point_inst $point]
        if {$inst eq "NULL"} continue
        set name [$inst getName]
        if {![dict exists $candidates $name] || [dict exists $frozen $name]} continue
        $inst swapMaster [dict get $swapped_cells $name]
        dict unset swapped_cells $name
        dict set frozen $name 1
        incr reverted
      }
    }
  }
  puts [format "swap: round %d, setup %.1f ps at SS on %d paths, %d cells to LVT, %d back for hold, now setup %.1f ps, hold %.1f ps at FF" \
    $round [expr {$setup * 1e12}] $round_paths [dict size $candidates] $reverted \
    [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]]
}

# Every change must be a swap of flavour in place: same instance, same
# cell but for its threshold suffix, same location and orientation.
set counts [check_threshold_swaps $before]
set swapped [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "swap: $swapped cells swapped ([join [lmap {k v} $counts {string cat "$k $v"}] {, }])"

# The routed nets are unchanged, so the ECO's extraction is read again
# and the stage's reports come from it.
read_eco_parasitics
save_stage 9_swap
file copy -force $block_dir/8_eco.spef $block_dir/9_swap.spef
file copy -force $block_dir/8_eco.drc.rpt $block_dir/9_swap.drc.rpt
report_stage_timing 9_swap
report_corners 9_swap
report_clock_tree 9_swap
report_hold_buffers 9_swap
report_chain_cells 9_swap $scan_chains
