# Top floorplan

# Size the spine from the vertical tracks that its mid height needs
# About 2,100 nets cross it there: the line data, the pass-through and the spine's own logic. M3, M5 and M7 give 44.6
# tracks a micron beside their straps and after the router's derate, and the nets may take 85% of them.
set mid_height_nets 2100
set vertical_tracks 44.6
set spine_width [expr {ceil($mid_height_nets / ($vertical_tracks * 0.85) / 0.216) * 0.216}]

# Size the die from the slices, the spine, the port strips and the channel
set slice_master [[ord::get_db] findMaster ptw_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set strip_width 6.048
set channel_height 10.8
set margin 2.16
set die_width [expr {2 * $strip_width + 2 * $slice_width + $spine_width}]
set die_height [expr {2 * $margin + 2 * $slice_height + $channel_height}]
puts [format "top: slice %.3f x %.3f um, die %.3f x %.3f um, spine %.2f um" $slice_width $slice_height $die_width $die_height $spine_width]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.432 $margin [expr {$die_width - 0.432}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Space M6's tracks 0.068 um apart
# Global routing halves a layer's capacity over a macro when the layer's default via (VIA67, 0.054 um wide on M6)
# is wider than 0.8 of its track pitch, for the fat vias that would drop into the macro. At the platform's 0.064 um
# it counted 4 of M6's 8.9 tracks in a gcell over the slices, where the west and east port wires cross on M6 without
# a via, and sent about 240 of them round through the spine on M2 and M3 (one took 755 ps). At 0.068 um the ratio is
# 0.79, M6 keeps 94% of its tracks, and global routing counts all of them over the slices.
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.068

# Place the slices around the spine, pins toward it
set west_x $strip_width
set east_x [expr {$strip_width + $slice_width + $spine_width}]
set south_y $margin
set north_y [expr {$margin + $slice_height + $channel_height}]
place_macro -macro_name u_slice_nw -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_slice_sw -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_slice_ne -location [list $east_x $north_y] -orientation MY
place_macro -macro_name u_slice_se -location [list $east_x $south_y] -orientation R180

# Stand the leaf-cache arrays at the spine's north end, above the slices' pins
# The slices' pins take 89 um of each spine edge from the channel outward, and an array in front of them would leave
# their wires only M6 over it.
set spine_x [expr {$strip_width + $slice_width}]
set spine_end [expr {$spine_x + $spine_width}]
set halo 1.08
set leaf_master [[ord::get_db] findMaster fakeram7_128x64]
set leaf_width [ord::dbu_to_microns [$leaf_master getWidth]]
set leaf_height [ord::dbu_to_microns [$leaf_master getHeight]]
set leaf_y [expr {floor(($die_height - $margin - $leaf_height) / 2.16 + 1e-6) * 2.16}]
set leaf_west_x [expr {ceil(($spine_x + $halo) / 0.054 - 1e-6) * 0.054}]
set leaf_east_x [expr {floor(($spine_end - $halo - $leaf_width) / 0.054 + 1e-6) * 0.054}]
place_macro -macro_name u_leaf.u_entry0_ram.g_128x64.u_ram -location [list $leaf_west_x $leaf_y] -orientation MY
place_macro -macro_name u_leaf.u_entry1_ram.g_128x64.u_ram -location [list $leaf_east_x $leaf_y] -orientation R0

# Stand the tag array below the east entry array, clear of the slice's edge
# It faces the top 10 um of the north-east slice's pins, which leave through the corridor beside it.
set tag_corridor 4.32
set tag_x [expr {floor(($leaf_east_x - $tag_corridor) / 0.054 + 1e-6) * 0.054}]
set tag_y [expr {$leaf_y - 2.16 - $leaf_height}]
place_macro -macro_name u_leaf.u_tag_ram.g_128x64.u_ram -location [list $tag_x $tag_y] -orientation R0

# Keep placement out of the port strips, which take only the port buffers added later
# Without this the placer pulls the port registers into the narrow strips and fails to converge.
create_blockage -soft -region [list 0 0 $strip_width $die_height]
create_blockage -soft -region [list [expr {$die_width - $strip_width}] 0 $die_width $die_height]

# Cut rows around slices and arrays
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# Cut the rows of the channels between slices, which hold no cells, keeping their spine and strip parts
# A placement blockage alone still lets taps into the channel, and they then fail the row check.
set block [ord::get_db_block]
set channel_y [expr {$margin + $slice_height}]
set channel_bottom [ord::microns_to_dbu $channel_y]
set channel_top [ord::microns_to_dbu [expr {$channel_y + $channel_height}]]
set kept_spans [list \
  0.0 [expr {$west_x - $halo}] \
  [expr {$west_x + $slice_width + $halo}] [expr {$east_x - $halo}] \
  [expr {$east_x + $slice_width + $halo}] $die_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set row_x [$box xMin]
  set row_end [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  foreach {span_start span_end} $kept_spans part {west spine east} {
    set first [expr {max($row_x, $row_x + int(ceil(([ord::microns_to_dbu $span_start] - $row_x) / double($site_width))) * $site_width)}]
    set sites [expr {(min($row_end, [ord::microns_to_dbu $span_end]) - $first) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $first $row_y $orient HORIZONTAL $sites $site_width
    }
  }
}

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Put the compute-unit ports west, the L2 port east, the bus south to north and the ring and test ports north
set spine_left [expr {int(ceil($spine_x))}]
set spine_right [expr {int(floor($spine_x + $spine_width))}]
set_io_pin_constraint -region left:* -pin_names [get_ports {miss_* fill_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {l2_*}]
set_io_pin_constraint -region bottom:$spine_left-$spine_right -pin_names [get_ports {pass_in[*]}]
set_io_pin_constraint -region top:$spine_left-$spine_right -pin_names [get_ports {pass_out[*] ring_* core_clk core_rst_n test_mode scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers M6 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
