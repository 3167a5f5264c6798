# Planted fault for the scan shift check, applied to the database before
# its netlist is written. The SI pin of the 100th flop of the chain is moved
# to the output of the 98th, so the 99th drops out of the chain.
if {![info exists skip_chain]} {
  set skip_chain 1
}
set block [ord::get_db_block]

# Next scan flop on a chain net, through buffers and inverters.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

set net [[$block findBTerm "scan_in\[$skip_chain\]"] getNet]
set outputs {}
for {set position 1} {$position <= 100} {incr position} {
  set flop [next_flop $net]
  if {$flop eq ""} {
    error "chain $skip_chain ends before flop $position"
  }
  set net [[$flop findITerm QN] getNet]
  lappend outputs $net
}

set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [lindex $outputs 97]
puts "chain $skip_chain: SI of [$flop getName] moved to [[lindex $outputs 97] getName]"
