# Timing ECO steps

# Whether a cell drives a clock net
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Swap one cell's master and add it to the change list
proc swap_cell {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  dict set ::eco_changes $name $master
}

# Swap the cells of failing setup paths to SLVT, which keeps every footprint and pin, so no wire changes
# repair_timing with only its threshold move crashes here, so the swap is done path by path. A path's pins include
# its launch clock's tree, so the swaps speed up the launching branch and the root; with clock_cells 0 the cells
# that drive clock nets keep their masters. Paths under margin ps of slack are swapped.
proc swap_setup_paths {{clock_cells 1} {margin 0}} {
  set swapped 0
  for {set round 0} {$round < 20 && [sta::worst_slack_cmd max] < $margin * 1e-12} {incr round} {
    set swaps {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property $inst ref_name] -> base]} {
          continue
        }
        if {!$clock_cells && [drives_clock [sta::sta_to_db_inst $inst]]} {
          continue
        }
        if {[llength [get_lib_cells -quiet */${base}SL]] > 0} {
          dict set swaps [get_full_name $inst] ${base}SL
        }
      }
    }

    # Swap once the paths are read, because a swap invalidates the paths found
    if {[dict size $swaps] == 0} {
      break
    }
    dict for {name master} $swaps {
      swap_cell $name $master
    }
    incr swapped [dict size $swaps]
  }
  puts [format "eco: %d cells swapped to SLVT, setup %.1f ps" $swapped [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# Hold at the moment: the worst slack and the number of endpoints under margin ps
proc hold_figure {margin} {
  list [sta::worst_slack_cmd min] \
    [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]]
}

# The data inputs of the registers that a clock cell clocks, through buffers and gates
proc clocked_data_pins {name} {
  set pins {}
  set cells [list $name]
  while {[llength $cells]} {
    set cells [lassign $cells cell]
    foreach output [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
          lappend cells [get_full_name $inst]
        } elseif {[regexp {^S?DF} $master]} {
          foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $input lib_pin_name] ne "CLK"} {
              lappend pins $input
            }
          }
        }
      }
    }
  }
  return $pins
}

# The least hold slack of the given pins, in ps
proc least_hold {pins} {
  set least 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set least [expr {min($least, $slack)}]
    }
  }
  return $least
}

# Swap one cell for a trial and keep it only if the endpoint's setup slack and the worst setup slack gain and hold
# keeps its figure; return whether it was kept
# A clock cell's swap moves the registers that it clocks, so their data inputs must also keep hold at the margin, or
# at their slack before the swap where that was less: on the thirteenth pass a leaf buffer of the leaf cache's read
# clock, slowed to RVT, took a read register's hold at SS from under 10 ps to -8.9 ps while the worst hold, at a port
# register, kept its figure.
proc try_swap {name master endpoint hold_margin} {
  set inst [get_cells $name]
  set old_master [get_property $inst ref_name]
  set library_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$library_cell eq ""} {
    return 0
  }
  set slack [get_property [get_pins $endpoint] slack_max]
  set worst [sta::worst_slack_cmd max]
  lassign [hold_figure $hold_margin] hold hold_count
  set clocked [expr {[drives_clock [sta::sta_to_db_inst $inst]] ? [clocked_data_pins $name] : {}}]
  set least [least_hold $clocked]
  replace_cell $inst $library_cell
  lassign [hold_figure $hold_margin] new_hold new_hold_count
  if {[get_property [get_pins $endpoint] slack_max] > $slack && [sta::worst_slack_cmd max] >= $worst &&
      $new_hold >= $hold - 0.05e-12 && $new_hold_count <= $hold_count &&
      [least_hold $clocked] >= min($least, $hold_margin) - 0.05} {
    dict set ::eco_changes $name $master
    return 1
  }
  replace_cell $inst [lindex [get_lib_cells */$old_master] 0]
  return 0
}

