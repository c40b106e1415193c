# Port bands

# Find each compute-unit port's registers and clock gates from its pins
# A register belongs to a port when the port's pins alone reach it through at most three cells, forward from an
# input or backward from an output.
set block [ord::get_db_block]
set owners [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(miss|fill)_(\w+)\[(\d+)\]$} $name -> side field bit]} {
    continue
  }
  set width [dict get {vpn 36 tag 4 ppn 40 perm 3 valid 1 ready 1 size 1 fault 1} $field]
  set port [expr {$bit / $width}]
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
          continue
        }
        if {[regexp {^(DFF|SDF|ICG)} $master]} {
          dict lappend owners [$inst getName] $port
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && (($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal]))} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
}

# Add a clock gate to a port when most of the registers that it clocks belong to that port, with its other registers
# Each fill port's gate also clocks the port's round-robin mask, which its pins don't reach. Left out, the mask stood
# by the fill arbiter up to 100 um from the band, and the gate's tree spanned both (84 ps of clock slew at TT once
# routed, against 60). The gate's enable and the mask come from the arbiter, which has the cycle to reach the band.
set members [dict create]
set port_of [dict create]
dict for {name ports} $owners {
  set ports [lsort -unique $ports]
  if {[llength $ports] == 1} {
    dict lappend members [lindex $ports 0] $name
    dict set port_of $name [lindex $ports 0]
  }
}
set gates [dict create]
dict for {name port} $port_of {
  set clock_net [[[$block findInst $name] findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict set gates [[$iterm getInst] getName] [[$iterm getInst] findITerm GCLK]
    }
  }
}
dict for {gate output} $gates {
  set counts [dict create]
  set others {}
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [[$iterm getInst] getName]
    incr sinks
    if {[dict exists $port_of $sink]} {
      dict incr counts [dict get $port_of $sink]
    } elseif {![dict exists $owners $sink]} {
      lappend others $sink
    }
  }
  if {[dict size $counts] != 1} {
    continue
  }
  set port [lindex [dict keys $counts] 0]
  if {2 * [dict get $counts $port] > $sinks && [dict get $counts $port] + [llength $others] == $sinks} {
    dict lappend members $port $gate {*}$others
  }
}

# Stand each port's cells in a band of the spine's west edge, port 0 to the south, held during global placement
# The bands run from the core's bottom to the west leaf-cache array, so that each port's pins can stand level with
# its registers and its wires cross the slice straight on M6. The placer's fence regions gave each band a negative
# free area in this release (GPL-0019) and diverged, so the cells are set in a grid of slots and fixed instead; the
# rest of the logic is placed around them, and legalization later takes them as placed.
set spine_west [expr {[[[$block findInst u_slice_nw] getBBox] xMax] + [ord::microns_to_dbu 1.08]}]
set band_bottom [[$block getCoreArea] yMin]
set band_top [expr {[[[$block findInst u_leaf.u_entry0_ram.g_128x64.u_ram] getBBox] yMin] - [ord::microns_to_dbu 1.08]}]
set band_height [expr {($band_top - $band_bottom) / 16}]
set slot_width [ord::microns_to_dbu 1.728]
set slot_height [ord::microns_to_dbu 0.54]
set columns [expr {int([ord::microns_to_dbu $port_band_width] / $slot_width)}]
set rows [expr {$band_height / $slot_height}]
set ::port_band_cells {}
foreach port [lsort -integer [dict keys $members]] {
  set cells [lsort -unique [dict get $members $port]]
  if {[llength $cells] > $columns * $rows} {
    error "port $port has [llength $cells] cells for [expr {$columns * $rows}] slots in its band"
  }
  set bottom [expr {$band_bottom + $port * $band_height}]
  set index 0
  foreach name $cells {
    set inst [$block findInst $name]
    $inst setLocation [expr {$spine_west + ($index % $columns) * $slot_width}] [expr {$bottom + ($index / $columns) * $slot_height}]
    $inst setPlacementStatus FIRM
    lappend ::port_band_cells $inst
    incr index
  }
}
puts "global_place: [llength $::port_band_cells] cells of [dict size $members] ports set in port bands"
