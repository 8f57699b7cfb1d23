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

# M7 at half the M6 to M7 join pitch over the partitions, so that a join
# lands within 0.4 um of the middle of each partition pin strip, where the
# IR solver draws the block's current
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0

# Mesh under the 50 um bumps. VDD and VSS straps alternate every 3 um at
# the layers' widest 2 um, with the 1 um that straps this wide must keep
# apart, so each 16 um bump pad covers two or three straps of its own net.
# M9 has 0.4 ohm a square, and a strap per bump row and column alone
# dropped 4% at the publish macros.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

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
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_2048x39} -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Publish macros: the same M5 straps, and M6 and M7 straps of their own
# at about the M5 pitch from there up to M8. Each macro draws 2.9 mW on 68
# um2, 50 um from the nearest VSS bump, and with the core's M6 and M7 alone
# they dropped 18.6 mV on VSS at 1.25 times the workload.
define_pdn_grid -name publish -voltage_domains CORE -macro -cells {fakeram_32x46} -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid publish -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid publish -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid publish -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.3
add_pdn_connect -grid publish -layers {M4 M5}
add_pdn_connect -grid publish -layers {M5 M6}
add_pdn_connect -grid publish -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid publish -layers {M7 M8}

pdngen
