# Floorplan and scan check

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set failures 0
set notes {}

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Read the newest database of the level, or the one named by DB
if {[info exists ::env(DB)]} {
  set database $::env(DB)
} else {
  set database ""
  foreach stage {5_place 4_global_place 3_pdn 2_floorplan} {
    if {[file exists $build_dir/$stage.odb]} {
      set database $build_dir/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "check_floorplan: FAIL no database for $design"
  exit 1
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Check the routing layers set for the level
set planned_layer [dict get {ptw_slice M5 ptw_top M7} $design]
puts "check_floorplan: top routing layer $max_route_layer, planned $planned_layer"
if {$max_route_layer ne $planned_layer} {
  fail "the flow routes $design up to $max_route_layer, not $planned_layer"
}
set top_level [[[ord::get_db_tech] findLayer $planned_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] lies on [[$box getTechLayer] getName], above $planned_layer"
      }
    }
  }
}

# Check macro orientations and the side their pins face
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "[$inst getName] is placed $orient, a turn that the macro views do not allow"
  }
}
if {$design eq "ptw_slice"} {
  # The arrays have every pin on one edge, west in R0 and MX, east in MY and R180
  # A strip 5 um wide beyond that edge must lie in the core and clear of other arrays, so the pins face logic.
  set core [$block getCoreArea]
  set strip [ord::microns_to_dbu 5.0]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      set x0 [expr {[$box xMin] - $strip}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $strip}]
    }
    set clear [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $inst && $x0 < [$obox xMax] && $x1 > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
        set clear 0
      }
    }
    if {!$clear} {
      fail "[$inst getName] has its pins facing the core edge or another array"
    }
  }
} else {
  set expected {u_slice_nw R0 u_slice_sw MX u_slice_ne MY u_slice_se R180}
  foreach {name orient} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getOrient] ne $orient} {
      fail "$name is not placed $orient"
    }
  }
}
puts "check_floorplan: [llength $macros] macros, orientations checked"

# Check keep-outs: no row and no cell within 1.08 um of a macro
set halo [ord::microns_to_dbu 1.08]
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      incr intrusions
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set c [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$c xMin] < [$box xMax] && [$c xMax] > [$box xMin] && [$c yMin] < [$box yMax] && [$c yMax] > [$box yMin]} {
      incr intrusions
    }
  }
}
puts "check_floorplan: rows or cells inside a macro keep-out: $intrusions"
if {$intrusions > 0} {
  fail "$intrusions rows or cells lie inside a macro's 1.08 um keep-out"
}

# Check utilization: cells with taps and buffers, and macros, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_floorplan: utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$design eq "ptw_slice"} {
  if {$utilization > 56.0} {
    fail [format "utilization %.1f%% is over the planned 54%%" $utilization]
  }
  if {$utilization < 40.0} {
    fail [format "utilization %.1f%% leaves the outline far larger than planned" $utilization]
  }
}

# Check the share of SLVT cells, fill, decap and taps aside
set flavours {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    dict incr flavours $flavour
  }
}
set standard_cells [tcl::mathop::+ 0 {*}[dict values $flavours]]
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set slvt_share [expr {100.0 * $slvt / max(1, $standard_cells)}]
puts [format "check_floorplan: threshold flavours %s, SLVT %.1f%%" $flavours $slvt_share]
if {$slvt_share > 32.0} {
  fail [format "SLVT cells are %.1f%% of the cells, over 32%%" $slvt_share]
}

# Check the channels between the slices on each side of the spine
if {$design eq "ptw_top"} {
  foreach {upper lower} {u_slice_nw u_slice_sw u_slice_ne u_slice_se} {
    set channel [um [expr {[[[$block findInst $upper] getBBox] yMin] - [[[$block findInst $lower] getBBox] yMax]}]]
    puts "check_floorplan: channel between $upper and $lower: $channel um"
    if {$channel > 12.0 || $channel < 0} {
      fail "the channel between $upper and $lower is $channel um, not between 0 and 12 um"
    }
  }
}

