# Trial mend of the last route's shorts against a partition or an SRAM
# Not a stage of the flow: make does not run it, and the final stage reads
# 5_fix.odb. Run 71 ran it on run 70's 5_fix.odb, with the Makefile's
# variables and 8 threads, as
#   MEND_IN=5_fix MEND_DRC=5_fix2_route.drc.rpt openroad ... flow/top_mend.tcl
# and its route ended with 6 violations for the 1 it set out to mend, so the
# layout was not taken on (Top level: repair after routing, section A trial
# mend of the M6 short).
#
# The whole routes of the last repair (flow/top_fix.tcl) have left one M6 short
# of a top net against u_port1's obstruction on most runs (42, 47, 60, 67, 68
# and 70): a via from M6 to M7 on the M7 track 20 nm inside the west
# partitions' east edge, whose M6 enclosure reaches 47 nm into the partition's
# M6 obstruction, which covers the whole block. The router keeps it through its
# last iterations. This script reads the last route's violations, and for each
# short between a top net and an instance it takes that net's wires off, bars
# the cut layers above and below the short's layer in a strip along the whole
# of the instance's nearest edge (0.15 um inside, 0.02 um outside), and routes
# the net again around every other wire. The strips go again before the
# database is written. Where the last route left no such short, the database
# passes unchanged.
source flow/top_setup.tcl
source flow/top_stages.tcl
read_db $build/$::env(MEND_IN).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set channel [open $build/$::env(MEND_DRC)]
set text [read $channel]
close $channel
if {![regexp {violation type:} $text] && [string trim $text] ne ""} {
  utl::error FLW 230 "$::env(MEND_DRC) holds text but no violation that this stage can read."
}
set shorts {}
foreach {all insts net x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: Short\s+srcs: ((?:inst:\S+\s+)+)net:(\S+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  lappend shorts [list [string trim [string map {inst: ""} $insts]] $net $x1 $y1 $x2 $y2 $layer]
}
set report [open $build/5_mend.txt w]
puts $report "Shorts of a top net against an instance in $::env(MEND_DRC): [llength $shorts]"
if {[llength $shorts] == 0} {
  close $report
  write_db $build/5_mend.odb
  exit
}

# Each net's wire length and shape count, to show which wires the route changed
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire getLength] [$wire count]]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [wire_signature $net]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
global_route -start_incremental
set strips {}
set rerouted {}
foreach short $shorts {
  lassign $short insts name x1 y1 x2 y2 layer_name
  set net [$block findNet $name]
  set inst [$block findInst [lindex $insts 0]]
  set layer [$tech findLayer $layer_name]
  if {$net eq "NULL" || $inst eq "NULL" || $layer eq "NULL"} {
    utl::error FLW 231 "The short of $name against $insts on $layer_name names what the database does not hold."
  }
  set bb [$inst getBBox]
  set cx [dbu [expr {($x1 + $x2) / 2.0}]]
  set cy [dbu [expr {($y1 + $y2) / 2.0}]]
  set distances [list [expr {abs($cx - [$bb xMin])}] xMin [expr {abs($cx - [$bb xMax])}] xMax \
                   [expr {abs($cy - [$bb yMin])}] yMin [expr {abs($cy - [$bb yMax])}] yMax]
  set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  set inside [dbu 0.15]
  set outside [dbu 0.02]
  switch $edge {
    xMax { set box [list [expr {[$bb xMax] - $inside}] [$bb yMin] [expr {[$bb xMax] + $outside}] [$bb yMax]] }
    xMin { set box [list [expr {[$bb xMin] - $outside}] [$bb yMin] [expr {[$bb xMin] + $inside}] [$bb yMax]] }
    yMax { set box [list [$bb xMin] [expr {[$bb yMax] - $inside}] [$bb xMax] [expr {[$bb yMax] + $outside}]] }
    yMin { set box [list [$bb xMin] [expr {[$bb yMin] - $outside}] [$bb xMax] [expr {[$bb yMin] + $inside}]] }
  }
  foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
    if {$cut eq "NULL"} {
      continue
    }
    lappend strips [odb::dbObstruction_create $block $cut {*}$box]
    puts $report "strip on [$cut getName] at ([join [lmap v $box {format %.3f [um $v]}] {, }]) um beside [$inst getName]'s $edge edge"
  }
  puts $report "short of $name against [$inst getName] on $layer_name at ($x1, $y1) - ($x2, $y2) um: wires taken off"
  odb::dbWire_destroy [$net getWire]
  lappend rerouted $name
}
global_route -end_incremental -allow_congestion

# The router can stop with DRT-1231 on a pin of a net that was not touched
# (twice on run 71); that net's wires are then taken off too, and the route
# runs again, as in flow/top_eco.tcl.
set start [clock seconds]
pin_access
for {set attempt 1} {1} {incr attempt} {
  set route [list detailed_route -output_drc $build/5_mend.drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter 20]
  if {![catch {tee -variable route_log $route} message]} {
    break
  }
  if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_log -> inst term]} {
    utl::error FLW 232 "The mend's route failed: $message"
  }
  set net [[[$block findInst $inst] findITerm $term] getNet]
  utl::warn FLW 233 "No access point on $inst/$term, routing [$net getName] again."
  puts $report "no access point on $inst/$term: wires of [$net getName] taken off too"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
set left [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $route_log] end]
if {$left eq ""} {
  utl::error FLW 234 "The mend's route reported no violation count."
}
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}
set changed {}
foreach net [$block getNets] {
  if {[wire_signature $net] ne [dict get $before [$net getName]]} {
    lappend changed [$net getName]
  }
}
puts $report "route [expr {[clock seconds] - $start}] s, violations left: $left"
puts $report "nets routed again: [llength $rerouted] ([join $rerouted {, }])"
puts $report "nets whose wires changed: [llength $changed] ([join [lrange $changed 0 49] {, }])"
close $report
check_antennas -report_file $build/5_mend.antenna.rpt
write_db $build/5_mend.odb
