# Drivers without parasitics

# Return the drivers that have loads but no parasitics, from the timer's
# annotation report. A driver without loads (an adder's unused carry) has
# nothing to annotate, and a partly annotated one always counts.
proc unannotated_drivers_with_loads {text} {
  set section {}
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    set loads 1
    set pin [get_pins -quiet $name]
    set nets [get_nets -quiet -of_objects $pin]
    if {[llength $pin] == 0} {
      # Take a port's net by the port's name
      set pin [get_ports -quiet $name]
      set nets [get_nets -quiet $name]
    }
    if {$section eq "none" && [llength $pin] == 1 && [llength $nets] == 1} {
      set loads 0
      foreach net $nets {
        if {$net ne "NULL"} {
          incr loads [llength [get_ports -quiet -of_objects $net]]
          incr loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
        }
      }
    }
    if {$loads > 0} {
      lappend missing $name
    }
  }
  return $missing
}
