# Detailed routing of a few nets with every other net's wires held as they are
# Detailed routing among kept wires reroutes neighbours and can lose pin access on untouched nets (DRT-1231), and a
# route of the whole design from its guides is a new draw of its last markers. The router leaves special nets alone
# and reads their shapes as fixed, so a scratch session turns every other net into a special net with its wires as
# special shapes, routes the named nets globally and in detail, and writes their new wires as wire codes, which the
# calling session then writes into its own nets.

# Wire codes of a net: its wire decoded into a list of steps that encode_wire can replay
# A step that joins a path to an earlier point names that point by its place in the list of points.
proc wire_ops {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  # The decoder's rectangle offsets are not readable from Tcl, so they are read from the wire's codes, in order
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set points [dict create]
  set count 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [dict get $points [$decoder getJunctionValue]] [[$decoder getLayer] getName] \
                       [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list short [dict get $points [$decoder getJunctionValue]] [[$decoder getLayer] getName] \
                       [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [dict get $points [$decoder getJunctionValue]] [[$decoder getLayer] getName] \
                       [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        dict set points [$decoder getJunctionId] $count
        incr count
        lappend ops [list point {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        dict set points [$decoder getJunctionId] $count
        incr count
        lappend ops [list point_ext {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        dict set points [$decoder getJunctionId] $count
        incr count
        set via [$decoder getVia]
        lappend ops [list via [$via getName] [via_params $via]]
      } $odb::dbWireDecoder_TECH_VIA {
        dict set points [$decoder getJunctionId] $count
        incr count
        lappend ops [list tech_via [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        if {[llength $rects] == 0} {
          error "held_route: net [$net getName] has more rectangles than its wire codes"
        }
        lappend ops [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        lappend ops [list rule [[$decoder getRule] getName]]
      } default {
        error "held_route: wire code $op of net [$net getName] is not known"
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $ops
}

# A block via's generation parameters, so that the calling session can make the same via where it has none
proc via_params {via} {
  if {![$via hasParams]} {
    error "held_route: block via [$via getName] has no parameters to copy"
  }
  set params [$via getViaParams]
  set values {}
  foreach field {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure XBottomEnclosure
                 YBottomEnclosure NumCutRows NumCutCols XOrigin YOrigin XTopOffset YTopOffset XBottomOffset
                 YBottomOffset} {
    lappend values $field [$params get$field]
  }
  lappend values BottomLayer [[$params getBottomLayer] getName] CutLayer [[$params getCutLayer] getName] \
    TopLayer [[$params getTopLayer] getName]
  return $values
}

# Find a block via by name, or make it from its parameters
proc block_via {name params} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create $block $name]
  set values [odb::dbViaParams]
  dict for {field value} $params {
    if {[string match *Layer $field]} {
      set value [$tech findLayer $value]
    }
    $values set$field $value
  }
  $via setViaParams $values
  return $via
}

# Begin a path of wire codes: a path on a layer, or a branch, short or virtual wire from an encoded point
# A path's rule follows it in the codes, so encode_wire begins a path at the step after it.
proc begin_wire_path {encoder tech pending rule} {
  lassign $pending kind a b c
  switch -- $kind {
    path {
      if {$rule eq ""} {
        $encoder newPath [$tech findLayer $a] $b
      } else {
        $encoder newPath [$tech findLayer $a] $b $rule
      }
    }
    junction {
      if {$rule ne ""} {
        error "held_route: a branch with a rule is not handled"
      }
      $encoder newPath $a $c
    }
    short {
      $encoder newPathShort $a [$tech findLayer $b] $c
    }
    vwire {
      $encoder newPathVirtualWire $a [$tech findLayer $b] $c
    }
  }
}

# Replay wire codes into a net that has no wire
proc encode_wire {net ops} {
  if {[$net getWire] ne "NULL"} {
    error "held_route: net [$net getName] still has a wire"
  }
  if {[llength $ops] == 0} {
    return
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set points {}
  set pending {}
  foreach op $ops {
    set kind [lindex $op 0]
    if {$pending ne "" && $kind ne "rule"} {
      begin_wire_path $encoder $tech $pending ""
      set pending ""
    }
    switch -- $kind {
      path {
        set pending $op
      }
      junction - short - vwire {
        set pending [lreplace $op 1 1 [lindex $points [lindex $op 1]]]
      }
      rule {
        set rule [$block findNonDefaultRule [lindex $op 1]]
        if {$rule eq "NULL"} {
          error "held_route: no non-default rule [lindex $op 1] for net [$net getName]"
        }
        set layer_rule [$rule getLayerRule [$tech findLayer [lindex $pending 1]]]
        begin_wire_path $encoder $tech $pending $layer_rule
        set pending ""
      }
      point {
        lappend points [$encoder addPoint [lindex $op 1] [lindex $op 2]]
      }
      point_ext {
        lappend points [$encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3]]
      }
      via {
        lappend points [$encoder addVia [block_via [lindex $op 1] [lindex $op 2]]]
      }
      tech_via {
        lappend points [$encoder addTechVia [$tech findVia [lindex $op 1]]]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 4]
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $op 1]]
      }
      default {
        error "held_route: wire step $kind of net [$net getName] is not known"
      }
    }
  }
  if {$pending ne ""} {
    begin_wire_path $encoder $tech $pending ""
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# The shapes of a net's wire: segments as {layer xMin yMin xMax yMax}, vias as {via name x y}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          lappend shapes [list block_via [$shape getVia] {*}[$shape getViaXY]]
        } else {
          lappend shapes [list tech_via $via {*}[$shape getViaXY]]
        }
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  # The path iterator leaves out the patches, which are rectangles about the point before them on the path's layer
  set tech [ord::get_db_tech]
  foreach op [wire_ops $net] {
    switch -- [lindex $op 0] {
      path - junction - short - vwire {
        set layer [$tech findLayer [lindex $op end-1]]
      }
      point - point_ext {
        lassign [lrange $op 1 2] x y
      }
      rect {
        lassign [lrange $op 1 4] x1 y1 x2 y2
        lappend shapes [list $layer [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
                          [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
      }
    }
  }
  return $shapes
}

# Hold every net but the named ones: special, with its wire's shapes as special shapes and no guides, and return how
# many
proc hold_other_nets {route_nets} {
  set block [ord::get_db_block]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} {
      continue
    }
    set shapes [wire_shapes $net]
    if {[llength $shapes]} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape $shapes {
        lassign $shape kind a b c d
        switch -- $kind {
          tech_via - block_via {
            odb::dbSBox_create $swire $a $b $c NONE
          }
          default {
            odb::dbSBox_create $swire $kind $a $b $c $d NONE
          }
        }
      }
      odb::dbWire_destroy [$net getWire]
    }
    # The router reads every net's guides, and stops on those of a net whose pins it no longer routes (DRT-0218)
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    $net setSpecial
    incr held
  }
  return $held
}

# Route the given nets (a dict of name and net) of the session's design with every other net held, and return the
# router's violations
# The nets' wires are removed, the design is written to the scratch folder, and the two scratch steps of
# flow/stages/held_route.tcl run there. Each net then gets the wires that the scratch route gave it, and the router's
# markers are copied to the report file. The scratch route routes the nets globally afresh among the held wires.
proc route_held_nets {nets dir drc_report log_prefix} {
  file mkdir $dir
  foreach file [glob -nocomplain $dir/held*] {
    file delete -force $file
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $dir/held_in.odb
  set stream [open $dir/held_nets.txt w]
  puts $stream [dict keys $nets]
  close $stream
  foreach step {hold route} {
    set start [clock seconds]
    exec env LEVEL=$::env(LEVEL) HELD_DIR=$dir HELD_STEP=$step ROUTE_THREADS=$::env(ROUTE_THREADS) \
      openroad -exit -no_init -threads $::env(ROUTE_THREADS) flow/stages/held_route.tcl >& ${log_prefix}_$step.log
    puts "held_route: step $step took [expr {[clock seconds] - $start}] s (${log_prefix}_$step.log)"
  }
  set stream [open $dir/held_violations.txt]
  set violations [string trim [read $stream]]
  close $stream
  if {![string is integer -strict $violations]} {
    error "held_route: no count of violations in $dir/held_violations.txt"
  }
  file copy -force $dir/held_drc.rpt $drc_report
  set stream [open $dir/held_wires.txt]
  set routed 0
  while {[gets $stream line] >= 0} {
    lassign $line name ops
    if {![dict exists $nets $name]} {
      error "held_route: $dir/held_wires.txt names net $name, which was not to be routed"
    }
    encode_wire [dict get $nets $name] $ops
    incr routed
  }
  close $stream
  if {$routed != [dict size $nets]} {
    error "held_route: $routed of [dict size $nets] nets came back from the scratch route"
  }
  return $violations
}

# Check the given nets' wires in the session's design with the router's rule check, each in a box 1 um round its
# wire, and the more boxes given (in database units) grown by 1 um, write the markers to the report file and return them as {type layer xMin yMin xMax yMax nets}, the box in
# database units
# The scratch route reads the held wires as special shapes, and the router does not judge every rule against those:
# on the eleventh pass a delay cell's net routed there without a marker, and sign-off read a corner spacing marker
# on M3 between its pin's via and a held port wire's line end. Here every wire is a regular wire, as sign-off reads
# it. The check runs in a scratch session of its own (the step "check" of flow/stages/held_route.tcl), because the
# router keeps the design that it read at its first check and judges later wires on it.
proc check_held_wires {nets dir report_file log {more_boxes {}}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set boxes {}
  foreach box $more_boxes {
    lassign $box x1 y1 x2 y2
    lappend boxes [list [expr {$x1 - $units}] [expr {$y1 - $units}] [expr {$x2 + $units}] [expr {$y2 + $units}]]
  }
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach shape [wire_shapes $net] {
      lassign $shape kind a b c d
      if {$kind in {tech_via block_via}} {
        lappend xs $b
        lappend ys $c
      } else {
        lappend xs $a $c
        lappend ys $b $d
      }
    }
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $units}] [expr {[tcl::mathfunc::min {*}$ys] - $units}] \
                     [expr {[tcl::mathfunc::max {*}$xs] + $units}] [expr {[tcl::mathfunc::max {*}$ys] + $units}]]
  }
  foreach file [glob -nocomplain $dir/held_check*] {
    file delete -force $file
  }
  set stream [open $dir/held_check_boxes.txt w]
  puts $stream $boxes
  close $stream
  write_db $dir/held_check.odb
  exec env LEVEL=$::env(LEVEL) HELD_DIR=$dir HELD_STEP=check ROUTE_THREADS=$::env(ROUTE_THREADS) \
    openroad -exit -no_init -threads $::env(ROUTE_THREADS) flow/stages/held_route.tcl >& $log
  set stream [open $dir/held_check.rpt]
  set text [read $stream]
  close $stream
  file copy -force $dir/held_check.rpt $report_file
  set number {([-0-9.]+)}
  set pattern "violation type: (\[^\n\]+)\n\\s*srcs:(\[^\n\]*)\n\\s*"
  append pattern "bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)"
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] / 8 != [regexp -all {violation type} $text]} {
    error "held_route: a marker in $dir/held_check.rpt was not read"
  }
  set markers {}
  foreach {match type sources x1 y1 x2 y2 layer} $found {
    set marker_nets [lsort -unique [lmap {match net} [regexp -all -inline {net:(\S+)} $sources] {set net}]]
    set marker [list $type $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}] $marker_nets]
    if {$marker ni $markers} {
      lappend markers $marker
    }
  }
  return $markers
}

# Replace runs of a net's wire codes: each replacement is a pair of code lists, the run to find and the run to put in
# its place. Every run must stand in the wire exactly once, and the wire may join no path to an earlier point, since
# such a step names that point by its place in the list.
proc patch_wire {net replacements} {
  set ops [wire_ops $net]
  if {[lsearch -regexp $ops {^(junction|short|vwire) }] >= 0} {
    error "held_route: net [$net getName] joins paths to earlier points, which a patch would renumber"
  }
  foreach {old new} $replacements {
    # Compare as lists, whatever the spacing of the level's file
    set old [lmap op $old {list {*}$op}]
    set new [lmap op $new {list {*}$op}]
    set found {}
    for {set index 0} {$index + [llength $old] <= [llength $ops]} {incr index} {
      if {[lrange $ops $index [expr {$index + [llength $old] - 1}]] eq $old} {
        lappend found $index
      }
    }
    if {[llength $found] != 1} {
      error "held_route: the run [list $old] stands [llength $found] times in the wire of net [$net getName]"
    }
    set index [lindex $found 0]
    set ops [lreplace $ops $index [expr {$index + [llength $old] - 1}] {*}$new]
  }
  odb::dbWire_destroy [$net getWire]
  encode_wire $net $ops
}
