# Post-route ECO of the top
# Three sessions, as in the partitions' ECO (flow/eco.tcl): extraction alone,
# since extract_parasitics rewrites every net's wires and drops the router's
# patches, so that an extracted database is never routed or written again;
# repair on the extracted parasitics, which legalizes the new and resized
# cells around locked neighbours; and the detailed route, which routes every
# net again on the global route's guides.
source flow/top_setup.tcl
source flow/top_stages.tcl
set step $::env(ECO_STEP)
# Round 1 follows the route stage and routes the whole top again; round 2
# follows round 1 and routes only the nets that it changed.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
# Reports of the first round are 5_eco.*, of the second 5_eco2.*
set prefix [expr {$round == 1 ? "5_eco" : "5_eco2"}]
read_db $build/$::env(ECO_IN).odb

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/$::env(ECO_IN).spef
  exit
}

# Detailed route
# The router can stop with DRT-1231 on a pin of a net that was not touched.
# That net's wires are then destroyed too, and the route runs again. Violations
# left after the last iteration stop the stage.
if {$step eq "route"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
  set block [ord::get_db_block]
  # The route stage of commit 4066b06 made keep-out strips beside the
  # partitions' inner edges, which left the west partitions' M4 pins no way up
  # outside the edge: run 48's first detailed route ended its 20 iterations
  # with 179 violations at x 116.8 to 117.2 um, where run 46's had ended clean.
  # The route stage no longer makes them; a database that has them loses them
  # here, before the ECO's own routes.
  set strips 0
  foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} {
      odb::dbObstruction_destroy $obstruction
      incr strips
    }
  }
  if {$strips != 0 && $strips != 16} {
    utl::error FLW 201 "Found $strips routing obstructions besides the notch's, expected none or the route stage's 16."
  }
  puts "keep-out strips taken out: $strips"
  set open_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr open_nets
    }
  }
  puts "nets without wires: $open_nets"
  # Round 1 takes every wire off, and its repair session's incremental
  # global route then routed all of them again around the repair's edits:
  # on runs 48 and 49 it ended with congestion (GRT-0115) and read setup at
  # -1,522.3 and -1,417.2 ps, and run 48's detailed route followed its guides
  # into 213 nets more than three times their pin box, up to 998 um for a
  # 131 um box, around the die's south edge (Top level: repair after routing,
  # section Run 49). The route stage's own global route of the same placement
  # had no overflow. So round 1 routes the whole top globally again here, as
  # the route stage does, and the detailed route follows those guides.
  if {$round == 1} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_LAYER) $::env(TOP_ROUTE_ADJUSTMENT)
    set_global_routing_layer_adjustment M6 0.10
    set_global_routing_layer_adjustment M7 0.10
    set start [clock seconds]
    pin_access
    global_route -congestion_iterations 15 -allow_congestion -resistance_aware \
      -congestion_report_file $build/${prefix}.congestion.rpt -verbose
    puts "global_route [expr {[clock seconds] - $start}] s"
    read_top_corners
    read_top_constraints
    estimate_parasitics -global_routing
    timing_summary $build/${prefix}.global_full.txt "after the ECO's edits, a new global route's parasitics"
  }
  if {$open_nets > 0} {
    set start [clock seconds]
    for {set attempt 1} {1} {incr attempt} {
      set route [list detailed_route -output_drc $build/${prefix}.drc.rpt -drc_report_iter_step 5 -verbose 1 \
        -droute_end_iter 20]
      if {![catch {tee -variable route_log $route} message]} {
        break
      }
      if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_log -> inst term]} {
        utl::error FLW 186 "Incremental route failed: $message"
      }
      set net [[[$block findInst $inst] findITerm $term] getNet]
      utl::warn FLW 187 "No access point on $inst/$term, routing [$net getName] again."
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "incremental route [expr {[clock seconds] - $start}] s"
    set left [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $route_log] end]
    if {$left eq ""} {
      utl::error FLW 188 "The incremental route reported no violation count."
    }
    puts "violations left by the incremental route: $left"
    check_antennas -report_file $build/${prefix}.antenna.rpt
  }
  write_db $build/$::env(ECO_OUT).odb
  exit
}

# Repair on the extracted parasitics
read_top_corners
read_top_constraints
foreach corner $::corner_names {
  read_spef -corner $corner $build/$::env(ECO_IN).spef
}
set_dont_use $tree_dont_use
unset_dont_use $hold_cells
set block [ord::get_db_block]
timing_summary $build/${prefix}.before.txt "[file tail $::env(ECO_IN)] before the ECO, extracted parasitics"

