source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/eco_route.tcl

set block waxwing_cmp
set block_dir $::env(BLOCK_DIR)
set lane_views $::env(LANE_VIEWS)
set block_views(cmp_lane) [dict create lef $lane_views/cmp_lane.lef ss $lane_views/cmp_lane_ss.lib \
  tt $lane_views/cmp_lane_tt.lib ff $lane_views/cmp_lane_ff.lib]
set macros {fakeram7_128x64 fakeregfile_128x64 cmp_lane}
set corners {ss}
set sdc_files {constraints/waxwing_cmp_func.sdc}

# FLOORPLAN
# Strip from west to east: lane 0, lane 1, top region, lane 2, lane 3,
# with channels between them. Bands above and below the lanes hold the
# top's port buffers and repeaters. The lanes stand on a multiple of
# 2.16 um, so their east-edge M4 pins fall on the top's M4 tracks (at a
# band of 4.32 they were half a track off and had no access point).
set channel 8.208
set top_region_width 112.32
set band 3.24
set margin_x 0.864
set margin_y 1.08
set top_layer M7

# Each FIFO is two facing pairs of register files, stacked, with its pins
# toward the channel inside the pair.
set fifo_channel 4.32
set fifo_row_gap 2.16
set fifo_gap 4.32
set ram_halo 1.08

# PINS
set pin_layer_vertical M7
set pin_layer_horizontal M6
set south_pin_span 100.0

# SCAN
set scan_chains {16 clk}

# POWER GRID
# The cut pitches keep V6 and V8 arrays inside the kit's spacing rules.
# M8 straps are 0.608 um wide, because over a lane they drop to its M5
# pins through stacks whose M6 pads are as tall as the strap: the deck
# allows M6 at most 640 nm tall and at no even multiple of 32 nm (run
# signoff-top-2 flagged the 1.6 um pads). Long M8 straps need 1.0 um
# spacing. The denser M5 and M6 straps and the band of M8 pairs across the
# lanes' middle bring the static drop estimate from 4.7% to 1.7% (grid
# trials in the power grid record). Sign-off then read 2.48% in the top
# region (signoff-top-4), where the sixteen register files draw 8.9 mW
# each. There 1.7 points fell between the mesh and the M5 via stacks and
# 0.8 along one 1.5 um rail from the only stack in a register file pair's
# channel to the FIFO clock buffer, so M5 and M7 have half the pitch.
set m5_pitch 1.44
set m6_pitch 4.32
set m7_pitch 5.4
set m8_width 0.608
set m8_spacing 1.0
set m8_pitch 10.8
set m8_band_pairs 3
set m9_width 1.6
set m9_spacing 2.0
set m9_pitch 10.8
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# PLACEMENT
set place_density 0.60
set scan_band_height 5.4
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* *_SL}
set lane_pin_buffer BUFx4_ASAP7_75t_R
set lane_pin_reach 15.0        ;# um
set weak_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
# The kit's list bars every xp cell, the delay cells among them. Hold
# repair alone may use them: 1,815 of the top's 2,916 BUFx2 hold buffers
# delayed the register files' inputs, which need 50 ps of hold, and the
# buffers came to 11.61% of the cell area (run eco-top-6).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Setup is repaired at global route and in the ECO with this margin,
# because flat timing read the path from scan_in[1] into lane 0 32.8 ps
# worse than the top did on the lane's views (-18.5 ps against +14.3 ps,
# run eco-top-6). 23 of the top's endpoints lay within 30 ps then.
set setup_margin 35.0           ;# ps

# LANE ARCS AT HOLD
# A lane view gives each output one arc, the late arrival with the lane's
# late derate inside, and the top derates it early as any cell. For the
# lane's clk outputs the early arrival was 0.848 to 0.875 of the late one
# (views session on the lane of eco-top-9, both corners; sync_hold 0.81),
# so the top read hold from lane 2's out_data[79] into u_fifo2 at +7.4
# ps where flat timing read -5.5 ps (signoff-top-10). The flow's own
# timing derates the lanes' arcs early to 0.85, so that its hold repair
# sees about the early arrival; the sign-off reads the SDC alone.
set lane_early_derate 0.85
rename read_constraints read_sdc_files
proc read_constraints {} {
  read_sdc_files
  set_timing_derate -early $::lane_early_derate -cell_delay [get_lib_cells */cmp_lane]
}

# CHECKS
# OpenSTA lists a flop whose only arrival comes from an unclocked port as
# unconstrained, even where set_max_delay bounds it. The two reset
# synchronizers' first stages are such flops. An endpoint that check_setup
# lists therefore passes only when a max_delay path reaches it, and any
# other finding of check_setup stops the flow as before.
proc check_top_constraints {} {
  set report $::block_dir/check_setup.txt
  utl::redirectFileBegin $report
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  utl::redirectFileEnd
  set failed 0
  foreach line [split [read_text $report] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      set paths [find_timing_paths -to [get_pins $pin] -path_delay max]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] ne "INF"} {
        puts "bounded by set_max_delay only: $pin"
        continue
      }
    }
    puts $line
    incr failed
  }
  if {$failed} {
    error "check_setup is not clean, see $report"
  }
}

