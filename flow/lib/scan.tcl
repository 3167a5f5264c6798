# FLOP QUERIES
proc is_flop {inst} {
  return [regexp {^(DFFHQN|SDFH)x\d_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc pin_of {inst name} {
  return [$inst findITerm $name]
}

# Driver of a net, seen through buffers and inverters: an instance, or the
# name of a port.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [list inst $driver]
    }
    set net [[pin_of $driver A] getNet]
  }
  return {}
}

# The clock port behind a flop's clock pin, through clock gates, buffers
# and inverters.
proc clock_port {inst} {
  set pin CLK
  while {1} {
    set source [net_source [[pin_of $inst $pin] getNet]]
    if {![llength $source]} {
      return ""
    }
    lassign $source kind object
    if {$kind eq "port"} {
      return $object
    }
    if {![string match ICG* [[$object getMaster] getName]]} {
      return ""
    }
    set inst $object
  }
}

# Synchronizer stages: a flop whose D comes from a flop of another clock,
# or from an asynchronous port, and the flops fed by that first stage only.
proc synchronizer_flops {async_ports} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} continue
    set source [net_source [[pin_of $inst D] getNet]]
    if {![llength $source]} continue
    lassign $source kind object
    set first 0
    if {$kind eq "port" && $object in $async_ports} {
      set first 1
    } elseif {$kind eq "inst" && [is_flop $object] && [clock_port $object] ne [clock_port $inst]} {
      set first 1
    }
    if {!$first} continue
    lappend flops $inst {*}[net_flops [[pin_of $inst QN] getNet]]
  }
  return [lsort -unique $flops]
}

# Flops whose D a net reaches through buffers and inverters.
proc net_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend flops {*}[net_flops [[pin_of $inst Y] getNet]]
    }
  }
  return $flops
}

# SCAN SWAP
# Every plain flop but the synchronizer stages becomes the SDFH of the
# same drive and flavor. SE joins scan_en, SI stays open until stitching.
proc swap_scan_flops {async_ports} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set keep [synchronizer_flops $async_ports]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue
    if {$inst in $keep} continue
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[pin_of $inst $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [pin_of $inst $pin] connect $net
    }
    [pin_of $inst SE] connect $scan_enable
    incr swapped
  }
  puts "scan swap: $swapped flops, [llength $keep] synchronizer stages kept"
  return $keep
}

# STITCHING
# Chains are cut from the placed flops of each clock, in vertical bands
# from west to east. A chain climbs the west half of its band row by row
# and comes down the east half, so both ends lie near the south edge.
proc stitch_scan_chains {chains band_height} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend scan_flops [clock_port $inst] $inst
    }
  }
  set per_clock {}
  foreach {chain clock} $chains {
    dict lappend per_clock $clock $chain
  }
  dict for {clock numbers} $per_clock {
    if {![dict exists $scan_flops $clock]} {
      error "no scan flop on $clock"
    }
    set flops {}
    foreach inst [dict get $scan_flops $clock] {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set chain_count [llength $numbers]
    for {set position 0} {$position < $chain_count} {incr position} {
      set first [expr {$position * $count / $chain_count}]
      set last [expr {($position + 1) * $count / $chain_count - 1}]
      set band [lrange $flops $first $last]
      stitch_chain [lindex $numbers $position] [order_band $band [expr {int($band_height * $dbu)}]]
    }
  }
  dict for {clock flops} $scan_flops {
    if {![dict exists $per_clock $clock]} {
      error "scan flops on $clock, which has no chain"
    }
  }
}

proc order_band {band height} {
  set middle [lindex [lindex [lsort -integer -index 0 $band] [expr {[llength $band] / 2}]] 0]
  set keyed {}
  foreach flop $band {
    lassign $flop x y inst
    set half [expr {$x >= $middle}]
    set row [expr {$y / $height}]
    if {$half} {
      set row [expr {-$row}]
    }
    set across [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $half $row $across $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc stitch_chain {chain flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  foreach inst $flops {
    [pin_of $inst SI] connect $net
    set net [[pin_of $inst QN] getNet]
  }
  $scan_out disconnect
  $scan_out connect $net
  puts "scan chain $chain: [llength $flops] flops"
}
