# Top power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add rails and M5 straps for the spine's own cells, with the M9 straps under the bumps as supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Add M6 straps, one pair every 10.8 um, which cross the slices' M5 pins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M5 M6}

# Add M7 to M9 up to the bumps
# VDD bumps stand on a 50 um grid from (25, 25) and VSS bumps 25 um further in x and y, so the M9 straps of each net
# run under them, and every fourth M8 strap of a net crosses its bumps.
set core_box [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core_box xMin]]
set core_y [ord::dbu_to_microns [$core_box yMin]]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 12.5 -offset 3.0
# The offset is to a strap's centre line, and each pair starts with its VDD strap.
# M8 straps every 12.5 um keep the current's path on the narrow M7 straps short. At a 50 um pitch the three leaf-cache
# arrays by the north edge (about 12 mW) drew their current up to 40 um along M7 to the bump row, and the drop reached
# 6.2%. Neither M8 nor M9 carries signals, so their straps are wide.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset [expr {12.5 - $core_y}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 21.0 -pitch 50 -offset [expr {25 - $core_x}] -starts_with POWER
# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules, so their cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the slices' M5 pins and the arrays' M4 rails
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ptw_slice
add_pdn_connect -grid slices -layers {M5 M6}
define_pdn_grid -name arrays -voltage_domains CORE -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid arrays -layers {M4 M5}

pdngen
