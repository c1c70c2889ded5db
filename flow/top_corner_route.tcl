source flow/top_setup.tcl
read_db $build/3_place.odb
read_top_libraries
read_partition_views
set_top_parasitics
set block [ord::get_db_block]

# Partition nets only
# Every net without a partition pin is made special, so the global router leaves it out and
# the result shows whether the partitions' pins get out, as in the design review's corner case.
# The core clock is left to the clock tree.
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set partition_net 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $::env(TOP_PARTITIONS)} {
      set partition_net [expr {[[$iterm getMTerm] getName] ne "core_clk"}]
      if {!$partition_net} {
        break
      }
    }
  }
  if {$partition_net} {
    incr routed
  } else {
    $net setSpecial
  }
}
puts "routing $routed partition nets"

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_LAYER) 0.25
file delete -force $build/3_corner_route.congestion.rpt
set start [clock seconds]
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $::env(TOP_ROUTE_CHECK_ITERATIONS) \
  -congestion_report_file $build/3_corner_route.congestion.rpt
set router_log [utl::teeStringEnd]
puts "global route [expr {[clock seconds] - $start}] s"

# The router's last table ends in a Total row, whose last column holds the largest horizontal
# and vertical overflow and the total, and it writes the congestion markers only when some
# overflow is left.
set total_rows [regexp -all -inline -line {^Total\s.*$} $router_log]
if {![regexp {([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)\s*$} [lindex $total_rows end] -> largest_horizontal largest_vertical overflow]} {
  error "the global router printed no overflow total"
}
if {$overflow > 0 && ![file exists $build/3_corner_route.congestion.rpt]} {
  error "the global router left $overflow overflow and wrote no congestion markers"
}

# Corner window
# The southwest corner square, the lowest west partition, the first south partition and the
# top's area in front of their inner edges.
set lowest_west {}
set first_south {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq [lindex $::env(TOP_PARTITIONS) 0]} {
    if {$lowest_west eq {} || [$box yMin] < [[$lowest_west getBBox] yMin]} {
      set lowest_west $inst
    }
  } elseif {$master eq [lindex $::env(TOP_PARTITIONS) 1]} {
    if {$first_south eq {} || [$box xMin] < [[$first_south getBBox] xMin]} {
      set first_south $inst
    }
  }
}
set window_x [um [[$first_south getBBox] xMax]]
set window_y [um [[$lowest_west getBBox] yMax]]

# Overflow in the window, from the router's congestion markers
set markers 0
set corner 0
if {$overflow > 0} {
  set congestion [open $build/3_corner_route.congestion.rpt r]
  while {[gets $congestion line] >= 0} {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0]} {
      incr markers
      if {$x0 < $window_x && $y0 < $window_y} {
        incr corner
      }
    }
  }
  close $congestion
  if {$markers == 0} {
    error "no congestion marker could be read"
  }
}
set report [open $build/3_corner_route.txt w]
foreach channel [list stdout $report] {
  puts $channel "partition nets routed: $routed"
  puts $channel "overflow: $overflow in all"
  puts $channel [format "corner window: 0 to %.2f um in x, 0 to %.2f um in y" $window_x $window_y]
  puts $channel "congested gcells: $markers in all, $corner in the corner window"
}
close $report
if {$corner > 0} {
  error "$corner congested gcells in the corner window"
}
