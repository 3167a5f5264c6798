# THRESHOLD SWAPS
# The lane's swap stage changes cells between the RVT and LVT flavours in
# place. These procedures find the cells to swap and check afterwards that
# nothing else changed.

# Each instance's cell, location and orientation.
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Errors unless every difference from the snapshot is a cell that went
# from one of the two flavours to the other, in place; returns the count
# of each direction.
proc check_threshold_swaps {before} {
  set block [ord::get_db_block]
  if {[dict size $before] != [llength [$block getInsts]]} {
    error "swap: the instance count went from [dict size $before] to [llength [$block getInsts]]"
  }
  set counts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "swap: new instance $name, only threshold swaps are allowed"
    }
    lassign [dict get $before $name] old location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      error "swap: $name moved, only threshold swaps are allowed"
    }
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {![regexp {^(.*)_ASAP7_75t_([RL])$} $old -> base from] ||
        ![regexp {^(.*)_ASAP7_75t_([RL])$} $new -> base_new to] || $base ne $base_new} {
      error "swap: $name went from $old to $new, which is not a threshold swap"
    }
    dict incr counts "$from to $to"
  }
  return $counts
}

# The cell of a timing path point, NULL at a port.
proc point_inst {point} {
  set cell [get_cells -quiet -of_objects [get_property $point pin]]
  if {$cell eq ""} {
    return NULL
  }
  return [[ord::get_db_block] findInst [get_full_name $cell]]
}

# The RVT logic cells on the given paths that have an LVT twin which the
# flow may use (none of the patterns in dont_use), with that twin, leaving out the names in frozen. Flops and
# clock gates stay as they are, since their flavour moves the clock tree's
# loads and arrivals.
proc swap_candidates {paths frozen} {
  set db [ord::get_db]
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [point_inst $point]
      if {$inst eq "NULL"} continue
      set name [$inst getName]
      if {[dict exists $names $name] || [dict exists $frozen $name]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} continue
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_L]
      if {$twin eq "NULL"} continue
      if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_L]]} continue
      if {[lsearch -exact [lmap pattern $::dont_use {string match $pattern ${base}_ASAP7_75t_L}] 1] >= 0} continue
      dict set names $name $twin
    }
  }
  return $names
}
