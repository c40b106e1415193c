# Slice power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add rails and the M5 straps, which are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08 -extend_to_boundary

# Add M5 straps between those over the west column of arrays, as wide as a tag array
# The tag arrays draw about 17 W/mm2 under the IR allowance. With straps every 2.16 um, their M4 rails and the
# 0.12 um straps took 4.9 mV of drop with the top's M6 crossings every 5.4 um, against the 4.2 mV that the slice's
# 0.6% allows. Signals don't cross the column, whose arrays block M1 to M4.
set block [ord::get_db_block]
set column_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set column_straps [expr {int(([ord::dbu_to_microns $column_east] - [ord::dbu_to_microns [[$block getCoreArea] xMin]]) / 2.16)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 2.16 -number_of_straps $column_straps -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the arrays' M4 rails to the straps
# The strap pitch of 2.16 um is set by the tag arrays, which draw the most current per area.
define_pdn_grid -name arrays -voltage_domains CORE -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid arrays -layers {M4 M5}

pdngen
