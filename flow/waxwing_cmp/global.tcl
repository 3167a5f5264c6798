source flow/waxwing_cmp/setup.tcl
open_stage 2_pdn
set_dont_use $dont_use

# GLOBAL PLACEMENT
# The lanes and register files stay where the floorplan put them.
global_placement -timing_driven -routability_driven -density $place_density

# RESET FAN-OUT REGISTERS
# Each lane's two reset registers, and the inverters that turn their scan
# flops' QN into the reset, go beside that lane's reset pins, because the
# lane's reset budget of 200 ps leaves no room for a long wire. Global
# placement had put the early registers of lanes 0 and 3 about 153 um
# away, between their late registers and the synchronizer (run eco-top-3).
# They move before the chains are stitched by location, or an early
# register's scan output still runs back to a neighbour in the top region
# (28 fF and 361 ps of slew on its output in a trial). Legalization comes
# with detailed placement.
set block [ord::get_db_block]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  foreach pin {rst_early_n rst_n} {
    lassign [beside_pin [$block findInst $lane] $pin 1.0] x y
    set net [[$block findITerm $lane/$pin] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "$lane/$pin is driven by no cell"
      }
      $driver setLocation $x $y
      puts "reset fan-out: [$driver getName] placed beside $lane/$pin"
      if {[is_flop $driver]} break
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        error "[$driver getName] between the reset register and $lane/$pin is not a buffer or inverter"
      }
      set net [$input getNet]
    }
  }
}

# SCAN STITCHING
stitch_scan_chains $scan_chains $scan_band_height
check_top_constraints
check_macros

save_stage 3_global
