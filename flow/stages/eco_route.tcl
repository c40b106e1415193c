# Routed ECO with new cells

source flow/lib/views.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
source flow/lib/held_route.tcl
source flow/lib/supply.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/eco_route.tcl
set build_dir [level_build_dir $design]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(ROUTE_THREADS)
set corners [dict keys $eco_route_corners]

# Print each step's run time
set step_start [clock seconds]
proc step_done {step} {
  puts "eco_route: $step took [expr {[clock seconds] - $::step_start}] s"
  set ::step_start [clock seconds]
}

# This stage's file, which a second attempt runs again
set stage_script [info script]
if {$stage_script eq ""} {
  error "eco_route: the stage's own file is not known"
}

# Repair steps of this attempt: the level's, or those that ECO_ROUTE_STEPS names for a second attempt, whose
# files take the steps' names
if {[info exists ::env(ECO_ROUTE_STEPS)]} {
  set steps $::env(ECO_ROUTE_STEPS)
  set attempt _[join $steps _]
} else {
  set steps $eco_route_steps
  set attempt ""
}
puts "eco_route: repair steps $steps"

# Keep the swapped design when the routed ECO cannot be used, and say why
# Sign-off then judges the swapped design, whose misses stand as before. Where the level names fewer steps for a
# second attempt, a session of its own starts again from the swapped design with those, unless nothing was changed.
proc keep_swapped {reason {retry 1}} {
  if {$retry && [llength $::eco_route_retry_steps] && $::steps ne $::eco_route_retry_steps} {
    puts "eco_route: $reason, so the ECO starts again from the swapped design with the steps $::eco_route_retry_steps"
    if {![catch {exec env ECO_ROUTE_STEPS=$::eco_route_retry_steps openroad -exit -no_init \
                   -threads $::env(ROUTE_THREADS) $::stage_script >@ stdout 2>@ stderr} message]} {
      exit 0
    }
    set reason "the second attempt failed: $message"
  }
  puts "eco_route: $reason, so the swapped design is kept"
  file copy -force $::build_dir/9_eco_swap.odb $::build_dir/9_eco.odb
  puts "eco_route: wrote $::build_dir/9_eco.odb from $::build_dir/9_eco_swap.odb"
  exit 0
}

# Read the swapped design at each corner with its extracted parasitics
# They are read before the constraints, because the port budgets count from the mean clock arrival measured when
# they are read.
read_db $build_dir/9_eco_swap.odb
define_corners {*}$corners
dict for {corner view} $eco_route_corners {
  read_libraries $view $corner
}
proc read_extracted {} {
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/9_eco_swap.spef
  }
}
read_extracted
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
step_done "reading"
report_figures before $corners $report_dir $attempt
step_done "reporting"

# Note each cell's master, place and orientation
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Let global routing follow the repair, with the layers of the global route stage
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Repair slew, then hold where setup allows, with the test controls free as in every repair
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use_cells
if {"slew" in $steps} {
  puts "eco_route: [repair_slew_pins size slow $eco_route_slew_margin $report_dir/eco_route${attempt}_slew_size.txt]\
    drivers sized for slew"
}

# Estimate the nets that the repair changes from placement from here on, and keep the extracted parasitics of the
# others, the sized drivers' nets among them
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_extracted
if {"slew" in $steps} {
  puts "eco_route: [repair_slew_pins buffer slow $eco_route_slew_margin $report_dir/eco_route${attempt}_slew_buffer.txt]\
    nets buffered for slew"
}
if {"port_hold" in $steps} {
  puts "eco_route: [delay_input_ports $eco_route_hold_margin $eco_route_setup_margin] input ports delayed for hold"
}
if {"hold" in $steps} {
  free_delay_cells
  repair_timing -hold -hold_margin $eco_route_hold_margin -setup_margin $eco_route_setup_margin
}
step_done "repair"

# Legalize the new and resized cells, with every other cell locked in place
# Unlocked, legalization moved four port buffers beside a widened one by up to 3.6 um, and their nets across the
# spine were routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -incremental -max_displacement $eco_route_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "detailed_placement"