# Each net's pins, and each cell's master and place, before the edits
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [[$inst getMaster] getWidth]]
}

set start [clock seconds]
global_route -start_incremental
set tree_masters [clock_tree_masters]
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# Hold legs, then a hold repair that keeps setup
# Run 52's first round let repair_timing -hold cost setup, and it put up to
# seven HB4 cells on the SRAMs' shared address nets: -452.9 ps over 786
# endpoints once routed. On the same database, legs on each short path's first
# load pin with setup room mend all but 3 endpoints, and the repair keeping
# setup mends those, at +10.2 ps of setup and +15.0 ps of hold (run 61, Top
# level: repair after routing). A leg drives one pin, so it also avoids run
# 52's second-round HB4 driving 11 loads at 399.9 ps of slew. Cells that the
# repair did not change stay locked while the legs are legalized.
set leg_locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] master location width
    if {[[$inst getMaster] getWidth] == $width && [$inst getLocation] eq $location} {
      $inst setPlacementStatus LOCKED
      lappend leg_locked $inst
    }
  }
}
set eco_leg_cells {
  {HB4xp67_ASAP7_75t_R 115 48}
  {HB3xp67_ASAP7_75t_R 95 39}
  {HB2xp67_ASAP7_75t_R 76 30}
  {HB1xp67_ASAP7_75t_R 60 23}
  {BUFx2_ASAP7_75t_R 37 15}
}
pad_hold_legs $eco_leg_cells $hold_margin 20 {} $build/${prefix}.legs.txt
foreach inst $leg_locked {
  $inst setPlacementStatus PLACED
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
restore_clock_tree $tree_masters
puts "repair [expr {[clock seconds] - $start}] s"

# Legalization that moves only new and resized cells
# A threshold swap keeps the footprint and the pins, so such a cell stays.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]} {
    continue
  }
  lassign [dict get $before_cells $name] master location width
  if {[[$inst getMaster] getWidth] == $width && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets whose pins changed, or whose cells moved or changed size, are counted.
set touched {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    continue
  }
  lassign [dict get $before_cells $name] master location width
  set size_changed [expr {[[$inst getMaster] getWidth] != $width}]
  set place_changed [expr {[$inst getLocation] ne $location}]
  incr resized $size_changed
  incr moved $place_changed
  if {$size_changed || $place_changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
# Nets that a check outside the flow marked (ECO_NETS), such as sign-off's
# routing markers beside the partitions' pins, are routed again as well.
if {[info exists ::env(ECO_NETS)]} {
  # Names as the database writes them, brackets escaped, one a word
  foreach name [regexp -all -inline {\S+} $::env(ECO_NETS)] {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 193 "ECO_NETS names $name, which is no net."
    }
    lappend touched $name
  }
}
# The second round also routes again every net that the first round's
# detailed route left in a violation (its last report, 5_eco.drc.rpt): run
# 49's route stage stopped at about 120 violations beside the west
# partitions' pins, and a whole reroute may leave some.
if {$round == 2} {
  set drc_report $build/5_eco.drc.rpt
  if {![file exists $drc_report]} {
    utl::error FLW 202 "No report of the first round's detailed route ($drc_report)."
  }
  set channel [open $drc_report]
  set marked 0
  foreach name [regexp -all -inline {net:(\S+)} [read $channel]] {
    if {[string match net:* $name]} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 203 "The first round's violation report names $name, which is no net."
    }
    lappend touched $name
    incr marked
  }
  close $channel
  puts "nets in the first round's violations: $marked"
}
set touched [lsort -unique $touched]
# Every wire goes, and the detailed route starts afresh on the global route's
# guides. Routing only the changed nets around the old wires stopped twice with
# DRT-1231 on the scan inputs of the chain slices' flops beside new hold
# buffers, about 20 minutes into each attempt, on run 42's ECO (run 44);
# the whole top routes in about 31 minutes (run 42).
# A second round changes few nets, and routes only those.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && ($round == 1 || [$net getName] in $touched)} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    incr added
  }
}
utl::info FLW 189 "ECO: $added cells added, $resized resized, $moved moved, [llength $touched] nets changed;\
  wires taken off $destroyed nets."
global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $build/${prefix}.congestion.rpt
estimate_parasitics -global_routing
timing_summary $build/${prefix}.global.txt "after the ECO's edits, global route parasitics"
cell_summary $build/${prefix}.cells.txt
write_db $build/$::env(ECO_OUT).odb
