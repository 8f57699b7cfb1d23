# Router fault stop

# Stop the stage on any fault in the router's last report, so that no
# layout with a known fault goes on to sign-off
proc stop_on_router_faults {path} {
  if {![file exists $path]} {
    error "Router report $path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set faults [llength [regexp -all -inline -line {^\s*violation type} $text]]
  if {$faults == 0 && [string length [string trim $text]] > 0} {
    error "Router report $path holds entries that were not counted"
  }
  if {$faults > 0} {
    error "Router left $faults faults after repair, see $path"
  }
  puts "Router faults after repair: 0"
}
