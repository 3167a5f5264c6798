# INPUTS
# Every path comes from make, so the fault tests can point one elsewhere.
proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  set path $::env($name)
  if {![file readable $path]} {
    error "$name: $path does not exist"
  }
  return $path
}

# Tool messages are collected around each read, and a warning fails the
# run because OpenSTA only warns where a name matches nothing. Tap, fill
# and decap cells have no Liberty and stand in the netlist as black boxes.
proc quiet {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  foreach line [split $text \n] {
    if {[regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} continue
    if {[regexp {^(Warning|Error)} $line]} {
      error $line
    }
  }
}

# LANE EXCEPTIONS
# The top's SDC sees a lane only at its ports, so the exceptions inside the
# lane come from the lane's own SDC of the same mode, read under each copy.
# Clocks, derates, loads and port delays belong to the lane's boundary and
# are left out, and a variable is set only where an exception uses it. Any
# other command stops the run, so that nothing new in the lane SDC is
# dropped unseen.
set lane_boundary {
  create_clock set_clock_uncertainty set_timing_derate set_case_analysis
  set_driving_cell set_load set_input_delay set_output_delay source
}
set lane_exception {
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
}

proc read_lane_exceptions {path instances} {
  set channel [open $path]
  set text [read $channel]
  close $channel

  set variables {}
  set commands {}
  set pending ""
  set number 0
  foreach line [split $text \n] {
    incr number
    append pending $line \n
    if {![info complete $pending]} continue
    set command [string trim $pending]
    set pending ""
    if {$command eq "" || [string index $command 0] eq "#"} continue
    regexp {^\S+} $command word
    if {$word in $::lane_boundary} continue
    if {$word eq "set" && [regexp {^set\s+(\w+)\s} $command -> name]} {
      dict set variables $name $command
      continue
    }
    if {$word ni $::lane_exception} {
      error "$path line $number: $word is neither a boundary constraint nor an exception"
    }
    foreach {reference name} [regexp -all -inline {\$(\w+)} $command] {
      if {![dict exists $variables $name]} {
        error "$path line $number: \$$name is not set before it is used"
      }
      lappend commands [dict get $variables $name]
    }
    lappend commands $command
  }
  if {$pending ne ""} {
    error "$path ends inside a command"
  }

  set applied 0
  foreach instance $instances {
    quiet {current_instance $instance}
    namespace eval ::lane_sdc {}
    foreach command $commands {
      quiet {namespace eval ::lane_sdc $command}
      if {![string match {set *} $command]} {
        incr applied
      }
    }
    namespace delete ::lane_sdc
    quiet {current_instance}
  }
  return $applied
}

# FLAT SPEF
# A net that crosses a lane's boundary is split between the two levels'
# SPEFs, so tests/flat_spef.py joins them at the lane pins into one flat
# SPEF. Its header names the files it was stitched from, and they must be
# the ones given here.
proc check_flat_spef {path sources} {
  set channel [open $path]
  set recorded {}
  for {set count 0} {$count < 40 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^// (top|block) (.+) sha256 ([0-9a-f]{64})$} $line -> side file sum]} {
      dict set recorded $side [list $file $sum]
    }
  }
  close $channel
  foreach {side name file} $sources {
    if {![dict exists $recorded $side]} {
      error "FLAT_SPEF: $path does not record its $side SPEF"
    }
    lassign [dict get $recorded $side] stitched sum
    if {[file normalize $stitched] ne [file normalize $file]} {
      error "FLAT_SPEF: $path was stitched from $stitched, not from $name $file"
    }
    if {[lindex [exec sha256sum $file] 0] ne $sum} {
      error "FLAT_SPEF: $path is older than $name $file"
    }
  }
}

# FLAT DESIGN
# Both levels' netlists are linked under the top, the flat SPEF annotates
# both levels, and the clocks are propagated through both trees.
proc read_flat_design {corner} {
  set lane_netlist [input_file LANE_NETLIST]
  set lane_spef [input_file LANE_SPEF]
  set top_netlist [input_file TOP_NETLIST]
  set top_spef [input_file TOP_SPEF]
  set flat_spef [input_file FLAT_SPEF]
  set top_sdc [input_file TOP_SDC]
  set lane_sdc [input_file LANE_SDC]
  check_flat_spef $flat_spef [list top TOP_SPEF $top_spef block LANE_SPEF $lane_spef]

  uplevel #0 source flow/lib/kit.tcl
  # The kit's Liberty has timing groups on output ports (1212), which the
  # flow reads past as well.
  suppress_msg 1212
  foreach flavor $::flavors {
    foreach file [kit_libraries $flavor $corner] {
      quiet {read_liberty $file}
    }
  }
  foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    quiet {read_liberty [macro_liberty $macro $corner]}
  }

  quiet {read_verilog $lane_netlist}
  quiet {read_verilog $top_netlist}
  quiet {link_design waxwing_cmp}

  set lanes {}
  foreach instance [get_cells -quiet u_lane*] {
    if {[get_property $instance ref_name] ne "cmp_lane"} continue
    lappend lanes [get_full_name $instance]
  }
  if {[lsort $lanes] ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    error "the top netlist holds lanes [lsort $lanes], expected u_lane0 to u_lane3"
  }
  set ::lanes [lsort $lanes]

  quiet {read_spef $flat_spef}

  # Port budgets count from the propagated tree's mean arrival.
  set ::clock_tree_built 1
  quiet {read_sdc $top_sdc}
  set applied [read_lane_exceptions $lane_sdc $::lanes]
  puts "lane exceptions: $applied applied over [llength $::lanes] copies"
  set_propagated_clock [all_clocks]

  # A port load set after the SPEF is timed wrongly until the nets are
  # annotated again, so the flat SPEF is read a second time.
  quiet {read_spef $flat_spef}

  # Tie cells drive constants, so their nets need no parasitics. Every
  # other driver must be annotated with all of its loads.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation gave no counts: [string range [string trim $text] 0 200]"
  }
  set section ""
  set unannotated {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] && [string match TIE* [get_property [$pin instance] ref_name]]} continue
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] || $partial} {
    error "[llength $unannotated] drivers without parasitics (among them [lrange $unannotated 0 2]) and $partial drivers with loads missing from their parasitics"
  }
}
