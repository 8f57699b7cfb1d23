# Wide channel between the partition pairs

# Move everything west of the channel's middle west and everything east of
# it east, by half the widening each, so that the channel grows to 12.5 um
# and the layout stays otherwise as placed. The floorplan check must fail
# on the channel's width alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [[$block findInst u_part0] getBBox]
set east [[$block findInst u_part1] getBBox]
set middle [expr {([$west xMax] + [$east xMin]) / 2}]
set half [expr {(round(12.5 * $dbu) - ([$east xMin] - [$west xMax])) / 2}]
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {([$box xMin] + [$box xMax]) / 2 < $middle} {
    $inst setLocation [expr {$x - $half}] $y
  } else {
    $inst setLocation [expr {$x + $half}] $y
  }
  $inst setPlacementStatus $status
  incr moved
}
puts "check case: $moved instances moved [expr {$half / double($dbu)}] um away from the channel's middle"
