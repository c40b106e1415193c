# Top port buffers

# Open the port strips to the port buffers
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Place the pins again, level with the registers that global placement put in the spine
# At the floorplan no cell is placed, and the west pins fell up to 95 um above and below their registers. Those
# wires then ran along the spine and took most of its vertical tracks at mid height. The floorplan's pin
# constraints are kept in the database.
place_pins -hor_layers M6 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# Buffer every port at its pin
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Find the spine's edges and the arrays standing on them
set halo [ord::microns_to_dbu 1.08]
set clearance [ord::microns_to_dbu 0.5]
set west_edge [expr {[[[$block findInst u_slice_nw] getBBox] xMax] + $halo + $clearance}]
set east_edge [expr {[[[$block findInst u_slice_ne] getBBox] xMin] - $halo - 2 * $clearance}]
set spine_arrays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "ptw_slice"} {
    lappend spine_arrays [$inst getBBox]
  }
}

# Carry each west and east port across its slice on one unbuffered wire
# A second buffer stands at the spine's edge level with the pin, or beside a leaf-cache array where one stands there.
# The wire between the two buffers is kept from repair, which would otherwise buffer it over the slice, where there are no rows.
set crossing_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match miss_* $name] && ![string match fill_* $name] && ![string match l2_* $name]} {
    continue
  }
  set port_buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    set port_buffer [[$iterm getInst] getName]
  }
  set y [lindex [[$block findInst $port_buffer] getLocation] 1]
  if {[string match l2_* $name]} {
    set x $east_edge
    foreach box $spine_arrays {
      if {$y > [$box yMin] - $halo - $clearance && $y < [$box yMax] + $halo && $x > [$box xMin] - $halo && $x < [$box xMax] + $halo} {
        set x [expr {[$box xMin] - $halo - 2 * $clearance}]
      }
    }
  } else {
    set x $west_edge
    foreach box $spine_arrays {
      if {$y > [$box yMin] - $halo - $clearance && $y < [$box yMax] + $halo && $x > [$box xMin] - $halo && $x < [$box xMax] + $halo} {
        set x [expr {[$box xMax] + $halo + $clearance}]
      }
    }
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {[$bterm getIoType] eq "INPUT"} {
    set spine_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_pins $port_buffer/Y]] \
      -location $location -buffer_name spine_port -net_name spine_port]
    lappend crossing_nets [get_nets -of_objects [get_pins [get_full_name $spine_buffer]/A]]
  } else {
    set spine_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $port_buffer/A] \
      -location $location -buffer_name spine_port -net_name spine_port]
    lappend crossing_nets [get_nets -of_objects [get_pins [get_full_name $spine_buffer]/Y]]
  }
}
set_dont_touch $crossing_nets
puts "place: [llength $crossing_nets] port wires cross the slices unbuffered"