# STATIC DROP
# A lane's power is the lane's own sign-off figure on its workload (run
# signoff-1), which the sign-off's drop check also charges to each copy.
set lane_power_mw 41.5
set supply_voltage 0.7

# CLOCK TREE
# The trunk, the taps and the padding are placed by the clock stage. The
# register tree below them is built by the tree builder.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_tap_buffer BUFx12_ASAP7_75t_L
set clock_pad_buffer BUFx2_ASAP7_75t_L
# The register files' clock pins are clocked this much ahead of the top's
# registers at SS, because their inputs need 50 ps of hold, which repair
# would otherwise meet with several buffers on each of 2,300 pins. Their
# branch is mostly pads, which speed up more than the register tree at FF,
# and 30 ps at SS left them 8 ps after the registers at FF. At 60 ps the
# flat skew was 115.8 ps (run eco-top-3): the lanes' latest SRAM clock
# pins stand about 90 ps after the top's mean arrival, so the advance is
# the part of the 100 ps that they leave (skew budget in the floorplan
# notes).
set ram_clock_advance 45.0     ;# ps
# The register files are clocked no earlier than the flat skew limit
# allows below the lanes' latest registers, which is read as the latest
# tap plus the latest insertion in the lane's view, with an allowance and
# a margin. Flat timing read the taps 8.2 to 9.7 ps and the lanes' latest
# sinks 9.5 ps later than the top did on the view (signoff-top-10 and the
# clock report of that run), and with the new lane's insertion spread
# (227.4 to 299.6 ps at SS in its view) the advance alone put the
# register files 8.3 ps below that floor (flat skew 108.3 ps).
set flat_skew_limit 100.0      ;# ps
set flat_view_allowance 10.0   ;# ps
set flat_skew_margin 8.0       ;# ps
proc ram_clock_floor {lanes_latest} {
  return [expr {$lanes_latest + $::flat_view_allowance - $::flat_skew_limit + $::flat_skew_margin}]
}
# Routed rounds of tap and root padding at most, each with its own
# detailed route and extraction. Two rounds brought the taps within 10.8
# ps in run balance-top-3, but every later detailed route of that
# database, even of six nets, read over 220,000 violations in its first
# pass and the ECO could not finish (cause not found), so one round is
# run, as in balance-top-2, and its taps are reported.
set balance_rounds 1
set insertion_limit 595.0       ;# ps, flat over both levels

# SLOW AND FAST CORNERS
# From the clock tree on, setup is judged at SS and hold at FF, each lane
# by its view of that corner.
set timing_corners {ss ff}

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

# CLOCK ARRIVALS
# Arrival of the rising clock edge at a pin, at one corner, early (min) or
# late (max), in ps.
proc clock_arrival {pin corner side} {
  sta::worst_slack_cmd max
  if {![string match _*_p_Pin $pin]} {
    set pin [get_pins $pin]
  }
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene clock]} continue
    if {$scene ne $corner} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no propagated clock reaches [get_full_name $pin] at $corner"
  }
  return $found
}

# The lane's own insertion from its clock pin, as its timing view gives it:
# the earliest and latest register, rising edge, in ps.
proc lane_insertion {pin corner} {
  set text [read_text [macro_liberty cmp_lane $corner]]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "the lane view at $corner has no pin $pin"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set insertion {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $body -> value]} {
      error "the lane view at $corner gives $pin no ${side}_clock_tree_path"
    }
    lappend insertion $value
  }
  return $insertion
}

