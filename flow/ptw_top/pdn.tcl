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

# Add M6 straps, one pair every 5.4 um, which cross the slices' M5 pins
# The slice's own drop is counted from these crossings, and at a 10.8 um pitch the slice's 0.12 um M5 straps carried
# its tag arrays' current up to 5.4 um (6.8 mV of the slice's 9.9 mV).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M5 M6}

# Add M7 to M9 up to the bumps
# The bumps of each net stand on a 50 um grid, VSS 25 um west and north of VDD. A VDD column lies on the die's
# vertical centre line over the spine, and the top VSS row stands as near the north edge as a 16 um pad allows,
# next to the pass-through's output stage. Each bump column of a net has two M9 straps under it, 4 um wide with
# centres 5 um either side of the bump, both under its 16 um pad. The rule deck flags M9 wider than 4 um (M9.W.5),
# which a single 10 um strap broke in the fourth pass; with centres 3 um either side, pdngen left the second strap
# of each pair out.
set vdd_bump_x 49.796
set vdd_bump_y 32.68
set vss_bump_x 24.796
set vss_bump_y 57.68
set core_box [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core_box xMin]]
set core_y [ord::dbu_to_microns [$core_box yMin]]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 12.5 -offset 3.0
# The offset is to a strap's centre line, and each pair starts with its VDD strap.
# M8 pairs every 6.25 um keep the current's path on the narrow M7 straps short and put a strap of each net within
# 6 um of the core's north and south edges, where the pass-through's buffers and the leaf-cache arrays draw most.
# With pairs every 12.5 um the north VSS strap fell outside the core and the spine's ends dropped 2.2% on VSS. M8 is
# at most 2 um wide, and neither M8 nor M9 carries signals.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.555 -starts_with POWER
foreach {net bump_x} [list VSS $vss_bump_x VDD $vdd_bump_x] {
  foreach side {-5.0 5.0} {
    add_pdn_stripe -grid core -layer M9 -nets $net -width 4.0 -pitch 50 -offset [expr {$bump_x + $side - $core_x}]
  }
}
# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules, so their cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the slices' M5 pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ptw_slice
add_pdn_connect -grid slices -layers {M5 M6}

# Join the arrays' M4 rails to M5 straps twice as dense as the core's
# The three leaf-cache arrays draw about 4 mW each at the north edge, which held the top's worst drop.
define_pdn_grid -name arrays -voltage_domains CORE -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid arrays -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid arrays -layers {M4 M5}
add_pdn_connect -grid arrays -layers {M5 M6}

pdngen