# Check the side of every signal pin
set pin_sides [dict get {
  ptw_slice {{line_*} east-south {*} east}
  ptw_top {{miss_*} west {fill_*} west {l2_*} east {pass_in*} south {pass_out*} north {ring_*} north {core_clk} north {core_rst_n} north {test_mode} north {scan_*} north}
} $design]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "pin $name is not placed"
    continue
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  foreach {pattern expected} $pin_sides {
    if {[string match $pattern $name]} {
      break
    }
  }
  if {$expected eq "east-south"} {
    if {$side ne "east" || $y > [$die yMin] + 0.5 * [$die dy]} {
      incr misplaced
      if {$misplaced <= 10} {
        puts "check_floorplan: pin $name lies $side at [um $y] um, not on the south half of the east edge"
      }
    }
  } elseif {$side ne $expected} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "check_floorplan: pin $name lies $side, not $expected"
    }
  }
}
puts "check_floorplan: misplaced pins: $misplaced"
if {$misplaced > 0} {
  fail "$misplaced pins on the wrong edge"
}

# Check that the supply pins of the slice are its M5 straps
if {$design eq "ptw_slice"} {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      puts "check_floorplan: supply pins NOT YET BUILT: no $net_name net before the power grid stage"
      lappend notes "no power grid yet"
      continue
    }
    set layers {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    puts "check_floorplan: $net_name pins on [dict keys $layers]"
    if {[dict keys $layers] ne {M5}} {
      fail "$net_name pins are on [dict keys $layers], not on M5"
    }
  }
}

# Follow a chain net through buffers to the next scan input or scan output
# Returns {flop INST}, {port BTERM} or {none {}}.
proc scan_successor {net visited} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach out [$net getBTerms] {
        if {[string match {scan_out*} [$out getName]]} {
          return [list port $out]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && $inst ni $visited} {
          return [list flop $inst]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return {none {}}
}

# Trace scan chains from scan_in to scan_out through the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set planned_chains [dict get {ptw_slice 9 ptw_top 12} $design]
if {$scan_flops == 0} {
  puts "check_floorplan: scan chains NOT YET STITCHED: no scan flop in $design, $planned_chains chains planned, scan_out is tied off"
  lappend notes "scan chains not stitched yet"
} else {
  set chains 0
  set chained 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set visited {}
    set ends_on_port 0
    while {$net ne "NULL"} {
      lassign [scan_successor $net $visited] kind object
      if {$kind eq "flop"} {
        lappend visited $object
        incr length
        set net [[$object findITerm QN] getNet]
      } else {
        set ends_on_port [expr {$kind eq "port"}]
        break
      }
    }
    if {$length > 0} {
      incr chains
      incr chained $length
      puts "check_floorplan: chain from [$bterm getName]: $length flops, reaches scan_out: $ends_on_port"
      if {!$ends_on_port} {
        fail "chain from [$bterm getName] does not reach a scan output"
      }
      if {$length > 660} {
        fail "chain from [$bterm getName] holds $length flops, over 600 by more than 10%"
      }
    }
  }
  if {$chains == 0} {
    set tied 0
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set tied_pins 0
      foreach pin {SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            incr tied_pins
          }
        }
      }
      if {$tied_pins == 2} {
        incr tied
      }
    }
    puts "check_floorplan: scan chains NOT YET STITCHED: $scan_flops scan flops, $tied with scan enable and scan input tied low, $planned_chains chains planned"
    if {$tied != $scan_flops} {
      fail "[expr {$scan_flops - $tied}] scan flops are neither on a chain nor tied low"
    }
    lappend notes "scan chains not stitched yet"
  } elseif {$chains != $planned_chains} {
    fail "$chains chains stitched, $planned_chains planned"
  } elseif {$chained != $scan_flops} {
    fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
  }
}

# Report the verdict
if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures) on $database"
  exit 1
}
if {[llength $notes] > 0} {
  puts "check_floorplan: PASS with open items on $database: [join $notes {, }]"
} else {
  puts "check_floorplan: PASS on $database"
}
