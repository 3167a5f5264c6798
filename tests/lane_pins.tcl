# LANE VIEW LIMITS
# The lane's Liberty view of the corner gives max_transition on each input
# pin and max_capacitance on each output pin. A limit on a bus holds for
# its bits unless a bit sets its own. Units are converted to ps and fF.
proc read_lane_limits {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel

  set time_scale ""
  set cap_scale ""
  set stack {}
  set pins {}
  set buses {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group names]} {
      set names [lmap name [split $names ,] {string trim $name { "}}]
      lappend stack [list $group $names]
      if {$group eq "bus"} {
        dict set buses [lindex $names 0] {}
      }
      continue
    }
    if {$line eq "\}"} {
      if {![llength $stack]} {
        error "$path line $number: unbalanced brace"
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[regexp {^time_unit\s*:\s*"?1(ps|ns)"?\s*;$} $line -> unit]} {
      set time_scale [dict get {ps 1.0 ns 1000.0} $unit]
      continue
    }
    if {[regexp {^capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)\s*;$} [string tolower $line] -> unit]} {
      set cap_scale [dict get {ff 1.0 pf 1000.0} $unit]
      continue
    }
    if {![regexp {^(direction|capacitance|max_transition|max_capacitance)\s*:\s*([^;\s]+)\s*;$} $line -> name value]} continue
    lassign [lindex $stack end] group names
    if {$group eq "pin"} {
      foreach pin $names {
        dict set pins $pin $name $value
        if {[llength $stack] >= 2 && [lindex $stack end-1 0] eq "bus"} {
          dict set pins $pin bus [lindex $stack end-1 1 0]
        }
      }
    } elseif {$group eq "bus"} {
      dict set buses [lindex $names 0] $name $value
    }
  }
  if {[llength $stack]} {
    error "$path ends inside [lindex $stack end 0] [lindex $stack end 1]"
  }
  if {$time_scale eq "" || $cap_scale eq ""} {
    error "$path gives no time_unit of 1ps or 1ns, or no capacitive_load_unit of 1 fF or 1 pF"
  }

  # Bus attributes under each bit, then units
  set limits {}
  dict for {pin attributes} $pins {
    if {[dict exists $attributes bus]} {
      set attributes [dict merge [dict get $buses [dict get $attributes bus]] $attributes]
    }
    foreach {name scale} [list max_transition $time_scale max_capacitance $cap_scale capacitance $cap_scale] {
      if {[dict exists $attributes $name]} {
        set value [dict get $attributes $name]
        if {![string is double -strict $value]} {
          error "$path: $name of $pin is $value"
        }
        dict set attributes $name [expr {$value * $scale}]
      }
    }
    dict set limits $pin $attributes
  }
  return $limits
}

# TOP WIRES
# The top's part of a net that leaves a lane output is read from the top's
# own SPEF, because the flat SPEF merges both parts into one network. The
# total of each net on a lane output pin is kept, in fF.
proc read_top_wires {path lanes} {
  set channel [open $path]
  set text [read $channel]
  close $channel

  set cap_scale ""
  set delimiter ""
  set lane_tokens {}
  set wires {}
  set total ""
  foreach line [split $text \n] {
    switch -glob -- $line {
      {\*C_UNIT *} {
        if {![regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(PF|FF)\s*$} $line -> value unit]} {
          error "$path: cannot read $line"
        }
        set cap_scale [expr {$value * [dict get {PF 1000.0 FF 1.0} $unit]}]
      }
      {\*DELIMITER *} {
        regexp {^\*DELIMITER\s+(\S)} $line -> delimiter
      }
      {\*[0-9]* u_lane*} {
        if {[regexp {^(\*\d+)\s+(\S+)\s*$} $line -> token name] && $name in $lanes} {
          dict set lane_tokens $token $name
        }
      }
      {\*D_NET *} {
        if {![regexp {^\*D_NET\s+\S+\s+(\S+)\s*$} $line -> total] || ![string is double -strict $total]} {
          error "$path: cannot read $line"
        }
      }
      {\*I *} {
        if {![regexp {^\*I\s+(\S+)\s+O\s} $line -> node]} continue
        set position [string last $delimiter $node]
        set instance [string range $node 0 $position-1]
        if {[dict exists $lane_tokens $instance]} {
          set instance [dict get $lane_tokens $instance]
        }
        if {$instance in $lanes} {
          dict set wires $instance/[string range $node $position+1 end] [expr {$total * $cap_scale}]
        }
      }
    }
  }
  if {$cap_scale eq "" || $delimiter eq ""} {
    error "$path has no *C_UNIT or *DELIMITER"
  }
  return $wires
}

# LANE SLEWS
# The lane's views session writes, for each input pin, the slew at every
# cell that the pin drives with the pin at its stated slew: one line of
# pin, cell pin and slew in ps, separated by tabs.
proc read_lane_slews {path} {
  set slews {}
  set number 0
  foreach line [split [read_text_file $path] \n] {
    incr number
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
      error "$path line $number: cannot read '$line'"
    }
    dict set slews [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
  }
  if {![dict size $slews]} {
    error "$path lists no input pin"
  }
  return $slews
}

