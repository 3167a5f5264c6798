# PIN ROWS
# Ports of a bus are expanded to their bits in index order.
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Spreads the pins evenly along one edge of the die, from one coordinate
# to another (x on north and south, y on east and west), in list order.
proc place_pin_row {names edge layer from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set depth [expr {4 * $width}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      north {set location [list $position [expr {[$die yMax] / double($dbu)}]]}
      south {set location [list $position [expr {[$die yMin] / double($dbu)}]]}
      east  {set location [list [expr {[$die xMax] / double($dbu)}] $position]}
      west  {set location [list [expr {[$die xMin] / double($dbu)}] $position]}
    }
    if {$edge in {north south}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Two buses interleaved bit by bit, so a mirrored copy keeps their order.
proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    if {$a ne ""} {lappend names $a}
    if {$b ne ""} {lappend names $b}
  }
  return $names
}
