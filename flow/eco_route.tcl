# ECO ROUTING
# The detailed route of an ECO can stop on DRT-1231 (a pin without an
# access point) at nets that the ECO did not touch, one or more at a time.
# The wires of every net named are destroyed and the route is run again.
# On the lane's ECO of run eco-2 each attempt named new pins.
proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      if {![regexp {^(.*)/([^/]+)$} $pin -> name mterm]} {
        error "DRT-1231 names $pin, which is not an instance pin"
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose instance is not found"
      }
      set net [[$inst findITerm $mterm] getNet]
      puts "eco: DRT-1231 at $pin, wires of [$net getName] destroyed and the route run again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed route still stops on DRT-1231 after $attempt attempts"
}
