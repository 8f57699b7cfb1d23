# Removed corner cluster

# Remove the cluster nearest the core's lower left corner, so that the
# cells in that corner lie farther than the reach from any cluster and
# the spare check must fail on reach.
set block [ord::get_db_block]
set core [$block getCoreArea]
set nearest {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
    set distance [expr {[[$inst getBBox] xMin] - [$core xMin] + [[$inst getBBox] yMin] - [$core yMin]}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $number]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match "spare_[lindex $nearest 1]_*" [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "check case: cluster [lindex $nearest 1] removed, $removed cells"
