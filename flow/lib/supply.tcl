# Supply via stacks in congested places

# Read the boxes of a congestion or marker report (violation type, sources, comment and bbox lines, as the global
# and detailed routers write them) as {xMin yMin xMax yMax} in database units
proc report_boxes {report_file} {
  set stream [open $report_file]
  set text [read $stream]
  close $stream
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set number {([-0-9.]+)}
  set found [regexp -all -inline "bbox = \\($number, $number\\) - \\($number, $number\\)" $text]
  if {[llength $found] / 5 != [regexp -all {violation type} $text]} {
    error "supply: a box in $report_file was not read"
  }
  set boxes {}
  foreach {match x1 y1 x2 y2} $found {
    lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
  }
  return $boxes
}

# Take out the supply nets' via stacks between M2 and M5 (their V2, V3 and V4 cuts and M3 landing) that lie within
# grow um of any of the boxes, and return how many stacks were taken out
# Each M5 strap meets every M2 rail of its net, every 0.54 um, through such a stack, and its M3 and M4 landings take
# tracks from the signal wires. The rail keeps the stacks of the neighbouring straps, 2.16 um on either side, and
# every cell keeps its rails.
proc trim_supply_stacks {boxes grow} {
  set block [ord::get_db_block]
  set margin [expr {round($grow * [$block getDbUnitsPerMicron])}]
  set grown [lmap box $boxes {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
  }]
  # Find the stacks by their V2 cuts, which only these stacks have, so that the arrays' M4 to M5 vias stay
  set shapes {}
  set centres {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          set kind [lindex [split [expr {$via eq "NULL" ? [[$sbox getTechVia] getName] : [$via getName]}] _] 0]
        } else {
          set kind [[$sbox getTechLayer] getName]
        }
        if {$kind ni {VIA23 VIA34 VIA45 M3}} {
          continue
        }
        # A stack's shapes share one centre
        set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
        lappend shapes [list $sbox $centre]
        if {$kind ne "VIA23"} {
          continue
        }
        lassign $centre x y
        foreach box $grown {
          lassign $box x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            dict set centres $centre 1
            break
          }
        }
      }
    }
  }
  set removed 0
  foreach shape $shapes {
    lassign $shape sbox centre
    if {[dict exists $centres $centre]} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  if {$removed != 4 * [dict size $centres]} {
    error "supply: $removed shapes taken out for [dict size $centres] stacks, where each stack has four"
  }
  set stacks [dict size $centres]
  return $stacks
}
