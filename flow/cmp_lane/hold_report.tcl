source flow/cmp_lane/setup.tcl
source flow/cmp_lane/corners.tcl
source flow/scan_order.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
open_stage $stage
set_propagated_clock [all_clocks]
if {[file exists $block_dir/$stage.spef]} {
  foreach corner $corners {
    read_spef -corner $corner $block_dir/$stage.spef
  }
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "hold report of $stage on $parasitics"
report_hold_buffers $stage

# CLOCK GROUPS
# A register's group is the clock gate above it, with indices dropped, or
# the free tree.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "" && $net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return free
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      regsub -all {\\\[[0-9]+\\\]} [$driver getName] {[]} name
      return [string map {.u_cell ""} $name]
    }
    set net [clock_parent_net $net]
  }
  return free
}

# HOLD BUFFERS ON LOGIC BY CLOCK GROUPS
# For each hold buffer that does not end on a scan input or an SRAM, the
# worst hold path at FF through it names the launching and capturing
# registers. The pairs of groups are counted, with the mean FF arrival of
# each group.
proc path_group {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return port
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  return [clock_group $inst]
}

set block [ord::get_db_block]
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  set sink [hold_buffer_sink $inst]
  if {$sink eq "" || [[[$sink getInst] getMaster] isBlock]} continue
  if {[[$sink getMTerm] getName] eq "SI"} continue
  set paths [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min -scenes ff]
  if {![llength $paths]} {
    dict incr pairs {untimed untimed}
    continue
  }
  set path [lindex $paths 0]
  dict incr pairs [list [path_group [get_property $path startpoint]] [path_group [get_property $path endpoint]]]
}

set arrivals {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
  dict lappend arrivals [clock_group $inst] [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}
puts "FF early clock arrival by group (ps): group, registers, mean"
dict for {group values} $arrivals {
  puts [format "  %-40s %5d %7.1f" $group [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts "hold buffers on logic, by launching and capturing group"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  lassign $pair launch capture
  puts [format "  %5d  %s -> %s" $count $launch $capture]
}
