source flow/waxwing_cmp/setup.tcl
set corners $timing_corners
set ::clock_tree_built 1
open_stage 7_route
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
read_routed_parasitics $block_dir/7_route.spef
set block [ord::get_db_block]

# PAD STEP
# One pad's delay at SS is read from a pad that the clock stage placed,
# from its input to the input of the buffer that it feeds.
set step ""
foreach inst [$block getInsts] {
  if {![string match *_pad0* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ne $clock_pad_buffer} continue
  set load ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$load eq ""} continue
  set step [expr {[clock_arrival $load ss max] - [clock_arrival [sta::find_pin [$inst getName]/A] ss max]}]
  puts [format "pad step %.1f ps, from %s" $step [$inst getName]]
  break
}
if {$step eq "" || $step <= 0} {
  error "no pad from the clock stage to measure a pad's delay on"
}

# TAPS
# The routed trunk differs from the estimates that the clock stage
# balanced, so every tap earlier than the latest is padded on its output.
# A pad's effect is read again from the routed and extracted result,
# because one pad on each outer tap added 3.8 ps to lane 0 and 20.5 ps to
# lane 3 in run balance-top-2, where a pad had measured 24.2 ps, and the
# taps stayed 20 ps apart. Rounds go on until every tap is within half a
# pad of the latest.
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set padded 0
set rounds 0
set spef $block_dir/7_route.spef
while {1} {
  set latest 0.0
  foreach lane $lanes {
    set latest [expr {max($latest, [clock_arrival $lane/clk ss max])}]
  }
  set pads {}
  set tap_mean 0.0
  set tap_latest 0.0
  foreach lane $lanes {
    set arrival [clock_arrival $lane/clk ss max]
    set count [expr {round(($latest - $arrival) / $step)}]
    if {$count > 0} {
      lappend pads [$block findInst clk_tap_$lane] $count
    }
    set tap_mean [expr {$tap_mean + ($arrival + $count * $step) / 4.0}]
    set tap_latest [expr {max($tap_latest, $arrival + $count * $step)}]
    puts [format "round %d, %s: tap at %.1f ps, latest tap %.1f ps, %d pads" $rounds $lane $arrival $latest $count]
  }

  # REGISTER AND SRAM TREES
  # Each is padded at its root to the taps' new mean plus the lane's mean
  # insertion, the register files earlier by their advance, but with no
  # register file left below the skew floor of the taps' new latest
  # (setup.tcl).
  lassign [lane_insertion clk ss] first last
  set target [expr {$tap_mean + ($first + $last) / 2}]
  set flops {}
  set ram_pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "fakeregfile_128x64"} {
      lappend ram_pins $pin
    } elseif {$master ni $macros} {
      lappend flops [sta::sta_to_db_inst $cell]
    }
  }
  set roots [list clk_rams_root $ram_pins [expr {$target - $ram_clock_advance}]]
  foreach {group root} {centre clk_registers_root west clk_channel_west_root east clk_channel_east_root} {
    set pins {}
    foreach flop [dict get [register_groups $flops] $group] {
      lappend pins [sta::find_pin [$flop getName]/CLK]
    }
    if {[llength $pins]} {
      lappend roots $root $pins $target
    }
  }
  foreach {root pins goal} $roots {
    set mean [mean_arrival $pins]
    set count [expr {max(0, round(($goal - $mean) / $step))}]
    if {$root eq "clk_rams_root"} {
      # No register file below the skew floor (setup.tcl).
      set earliest ""
      foreach pin $pins {
        set time [clock_arrival $pin ss max]
        set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
      }
      set floor [ram_clock_floor [expr {$tap_latest + $last}]]
      set count [expr {max($count, int(ceil(($floor - $earliest) / $step)))}]
      puts [format "round %d, register files: earliest %.1f ps, skew floor %.1f ps" $rounds $earliest $floor]
    }
    if {$count > 0} {
      lappend pads [$block findInst $root] $count
    }
    puts [format "round %d, %s: mean %.1f ps, target %.1f ps, %d pads" $rounds $root $mean $goal $count]
  }
  if {![llength $pads] || $rounds == $balance_rounds} break

  # REROUTE
  # The pads go in once the incremental route has started, or their new
  # nets are never routed (one stayed open in a trial).
  set before [snapshot]
  remove_fillers
  global_route -start_incremental -critical_nets_percentage 0 -resistance_aware
  foreach {inst count} $pads {
    pad_output $inst $count
    incr padded $count
  }
  legalize_and_reroute $before 7_balance

  # The database is saved ahead of each extraction, which drops the
  # router's patches, as in the route stage. Saved after it, every later
  # detailed route of the database started with over 218,000 violations
  # (the ECOs of balance-top-3 and balance-top-6).
  save_stage 7_balance
  extract_stage 7_balance
  set spef $block_dir/7_balance.spef
  incr rounds
}
if {$spef ne "$block_dir/7_balance.spef"} {
  save_stage 7_balance
  file copy -force $spef $block_dir/7_balance.spef
  file copy -force $block_dir/7_route.drc.rpt $block_dir/7_balance.drc.rpt
}
puts "7_balance: $padded pads in $rounds rounds"

report_stage_timing 7_balance
report_corners 7_balance
report_clock_insertion 7_balance
set markers [regexp -all -line {^violation type} [read_text $block_dir/7_balance.drc.rpt]]
puts "7_balance: $markers routing violations, see $block_dir/7_balance.drc.rpt"
