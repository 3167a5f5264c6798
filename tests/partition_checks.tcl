set rows {}
set failures {}

proc judge {check level measured limit passed} {
  lappend ::rows [list $check $level $measured $limit [expr {$passed ? "pass" : "FAIL"}]]
  if {!$passed} {
    lappend ::failures "$check $level $measured (limit $limit)"
  }
}

proc note {check level measured} {
  lappend ::rows [list $check $level $measured "none" "report"]
}

# A fault test names a file of edits, which is sourced with the level's
# block and name once the database is read.
proc open_level {name level} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($name)
  set ::dbu [[$db getTech] getDbUnitsPerMicron]
  set block [[$db getChip] getBlock]
  if {[info exists ::env(PARTITION_EDITS)] && $::env(PARTITION_EDITS) ne ""} {
    source $::env(PARTITION_EDITS)
  }
  return $block
}

# Fill and decap cells only fill the rows, so they count neither as cells
# nor toward utilization.
proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc is_logic {master} {
  set type [$master getType]
  return [expr {![$master isBlock] && $type ne "CORE_SPACER" && $type ne "CORE_WELLTAP" && ![string match ENDCAP* $type]}]
}

proc area {master} {
  return [expr {[$master getWidth] * double([$master getHeight])}]
}

# Logic cells, SLVT cells among them, their area, and the area of the
# buffers that hold repair inserted (OpenROAD names them hold<N>).
proc count_cells {block} {
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_count 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} continue
    incr cells
    set cell_area [expr {$cell_area + [area $master]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + [area $master]}]
    }
  }
  if {!$cells} {
    error "[$block getName] holds no standard cells"
  }
  return [dict create cells $cells slvt $slvt cell_area $cell_area hold_count $hold_count hold_area $hold_area]
}

proc check_hold_buffers {level counts} {
  set share [expr {100.0 * [dict get $counts hold_area] / [dict get $counts cell_area]}]
  set measured [format "%.2f%% (%d buffers)" $share [dict get $counts hold_count]]
  judge hold_buffer_area $level $measured "< 10%" [expr {$share < 10.0}]
}

if {[catch {
  # LANE
  set block [open_level LANE_DB lane]
  if {[$block getName] ne "cmp_lane"} {
    error "LANE_DB holds [$block getName], not cmp_lane"
  }

  # Cells, taps and macros over the core, as the floorplan check counts.
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} continue
    set used [expr {$used + [area $master]}]
  }
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  judge partition_utilization lane [format "%.1f%%" $utilization] "<= 52%" [expr {$utilization <= 52.0}]

  set lane [count_cells $block]
  check_hold_buffers lane $lane
  set slvt [expr {100.0 * [dict get $lane slvt] / [dict get $lane cells]}]
  note slvt_share lane [format "%.1f%% (%d of %d)" $slvt [dict get $lane slvt] [dict get $lane cells]]

  # TOP
  set block [open_level TOP_DB top]
  if {[$block getName] ne "waxwing_cmp"} {
    error "TOP_DB holds [$block getName], not waxwing_cmp"
  }

  set top [count_cells $block]
  check_hold_buffers top $top
  set slvt [expr {100.0 * [dict get $top slvt] / [dict get $top cells]}]
  note slvt_share top [format "%.1f%% (%d of %d)" $slvt [dict get $top slvt] [dict get $top cells]]

  # The budget is the chip's, so the share is judged over the four lanes
  # and the top together.
  set cells [expr {4 * [dict get $lane cells] + [dict get $top cells]}]
  set slvt_cells [expr {4 * [dict get $lane slvt] + [dict get $top slvt]}]
  set slvt [expr {100.0 * $slvt_cells / $cells}]
  judge slvt_share flat [format "%.1f%% (%d of %d)" $slvt $slvt_cells $cells] "<= 25%" [expr {$slvt <= 25.0}]

  # STRIP
  # The channels are the gaps between neighbouring lanes, lane 0 to lane 1
  # and lane 2 to lane 3. Lanes 1 and 2 face the top region, whose cells
  # fill the whole span between them, so that span is reported and not
  # judged as a channel.
  set outlines {}
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the top holds no $name"
    }
    set box [$inst getBBox]
    lappend outlines [list $name [$box xMin] [$box xMax]]
  }
  set outlines [lsort -integer -index 1 $outlines]
  set names [lmap outline $outlines {lindex $outline 0}]
  if {$names ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    error "the strip runs [join $names {, }] from west to east"
  }
  foreach {west east} [list [lindex $outlines 0] [lindex $outlines 1] [lindex $outlines 2] [lindex $outlines 3]] {
    set gap [expr {([lindex $east 1] - [lindex $west 2]) / double($dbu)}]
    set level "[lindex $west 0] to [lindex $east 0]"
    judge channel_width $level [format "%.3f um" $gap] "<= 10 um" [expr {$gap >= 0 && $gap <= 10.0}]
  }
  set span [expr {([lindex $outlines 2 1] - [lindex $outlines 1 2]) / double($dbu)}]
  puts [format "top region between u_lane1 and u_lane2: %.3f um wide" $span]

  # Top region as the top's placement counts it: between lanes 1 and 2,
  # channels included, cells, taps and macros over the core's height.
  set west [[$block findInst u_lane1] getBBox]
  set east [[$block findInst u_lane2] getBBox]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[is_filler [$inst getMaster]]} continue
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$east xMin]) - max([$box xMin], [$west xMax])}]
    if {$width > 0} {
      set used [expr {$used + double($width) * [$box getDY]}]
    }
  }
  set region_area [expr {double([$east xMin] - [$west xMax]) * ([$core yMax] - [$core yMin])}]
  note partition_utilization "top region" [format "%.1f%%" [expr {100.0 * $used / $region_area}]]
} message]} {
  puts "FAIL $message"
  exit 1
}

# REPORT
puts [format "%-22s %-22s %-26s %-10s %s" check level measured limit result]
foreach row $rows {
  puts [format "%-22s %-22s %-26s %-10s %s" {*}$row]
}
if {[llength $failures]} {
  puts "FAIL [join $failures {; }]"
  exit 1
}
puts PASS
