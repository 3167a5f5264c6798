source flow/cmp_lane/setup.tcl
set ::clock_tree_built 1

if {![info exists ::env(CORNER)] || $::env(CORNER) ni {ss tt ff}} {
  error "CORNER must be ss, tt or ff"
}
set corner $::env(CORNER)
set corners [list $corner]

# PIN SLEW AND LOAD
# The views are timed with a fixed slew at every input pin, which is also
# the most that the top may deliver there, and they carry the 5 fF load
# of the lane's own sign-off as the most that the top may put on an
# output pin. The BUFx4 driver of that sign-off gives 15 to 26 ps at the
# data pins at SS (run eco-3), so the views session checks that the port
# paths still meet setup at SS and hold at FF with these slews. The clock
# pins are driven by the top's tap buffers beside them.
set lane_pin_slew {ss 40.0 tt 32.0 ff 28.0}        ;# ps
set lane_clock_pin_slew {ss 30.0 tt 24.0 ff 21.0}  ;# ps, clk and ring_clk
set lane_pin_load 5.0                              ;# fF

foreach input [list [stage_file 6_final] $block_dir/6_final.spef $block_dir/6_final.v] {
  if {![file exists $input]} {
    error "missing $input, run the lane's final stage first"
  }
}

# VIEW CONSTRAINTS
# The views are timed from a copy of the function SDC without its
# set_driving_cell, because write_timing_model counts the port's driving
# cell into every arc (about 25 ps), which the top would then see twice.
# The inputs get the stated slews instead.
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
set clock_ports {clk ring_clk}
lappend kept "" "# Input slews of the views" \
  "set_input_transition [dict get $lane_pin_slew $corner] \[all_inputs\]" \
  "set_input_transition [dict get $lane_clock_pin_slew $corner] \[get_ports {$clock_ports}\]"
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
set sdc_files [list $view_sdc]

# ROUTED LANE
# One corner per session, because with several loaded every view gets
# the slow corner's clock-to-output.
open_stage 6_final
set_propagated_clock [all_clocks]
read_spef $block_dir/6_final.spef

# PORT PATHS AT THE STATED SLEWS
# Setup is judged at SS and hold at FF, as in the lane's own sign-off.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
foreach {judged check} {ss max ff min} {
  if {$corner ne $judged} continue
  set path [lindex [find_timing_paths -from $data_inputs -path_delay $check -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $check path from the lane's inputs at $corner"
  }
  set slack [get_property $path slack]
  puts [format "port paths at %s, %s: worst slack %.1f ps from %s to %s" $corner $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    error [format "the lane's port paths miss %s by %.1f ps at %s with the stated input slews" $check $slack $corner]
  }
}

# TIMING VIEW
file mkdir $block_dir/views
set library $block_dir/views/cmp_lane_$corner.lib
write_timing_model -library_name cmp_lane_$corner $library

# SLEW BEHIND THE INPUT PINS
# The slew at each cell that an input pin drives, with the pin at its
# stated slew, goes beside the view. Flat timing compares its own reading
# at those cells with these figures, since the lane's wire from the pin
# to its first cells counts in both.
set pin_slews $block_dir/views/cmp_lane_pin_slews_$corner.tsv
set channel [open $pin_slews w]
set rows 0
foreach port [all_inputs] {
  foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $port]]] {
    if {[get_property $load direction] ne "input"} continue
    set slew [get_property $load slew_max]
    if {![string is double -strict $slew] || abs($slew) > 1e9} {
      error "no slew at [get_full_name $load] behind [get_full_name $port]"
    }
    puts $channel [format "%s\t%s\t%.2f" [get_full_name $port] [get_full_name $load] $slew]
    incr rows
  }
}
close $channel
puts "slews behind the input pins at $corner: $rows cells in $pin_slews"

# PIN LIMITS
# The model carries no slew or load limit on the lane's pins, so the top
# would leave long nets into the lanes slow. Each signal pin gets its
# limit after its direction line. The supply pins get none.
set limited {input 0 output 0}
set lines {}
set pin ""
foreach line [split [read_text $library] \n] {
  lappend lines $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {$pin eq "" || $pin in {VDD VSS}} continue
  if {[regexp {^(\s*)direction\s*:\s*(input|output)\s*;} $line -> indent direction]} {
    if {$direction eq "input"} {
      set slews [expr {$pin in $clock_ports ? $lane_clock_pin_slew : $lane_pin_slew}]
      lappend lines "${indent}max_transition : [dict get $slews $corner];"
    } else {
      lappend lines "${indent}max_capacitance : $lane_pin_load;"
    }
    dict incr limited $direction
    set pin ""
  }
}
set ports [llength [get_ports *]]
if {[dict get $limited input] + [dict get $limited output] + 2 != $ports} {
  error "$library: limits on [dict get $limited input] inputs and [dict get $limited output] outputs, the lane has $ports ports with its supplies"
}
set channel [open $library w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "pin limits at $corner: max_transition on [dict get $limited input] inputs, max_capacitance on [dict get $limited output] outputs"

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
