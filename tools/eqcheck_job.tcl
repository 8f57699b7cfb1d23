# Equivalence job from its template

# Arguments
lassign $argv template findings netlist job top libraries clocks constants threads wall

# Quote list items
proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return [join $words ", "]
}

# Choose the guard against several clocks
# A clock gate counts as a clock of its own here. Pulses and crossings go
# unchecked with the rule off, so it stays on for one ungated clock.
set channel [open $netlist]
set gated [regexp {\mICG\w*_ASAP7} [read $channel]]
close $channel
set control_rule on
if {[llength $clocks] > 1 || $gated} {
  set control_rule off
}

# Choose how unknowns of the reference count
# An x, an undriven net or a full or parallel case of the RTL leaves the value
# free, so the netlist may take any value there.
set golden_x free
set channel [open $findings]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(x|undriven|full_case|parallel_case)\M} $line]} {
    set golden_x dont_care
    puts "eqcheck job: reference finding '$line'"
  }
}
close $channel

# Write constants as a map
set pairs {}
foreach {name value} $constants {
  lappend pairs "$name: $value"
}

# Fill template
set channel [open $template]
set text [read $channel]
close $channel
set text [string map [list \
  @TOP@ $top \
  @LIBS@ [quoted $libraries] \
  @CLOCKS@ [quoted $clocks] \
  @CONTROL_RULE@ $control_rule \
  @GOLDEN_X@ $golden_x \
  @CONSTANTS@ [join $pairs ", "] \
  @THREADS@ $threads \
  @WALL@ $wall] $text]

# Drop an empty map of constants
regsub -line {^constants: \{\}\n} $text {} text

# Write job
set channel [open $job w]
puts -nonewline $channel $text
close $channel
puts "eqcheck job: $job for $top, clocks $clocks, clock gates $gated, control_rule $control_rule, golden_x $golden_x"
