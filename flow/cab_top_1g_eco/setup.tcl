# Metal-only change settings, 1 GHz grade

# The change works on the grade's routed top, so it keeps the top's settings
source [file join [file dirname [info script]] .. cab_top_1g setup.tcl]

# Routed base top, which the change reads and never writes
set base_dir [file normalize $::env(BUILD_DIR)/../cab_top_1g]
if {[info exists ::env(BASE_DIR)]} {
  set base_dir [file normalize $::env(BASE_DIR)]
}
