# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own logic
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

# Mesh under the 50 um bumps. VDD and VSS straps alternate every 4 um at
# the layers' widest 2 um, so each 16 um bump pad covers two straps of its
# own net. M9 has 0.4 ohm a square, and a strap per bump row and column
# alone dropped 4% at the publish macros.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0

# Join the layers; the cut pitches keep the via arrays on M6 to M7 and on
# M8 to M9 within the spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the M7 straps reach down to their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells cab_part
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Macros: M5 straps at a 1.08 um pitch cross every horizontal M4 supply
# strap of the macro and reach the M6 straps above. The core's M5 straps
# stop at the halo, and a 6 um wide publish macro met at most one of them,
# which dropped 14 mV at its pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.*} -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
