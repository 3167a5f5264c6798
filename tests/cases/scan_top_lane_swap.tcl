# Planted fault for the top's scan shift: the nets on scan_out[0] and
# scan_out[1] of u_lane2 are swapped, so top chains 8 and 9 cross over
# between the lane and the top ports.
set lane [[ord::get_db_block] findInst u_lane2]
set first [$lane findITerm "scan_out\[0\]"]
set second [$lane findITerm "scan_out\[1\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "u_lane2: scan_out\[0\] now drives [$second_net getName], scan_out\[1\] [$first_net getName]"
