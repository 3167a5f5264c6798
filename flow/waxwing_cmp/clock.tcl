source flow/waxwing_cmp/setup.tcl
set corners $timing_corners
open_stage 4_place
set_dont_use $dont_use

# CLOCK WIRES
# Clock nets are estimated on M5, where the leaves are routed. The trunk
# runs on M6 and M7 but gets the same estimate, so the balance below is
# reported again from the global routes.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set lanes {}
foreach cell [get_cells -filter "ref_name == cmp_lane"] {
  lappend lanes [get_full_name $cell]
}
set lanes [lsort $lanes]
if {[llength $lanes] != 4} {
  error "expected four lanes, found [llength $lanes]"
}

# LOADS OF CLK
set clock_net [[$block findBTerm clk] getNet]
set flops {}
set ram_pins {}
set lane_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    lappend ram_pins $iterm
  } elseif {$master eq "cmp_lane"} {
    lappend lane_pins $iterm
  } elseif {[is_flop $inst]} {
    lappend flops $inst
  } else {
    error "unexpected load of clk: [$inst getName]/[[$iterm getMTerm] getName]"
  }
}
puts "clk: [llength $flops] flops, [llength $ram_pins] register file clock pins, [llength $lane_pins] lanes"

# TRUNK
# The root stands at the centre of the top region, level with the lanes'
# clock pins but below the register files, so both outer taps lie at the
# same distance from it.
set west_lane [[$block findInst u_lane1] getBBox]
set east_lane [[$block findInst u_lane2] getBBox]
lassign [pin_centre [[$block findInst u_lane1] findITerm clk]] pin_x pin_y
set lowest_ram $pin_y
foreach iterm $ram_pins {
  set lowest_ram [expr {min($lowest_ram, [[[$iterm getInst] getBBox] yMin])}]
}
set root_x [expr {([$west_lane xMax] + [$east_lane xMin]) / 2}]
set root_y [expr {$lowest_ram - int(4 * $dbu)}]
set trunk [add_clock_net clk_trunk]
set root [add_clock_buffer clk_root $clock_root_buffer $clock_net $trunk $root_x $root_y]

# SIDE REPEATERS
# The trunk feeds one repeater at each edge of the top region, beside the
# inner lane's clock pin. Each drives the taps of both lanes on its side,
# so every lane sees the same buffers and the two differ only in the outer
# tap's wire over the inner lane, which pads on the inner tap make up.
# A trunk that ran to all four taps from the root (208 um to the outer
# ones) left the outer lanes 40 ps later than the padded inner ones at FF.
# The trunk and the side nets take a rule of double spacing. Double width
# draws wires that the kit's width table does not list.
create_ndr -name clock_trunk -spacing {*2}
assign_ndr -ndr clock_trunk -net clk_trunk
set side_nets {}
foreach {side inner} {west u_lane1 east u_lane2} {
  lassign [beside_pin [$block findInst $inner] clk 1.5] x y
  set net [add_clock_net clk_$side]
  add_clock_buffer clk_repeat_$side $clock_tap_buffer $trunk $net $x $y
  assign_ndr -ndr clock_trunk -net [$net getName]
  dict set side_nets $side $net
}

# LANE TAPS
# Each lane's tap stands just outside the lane's clock pin.
set lane_sides {u_lane0 west u_lane1 west u_lane2 east u_lane3 east}
set taps {}
foreach lane $lanes iterm [lsort -command {apply {{a b} {
  string compare [[$a getInst] getName] [[$b getInst] getName]}}} $lane_pins] {
  set inst [$iterm getInst]
  set net [add_clock_net clk_$lane]
  $iterm disconnect
  $iterm connect $net
  lassign [beside_pin $inst clk 0.5] x y
  set side_net [dict get $side_nets [dict get $lane_sides $lane]]
  dict set taps $lane [add_clock_buffer clk_tap_$lane $clock_tap_buffer $side_net $net $x $y]
}

# REGISTER AND SRAM TREES
# The register files get a tree of their own rather than joining the
# flops' leaves. Each clock pin loads 25 fF, and two of them on one leaf
# made that leaf 150 ps late. Both trees are fed from the trunk and padded
# at their roots below.
#
# The flops in the channels beside the outer lanes (each FIFO's first
# write stage, by the lane's output pins) get a tree of their own in each
# channel, fed from the side net at the outer tap. On the central tree
# they stretched it over 306 um, and neighbouring flops of one FIFO were
# 120 ps apart at FF.
set register_roots {}
set register_nets {}
dict for {group members} [register_groups $flops] {
  if {![llength $members]} continue
  if {$group eq "centre"} {
    set name clk_registers
    set driver $trunk
    set x $root_x
    set y [expr {$root_y - int(2 * $dbu)}]
  } else {
    set name clk_channel_$group
    set driver [dict get $side_nets $group]
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] fx fy
      incr x [expr {$fx / [llength $members]}]
      incr y [expr {$fy / [llength $members]}]
    }
  }
  set net [add_clock_net $name]
  dict set register_roots $group [add_clock_buffer ${name}_root $clock_root_buffer $driver $net $x $y]
  lappend register_nets $name
  foreach flop $members {
    set pin [pin_of $flop CLK]
    $pin disconnect
    $pin connect $net
  }
}
set rams [add_clock_net clk_rams]
set ram_root [add_clock_buffer clk_rams_root $clock_root_buffer $trunk $rams \
  $root_x [expr {$root_y + int(2 * $dbu)}]]

