# Planted faults for the floorplan check, applied to the placed lane in
# memory before the check runs. Each must be reported by its name.
set block [ord::get_db_block]

# fault: utilization
set utilization_target 60

# fault: macro_orientation
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    break
  }
}

# fault: keepout
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    foreach cell [$block getInsts] {
      if {[string match *DFFHQN* [[$cell getMaster] getName]] || [string match SDFH* [[$cell getMaster] getName]]} {
        $cell setLocation [expr {$x - 500}] $y
        break
      }
    }
    break
  }
}

# fault: pin_side
place_pin -pin_name {s_axis_tdata[0]} -layer M4 -location {0 50} -pin_size {0.096 0.024} -force_to_die_boundary

# fault: routing_layer
set top_layer M6

# fault: scan_chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
