source flow/waxwing_cmp/setup.tcl
open_stage 3_global
set_dont_use $dont_use
set_routing_layers -signal M2-M7
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
estimate_parasitics -placement

# SYNCHRONIZERS
# Each synchronizer's second stage goes beside its first. Global placement
# had put the ring reset synchronizer's second stage 195 um from its
# first, near the lanes it feeds, where its clock from the ring entry had
# a slew of 200 ps at TT (run signoff-top-3). Legalization follows below.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *sync.q $name]} continue
  set first [$block findInst [string range $name 0 end-1]meta]
  if {$first eq "NULL"} {
    error "synchronizer stage $name has no first stage"
  }
  lassign [$first getLocation] x y
  $inst setOrient [$first getOrient]
  $inst setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
  puts "synchronizer: $name placed beside [$first getName]"
}

# PORT BUFFERS AND REPAIR
# As in the lane, scan_en is freed for the electrical repair alone, so its
# fan-out to the top's SE pins and the four lanes gets buffered.
buffer_ports -inputs -outputs
buffer_lane_pins $lane_pin_reach
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffer_removal
global_connect
check_supplies

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# TIMING
estimate_parasitics -placement
report_stage_timing 4_place
check_top_constraints

# RESET FAN-OUT
report_reset_paths 4_place

# TOP REGION
# Utilization between lanes 1 and 2, channels included, counted as the
# placement check counts it: cells, taps and macros over the core area.
set west [[[ord::get_db_block] findInst u_lane1] getBBox]
set east [[[ord::get_db_block] findInst u_lane2] getBBox]
set core [[ord::get_db_block] getCoreArea]
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  set width [expr {min([$box xMax], [$east xMin]) - max([$box xMin], [$west xMax])}]
  if {$width > 0} {
    set used [expr {$used + double($width) * [$box getDY]}]
  }
}
set area [expr {double([$east xMin] - [$west xMax]) * ([$core yMax] - [$core yMin])}]
puts [format "top region utilization: %.1f%% of %.0f um2" [expr {100 * $used / $area}] [expr {$area / $dbu / $dbu}]]

save_stage 4_place