# Insertion at every lane clock pin, with the lane's own insertion added,
# at every register file clock pin and over the top's registers, for each
# corner on its own.
proc report_clock_insertion {stage} {
  set report $::block_dir/$stage.clock.txt
  set lines {}
  foreach corner $::corners {
    foreach clock {clk ring_clk} {
      set flat {}
      set lanes {}
      foreach cell [get_cells -filter "ref_name == cmp_lane"] {
        lappend lanes [get_full_name $cell]
      }
      foreach lane [lsort $lanes] {
        set tap [clock_arrival $lane/$clock $corner max]
        lassign [lane_insertion $clock $corner] first last
        lappend lines [format "%s %-8s %-16s tap %6.1f  lane %6.1f to %6.1f  registers %6.1f to %6.1f" \
          $corner $clock $lane/$clock $tap $first $last [expr {$tap + $first}] [expr {$tap + $last}]]
        lappend flat [expr {$tap + $first}] [expr {$tap + $last}]
      }
      set arrivals {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macros} continue
        set time [clock_arrival $pin $corner max]
        lappend arrivals $time
        lappend flat $time
      }
      foreach inst [[ord::get_db_block] getInsts] {
        if {$clock ne "clk" || [[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        foreach name {wclk rclk} {
          set pin [sta::find_pin [$inst getName]/$name]
          set time [clock_arrival $pin $corner max]
          lappend lines [format "%s %-8s %-44s %6.1f" $corner $clock [get_full_name $pin] $time]
          lappend flat $time
        }
      }
      if {[llength $arrivals]} {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend lines [format "%s %-8s top registers (%d)  %6.1f to %6.1f, mean %6.1f" $corner $clock \
          [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
      }
      set low [tcl::mathfunc::min {*}$flat]
      set high [tcl::mathfunc::max {*}$flat]
      lappend lines [format "%s %-8s flat insertion %6.1f to %6.1f, skew %6.1f" $corner $clock $low $high \
        [expr {$high - $low}]]
    }
  }
  set stream [open $report w]
  puts $stream [join $lines \n]
  close $stream
  puts [read_text $report]
}

# RESET PATHS
# Distance from each lane's reset registers to its reset pins, and the
# arrival at those pins against the lane's 200 ps budget, counted from
# the mean clock arrival at the lane's registers (tap plus the view's
# mean insertion) at SS, or from the ideal clock before the tree.
proc report_reset_paths {stage} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  lassign [lane_insertion clk ss] first last
  set report $::block_dir/$stage.reset.txt
  set stream [open $report w]
  puts $stream [format "%-20s %-34s %9s %9s %9s %7s" pin register distance arrival budget slack]
  set lanes {}
  foreach cell [get_cells -filter "ref_name == cmp_lane"] {
    lappend lanes [get_full_name $cell]
  }
  foreach lane [lsort $lanes] {
    set mean 0.0
    if {$built} {
      set mean [expr {[clock_arrival $lane/clk ss max] + ($first + $last) / 2.0}]
    }
    foreach pin {rst_n rst_early_n} {
      set iterm [[ord::get_db_block] findITerm $lane/$pin]
      set box [$iterm getBBox]
      lassign [net_source [$iterm getNet]] kind driver
      if {$kind ne "inst"} {
        error "$lane/$pin is driven by no register"
      }
      lassign [$driver getLocation] x y
      set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
      set pin_object [get_pins $lane/$pin]
      set arrival [expr {max([get_property $pin_object arrival_max_rise], [get_property $pin_object arrival_max_fall]) - $mean}]
      puts $stream [format "%-20s %-34s %6.1f um %6.1f ps %6.1f ps %6.1f" $lane/$pin [$driver getName] \
        $distance $arrival 200.0 [expr {200.0 - $arrival}]]
    }
  }
  close $stream
  puts [read_text $report]
}

# CLOCK BUFFERS
# A buffer takes its net's name with _buffer added where that net exists,
# because a netlist may not give a cell and a wire one name (the sign-off's
# Yosys and Icarus both stop on it).
proc add_clock_buffer {name master input output x y} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    set name ${name}_buffer
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Point just outside the lane edge nearest to one of its pins.
proc beside_pin {lane pin offset} {
  set box [$lane getBBox]
  lassign [pin_centre [$lane findITerm $pin]] x y
  set step [expr {int($offset * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set edges [list \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 4 * $step}] $y] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 4 * $step}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Pads a buffer's input with delay buffers placed beside it, before
# routing.
proc pad_input {inst count} {
  set pin [$inst findITerm A]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set number 0
    while {[[ord::get_db_block] findNet [$inst getName]_pad$number] ne "NULL"} {
      incr number
    }
    set name [$inst getName]_pad$number
    set input [$pin getNet]
    $pin disconnect
    set net [add_clock_net $name]
    add_clock_buffer $name $::clock_pad_buffer $input $net $x $y
    $pin connect $net
  }
  estimate_parasitics -placement
}

# Pads a buffer's output on a routed database. A pad on the input of an
# outer lane's tap rerouted the whole side net that feeds both taps of its
# side, and the new route added 8.5 and 11.3 fF to the west and east side
# nets, which made lanes 0 and 3 later by 52 and 90 ps instead of one pad
# (run balance-top-4). After the buffer only its own short output net is
# routed again. Each pad is a copy of the buffer, so that the loads keep
# their driver and slew. A BUFx2 pad behind a BUFx12 tap added 45 and 47
# ps where the input pads had measured 25 ps, since it drove the lane's
# clock pin with a slower edge (balance-top-5).
proc pad_output {inst count} {
  set pin [$inst findITerm Y]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set number 0
    while {[[ord::get_db_block] findNet [$inst getName]_out$number] ne "NULL"} {
      incr number
    }
    set name [$inst getName]_out$number
    set output [$pin getNet]
    $pin disconnect
    set net [add_clock_net $name]
    add_clock_buffer $name [[$inst getMaster] getName] $net $output $x $y
    $pin connect $net
  }
}

# Hold repair, first with the delay cells where they are given and then
# with the buffers that remain for whatever those left. The resizer takes
# one cell for a whole repair, and with the delay cells free at global
# route it took HB4xp67, whose 70 ps at SS no path near its setup limit
# could carry, and inserted nothing (959 endpoints left, trial of this
# session).
proc repair_hold {margin {delay_cells {}}} {
  if {[llength $delay_cells]} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin $margin
}

# LANE PIN BUFFERS
# A lane pin whose net reaches farther than the given distance gets a
# buffer just outside the lane, so that the top's wire ends or starts at a
# cell that the resizer repairs. The lane views limit each input pin's
# slew and each output pin's load. Repair had put the first buffer on the
# lanes' ring outputs 20 to 40 um from the pin, which the placement
# estimate took for under 5 fF and the routed wire loaded with up to 6.7
# fF, and it drove two lane scan inputs from 40 um away with 57 ps of slew
# against 40 ps (run signoff-top-5). Clock and reset pins have their own
# drivers beside the lane. Setup repair runs without buffer removal at
# every stage, since it had taken such a buffer out again (the path from
# scan_in[0] into lane 0 in a trial), and the buffers cannot be marked
# dont_touch, because repair_design then stops on the nets that they load
# (RSZ-3006 on scan_en).
proc buffer_lane_pins {distance} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::lane_pin_buffer]
  set count 0
  foreach lane [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "cmp_lane" ? [$inst getName] : [continue]}}]] {
    foreach iterm [[$block findInst $lane] getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[regexp {^(clk|ring_clk|rst_n|rst_early_n|ring_rst_n)$} $pin]} continue
      lassign [pin_centre $iterm] x y
      set far 0
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        lassign [pin_centre $other] ox oy
        set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set far [expr {max($far, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
      }
      if {$far <= $distance * $dbu} continue
      regsub -all {[^A-Za-z0-9_]} ${lane}_$pin _ name
      set name [string trimright $name _]
      set inner [odb::dbNet_create $block $name]
      set inst [odb::dbInst_create $block $master ${name}_buffer]
      $iterm disconnect
      $iterm connect $inner
      if {[$iterm isOutputSignal]} {
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $net
      } else {
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
      }
      lassign [beside_pin [$block findInst $lane] $pin 0.5] bx by
      $inst setLocation [expr {int($bx)}] [expr {int($by)}]
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  puts "lane pin buffers: $count pins with nets longer than $distance um"
}

# The top's flops by place: the channel west of lane 1, the channel east
# of lane 2, and the centre (top region and bands), as a dict of lists.
proc register_groups {flops} {
  set block [ord::get_db_block]
  set west_edge [[[$block findInst u_lane1] getBBox] xMin]
  set east_edge [[[$block findInst u_lane2] getBBox] xMax]
  set groups [dict create centre {} west {} east {}]
  foreach flop $flops {
    set x [lindex [$flop getLocation] 0]
    if {$x < $west_edge} {
      dict lappend groups west $flop
    } elseif {$x > $east_edge} {
      dict lappend groups east $flop
    } else {
      dict lappend groups centre $flop
    }
  }
  return $groups
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin ss max]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Pads a tree's root one buffer at a time until the mean arrival over its
# pins is within half a step of the target. The first pad, which drives
# the root, is slower than the ones after it, so a count taken from the
# first step fell two pads short.
proc pad_tree {root pins target} {
  set mean [mean_arrival $pins]
  set before $mean
  set step 0.0
  set count 0
  while {$target - $mean > $step / 2 && $count < 60} {
    pad_input $root 1
    set next [mean_arrival $pins]
    set step [expr {$next - $mean}]
    set mean $next
    incr count
  }
  puts [format "%s: mean %.1f ps before padding, %.1f ps after %d pads, target %.1f ps" \
    [$root getName] $before $mean $count $target]
}

# ECO ROUNDS
# A round on the routed database moves only the cells that it adds or
# resizes, and routes again every net on them.
proc read_routed_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc legalize_and_reroute {before stage} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
    }
    if {!$changed} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  puts "eco: [dict size $touched] nets to reroute"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  eco_detailed_route -output_drc $::block_dir/$stage.drc.rpt -verbose 1 -droute_end_iter 8
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets left without wires, among them [lrange $unrouted 0 4]"
  }
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  check_supplies
}

proc extract_stage {stage} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::block_dir/$stage.spef
  read_routed_parasitics $::block_dir/$stage.spef
}
