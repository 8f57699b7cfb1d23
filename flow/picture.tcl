# Layout picture

set skip_liberty 1
source [file join [file dirname [info script]] common.tcl]

# Read the stage's layout
set stage $::env(STAGE)
read_def $build_dir/$stage.def
set block [ord::get_db_block]

# Name the kind of instance to highlight, if any
set kind {}
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  set kind $::env(PICTURE_HIGHLIGHT)
}
set picture $report_dir/$stage.png
if {$kind ne {}} {
  set picture $report_dir/${stage}_$kind.png
}

# Find the instances to highlight
set highlighted {}
switch $kind {
  {} {}
  changes {
    # Read the reference layout's instance names from its DEF
    set reference [dict create]
    set channel [open $::env(PICTURE_REFERENCE)]
    while {[gets $channel line] >= 0 && ![string match "COMPONENTS *" $line]} {
    }
    while {[gets $channel line] >= 0 && ![string match "END COMPONENTS*" $line]} {
      if {[regexp {^\s*- (\S+) } $line -> name]} {
        dict set reference $name 1
      }
    }
    close $channel

    # Keep the instances that the reference does not have. Fill is left
    # out, because it is inserted again after every change.
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isFiller] && ![dict exists $reference [$inst getName]]} {
        lappend highlighted $inst
      }
    }
  }
  spares {
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        lappend highlighted $inst
      }
    }
  }
  nets {
    # Read the nets to draw, one name a line
    set channel [open $::env(PICTURE_NETS)]
    set highlighted_nets [lsearch -all -inline -not -exact [split [read $channel] "\n"] {}]
    close $channel
  }
  slvt {
    # Count logic cells only, since fill and taps come in SLVT too
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && [string match *_ASAP7_75t_SL [$master getName]]} {
        lappend highlighted $inst
      }
    }
  }
  default {
    error "picture: unknown highlight $kind"
  }
}
if {$kind eq "nets"} {
  puts "picture: [llength $highlighted_nets] nets highlighted"
} elseif {$kind ne {}} {
  puts "picture: [llength $highlighted] of [llength [$block getInsts]] instances highlighted as $kind"
}

# Draw at 0.3 um a pixel, or coarser where that is wider than 1100 pixels
set die_width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
set resolution [expr {max(0.3, $die_width / 1100)}]

gui::show {
  # Hide the supply wires, fill, taps and blockages
  foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Instances/Physical/Welltap Blockages/*} {
    gui::set_display_controls $control visible false
  }

  # Draw macros and partitions as outlines, without pins or obstructions
  gui::set_display_controls Misc/Instances/Pins visible false
  gui::set_display_controls Misc/Instances/Blockages visible false

  # Draw every cell, however small at this scale
  gui::set_display_controls {Misc/Detailed view} visible true

  # Show the highlighted cells among the others, without routing
  if {$kind ne {}} {
    gui::set_display_controls Layers/* visible false
    foreach inst $highlighted {
      gui::highlight_inst [$inst getName] 0
    }
    if {$kind eq "nets"} {
      foreach name $highlighted_nets {
        gui::highlight_net $name 0
      }
    }
  }

  save_image -resolution $resolution $picture
} false
puts "picture: wrote $picture"
