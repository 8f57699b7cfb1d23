# Turned southwest partition

# Turn u_part2 from MX to R180 in its own outline. Its ports still face
# the spine, but its inputs now lie on the east half, so the floorplan
# check must fail on its orientation.
set block [ord::get_db_block]
set part [$block findInst u_part2]
lassign [$part getLocation] x y
set status [$part getPlacementStatus]
$part setPlacementStatus PLACED
$part setOrient R180
$part setLocation $x $y
$part setPlacementStatus $status
puts "check case: u_part2 turned to [$part getOrient] at $x $y"
