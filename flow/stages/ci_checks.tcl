# Checks on the globally placed block

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir [level_build_dir $design]
set failures 0

# Read the global placement and its constraints, keeping the messages
read_db $build_dir/4_global_place.odb
read_libraries SS
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]

# Fail on a constraint that matches nothing
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $sdc_messages]
puts "ci: constraints matching nothing: $unmatched"
if {$unmatched > 0} {
  puts $sdc_messages
  incr failures
}

# Fail on an unconstrained endpoint or another timing setup fault
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [string trim [sta::redirect_string_end]]
puts "ci: timing setup warnings: [llength [split $setup_messages \n]]"
if {$setup_messages ne ""} {
  puts $setup_messages
  incr failures
}

# Fail on a macro that is unplaced, turned, off the grid, outside the core or overlapping another
set core [[ord::get_db_block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "ci: macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "ci: macro $name is turned [$inst getOrient]"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "ci: macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ci: macro $name lies outside the core"
    incr failures
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "ci: macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}
puts "ci: macros checked: [llength $macros]"

# Fail on a supply pin without a supply net, and on a grid in pieces
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set signal [[$iterm getMTerm] getSigType]
    if {$signal ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $signal} {
      incr floating
    }
  }
}
puts "ci: supply pins without a supply net: $floating"
if {$floating > 0} {
  incr failures
}
# Cells are not on rows yet after global placement, so the grid is checked as a floorplan.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "ci: grid of $net: $message"
    incr failures
  }
}

# Report the verdict
if {$failures > 0} {
  puts "ci: FAIL ($failures)"
  exit 1
}
puts "ci: PASS"