# List the cells that the repair added, resized or moved, and their signal nets
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[dict get $cells_before $name] ne $now} {
    lappend changed $name
  }
}
set nets {}
foreach name [concat $added $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco_route: [llength $added] cells added, [llength $changed] resized or moved, [dict size $nets] nets to route"

# Route afresh the nets on which the route stage's detailed routing left markers
# On the ninth pass the top's detailed routing ended with one M2 spacing marker between net13168 and the north-east
# slice's obstruction, 13 nm from the slice's edge, which it held through its last passes.
set marker_nets {}
set stream [open $report_dir/route_drc.rpt]
set markers [read $stream]
close $stream
# A marker between a signal wire and a supply net's via stack from M2 to M5 is mended by taking the stack out, and
# the rule check of the held route judges its box again.
set mended_boxes {}
set trimmed_stacks 0
set signal_markers {}
set marker_boxes [report_boxes $report_dir/route_drc.rpt]
set marker_texts [regexp -all -inline {violation type[^\n]*\n[^\n]*} $markers]
if {[llength $marker_boxes] != [llength $marker_texts]} {
  error "eco_route: [llength $marker_texts] markers in $report_dir/route_drc.rpt, with [llength $marker_boxes] boxes"
}
# A marker whose nets the level's metal changes all patch is judged again in the same way.
set patched {}
if {[info exists eco_route_metal_patches]} {
  dict for {name replacements} $eco_route_metal_patches {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet ${name}_net]
    }
    if {$net eq "NULL"} {
      error "eco_route: no net $name or ${name}_net to patch"
    }
    patch_wire $net $replacements
    dict set patched $name 1
    dict set patched [$net getName] 1
  }
  puts "eco_route: [dict size $eco_route_metal_patches] nets patched: [join [dict keys $eco_route_metal_patches] {, }]"
}
foreach box $marker_boxes marker $marker_texts {
  set marker_nets_named [lmap {match name} [regexp -all -inline {net:(\S+)} $marker] {set name}]
  if {[llength $marker_nets_named] > 0 &&
      [llength [lmap name $marker_nets_named {if {[dict exists $patched $name]} continue; set name}]] == 0} {
    lappend mended_boxes $box
    continue
  }
  set stacks 0
  if {[regexp {net:VDD\M|net:VSS\M} $marker]} {
    set stacks [trim_supply_stacks [list $box] 0.3]
  }
  if {$stacks > 0} {
    lappend mended_boxes $box
    incr trimmed_stacks $stacks
  } else {
    append signal_markers $marker "\n"
  }
}
puts "eco_route: $trimmed_stacks supply via stacks taken out, [llength $mended_boxes] markers mended in place"
# The ECO stage renames a net that shares its name with a cell to NAME_net (rename_nets_apart), so a marker's net
# is looked up under both names: on the tenth pass the route stage's marker on spine_port3652 stopped this stage.
foreach {match name} [regexp -all -inline {net:(\S+)} $signal_markers] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet ${name}_net]
  }
  if {$net eq "NULL"} {
    error "eco_route: no net $name or ${name}_net, named in $report_dir/route_drc.rpt"
  }
  set name [$net getName]
  if {![$net isSpecial] && ![dict exists $nets $name]} {
    dict set nets $name $net
    lappend marker_nets $name
  }
}
puts "eco_route: [regexp -all {violation type} $markers] routing markers in $report_dir/route_drc.rpt,\
  [llength $marker_nets] more nets to route: [join $marker_nets {, }]"


if {[dict size $nets] == 0} {
  keep_swapped "no cell was added, resized or moved, and no net carries a marker" 0
}

# Route the changed nets globally
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_route${attempt}_congestion.rpt
step_done "global_route -end_incremental"

# Route every other signal net that has lost its wire
# Global routing takes the wires of the nets whose pins changed: on the eleventh pass the two ports whose trial delay
# cells setup did not allow (miss_vpn[299] and [309]), taken out again and their input buffers joined back, were left
# without wires, and sign-off read both open.
set bare_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![dict exists $nets [$net getName]]} {
    dict set nets [$net getName] $net
    lappend bare_nets [$net getName]
  }
}
puts "eco_route: [llength $bare_nets] more nets without wires to route: [join $bare_nets {, }]"

