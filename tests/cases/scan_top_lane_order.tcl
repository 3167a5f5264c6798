# Planted fault for the top's scan shift: u_lane1 and u_lane2 trade the nets
# on their scan_in[0] and scan_out[0] pins. Top chains 4 and 8 still shift,
# but each through the other lane.
set block [ord::get_db_block]

proc trade_nets {first second} {
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}

foreach pin {scan_in scan_out} {
  trade_nets [[$block findInst u_lane1] findITerm "$pin\[0\]"] [[$block findInst u_lane2] findITerm "$pin\[0\]"]
}
puts "u_lane1 and u_lane2: scan_in\[0\] and scan_out\[0\] nets traded"