proc read_text_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# LANE PINS
# Slew behind every lane input pin against the lane's own figure, and the
# top's load on every lane output pin against its max_capacitance, in each
# copy. A hierarchical pin has no slew of its own in OpenSTA, so the slew
# is read at the cells inside the lane that the pin drives and compared
# with the slew that the lane's views session read at the same cells with
# the pin at its max_transition. The lane's wire from the pin to those
# cells counts in both, and the worst excess stands for the pin. The load
# on an output pin is the top's wire from the top's SPEF, the top's cell
# pins on the net and, where the net goes on to another lane, that lane's
# view capacitance, which is what the top's own timing sees.
proc check_lane_pins {limits lane_slews top_spef} {
  set wires [read_top_wires $top_spef $::lanes]
  set slews {}
  set loads {}
  set unlimited {}
  foreach lane $::lanes {
    foreach pin [get_pins -of_objects [get_cells $lane]] {
      set name [get_full_name $pin]
      set port [string range $name [string length $lane/] end]
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        if {![dict exists $limits $port max_transition]} {
          lappend unlimited "$name has no max_transition"
          continue
        }
        if {![dict exists $lane_slews $port]} {
          error "the lane's slews list no cell behind $port"
        }
        set worst ""
        foreach load [get_pins -quiet -of_objects [[$pin term] net]] {
          if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
          set slew [get_property $load slew_max]
          if {![string is double -strict $slew] || abs($slew) > 1e9} {
            error "no slew at [get_full_name $load] behind $name"
          }
          set inside [string range [get_full_name $load] [string length $lane/] end]
          if {![dict exists $lane_slews $port $inside]} {
            error "the lane's slews give no figure at $inside behind $port"
          }
          set own [dict get $lane_slews $port $inside]
          if {$worst eq "" || $slew - $own > [lindex $worst 0] - [lindex $worst 2]} {
            set worst [list $slew [get_full_name $load] $own]
          }
        }
        if {$worst eq ""} {
          error "$name drives no cell inside $lane"
        }
        lappend slews [list $name {*}$worst]
      } elseif {$direction eq "output"} {
        if {![dict exists $limits $port max_capacitance]} {
          lappend unlimited "$name has no max_capacitance"
          continue
        }
        if {![dict exists $wires $name]} {
          error "$name is on no net of the top's SPEF"
        }
        set net [get_nets -of_objects $pin]
        if {[llength [get_ports -quiet -of_objects $net]]} {
          error "$name drives top port [get_full_name [get_ports -of_objects $net]], whose load is not counted"
        }
        set pin_load 0.0
        foreach load [get_pins -of_objects $net] {
          if {[get_full_name $load] eq $name || [get_property $load direction] ne "input"} continue
          if {[get_property $load is_hierarchical]} {
            set other [get_cells -of_objects $load]
            if {[get_full_name $other] ni $::lanes} {
              error "$name reaches [get_full_name $load], which is neither a cell nor a lane pin"
            }
            set other_port [string range [get_full_name $load] [string length [get_full_name $other]/] end]
            if {![dict exists $limits $other_port capacitance]} {
              error "the lane view gives $other_port no capacitance"
            }
            set pin_load [expr {$pin_load + [dict get $limits $other_port capacitance]}]
          } else {
            set pin_load [expr {$pin_load + [get_property [$load liberty_port] capacitance]}]
          }
        }
        set wire [dict get $wires $name]
        lappend loads [list $name [expr {$wire + $pin_load}] $wire $pin_load [dict get $limits $port max_capacitance]]
      } else {
        error "$name is $direction"
      }
    }
  }
  if {![llength $slews] || ![llength $loads]} {
    error "the lanes show [llength $slews] input and [llength $loads] output pins"
  }
  return [list $slews $loads $unlimited]
}

# Prints the ten worst rows of one table and returns the failure, if any.
# The measured figure is the second column of a row and the limit the last.
proc report_lane_pins {title rows columns heading format unit limit_name} {
  set rows [lsort -real -decreasing -index 1 $rows]
  set over {}
  foreach row $rows {
    if {[lindex $row 1] > [lindex $row end]} {
      lappend over $row
    }
  }
  puts ""
  puts "$title: [llength $rows] pins, [llength $over] over $limit_name"
  puts [format $heading {*}$columns]
  foreach row [lrange $rows 0 9] {
    puts [format $format {*}$row [expr {[lindex $row 1] > [lindex $row end] ? "FAIL" : "pass"}]]
  }
  if {![llength $over]} {
    return ""
  }
  lassign [lindex $over 0] name measured
  return [format "%s over %s at %d lane pins (worst %s %.1f %s, limit %.1f %s)" \
    $title $limit_name [llength $over] $name $measured $unit [lindex $over 0 end] $unit]
}
