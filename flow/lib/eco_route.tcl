# Routed ECO steps

# Extract the routed wires into a parasitics file
# Extraction drops the router's patches from the wires, so the database must be written first.
proc extract_routed {spef_file} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef_file
}

# Return the pins over the slew limit at a corner, worst first, each as {pin limit slew}, and keep the report
proc slew_violators {corner report_file} {
  report_check_types -max_slew -corner $corner -violators > $report_file
  set stream [open $report_file]
  set violators [lmap {match pin limit slew} [regexp -all -inline -line \
    {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)$} [read $stream]] {list $pin $limit $slew}]
  close $stream
  return [lsort -real -decreasing -index 2 $violators]
}

# Return the stronger cells of a cell's function and threshold flavour, weakest first
proc stronger_cells {cell_name} {
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $cell_name -> base strength flavour suffix]} {
    return {}
  }
  set stronger {}
  foreach cell [get_lib_cells */${base}*$suffix] {
    if {[regexp "^[string map {. \\.} $base](\\d+)f?[string map {. \\.} $suffix]\$" [get_name $cell] -> other] &&
        $other > $strength} {
      lappend stronger [list $other [get_name $cell]]
    }
  }
  return [lmap candidate [lsort -integer -index 0 -unique $stronger] {lindex $candidate 1}]
}

# Worst slew over the pins of a net, at the corners in use, leaving out the pins of hardened blocks
# The slices' Liberty gives their input pins no slew limit, and sign-off judges none there.
proc net_slew {net} {
  set block [ord::get_db_block]
  set slews {}
  foreach pin [get_pins -of_objects $net] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend slews [get_property $pin slew_max]
    }
  }
  return [tcl::mathfunc::max 0.0 {*}$slews]
}

# Tell whether the driver of a net is sized for slew, or keeps its cell and gets a buffer beside it
# A simple gate is sized. A register, a hardened block, a cell of the strongest drive, or a gate whose inputs carry
# a clock or a wide net (the scan enable) keeps its cell, so that its own nets keep their wires.
proc driver_is_sized {driver} {
  set inst [get_cells -of_objects $driver]
  set master [[[ord::get_db_block] findInst [get_full_name $inst]] getMaster]
  if {[$master isBlock] ||
      [llength [stronger_cells [get_property $inst ref_name]]] == 0} {
    return 0
  }
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set input_net [get_nets -quiet -of_objects $input]
    if {$input_net ne "" && ([string match */CLK [get_full_name $input]] ||
                             [llength [get_pins -of_objects $input_net]] > 8)} {
      return 0
    }
  }
  return 1
}

# Repair each net with a pin over the slew limit, worst first, until its pins are a margin below the limit
# Repair judges a net by its placement estimate, which gave 94 ps at wire6918/A where the routed wire gives 336 ps,
# so it leaves such a net alone, and with its own margin it rebuilt 73 nets for the 12 that missed, among them the
# slices' line return buses, whose new wires the router could not clear. Here a net is changed only where a pin
# misses. With mode "size", the drivers that driver_is_sized takes are sized up one drive strength at a time; sizing
# keeps the net's extracted parasitics, as long as no placement estimate is active. With mode "buffer", each other
# driver gets a buffer beside it, which drives the net's loads and is sized up likewise on the placement estimate.
proc repair_slew_pins {mode corner margin report_file} {
  set block [ord::get_db_block]
  set repaired 0
  set buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0]
  set done {}
  foreach violator [slew_violators $corner $report_file] {
    lassign $violator pin_name limit
    set target [expr {$limit * (1 - $margin / 100.0)}]
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[dict exists $done $net_name] || [get_property $pin slew_max] <= $target} {
      continue
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco_route: net $net_name over the slew limit has [llength $driver] drivers"
    }
    if {[driver_is_sized $driver] != ($mode eq "size")} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set nets [list $net]
    if {$mode eq "buffer"} {
      lassign [[$block findITerm [get_full_name $driver]] getAvgXY] found x y
      if {!$found} {
        error "eco_route: no place found for pin [get_full_name $driver]"
      }
      # The command appends a number to the names that it is given
      # Leave a net that the resizer refuses to buffer to sign-off, and go on with the others
      # On the seventh pass's top, insert_buffer stopped the stage with RSZ-3003 on a port wire whose input buffer had
      # already been sized to BUFx24.
      set name eco_slew_${repaired}_
      if {[catch {insert_buffer -net $net -buffer_cell [get_name $buffer] \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}net} \
                 message]} {
        puts "eco_route: $net_name left over the limit, no buffer inserted: $message"
        dict set done $net_name 1
        continue
      }
      set inst [get_cells $name*]
      if {[llength $inst] != 1} {
        error "eco_route: [llength $inst] buffers found for net $net_name"
      }
      set nets [get_nets -of_objects [get_pins -of_objects $inst]]
    }
    foreach each $nets {
      dict set done [get_full_name $each] 1
    }
    foreach cell [stronger_cells [get_property $inst ref_name]] {
      if {[tcl::mathfunc::max {*}[lmap each $nets {net_slew $each}]] <= $target} {
        break
      }
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    }
    incr repaired
    puts [format "eco_route: %s %s by %s %s, worst slew %.1f ps (target %.1f)" $net_name [expr {$mode eq "size" ? "sized" : "buffered"}] \
      [get_property $inst ref_name] [get_full_name $inst] [tcl::mathfunc::max {*}[lmap each $nets {net_slew $each}]] $target]
  }
  return $repaired
}

