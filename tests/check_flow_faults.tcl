source flow/cmp_lane/setup.tcl
open_stage 4_place

set missed 0
proc expect_failure {name script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "caught $name: $message"
  } else {
    puts "MISSED $name"
    incr ::missed
  }
}

set block [ord::get_db_block]

# A constraint that matches nothing.
set good_sdc $sdc_files
set sdc_files {tests/cases/constraint_unmatched.sdc}
expect_failure constraint_unmatched read_constraints
set sdc_files $good_sdc

# Unconstrained endpoints: the ring clock is missing.
delete_clock [get_clocks ring_clk]
expect_failure unconstrained_endpoint check_unconstrained

# An unconnected supply.
set cell [lindex [$block getInsts] 0]
foreach iterm [$cell getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
expect_failure unconnected_supply check_supplies

# A macro that overlaps another.
set rams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
lassign [[lindex $rams 1] getLocation] x y
[lindex $rams 0] setPlacementStatus PLACED
[lindex $rams 0] setLocation $x $y
[lindex $rams 0] setPlacementStatus FIRM
expect_failure illegal_macro check_macros

# The swap stage's check: a resize and a move are not threshold swaps.
source flow/threshold_swap.tcl
set swap_cell ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    set swap_cell $inst
    break
  }
}
if {$swap_cell eq ""} {
  error "no BUFx2_ASAP7_75t_R in the placed lane to plant the swap faults on"
}
set snapshot [cell_snapshot]
$swap_cell swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set counts [check_threshold_swaps $snapshot]
if {$counts ne {{R to L} 1}} {
  error "check_threshold_swaps read a true swap as $counts"
}
$swap_cell swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
expect_failure swap_resized {check_threshold_swaps $snapshot}
$swap_cell swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$swap_cell getLocation] x y
$swap_cell setLocation [expr {$x + 54}] $y
expect_failure swap_moved {check_threshold_swaps $snapshot}

if {$missed} {
  puts "flow checks missed $missed planted faults"
  exit 1
}
puts "flow checks caught every planted fault"
