# Crossed scan output channels

# Swap the nets of scan_out[0] and scan_out[1], so that the compactor's
# first two channels leave on each other's port. The chain check must
# fail on the segments that reach the wrong channel.
set block [ord::get_db_block]
set first [$block findBTerm "scan_out\[0\]"]
set second [$block findBTerm "scan_out\[1\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "check case: scan_out\[0\] on [$second_net getName], scan_out\[1\] on [$first_net getName]"
