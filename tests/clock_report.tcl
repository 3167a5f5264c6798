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
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set sinks [get_full_name $pin] [arrival $pin]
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
    lappend taps [list $lane $tap [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside] [llength $inside]]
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
puts [format "%-8s %8s %12s %12s %8s" lane tap "first sink" "last sink" sinks]
foreach row $taps {
  puts [format "%-8s %8.1f %12.1f %12.1f %8d" {*}$row]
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
