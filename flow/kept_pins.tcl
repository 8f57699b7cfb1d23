# Pins kept from a released layout

# Place every signal pin where the table has it, and fail on a port that the
# table lacks, since the level would then no longer drop into the slot
set table [open $kept_pins_file]
set kept {}
foreach line [split [read $table] \n] {
  if {$line eq {} || [string match #* $line] || [string match pin\t* $line]} {
    continue
  }
  lassign [split $line \t] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set kept $name 1
}
close $table

# Check that the table covers every port
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $kept $name]} {
    error "kept_pins: port $name has no place in $kept_pins_file"
  }
}
puts "kept_pins: [dict size $kept] pins placed from $kept_pins_file"
