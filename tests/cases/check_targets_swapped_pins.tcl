# Swapped message pins

# Give msg_data[0] the pin shape of msg_data[1] and the other way round, so
# that the top keeps its pin names, layers and edges but no longer the
# released order and places. The targets check must fail on the pin order.
set block [ord::get_db_block]
set terms [list [$block findBTerm "msg_data\[0\]"] [$block findBTerm "msg_data\[1\]"]]
set shapes {}
foreach bterm $terms {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
  odb::dbBPin_destroy $bpin
}

# Rebuild each pin with the other one's shape
foreach bterm [lreverse $terms] shape $shapes {
  lassign $shape layer x1 y1 x2 y2 status
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus $status
}
puts "check case: msg_data\[0\] and msg_data\[1\] swapped their pin shapes"
