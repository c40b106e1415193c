# Detailed routing of a few nets with every other net held, in scratch sessions that the routed ECO runs
# HELD_DIR holds the design (held_in.odb) and the nets to route (held_nets.txt). The step "hold" turns every other
# net into a special net from the database and writes the design as DEF; the step "route" reads that DEF, routes
# the nets globally and in detail, and writes their wire codes (held_wires.txt) and the router's markers. The step
# "check" runs the router's rule check on the routed design (held_check.odb) in the boxes of held_check_boxes.txt.
# The router stops with a crash while it writes the access points into a database read from .odb whose nets were
# made special, and not in one read from DEF.

source flow/lib/views.tcl
source flow/lib/held_route.tcl
source flow/$::env(LEVEL)/setup.tcl
set dir $::env(HELD_DIR)
set stream [open $dir/held_nets.txt]
set names [read $stream]
close $stream
set route_nets [dict create]
foreach name $names {
  dict set route_nets $name 1
}

switch -- $::env(HELD_STEP) {
  hold {
    read_db $dir/held_in.odb
    set block [ord::get_db_block]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "held_route: no net $name in $dir/held_in.odb"
      }
      if {[$net getWire] ne "NULL"} {
        error "held_route: net $name still has a wire"
      }
    }
    puts "held_route: [hold_other_nets $route_nets] nets held, [llength $names] to route"
    write_def $dir/held.def
  }
  route {
    set_thread_count $::env(ROUTE_THREADS)
    read_abstracts
    read_def $dir/held.def
    # Route the nets globally among the held wires, which global routing counts as blockages
    # On the top's ninth pass the route stage's guides led net13168 past the north-east slice's edge, where the
    # router held one M2 spacing marker through every pass, with the other wires held too; fresh guides routed it
    # clean.
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
    foreach {layers adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -allow_congestion -verbose
    # The technology comes from LEF here, without the route stage's addition
    add_cut_spacing
    detailed_route -output_drc $dir/held_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    set block [ord::get_db_block]
    set stream [open $dir/held_wires.txt w]
    foreach name $names {
      puts $stream [list $name [wire_ops [$block findNet $name]]]
    }
    close $stream
    set stream [open $dir/held_violations.txt w]
    puts $stream $violations
    close $stream
    puts "held_route: [llength $names] nets routed, $violations routing violations"
  }
  check {
    set_thread_count $::env(ROUTE_THREADS)
    read_db $dir/held_check.odb
    set stream [open $dir/held_check_boxes.txt]
    set boxes [read $stream]
    close $stream
    set reports {}
    set index 0
    foreach box $boxes {
      incr index
      drt::check_drc -box $box -output_file $dir/held_check_$index.rpt -marker_name held_check_$index
      set stream [open $dir/held_check_$index.rpt]
      append reports [read $stream]
      close $stream
    }
    set stream [open $dir/held_check.rpt w]
    puts -nonewline $stream $reports
    close $stream
    puts "held_route: $index boxes checked, [regexp -all {violation type} $reports] markers"
  }
  default {
    error "held_route: HELD_STEP must be hold, route or check"
  }
}
