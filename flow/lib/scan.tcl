# Scan insertion

# Return the clock port that reaches a flop's clock pin through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set source [$cell findITerm $input]
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# Return 1 for a flop whose data input is reached, through a few gates, from a flop of another clock
# Such a flop is a synchronizer's first stage or a handshake's capture register, and must not end a chain.
proc receives_crossing {inst roots} {
  set own [dict get $roots $inst]
  set frontier [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || $net in $seen} {
        continue
      }
      lappend seen $net
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        if {[dict exists $roots $cell]} {
          if {[dict get $roots $cell] ne $own} {
            return 1
          }
          continue
        }
        foreach input [$cell getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Order items, each {object x y}, in a serpentine through lanes of equal count, starting and ending at the east side
proc serpentine {items lanes} {
  set by_y [lsort -real -index 2 $items]
  set count [llength $by_y]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$count * $lane / $lanes}]
    set last [expr {$count * ($lane + 1) / $lanes - 1}]
    set by_x [lsort -real -index 1 [lrange $by_y $first $last]]
    if {$lane % 2 == 0} {
      set by_x [lreverse $by_x]
    }
    lappend order {*}[lmap item $by_x {lindex $item 0}]
  }
  return $order
}

# Return {inst x y} for each instance
proc located {insts} {
  lmap inst $insts {concat $inst [$inst getLocation]}
}

# Return the lane count for a band of flops, an even number so that the chain returns to its side
proc band_lanes {flops lane_height} {
  set ys [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 1}]]
  set height [ord::dbu_to_microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
  return [expr {max(2, 2 * round($height / (2.0 * $lane_height)))}]
}

# Stitch the scan flops of each clock into chains by location
# chains maps a clock port to the scan_in indices of its chains. Each chain is cut from a band of equal flop count,
# ordered in a serpentine, and never ends on a flop that captures another clock's data.
proc stitch_scan_chains {chains lane_height record} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set roots $inst [clock_root $inst]
    }
  }

  # Connect every scan enable
  set enable [[$block findBTerm scan_en] getNet]
  dict for {inst root} $roots {
    [$inst findITerm SE] connect $enable
  }

  set lines {}
  dict for {clock indices} $chains {
    set flops [dict keys [dict filter $roots value $clock]]
    if {[llength $flops] == 0} {
      error "scan: no scan flop on clock $clock"
    }
    set by_y [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
    }}} $flops]

    # Pair bands with chain ports in the order of the ports' positions
    set ports [lsort -command {apply {{a b} {
      set ra [$a getBBox]
      set rb [$b getBBox]
      set ay [$ra yMin]
      set by [$rb yMin]
      expr {$ay != $by ? $ay - $by : [$ra xMin] - [$rb xMin]}
    }}} [lmap index $indices {[ord::get_db_block] findBTerm "scan_in\[$index\]"}]]

    set bands [llength $indices]
    set count [llength $by_y]
    for {set band 0} {$band < $bands} {incr band} {
      set members [lrange $by_y [expr {$count * $band / $bands}] [expr {$count * ($band + 1) / $bands - 1}]]
      set order [serpentine [located $members] [band_lanes $members $lane_height]]

      # Keep a crossing's capture flop off the end of the chain
      set end [expr {[llength $order] - 1}]
      while {$end > 0 && [receives_crossing [lindex $order $end] $roots]} {
        incr end -1
      }
      set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]

      # Connect the chain from its input port to its output port
      set in_port [lindex $ports $band]
      set index [string trim [lindex [split [$in_port getName] {[}] 1] {]}]
      set net [$in_port getNet]
      foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
      }
      set out_port [$block findBTerm "scan_out\[$index\]"]
      set out_net [$out_port getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
          if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
          }
          odb::dbInst_destroy $tie
        }
      }
      $out_port connect $net
      if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
      }
      lappend lines "chain $index [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] $clock"
    }
  }
  set file [open $record w]
  puts $file [join [lsort -dictionary $lines] \n]
  close $file
  puts "scan: stitched [llength $lines] chains of [dict size $roots] flops"
}

# Follow a chain from its scan input port through buffers and return its flops in order
proc chain_flops {port} {
  set flops {}
  set net [$port getNet]
  while {1} {
    set next ""
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && $next eq "" && [llength $frontier] > 0} {incr depth} {
      set buffers {}
      foreach current $frontier {
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI" && $inst ni $flops} {
            set next $inst
          } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers [[$inst findITerm Y] getNet]
          }
        }
      }
      set frontier $buffers
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Reorder each chain's inner flops by clock tree leaf, so that neighbours share a leaf and need no hold buffers
# A chain keeps its first and last flops, so the port connections stay. Buffers left without loads are removed.
proc reorder_scan_chains {lane_height} {
  set block [ord::get_db_block]
  set moved 0
  foreach port [$block getBTerms] {
    if {![string match {scan_in*} [$port getName]]} {
      continue
    }
    set flops [chain_flops $port]
    if {[llength $flops] < 3} {
      continue
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    foreach flop [lrange $flops 1 end] {
      [$flop findITerm SI] disconnect
    }

    # Group the inner flops by leaf and visit the leaves in a serpentine
    set leaves {}
    foreach flop [lrange $flops 1 end-1] {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set centres {}
    dict for {leaf members} $leaves {
      set xs [lmap flop $members {lindex [$flop getLocation] 0}]
      set ys [lmap flop $members {lindex [$flop getLocation] 1}]
      lappend centres [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set order [list $first]
    foreach leaf [serpentine $centres [band_lanes [lrange $flops 1 end-1] $lane_height]] {
      set remaining [dict get $leaves $leaf]
      while {[llength $remaining] > 0} {
        lassign [[lindex $order end] getLocation] x y
        set best 0
        set best_distance inf
        set index 0
        foreach flop $remaining {
          lassign [$flop getLocation] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        lappend order [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
      }
    }
    lappend order $last

    # Connect the new order
    set net [[$first findITerm QN] getNet]
    foreach flop [lrange $order 1 end] {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    incr moved [llength $order]
  }

  # Remove buffers that now drive nothing
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set again 1
      }
    }
  }
  puts "scan: reordered $moved flops by clock leaf, removed $removed idle buffers"
}
