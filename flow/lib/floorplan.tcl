# Floorplan helpers

# Area in um2 of the placed standard cells and of the macros in the block
proc cell_and_macro_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Stack macros downwards from a top edge, each origin on the given grid
proc stack_macros {instances x top orientation gap grid} {
  set y $top
  foreach inst $instances {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [expr {floor(($y - $height) / $grid + 1e-6) * $grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts "placed [$inst getName] ([[$inst getMaster] getName]) at $x $y $orientation"
    set y [expr {$y - $gap}]
  }
  return $y
}
