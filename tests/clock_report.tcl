source tests/flat_design.tcl

# Each sink's arrival is the late arrival of the rising edge, derated and
# with the extracted wires, from the clock port. Skew is the spread of
# those arrivals over every sink of clk, flops and SRAMs of both levels.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e9} {
    error "clk does not reach [get_full_name $pin]"
  }
  return $time
}

if {[catch {
  set corner $::env(CORNER)
  read_flat_design $corner
  set judged [expr {$corner eq "ss"}]

  # SINKS
  # OpenSTA counts only an SRAM's read clock as a register clock, so the
  # SRAMs' clock pins are added one by one.
  set sinks {}
  set registers {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set name [get_full_name $pin]
    set time [arrival $pin]
    dict set sinks $name $time
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {fakeram7_128x64 fakeregfile_128x64}} {
      dict set registers $name $time
    }
  }
  set rams {}
  set lane_rams 0
  set top_rams 0
  foreach inst [get_cells -hierarchical -filter "ref_name == fakeram7_128x64 || ref_name == fakeregfile_128x64" *] {
    if {[string match u_lane* [get_full_name $inst]]} {
      incr lane_rams
    } else {
      incr top_rams
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![get_property $pin is_clock]} continue
      set time [arrival $pin]
      dict set sinks [get_full_name $pin] $time
      dict set rams [get_full_name $pin] $time
    }
  }
  if {$lane_rams != 16 || $top_rams != 16} {
    error "the flat design holds $lane_rams SRAMs in the lanes and $top_rams at the top, 16 each expected"
  }

  # LANE TAPS
  # A lane's tap is its clk port. Its arrival is read at the first cells
  # inside the lane, since a hierarchical pin has no arrival of its own.
  set taps {}
  foreach lane $::lanes {
    set tap ""
    foreach pin [get_pins -quiet -of_objects [get_nets $lane/clk]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
      set time [arrival $pin]
      if {$tap eq "" || $time > $tap} {
        set tap $time
      }
    }
    if {$tap eq ""} {
      error "no cell inside $lane loads its clk port"
    }
    set inside [dict values [dict filter $sinks key $lane/*]]
    if {![llength $inside]} {
      error "clk reaches no sink inside $lane"
    }
    set first [tcl::mathfunc::min {*}$inside]
    set last [tcl::mathfunc::max {*}$inside]
    lappend taps [list $lane $tap $first $last [expr {$last - $first}] [llength $inside]]
  }
  set taps_by_time [lsort -real -index 1 $taps]
  set tap_spread [expr {[lindex $taps_by_time end 1] - [lindex $taps_by_time 0 1]}]

  # FLOPS BY LEVEL
  # Flop clock pins only, SRAMs left out, at the top and in each lane.
  set levels {}
  foreach level [list top {*}$::lanes] {
    if {$level eq "top"} {
      set inside [dict filter $registers script {name time} {expr {![string match u_lane*/* $name]}}]
    } else {
      set inside [dict filter $registers key $level/*]
    }
    if {![dict size $inside]} {
      error "clk reaches no flop at level $level"
    }
    set order [lsort -real -stride 2 -index 1 $inside]
    lappend levels [list $level [dict size $inside] {*}[lrange $order 0 1] {*}[lrange $order end-1 end]]
  }

  set earliest ""
  set latest ""
  dict for {name time} $sinks {
    if {$earliest eq "" || $time < [dict get $sinks $earliest]} {
      set earliest $name
    }
    if {$latest eq "" || $time > [dict get $sinks $latest]} {
      set latest $name
    }
  }
  set first [dict get $sinks $earliest]
  set last [dict get $sinks $latest]
  set skew [expr {$last - $first}]
} message]} {
  puts "FAIL $message"
  exit 1
}

# REPORT
puts "clk at $corner, [dict size $sinks] sinks, arrivals in ps"
puts ""
puts [format "%-8s %8s %12s %12s %8s %8s" lane tap "first sink" "last sink" spread sinks]
foreach row $taps {
  puts [format "%-8s %8.1f %12.1f %12.1f %8.1f %8d" {*}$row]
}
puts [format "tap spread %.1f, from %s at %.1f to %s at %.1f" $tap_spread \
  {*}[lrange [lindex $taps_by_time 0] 0 1] {*}[lrange [lindex $taps_by_time end] 0 1]]
puts ""
puts [format "%-8s %6s %-8s %8s  %s" level flops flop arrival pin]
foreach row $levels {
  lassign $row level count first_flop first_time last_flop last_time
  puts [format "%-8s %6d %-8s %8.1f  %s" $level $count earliest $first_time $first_flop]
  puts [format "%-8s %6d %-8s %8.1f  %s" $level $count latest $last_time $last_flop]
}
puts ""
puts [format "%-56s %8s" "SRAM clock pin" arrival]
foreach name [lsort -dictionary [dict keys $rams]] {
  puts [format "%-56s %8.1f" $name [dict get $rams $name]]
}
puts ""
puts "earliest sink $earliest [format %.1f $first]"
puts "latest sink $latest [format %.1f $last]"
puts ""
set limits [list skew $skew 100 insertion $last 595]
set failures {}
puts [format "%-10s %10s %10s %s" figure measured limit result]
foreach {figure measured limit} $limits {
  set result [expr {$measured <= $limit ? "pass" : ($judged ? "FAIL" : "over")}]
  puts [format "%-10s %10.1f %10s %s" $figure $measured "<= $limit" $result]
  if {$judged && $measured > $limit} {
    lappend failures [format "%s %.1f ps at %s (limit %d ps)" $figure $measured $corner $limit]
  }
}
if {!$judged} {
  puts "The limits bind at ss. Figures at $corner are for information."
}
if {[llength $failures]} {
  puts "FAIL [join $failures {; }]"
  exit 1
}
puts PASS
