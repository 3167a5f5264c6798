# CORNERS
# Setup is judged at SS and hold at FF. TT is loaded for the clock slew
# limit, which the specification sets there. The kit has one set of wire
# RC values, so every corner uses it.
set corners {ss tt ff}

# The clock pins of the tree, clock gates and SRAMs included, are held to
# the clock slew limit at every corner.
proc limit_clock_slew {} {
  set_max_transition $::clock_slew_limit -clock_path [all_clocks]
}

proc report_corners {stage} {
  set report $::block_dir/$stage.corners.txt
  utl::redirectFileBegin $report
  report_design_area
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
      set worst [sta::worst_slack_scene $scene $check]
      set total [sta::total_negative_slack_scene_cmd $scene $check]
      puts [format "%s %s worst %s total %s" $corner $check \
        [sta::format_time $worst 1] [sta::format_time $total 1]]
    }
  }
  utl::redirectFileEnd
  puts [read_text $report]
}

# CLOCK TREE REPORT
# Skew and latency at each corner on its own, since one report over both
# corners pairs the fast corner's earliest arrival with the slow corner's
# latest. The SRAM clock pins are listed one by one.
proc report_clock_tree {stage} {
  set arrivals {}
  foreach corner $::corners {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set pin [$inst getName]/clk
      sta::redirect_string_begin
      report_checks -from [get_pins $pin] -scenes $corner -path_delay max \
        -format full_clock_expanded -digits 1
      set text [sta::redirect_string_end]
      set plain [string map {\\ ""} $pin]
      set arrival ""
      foreach line [split $text \n] {
        if {[string first " $plain (" $line] >= 0} {
          set arrival [lindex $line 1]
          break
        }
      }
      if {$arrival eq ""} {
        error "no clock arrival found at $plain"
      }
      lappend arrivals [format "%s %s clock arrival %s" $corner $plain $arrival]
    }
  }
  set clock_pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
      lappend clock_pins $pin
    }
  }
  set slews {}
  foreach corner $::corners {
    set worst 0.0
    set worst_pin ""
    foreach pin $clock_pins {
      sta::redirect_string_begin
      report_slews -scenes $corner -digits 2 $pin
      set text [sta::redirect_string_end]
      if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "no slew read at [get_full_name $pin] at $corner: $text"
      }
      set slew [expr {max($rise, $fall)}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    lappend slews [format "%s clock pin slew worst %.1f ps at %s, %d pins, limit %.0f ps" \
      $corner $worst $worst_pin [llength $clock_pins] $::clock_slew_limit]
  }
  set report $::block_dir/$stage.clock.txt
  utl::redirectFileBegin $report
  foreach corner $::corners {
    puts "corner $corner"
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
  }
  puts [join $slews \n]
  puts [join $arrivals \n]
  utl::redirectFileEnd
  puts [read_text $report]
}
