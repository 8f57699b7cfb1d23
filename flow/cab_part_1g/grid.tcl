# Partition power grid, 1 GHz grade

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps: VSS and VDD pairs
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# Rails and straps, with pins on the top strap layer for the top to reach
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Row ends beside the macros. The core's M5 straps stop at the macro
# halos, so a row that ends there can lie up to 5.3 um from the last strap
# that reaches its rails. The SRAM clock buffers sit at such row ends: at
# the 1 GHz grade's power one of them dropped 7.4 mV on VSS, nearly all of
# it in the thin rails and the single via stack that fed it. Each such row
# end gets an M5 pair over its last sites, unless a core pair already lies
# within 1.08 um (20 sites) of it.
set strap_reach 1.08
set edge_inset 0.2
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left_um [expr {[$core xMin] / double($dbu)}]

# Find where the rows beside a macro end, west and east of it
proc row_ends {block inst} {
  set box [$inst getBBox]
  set west {}
  set east {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$row_box xMax] <= [$box xMin] && ($west eq {} || [$row_box xMax] > $west)} {
      set west [$row_box xMax]
    }
    if {[$row_box xMin] >= [$box xMax] && ($east eq {} || [$row_box xMin] < $east)} {
      set east [$row_box xMin]
    }
  }
  return [list $west $east]
}

# Measure how far into the rows the nearest core strap of one net lies
proc strap_depth {end direction shift} {
  global core_left_um strap_pitch strap_offset
  set distance [expr {$direction * ($core_left_um + $strap_offset + $shift - $end)}]
  return [expr {fmod(fmod($distance, $strap_pitch) + $strap_pitch, $strap_pitch)}]
}

# Add the pairs, west and east of each macro. A pair would run the core's
# full height, but below the macro the rows pass under it and the core's
# straps reach them, so an M5 blockage there, held only while the grid is
# built, keeps the pair beside the macro and out of the logic below.
set blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach end [row_ends $block $inst] direction {-1 1} {
    if {$end eq {}} {
      continue
    }
    set end [expr {$end / double($dbu)}]
    set ground_depth [strap_depth $end $direction 0]
    set power_depth [strap_depth $end $direction [expr {$strap_width + $strap_spacing}]]
    if {max($ground_depth, $power_depth) <= $strap_reach} {
      continue
    }
    if {min($ground_depth, $power_depth) < $edge_inset + $pair_width + $strap_spacing + $strap_width / 2} {
      error [format "A core strap %.3f um into the rows at %.3f um beside %s leaves no room for a pair" \
        [expr {min($ground_depth, $power_depth)}] $end [$inst getName]]
    }
    set near [expr {$end + $direction * $edge_inset}]
    set west_edge [expr {min($near, $near + $direction * $pair_width)}]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
      -offset [expr {$west_edge + $strap_width / 2 - $core_left_um}] -number_of_straps 1
    set below [expr {[$box yMin] - int(round($macro_halo_y * $dbu))}]
    if {$below > [$core yMin]} {
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer M5] \
        [expr {int(round(($west_edge - $strap_spacing) * $dbu))}] [$core yMin] \
        [expr {int(round(($west_edge + $pair_width + $strap_spacing) * $dbu))}] $below]
    }
    puts [format "Strap pair at %.3f um beside %s" $west_edge [$inst getName]]
  }
}

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: their horizontal M4 supply straps meet the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Free the blockages for the router
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
