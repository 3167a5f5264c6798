source tests/flat_design.tcl

# PIN GROUPS
# The groups of the budget tables in the budgets document. Each figure is
# the worst slack of any path through a pin of the group in any lane.
set groups {
  s_axis_in       {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}
  s_axis_tready   {s_axis_tready}
  out             {out_*}
  credit_return   {credit_return}
  sync_go_drop    {sync_go sync_drop}
  sync_hold_frame {sync_hold sync_frame}
  resets          {rst_n rst_early_n}
  ring_in         {ring_in_*}
  ring_out        {ring_out_*}
  ring_rst_n      {ring_rst_n}
  scan_in         {scan_en scan_in[*]}
  scan_out        {scan_out[*]}
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# A session may read only some groups, named in PIN_GROUPS.
if {[info exists ::env(PIN_GROUPS)] && [string trim $::env(PIN_GROUPS)] ne ""} {
  set chosen {}
  foreach name $::env(PIN_GROUPS) {
    if {![dict exists $groups $name]} {
      puts "FAIL PIN_GROUPS names $name, which is no pin group"
      exit 1
    }
    dict set chosen $name [dict get $groups $name]
  }
  set groups $chosen
}

if {[catch {
  set corner $::env(CORNER)
  set side [dict get {ss max ff min} $corner]
  read_flat_design $corner

  set rows {}
  foreach {group patterns} $groups {
    set worst ""
    set worst_pin ""
    set count 0
    foreach lane $lanes {
      foreach pattern $patterns {
        set pins [get_pins -quiet $lane/$pattern]
        if {![llength $pins]} {
          error "$lane/$pattern matches no lane pin"
        }
        foreach pin $pins {
          incr count
          set paths [find_timing_paths -through $pin -path_delay $side -sort_by_slack -group_path_count 1]
          foreach path $paths {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
              error "no slack on a path through [get_full_name $pin]"
            }
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
              set worst_pin [get_full_name $pin]
            }
          }
        }
      }
    }
    if {$worst eq ""} {
      error "no path is timed through the $group pins"
    }
    lappend rows [list $group $corner $count [format %.1f $worst] $worst_pin]
  }
} message]} {
  puts "FAIL $message"
  exit 1
}

# REPORT
puts [format "%-16s %-6s %-6s %6s %10s %s" group mode corner pins "slack (ps)" "worst pin"]
foreach row $rows {
  puts [format "%-16s %-6s %-6s %6s %10s %s" [lindex $row 0] $::env(MODE) {*}[lrange $row 1 end]]
}
puts DONE
