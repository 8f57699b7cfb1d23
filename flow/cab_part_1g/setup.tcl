# Partition settings, 1 GHz grade

source [file join $flow_dir cab_part setup.tcl]

# Keep the release 1.1 core, so that the grade fits the same slot
set kept_core_um {172.368 100.440}
