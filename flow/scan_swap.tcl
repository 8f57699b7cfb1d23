# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# Swap each plain flop for its scan twin. SE joins the scan enable and SI
# takes the flop's own D, so the function holds until the chains are
# stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq {} || ($scan_exempt_pattern ne {} && [string match $scan_exempt_pattern [$inst getName]])} {
    continue
  }

  # Note the connections
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # Replace the cell under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect [dict get $connections D]
  incr swapped
}
global_connect

# Report
set report [open $report_dir/floorplan_scan.rpt w]
puts $report "scan_flops_swapped $swapped"
close $report
puts "Swapped $swapped flops for scan flops"
