# Common flow setup

# Locate the level and its files
set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir [file normalize $::env(BUILD_DIR)]
set report_dir $build_dir/reports
file mkdir $report_dir

suppress_message STA 1212

# Read the block's own settings
source $flow_dir/$level/setup.tcl

# Read the kit's layout views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach view $block_lefs {
  read_lef $view
}

# Read one corner's timing views, the slow one unless named
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corner_tags {slow SS fast FF typical TT}
set corner_tag [dict get $corner_tags $corner]
if {![info exists skip_liberty]} {
  foreach vt {RVT LVT SLVT} {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2[12]*.lib*]] {
      read_liberty $file
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  foreach view $block_libs {
    read_liberty [format $view $corner_tag]
  }
}

# Name the scan twin of a plain flop. Both have only QN, so the swap keeps
# the polarity; DFFHQx4 has no twin, and synthesis does not use it.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return {}
}

# Find the edge of a macro that carries its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set distances [list \
    left [expr {[$pin xMin] - [$box xMin]}] \
    right [expr {[$box xMax] - [$pin xMax]}] \
    bottom [expr {[$pin yMin] - [$box yMin]}] \
    top [expr {[$box yMax] - [$pin yMax]}]]
  set nearest {}
  foreach {edge distance} $distances {
    if {$nearest eq {} || $distance < $best} {
      set nearest $edge
      set best $distance
    }
  }
  return $nearest
}

# Move a macro down or left by less than a pitch, so that its pins sit on
# the tracks that reach them: the pin layer's own on a vertical edge, the
# vertical layer's on a horizontal edge
proc align_pins_to_tracks {inst} {
  global pin_layer_horizontal pin_layer_vertical
  set block [$inst getBlock]
  set tech [[$block getDataBase] getTech]
  set edge [pin_edge $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  lassign [$inst getLocation] x y
  if {$edge in {left right}} {
    set tracks [[$block findTrackGrid [$tech findLayer $pin_layer_horizontal]] getGridY]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  } else {
    set tracks [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridX]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set origin [lindex $tracks 0]
  set shift [expr {($centre - $origin) % ([lindex $tracks 1] - $origin)}]
  if {$edge in {left right}} {
    $inst setLocation $x [expr {$y - $shift}]
  } else {
    $inst setLocation [expr {$x - $shift}] $y
  }
}