# Each FIFO's eight clock pins face the channel inside its two pairs. A
# buffer at the FIFO's centroid drives one buffer at the centroid of each
# pair's four pins. With one buffer for all eight, the pairs of one FIFO
# stood up to 21 ps apart at SS (u_fifo1: 428.4 and 450.4 ps, run
# signoff-top-10), through the routes of the one net that spanned both,
# and the earlier pair set the flat skew of 108.3 ps.
proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] px py
    incr x [expr {$px / [llength $iterms]}]
    incr y [expr {$py / [llength $iterms]}]
  }
  return [list $x $y]
}
set fifo_pins {}
foreach iterm $ram_pins {
  if {![regexp {^u_fifo(\d)} [[$iterm getInst] getName] -> fifo]} {
    error "register file [[$iterm getInst] getName] belongs to no lane FIFO"
  }
  dict lappend fifo_pins $fifo $iterm
}
dict for {fifo pins} $fifo_pins {
  set pairs {}
  foreach iterm $pins {
    dict lappend pairs [[[$iterm getInst] getBBox] yMin] $iterm
  }
  if {[dict size $pairs] != 2} {
    error "u_fifo$fifo: register files in [dict size $pairs] rows, expected two pairs"
  }
  set net [add_clock_net clk_fifo$fifo]
  add_clock_buffer clk_fifo${fifo}_buffer $clock_tap_buffer $rams $net {*}[centroid $pins]
  set index 0
  foreach row [lsort -integer [dict keys $pairs]] {
    set members [dict get $pairs $row]
    if {[llength $members] != 4} {
      error "u_fifo$fifo: [llength $members] clock pins in one pair, expected four"
    }
    set pair_net [add_clock_net clk_fifo${fifo}_pair$index]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $pair_net
    }
    add_clock_buffer clk_fifo${fifo}_pair${index}_buffer $clock_tap_buffer $net $pair_net {*}[centroid $members]
    incr index
  }
}

# With the fast corner loaded the tree builder finds no layout for its
# dummy load cell (CTS-0118), so leaves are balanced without dummy loads.
clock_tree_synthesis -clk_nets $register_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -dont_use_dummy_load

# RING CLOCK
# ring_clk enters on the west edge. An entry buffer in the nearest row and
# a repeater drive a root at the strip's centre in the north band, and two
# branch buffers halfway between the ring pins of lanes 0 and 1 and of
# lanes 2 and 3 drive a tap beside each lane's pin, so all four lanes see
# the same wire and load. The branch buffers had driven the lane pins
# themselves, over 72 um each, and the pins saw 81 to 93 ps of slew at SS
# against the view's 30 ps (run signoff-top-5). The top's own ring
# registers (the ring reset synchronizer) hang on a buffer of their own at
# the entry, padded like the register tree below.
proc nearest_row_point {x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set nearest ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - int(2 * $dbu))}]
    set row_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set point [list $row_x [$box yMin]]
    }
  }
  return $point
}

set ring_net [[$block findBTerm ring_clk] getNet]
lassign [pin_centre [lindex [$ring_net getBTerms] 0]] port_x port_y
set ring_pins {}
set ring_flops {}
foreach iterm [$ring_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "cmp_lane"} {
    dict set ring_pins [[$iterm getInst] getName] $iterm
  } else {
    lappend ring_flops $iterm
  }
}
foreach iterm [$ring_net getITerms] {
  $iterm disconnect
}
set ring_entry [add_clock_net ring_clk_entry]
set entry_xy [nearest_row_point $port_x $port_y]
add_clock_buffer ring_clk_entry $clock_tap_buffer $ring_net $ring_entry {*}$entry_xy
set ring_registers [add_clock_net ring_clk_registers]
set ring_register_root [add_clock_buffer ring_clk_registers_root $clock_tap_buffer $ring_entry $ring_registers \
  {*}$entry_xy]
foreach iterm $ring_flops {
  $iterm connect $ring_registers
}
lassign [beside_pin [$block findInst u_lane0] ring_clk 1.0] x0 ring_y
lassign [beside_pin [$block findInst u_lane3] ring_clk 1.0] x3
set ring_root_xy [list [expr {($x0 + $x3) / 2}] $ring_y]
set repeater_xy [nearest_row_point [expr {([lindex $entry_xy 0] + [lindex $ring_root_xy 0]) / 2}] \
  [expr {([lindex $entry_xy 1] + [lindex $ring_root_xy 1]) / 2}]]
