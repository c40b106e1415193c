# Slice floorplan

# Size the core from the planned utilization
# Taps, scan flops, the clock tree and repair buffers added a quarter to the synthesized cell area on the first routed
# slice (RTL freeze record), which gives the planned 54%.
lassign [cell_and_macro_area] cell_area macro_area
set cell_growth 1.25
set core_area [expr {($cell_area * $cell_growth + $macro_area) / 0.54}]
puts [format "slice: cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]

# Take the height from the west column of arrays and the width from the area
set column [concat [instances_of fakeram7_64x256] [instances_of fakeram7_64x28] [instances_of fakeregfile_128x64]]
set array_gap 2.16
set column_height 0.0
foreach inst $column {
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set column_height [expr {$column_height + ceil($height / 2.16) * 2.16 + $array_gap}]
}
set margin 2.16
set core_height $column_height
set core_width [expr {ceil($core_area / $core_height / 0.216) * 0.216}]

# Cap the width at the die-area limit of 14,532 um2
# A few more synthesized cells widen the core by a site column or two, and the limit is fixed, so the core is then a
# little denser than planned instead.
set die_budget 14532.0
set budget_width [expr {floor(($die_budget / ($core_height + 2 * $margin) - 2 * $margin) / 0.216) * 0.216}]
set core_width [expr {min($core_width, $budget_width)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "slice: die %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Stand the page walk cache and the line buffer in the west column, pins facing east
set core_top [expr {$die_height - $margin}]
stack_macros $column $margin $core_top MY $array_gap 2.16

# Stand the two walk-state tables back to back on the north edge, pins facing out to west and east
# A table whose pins faced a channel closed by its neighbour sent its nets over that neighbour, where M2 and M4 are
# blocked, and global route overflowed there.
set channel_width 16.2
set table_gap 2.16
set data_array_width [ord::dbu_to_microns [[[lindex $column 0] getMaster] getWidth]]
set x [expr {round(($margin + $data_array_width + $channel_width) / 0.054) * 0.054}]
foreach table [instances_of fakeregfile_64x64] orient {R0 MY} {
  stack_macros [list $table] $x $core_top $orient 0 2.16
  set x [expr {round(($x + 8.36 + $table_gap) / 0.054) * 0.054}]
}

# Cut rows around the arrays and insert taps
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Put every pin on the east edge below the walk-state tables, line return nearest the south
# No pin faces a walk-state table, because a net from there to the logic west of the tables would have to cross them.
set pin_top [expr {int($core_top - 28.0 - 2.16)}]
set line_top [expr {int($die_height * 0.45)}]
set_io_pin_constraint -region [list right:0-$line_top] -pin_names [get_ports {line_valid line_walk[*] line_data[*] line_credit rd_credit}]
set_io_pin_constraint -region [list right:$line_top-$pin_top] -pin_names [get_ports {core_clk core_rst_n test_mode scan_en scan_in[*] scan_out[*] wake root_ppn[*] pwc_enable flush new_* rd_valid rd_line[*] rd_walk[*] done_* leaf_fill_* fault_* resume_* old_live}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