# Route the changed nets with every other net's wires held, where the level's eco_route.tcl asks for it
# Among kept wires the router reroutes neighbours and can lose the access points of untouched pins (DRT-1231), and a
# route of the whole design from its guides is a new draw of its last markers: on the top's tenth pass one such
# reroute ended at two V6 cut spacing markers on a net that the ECO had not touched.
set access_nets {}
if {[info exists eco_route_held] && $eco_route_held} {
  # Check the routed nets as regular wires, and route them again together with the held nets that the markers name,
  # until no marker is left, no held net is named or the rounds are spent
  for {set round 1} {1} {incr round} {
    set violations [route_held_nets $nets $build_dir/held $report_dir/eco_route${attempt}_drc.rpt \
                      $build_dir/logs/eco_route${attempt}_held_$round]
    step_done "held route round $round"
    # Route again with the held nets that the router's own markers name
    # On the thirteenth pass the route stage's V6 marker on spine_port5003 routed afresh to one M6 short against
    # line_data[86], a held wire, which the router kept through its last 40 passes.
    if {$violations != 0} {
      set stream [open $report_dir/eco_route${attempt}_drc.rpt]
      set route_markers [read $stream]
      close $stream
      set more {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $route_markers] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]]} {
          dict set nets [$net getName] $net
          lappend more [$net getName]
        }
      }
      if {[llength $more] == 0 || $round == $eco_route_held_rounds} {
        break
      }
      puts "eco_route: held route round $round left $violations violations, [llength $more] held nets named by its\
        markers to route as well: [join $more {, }]"
      continue
    }
    set checked [check_held_wires $nets $build_dir/held $report_dir/eco_route${attempt}_check.rpt \
                   $build_dir/logs/eco_route${attempt}_held_${round}_check.log $mended_boxes]
    step_done "rule check round $round"
    puts "eco_route: held route round $round, [llength $checked] markers in the rule check of the routed nets"
    set more {}
    foreach marker $checked {
      puts "eco_route: marker $marker"
      foreach name [lindex $marker end] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets $name]} {
          dict set nets $name $net
          lappend more $name
        }
      }
    }
    set violations [llength $checked]
    if {$violations == 0 || [llength $more] == 0 || $round == $eco_route_held_rounds} {
      break
    }
    puts "eco_route: [llength $more] held nets named by the markers to route as well: [join $more {, }]"
  }
} else {
  # Remove the changed nets' wires, so that detailed routing routes them afresh on their new guides
  # With some wires kept, the router runs its first passes in incremental mode, in which a pin at a worker's edge can
  # lose its access points (DRT-1231, below). On the top's ninth pass two untouched scan enable nets stopped it so, and
  # once routed afresh among the kept wires one of them was left with seven violations at its pin.
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Find every pin's access points once, so that a round of detailed routing that stops costs no second search
  pin_access
  step_done "pin_access"

  # Route in detail, routing afresh any net whose pin the router finds without an access point
  # The router's first pass takes every routed net into each worker from its wires, with a pin wherever a wire ends on
  # it. Wires that earlier passes split at a worker's edge end there, so a pin that crosses the edge is taken into the
  # worker beyond it, which holds none of its access points, and the router stops with DRT-1231 on a net that the ECO
  # never touched (net9401 at _32939_/SE here). Such a net routes from its guides, so each round drops the named nets'
  # wires and runs again.
  set access_nets {}
  for {set round 1} {1} {incr round} {
    set route_log $build_dir/logs/eco_route${attempt}_drt_$round.log
    set failed [catch {
      tee -file $route_log [list detailed_route -no_pin_access -output_drc $report_dir/eco_route${attempt}_drc.rpt -verbose 1]
    } message]
    step_done "detailed_route round $round"
    if {!$failed} {
      break
    }
    set stream [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {[llength $pins] == 0 || $round == $eco_route_access_rounds} {
      keep_swapped "detailed routing failed in round $round: $message"
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_route: no net found for pin $pin"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set nets [$net getName] $net
      lappend access_nets [$net getName]
      puts "eco_route: round $round stopped at pin $pin, whose net [$net getName] is routed again"
    }
  }
  set violations [detailed_route_num_drvs]
}
puts "eco_route: [dict size $nets] nets routed ([llength $access_nets] for pin access), $violations routing violations"
if {$violations != 0} {
  keep_swapped "$violations routing violations were left (see $report_dir/eco_route${attempt}_drc.rpt)"
}

# Check the antenna ratio of the new wires
set antenna_nets [check_antennas -report_file $report_dir/eco_route${attempt}_antennas.txt]
puts "eco_route: $antenna_nets nets break the antenna ratio"
if {$antenna_nets != 0} {
  keep_swapped "$antenna_nets nets break the antenna ratio (see $report_dir/eco_route${attempt}_antennas.txt)"
}
global_connect

# Record the changes
set stream [open $report_dir/eco_route${attempt}_changes.txt w]
foreach name $added {
  puts $stream "added [[[$block findInst $name] getMaster] getName] $name"
}
foreach name $changed {
  puts $stream "changed [[[$block findInst $name] getMaster] getName] $name"
}
foreach name [lsort [dict keys $nets]] {
  puts $stream "routed $name"
}
close $stream

# Save the routed design, with its nets named apart from cells for the parasitics
puts "eco_route: [rename_nets_apart] nets renamed apart from cells"
write_db $build_dir/9_eco_route${attempt}.odb
step_done "writing"

# Report timing on freshly extracted parasitics
extract_routed $build_dir/9_eco${attempt}.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco${attempt}.spef
}
read_sdc $sdc_file
step_done "extraction"
report_figures after $corners $report_dir $attempt

# Refuse a routed design that misses setup, hold or slew at more endpoints than before, or by more
foreach corner $corners {
  foreach {check tolerance} [list setup $eco_route_setup_tolerance hold 0.0 slew {}] {
    lassign [dict get $figures before $corner $check] worst_before misses_before
    lassign [dict get $figures after $corner $check] worst_after misses_after
    set worse [expr {$misses_after > $misses_before}]
    if {$tolerance ne "" && $worst_after < min($worst_before, 0.0) - $tolerance} {
      set worse 1
    }
    if {$worse} {
      keep_swapped "$check at the $corner corner went from $worst_before ps ($misses_before) to\
        $worst_after ps ($misses_after) in $build_dir/9_eco_route${attempt}.odb"
    }
  }
}

# Replace the swapped design by the routed one
file rename -force $build_dir/9_eco_route${attempt}.odb $build_dir/9_eco.odb
puts "eco_route: wrote $build_dir/9_eco.odb"