set ring_repeat [add_clock_net ring_clk_repeat]
add_clock_buffer ring_clk_repeater $clock_tap_buffer $ring_entry $ring_repeat {*}$repeater_xy
set ring_trunk [add_clock_net ring_clk_trunk]
add_clock_buffer ring_clk_root $clock_tap_buffer $ring_repeat $ring_trunk {*}$ring_root_xy
foreach {side first second} {west u_lane0 u_lane1 east u_lane2 u_lane3} {
  lassign [beside_pin [$block findInst $first] ring_clk 1.0] x1
  lassign [beside_pin [$block findInst $second] ring_clk 1.0] x2
  set net [add_clock_net ring_clk_$side]
  add_clock_buffer ring_clk_$side $clock_tap_buffer $ring_trunk $net [expr {($x1 + $x2) / 2}] $ring_y
  foreach lane [list $first $second] {
    set tap_net [add_clock_net ring_clk_$lane]
    [dict get $ring_pins $lane] connect $tap_net
    add_clock_buffer ring_clk_tap_$lane $clock_tap_buffer $net $tap_net {*}[beside_pin [$block findInst $lane] ring_clk 0.5]
  }
}
foreach net {ring_clk_entry ring_clk_repeat ring_clk_trunk ring_clk_west ring_clk_east} {
  assign_ndr -ndr clock_trunk -net $net
}

# BALANCE
# Arrivals are read at SS with the clocks propagated. The inner taps are
# padded to the later outer tap. Each register tree is padded at its root
# until its registers see the mean arrival of a lane's registers,
# which is the arrival at the lane's pin plus the mean of the earliest and
# latest insertion in the lane's view.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set outer [expr {max([clock_arrival u_lane0/clk ss max], [clock_arrival u_lane3/clk ss max])}]
foreach lane {u_lane1 u_lane2} {
  set tap [dict get $taps $lane]
  set before [clock_arrival $lane/clk ss max]
  set arrival $before
  set step 0.0
  set count 0
  while {$outer - $arrival > $step / 2 && $count < 20} {
    pad_input $tap 1
    incr count
    set next [clock_arrival $lane/clk ss max]
    set step [expr {$next - $arrival}]
    set arrival $next
  }
  puts [format "%s: %.1f ps before padding, %.1f ps after, outer taps %.1f ps" $lane $before $arrival $outer]
}

lassign [lane_insertion clk ss] first last
set lane_mean 0.0
foreach lane $lanes {
  set lane_mean [expr {$lane_mean + [clock_arrival $lane/clk ss max] / 4.0}]
}
set target [expr {$lane_mean + ($first + $last) / 2}]
if {$target > $insertion_limit} {
  error [format "lane registers at %.1f ps on average exceed the insertion limit of %.1f ps" $target $insertion_limit]
}
dict for {group members} [register_groups $flops] {
  if {![llength $members]} continue
  set register_pins {}
  foreach flop $members {
    lappend register_pins [sta::find_pin [$flop getName]/CLK]
  }
  pad_tree [dict get $register_roots $group] $register_pins $target
}
set ram_clock_pins {}
foreach iterm $ram_pins {
  lappend ram_clock_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
# The register files' goal is their advance before the lanes' mean, but
# no earlier than the skew floor (setup.tcl). pad_tree stops within half a
# pad of its goal, so the floor is raised by half a pad: a BUFx2 pad
# measured 24.4 ps at SS in the tap balance.
set lanes_latest 0.0
foreach lane $lanes {
  set lanes_latest [expr {max($lanes_latest, [clock_arrival $lane/clk ss max] + $last)}]
}
set ram_goal [expr {max($target - $ram_clock_advance, [ram_clock_floor $lanes_latest] + 12.2)}]
puts [format "register files: goal %.1f ps (advance %.1f ps before %.1f, floor %.1f ps below lanes' latest %.1f ps)" \
  $ram_goal $ram_clock_advance $target [ram_clock_floor $lanes_latest] $lanes_latest]
pad_tree $ram_root $ram_clock_pins $ram_goal

lassign [lane_insertion ring_clk ss] first last
set ring_target 0.0
foreach lane $lanes {
  set ring_target [expr {$ring_target + ([clock_arrival $lane/ring_clk ss max] + ($first + $last) / 2) / 4.0}]
}
set ring_register_pins {}
foreach iterm $ring_flops {
  lappend ring_register_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
pad_tree $ring_register_root $ring_register_pins $ring_target

# PROPAGATED CLOCKS
# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 5_cts_before_repair

# TIMING REPAIR
# The fast corner needs hold margin at the register files' inputs, and
# flat timing reads a block's hold a few picoseconds worse than its view.
repair_timing -setup -skip_buffer_removal
repair_hold 10 $hold_cells

# SHIFT HOLD
# Shift mode holds scan_en at 1, which times paths that the function SDC
# turns off. Its SDC is read over the function one for a second hold
# repair, and the function constraints are read again afterwards.
set sdc_files {constraints/waxwing_cmp_shift.sdc}
read_constraints
set_propagated_clock [all_clocks]
repair_hold 10
set sdc_files {constraints/waxwing_cmp_func.sdc}
read_constraints
set_propagated_clock [all_clocks]

# LEGALIZATION
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies
estimate_parasitics -placement

# REPORTS
report_stage_timing 5_cts
report_corners 5_cts
report_clock_insertion 5_cts
check_top_constraints

save_stage 5_cts