# Swap the clock gates whose enable comes within margin ps of missing setup to SLVT, where hold keeps its figure
# A gate's enable is checked at the gate's clock pin, which the tree builder puts early by the delay of the gated
# branch below it, while the enable's logic launches at the full latency. The SLVT gate keeps the footprint and pins
# and takes a shorter setup time; its gated branch takes the clock a little earlier.
proc swap_clock_gates {margin hold_margin} {
  set gates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set inst [[$path_end pin] instance]
    if {$inst ne "" && [regexp {^(ICG.*_ASAP7_75t_)(L|R)$} [get_property $inst ref_name] -> base]} {
      dict set gates [get_full_name $inst] [list ${base}SL [get_full_name [$path_end pin]]]
    }
  }
  set kept 0
  dict for {name gate} $gates {
    incr kept [try_swap $name {*}$gate $hold_margin]
  }
  puts [format "eco: %d of %d clock gates swapped to SLVT, setup %.1f ps, hold %.1f ps" $kept [dict size $gates] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Slow the capture clock of the worst endpoint under margin ps of setup slack by one threshold flavour, on the five
# cells of its clock path nearest the register, one cell at a time, while each swap gains and hold keeps its figure
# Swaps of the launch side are done by swap_setup_paths, and every data cell of what is left is already SLVT. A
# cell near the register moves few other registers, so the cells are tried from the register up.
proc delay_capture_clocks {margin hold_margin} {
  set slower {SL L L R}
  set kept 0
  set tried {}
  for {set round 0} {$round < 20} {incr round} {
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -slack_max $margin] 0]
    if {$path_end eq ""} {
      break
    }
    set endpoint [get_full_name [$path_end pin]]
    set cells {}
    foreach pin [[$path_end target_clk_path] pins] {
      set inst [$pin instance]
      if {$inst ne "" && [get_property $pin direction] eq "output" && [llength $cells] < 5} {
        lappend cells [get_full_name $inst]
      }
    }
    set gained 0
    foreach name $cells {
      if {[dict exists $tried $name] ||
          ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [get_property [get_cells $name] ref_name] -> base flavour]} {
        continue
      }
      dict set tried $name 1
      if {[try_swap $name ${base}[dict get $slower $flavour] $endpoint $hold_margin]} {
        incr kept
        set gained 1
        break
      }
    }
    if {!$gained} {
      break
    }
  }
  puts [format "eco: %d capture clock cells slowed, setup %.1f ps, hold %.1f ps" $kept \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Slow the drivers of hold paths within 15 ps of failing by one threshold flavour, where setup keeps 50 ps
# Sign-off extracts its own parasitics and also checks the typical corner, where such paths failed by up to 7 ps.
proc slow_hold_drivers {} {
  set slower {SL L L R}
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -slack_max 15] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [$pin instance] eq ""} {
        continue
      }
      set inst [$pin instance]
      if {[string match clk* [get_full_name $inst]] ||
          ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [get_property $inst ref_name] -> base flavour]} {
        continue
      }
      lappend candidates [list [get_full_name $inst] ${base}[dict get $slower $flavour] [get_full_name $pin]]
      break
    }
  }

  # Read the setup slack only once the paths are read, because a timing update invalidates them
  set swaps {}
  foreach candidate $candidates {
    lassign $candidate name master pin
    if {[llength [get_lib_cells -quiet */$master]] > 0 && [get_property [get_pins $pin] slack_max] >= 50} {
      dict set swaps $name $master
    }
  }
  dict for {name master} $swaps {
    swap_cell $name $master
  }
  puts [format "eco: %d hold path drivers slowed, setup %.1f ps, hold %.1f ps" [dict size $swaps] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Bring port registers whose clock comes more than 40 ps from the port registers' mean back toward it
# Sign-off bounds the spread of the clock arrivals at every register on a port path at the slow corner (5% of the
# period about their mean). The tree builder delays the few free registers by a chain of delay buffers to line them
# up with the gated ones, and on the slice that chain put two port registers 59 ps after the mean; a leaf reached by
# a long detour put another 95 ps late. The buffers on a late register's clock path go to SLVT, nearest the
# register first, until its arrival is within 40 ps of the mean; an early register's nearest buffers go one flavour
# slower. A buffer near the root moves many registers, so only the three nearest the register are swapped.
proc balance_port_clocks {} {
  set port_registers {}
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {rst_n$|^scan_en$|^test_mode$} [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set inst [$pin instance]
    if {$inst ne "" && [regexp {^S?DF} [get_property $inst ref_name]]} {
      dict set port_registers [get_full_name $inst] 1
    }
  }
  # Group the registers by clock, since each clock's registers are held to their own mean
  set arrivals {}
  set clock_of {}
  foreach name [dict keys $port_registers] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin ne "" && [llength [get_property $clock_pin clocks]] == 1} {
      dict set arrivals $name [get_property $clock_pin arrival_max_rise]
      dict set clock_of $name [get_full_name [get_property $clock_pin clocks]]
    }
  }
  if {[dict size $arrivals] == 0} {
    return
  }
  set means {}
  foreach clock [lsort -unique [dict values $clock_of]] {
    set times {}
    dict for {name register_clock} $clock_of {
      if {$register_clock eq $clock} {
        lappend times [dict get $arrivals $name]
      }
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  set sped 0
  set slowed 0
  dict for {name arrival} $arrivals {
    set mean [dict get $means [dict get $clock_of $name]]
    if {abs($arrival - $mean) <= 40} {
      continue
    }
    # Walk back three buffers, and on along a chain of single-load buffers, such as the tree's balance chain
    # above the registers that core_clk clocks straight
    set buffers {}
    set net [get_nets -of_objects [get_pins $name/CLK]]
    while {[llength $net] == 1 && [llength $buffers] < 32} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq "" || ![string match BUF* [get_property [$driver instance] ref_name]]} {
        break
      }
      if {[llength $buffers] >= 3 && [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
        break
      }
      lappend buffers [$driver instance]
      set net [get_nets -quiet -of_objects [get_pins [get_full_name [$driver instance]]/A]]
    }
    foreach buffer $buffers {
      set now [get_property [get_pins $name/CLK] arrival_max_rise]
      if {abs($now - $mean) <= 40} {
        break
      }
      if {$now > $mean && [regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property $buffer ref_name] -> base]} {
        swap_cell [get_full_name $buffer] ${base}SL
        incr sped
      } elseif {$now < $mean && [regexp {^(.*_ASAP7_75t_)(SL|L)$} [get_property $buffer ref_name] -> base flavour]} {
        swap_cell [get_full_name $buffer] ${base}[dict get {SL L L R} $flavour]
        incr slowed
      }
    }
  }
  set spread 0.0
  foreach name [dict keys $arrivals] {
    set mean [dict get $means [dict get $clock_of $name]]
    set spread [expr {max($spread, abs([get_property [get_pins $name/CLK] arrival_max_rise] - $mean))}]
  }
  puts [format "eco: %d port registers, mean clock arrival %s ps, %d clock buffers sped up and %d slowed, widest %.1f ps from its mean" \
    [dict size $arrivals] [join [lmap {clock mean} $means {format "%s %.1f" $clock $mean}] {, }] $sped $slowed $spread]
}

# Give each net that shares its name with a cell a name of its own, and return how many were renamed
# Buffering names a new cell and its net from one counter, so spine_port3273 named both. Sign-off reads the netlist
# with Yosys, which refuses a cell and a wire of one name, and the parasitics name nets and cells from one map, whose
# reader takes a node of such a net for a pin of the cell: read so, the input ports' nets lost their wires and hold
# read up to 45 ps worse than sign-off.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}
