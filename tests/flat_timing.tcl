source tests/flat_design.tcl
source tests/lane_pins.tcl

if {[catch {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set view [input_file LANE_VIEWS]/cmp_lane_$corner.lib
  if {![file readable $view]} {
    error "LANE_VIEWS: $view does not exist"
  }
  set limits [read_lane_limits $view]
  set lane_slews [read_lane_slews [input_file LANE_VIEWS]/cmp_lane_pin_slews_$corner.tsv]
  read_flat_design $corner

  set rows {}
  set failures {}
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    if {$worst eq "" || ![string is double $worst] || abs($worst) > 1e9} {
      error "no $check path is timed at $mode $corner"
    }
    set endpoint ""
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
    set result [expr {$worst >= 0 ? "pass" : "FAIL"}]
    lappend rows [list $check $mode $corner [format %.1f $worst] [format %.1f $total] ">= 0" $result $endpoint]
    if {$worst < 0} {
      # The worst path is printed for the run record.
      report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
      lappend failures [format "%s WNS %.1f ps at %s %s (%s)" $check $worst $mode $corner $endpoint]
    }
  }
} message]} {
  puts "FAIL $message"
  exit 1
}

# REPORT
puts [format "%-6s %-6s %-6s %10s %12s %6s %-6s %s" check mode corner "WNS (ps)" "TNS (ps)" limit result "worst endpoint"]
foreach row $rows {
  puts [format "%-6s %-6s %-6s %10s %12s %6s %-6s %s" {*}$row]
}

# LANE PINS
if {[catch {
  lassign [check_lane_pins $limits $lane_slews $::env(TOP_SPEF)] slews loads unlimited
} message]} {
  lappend failures "lane pins not checked: $message"
} else {
  puts ""
  puts "lane pins against $view"
  set failed [report_lane_pins slew $slews {"lane input pin" "slew (ps)" "cell inside" "lane's" result} \
    "%-32s %10s  %-48s %6s %s" "%-32s %10.1f  %-48s %6.1f %s" ps "the lane's own figure"]
  if {$failed ne ""} {
    lappend failures $failed
  }
  set failed [report_lane_pins "top load" $loads {"lane output pin" "load (fF)" "wire (fF)" "pins (fF)" limit result} \
    "%-32s %10s %10s %10s %6s %s" "%-32s %10.2f %10.2f %10.2f %6.1f %s" fF max_capacitance]
  if {$failed ne ""} {
    lappend failures $failed
  }
  if {[llength $unlimited]} {
    puts ""
    puts "[llength $unlimited] lane pins without a limit in the view"
    foreach line [lrange $unlimited 0 9] {
      puts $line
    }
    lappend failures "[llength $unlimited] lane pins without a limit in the view (first: [lindex $unlimited 0])"
  }
}

if {[llength $failures]} {
  puts "FAIL [join $failures {; }]"
  exit 1
}
puts PASS
