source flow/cmp_lane/setup.tcl
set ::clock_tree_built 1

if {![info exists ::env(CORNER)] || $::env(CORNER) ni {ss tt ff}} {
  error "CORNER must be ss, tt or ff"
}
set corner $::env(CORNER)
set corners [list $corner]
foreach input [list [stage_file 6_final] $block_dir/6_final.spef $block_dir/6_final.v] {
  if {![file exists $input]} {
    error "missing $input, run the lane's final stage first"
  }
}

# VIEW CONSTRAINTS
# The views are timed from a copy of the function SDC without its
# set_driving_cell, because write_timing_model counts the port's driving
# cell into every arc (about 25 ps), which the top would then see twice.
# Removing the line leaves every input ideal, the clocks included.
set view_sdc $block_dir/views_func.sdc
set kept {}
set removed 0
foreach line [split [read_text constraints/cmp_lane_func.sdc] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr removed
    continue
  }
  lappend kept $line
}
if {!$removed} {
  error "constraints/cmp_lane_func.sdc has no set_driving_cell line to remove"
}
set channel [open $view_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
set sdc_files [list $view_sdc]

# ROUTED LANE
# One corner per session, because with several loaded every view gets
# the slow corner's clock-to-output.
open_stage 6_final
set_propagated_clock [all_clocks]
read_spef $block_dir/6_final.spef

# TIMING VIEW
file mkdir $block_dir/views
set library $block_dir/views/cmp_lane_$corner.lib
write_timing_model -library_name cmp_lane_$corner $library

# CLOCK TO OUTPUT
# The arcs must carry the lane's clock insertion, which was 240 to 370 ps
# at global route. Each arc is read at the table's smallest load. Every
# output flop is a sink of the tree, so no arc may be shorter than the
# tree's shortest path, which catches ideal clocks. An arc of clk must stay
# under 1 ns, which catches lost or inflated parasitics. The ring outputs
# are decoded from the staged word behind its flops (hop count, read data)
# and have a 2 ns budget, so ring_clk arcs are held to that instead.
set limits {clk 1000.0 ring_clk 2000.0}
set text [read_text $library]
if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
  error "$library: no time unit of 1ps or 1ns"
}
set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
set arcs {}
set insertion {}
set shortest {}
set pin ""
set direction ""
set related ""
set type ""
set table 0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
  } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
    set table 1
  } elseif {$table && [regexp {^\s*values\("\s*([-0-9.eE+]+)} $line -> value]} {
    set table 0
    set value [expr {$value * $scale}]
    if {$direction eq "output" && $type in {rising_edge falling_edge}} {
      dict lappend arcs $related $value
    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
      dict lappend insertion $pin $value
    }
  }
}
dict for {clock limit} $limits {
  if {![dict exists $insertion $clock]} {
    error "$library: no clock tree path on $clock"
  }
  set values [lsort -real [dict get $insertion $clock]]
  puts [format "clock insertion at %s, %s: %.1f to %.1f ps" $corner $clock [lindex $values 0] [lindex $values end]]
  dict set shortest $clock [lindex $values 0]
}
dict for {clock limit} $limits {
  if {![dict exists $arcs $clock]} {
    error "$library: no clock-to-output arc of $clock"
  }
  set values [lsort -real [dict get $arcs $clock]]
  set highest [lindex $values end]
  puts [format "clock to output at %s, %s: %d tables, %.1f to %.1f ps" $corner $clock \
    [llength $values] [lindex $values 0] $highest]
  if {[lindex $values 0] <= [dict get $shortest $clock]} {
    error [format "%s: clock to output of %s from %.1f ps, within the clock tree's insertion" \
      $library $clock [lindex $values 0]]
  }
  if {$highest >= $limit} {
    error [format "%s: clock to output of %s reaches %.1f ps, limit %.0f" $library $clock $highest $limit]
  }
}
foreach clock [dict keys $arcs] {
  if {![dict exists $limits $clock]} {
    error "$library: clock-to-output arc of $clock, which has no limit here"
  }
}

# ABSTRACT, NETLIST AND PARASITICS
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/views/cmp_lane.lef
  file copy -force $block_dir/6_final.v $block_dir/views/cmp_lane.v
  file copy -force $block_dir/6_final.spef $block_dir/views/cmp_lane.spef
}
