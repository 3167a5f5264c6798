# STAGE DATABASES
proc stage_file {stage} {
  return $::block_dir/$stage.odb
}

proc open_stage {stage} {
  read_db [stage_file $stage]
  read_kit_liberty $::corners $::macros
  read_constraints
  set_kit_rc
}

proc save_stage {stage} {
  write_db [stage_file $stage]
}

# CONSTRAINTS
# OpenSTA only warns when a constraint matches nothing, so the flow stops
# on any warning while the SDC is read.
proc read_constraints {} {
  foreach file $::sdc_files {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::teeStringEnd]
    if {$failed} {
      error "$file: $message"
    }
    if {[regexp -line {^\[WARNING STA-.*$} $text line]} {
      error "$file: $line"
    }
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# CHECKS
# CI stops on an unconstrained endpoint, an unconnected supply pin or a
# macro off the grid or outside the core.
proc check_unconstrained {} {
  set report $::block_dir/check_setup.txt
  utl::redirectFileBegin $report
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  utl::redirectFileEnd
  set text [read_text $report]
  if {[string trim $text] ne ""} {
    puts $text
    error "check_setup is not clean, see $report"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
          [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
}

# REPORTS
proc report_stage_timing {stage} {
  set report $::block_dir/$stage.timing.txt
  utl::redirectFileBegin $report
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd
  puts [exec head -4 $report]
}