# Print the worst setup and hold slack, the endpoints that miss each and their total, and the pins over the slew limit
# at each corner
# Path ends go stale at the next search, so each one is read at once.
proc report_figures {label corners report_dir {attempt ""}} {
  foreach corner $corners {
    set line "eco_route: $label, $corner"
    foreach {check delay} {setup max hold min} {
      set worst [lindex [lsort -real [lmap path_end [find_timing_paths -corner $corner -path_delay $delay \
                                                       -group_path_count 1] {get_property $path_end slack}]] 0]
      set slacks [lmap path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
                                   -endpoint_path_count 1 -slack_max 0] {get_property $path_end slack}]
      set total [tcl::mathop::+ 0.0 {*}$slacks]
      append line [format ", %s %.1f ps (%d, total %.1f)" $check $worst [llength $slacks] $total]
      dict set ::figures $label $corner $check [list $worst [llength $slacks] $total]
    }
    set slews [slew_violators $corner $report_dir/eco_route${attempt}_slew_${label}_$corner.txt]
    set worst [expr {[llength $slews] ? [lindex $slews 0 2] : ""}]
    append line [format ", slew %s ps (%d)" [expr {$worst eq "" ? "-" : $worst}] [llength $slews]]
    dict set ::figures $label $corner slew [list $worst [llength $slews]]
    puts $line
  }
}

# Delay each input port whose paths are under the hold margin by a delay cell in front of its input buffer, and
# return how many ports were delayed
# On the top's eighth pass the hold misses after detailed routing were three miss_vpn inputs, whose registers stand
# where the spine meets the channel between the slices; delay cells at those registers left 26 routing violations
# there. The input buffers stand at the die's edge, where a cell in front of one changes only the short port net.
# A cell is sized by the shortfall at its fast-corner delay, as on the final global route. It stays where the port's
# setup slack keeps the setup margin with it in place, and otherwise gives way to the next smaller cell, which
# leaves hold short by less. The ninth pass judged setup before the cell, as four times the shortfall: the delay
# cells take about twice their fast-corner delay at the slow corner (HB1xp67 to HB4xp67 at 10 ps and 0.72 fF, 14.8
# to 37.8 ps at FF and 28.3 to 74.8 ps at SS), so it left three ports short that a cell would have served.
proc delay_input_ports {margin setup_margin} {
  set block [ord::get_db_block]
  set shortfalls [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set name [get_full_name [get_property $path_end startpoint]]
    if {[get_ports -quiet $name] eq ""} {
      continue
    }
    set needed [expr {$margin - [get_property $path_end slack]}]
    if {![dict exists $shortfalls $name] || [dict get $shortfalls $name] < $needed} {
      dict set shortfalls $name $needed
    }
  }
  set masters {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set delayed 0
  dict for {name needed} $shortfalls {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} {
      puts "eco_route: $name left short of hold, its net has [llength $loads] loads"
      continue
    }
    set load [lindex $loads 0]
    set box [$load getBBox]
    set sized [expr {$needed <= 12 ? 0 : $needed <= 19 ? 1 : $needed <= 27 ? 2 : 3}]
    set kept ""
    for {set size $sized} {$size >= 0} {incr size -1} {
      set master [lindex $masters $size]
      set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_R] \
                        eco_port_hold_$delayed]
      set delay_net [odb::dbNet_create $block eco_port_hold_net_$delayed]
      $load disconnect
      [$delay_cell findITerm A] connect $net
      [$delay_cell findITerm Y] connect $delay_net
      $load connect $delay_net
      $delay_cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $delay_cell setPlacementStatus PLACED
      set setup [get_property [get_ports $name] slack_max]
      if {$setup >= $setup_margin} {
        set kept $master
        break
      }
      $load disconnect
      odb::dbInst_destroy $delay_cell
      odb::dbNet_destroy $delay_net
      $load connect $net
    }
    if {$kept eq ""} {
      puts [format "eco_route: %s left short of hold, %.1f ps short of the margin: setup allows no delay cell" \
        $name $needed]
      continue
    }
    puts [format "eco_route: %s delayed by %s before %s, %.1f ps short of the margin, setup %.1f ps with it%s" $name \
      $kept [[$load getInst] getName] $needed $setup [expr {$size < $sized ? ", a smaller cell than the shortfall asks" : ""}]]
    incr delayed
  }
  return $delayed
}
