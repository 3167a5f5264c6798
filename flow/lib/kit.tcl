# KIT FILES
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set flavors {R L SL}

set corner_tags {ss SS tt TT ff FF}
set library_groups {
  AO_%V_%C_nldm_211120.lib.gz
  INVBUF_%V_%C_nldm_220122.lib.gz
  OA_%V_%C_nldm_211120.lib.gz
  SIMPLE_%V_%C_nldm_211120.lib.gz
  SEQ_%V_%C_nldm_220123.lib
}

# Liberty files of one flavor (R, L or SL) at one corner (ss, tt or ff).
proc kit_libraries {flavor corner} {
  set tag [dict get $::corner_tags $corner]
  set files {}
  foreach group $::library_groups {
    set name [string map [list %V ${flavor}VT %C $tag] $group]
    lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_$name
  }
  return $files
}

proc cell_lef {flavor} {
  return $::kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# MACROS
# Each macro has a LEF and one Liberty file for all corners, or one per
# corner where the hardened block has written its own views.
proc macro_lef {name} {
  if {[info exists ::block_views($name)]} {
    return [dict get $::block_views($name) lef]
  }
  return $::kit_dir/lef/$name.lef
}

proc macro_liberty {name corner} {
  if {[info exists ::block_views($name)]} {
    return [dict get $::block_views($name) $corner]
  }
  return $::kit_dir/lib/NLDM/$name.lib
}

# SESSION SETUP
proc read_kit_lefs {macros} {
  read_lef $::tech_lef
  foreach flavor $::flavors {
    read_lef [cell_lef $flavor]
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
}

proc read_kit_liberty {corners macros} {
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavor $::flavors {
      foreach file [kit_libraries $flavor $corner] {
        read_liberty {*}$option $file
      }
    }
    foreach macro $macros {
      read_liberty {*}$option [macro_liberty $macro $corner]
    }
  }
}

proc set_kit_rc {} {
  source $::kit_dir/setRC.tcl
}

# Track grid of the kit: layer, x offset and pitch, y offset and pitch.
# M2 carries seven tracks in each 270 nm row, which one pitch cannot
# express.
set track_grid {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
}

proc make_kit_tracks {top_layer} {
  set top [string range $top_layer 1 end]
  foreach {layer x_offset x_pitch y_offset y_pitch} $::track_grid {
    if {[string range $layer 1 end] > $top} continue
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
  foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
}
