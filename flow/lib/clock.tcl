# Clock tree helpers

# Disconnect the clock pins of the given masters and return {iterm net} pairs
proc detach_clock_pins {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend detached [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Return the nets of a clock tree below net whose loads include register clock pins
proc clock_leaf_nets {net} {
  set leaves {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      if {$current in $seen} {
        continue
      }
      lappend seen $current
      set is_leaf 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[string match {*BUF*} $name] && [[$iterm getMTerm] getName] eq "A"} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[string match {SDF*} $name] || [string match {DFF*} $name]} {
          set is_leaf 1
        }
      }
      if {$is_leaf} {
        lappend leaves $current
      }
    }
    set frontier $next
  }
  return $leaves
}

# Hang each detached clock pin on the nearest leaf of the tree that its net now roots
# The pin then sees the same insertion delay as the registers around it, not the macro tree's early edge.
proc attach_clock_pins {detached} {
  foreach pair $detached {
    lassign $pair iterm net
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best $net
    set best_distance inf
    foreach leaf [clock_leaf_nets $net] {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$best getName] [expr {$best_distance eq "inf" ? -1 : [ord::dbu_to_microns $best_distance]}]]
  }
}

# Give each reattached clock pin a buffer of its own, placed at the pin
# An array's clock pin and the wire to it then load their leaf only with one buffer input.
proc buffer_clock_pins {detached master} {
  set buffer_master [[ord::get_db] findMaster $master]
  set block [ord::get_db_block]
  foreach pair $detached {
    set iterm [lindex $pair 0]
    set leaf [$iterm getNet]
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set local [odb::dbNet_create $block ${name}_net]
    $local setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $local
    $iterm connect $local
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}
