source flow/top_setup.tcl
read_db $build/2_floorplan.odb
read_top_libraries
read_partition_views
read_sdc $::env(TOP_SDC)
# The shift enable stays free in the flow, so that its net is buffered and the
# shift paths are timed and repaired. The modes of sign-off hold it.
unset_case_analysis [get_ports scan_en]
# Ideal clocks stand for the tree until it is built. Every arc of a partition's
# view carries that partition's own core_clk insertion, so the top's core_clk
# takes the larger of the two partitions' mean insertions as its ideal latency,
# which is where the trunk is to bring the top's registers.
set insertion 0.0
foreach insertion_file $::env(TOP_PARTITION_INSERTIONS) {
  set file [open $insertion_file]
  regexp -line {^core_clk SS (\S+)$} [read $file] -> mean
  close $file
  set insertion [expr {max($insertion, $mean)}]
}
set_clock_latency $insertion [get_clocks core_clk]
puts "core_clk ideal latency $insertion ps"
set_top_parasitics
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

# Global placement
# Partitions and SRAMs keep the floorplan's places, pins too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "[$inst getName] is not fixed in the floorplan"
  }
}
# Scan flops
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/top_scan.tcl
top_scan_swap $build/3_place.scan_swap.txt

# Synthesis buffers
# Synthesis builds its wide selects and control nets as trees of BUFx2 with ten loads each, with
# no knowledge of where the loads lie, so the trees go before placement and repair builds them
# again by location. Buffers on a port's net stay: without them the tied scan_out pins would share
# one net, which the scan stitch then drives from a flop.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![regexp {^_[0-9]+_$} [$inst getName]]} {
    continue
  }
  set port_net 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
      set port_net 1
    }
  }
  if {!$port_net} {
    lappend synthesis_buffers [$inst getName]
  }
}
if {[llength $synthesis_buffers] == 0} {
  error "no synthesis buffer found"
}
remove_buffers {*}$synthesis_buffers

# Multicast head register
# The head register drives core_tx_data of all six compute ports, from P0 at the west arm's far
# end to P5 in the south row. Global placement alone set it beside the multicast's store, south of the
# pool banks (x 238 to 308 um, y 122 to 145 um on run 46), so its reach to P0 ran about 600 um,
# over 200 of them back north past the capture logic that feeds it, and after both ECO rounds
# that reach alone missed setup (-29.8 ps, run 47). The register is set down here as a block
# at head_register_center, north-west of the pool banks on the way to P0, held there while
# global placement places the logic around it, and then freed for legalization.
set head_register_center {190 262}
proc place_register_block {insts center_um columns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set width 0
  foreach inst $insts {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
  }
  set pitch_x [expr {$width + [dbu 1.0]}]
  set pitch_y [expr {2 * $row_height}]
  set rows [expr {([llength $insts] + $columns - 1) / $columns}]
  lassign $center_um center_x center_y
  set left [expr {[dbu $center_x] - $columns * $pitch_x / 2}]
  set bottom [expr {[dbu $center_y] - $rows * $pitch_y / 2}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
  set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $pitch_y * $pitch_y}]
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set index 0
  foreach inst $insts {
    set x [expr {$left + ($index % $columns) * $pitch_x}]
    set y [expr {$bottom + ($index / $columns) * $pitch_y}]
    if {![dict exists $orients $y]} {
      utl::error FLW 194 "No row at y [um $y] um for [$inst getName]."
    }
    $inst setLocation $x $y
    $inst setOrient [dict get $orients $y]
    $inst setPlacementStatus FIRM
    incr index
  }
  utl::info FLW 195 [format "Placed %d cells of a register block at (%.1f, %.1f) to (%.1f, %.1f) um." \
    [llength $insts] [um $left] [um $bottom] [um [expr {$left + $columns * $pitch_x}]] \
    [um [expr {$bottom + $rows * $pitch_y}]]]
}
set head_register {}
foreach inst [$block getInsts] {
  if {[regexp {^multicast\.head_register\.} [$inst getName]]
      && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend head_register $inst
  }
}
if {[llength $head_register] < 256} {
  utl::error FLW 196 "Found [llength $head_register] flops of the multicast's head register, expected at least 256."
}
place_register_block [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  $head_register] $head_register_center 12

# Timing-driven, so that the control logic that joins pins across the L moves towards its far
# ends instead of the middle of its loads.
set start [clock seconds]
global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven
puts "global placement [expr {[clock seconds] - $start}] s"
foreach inst $head_register {
  $inst setPlacementStatus PLACED
}

# Scan chains, after P0 to P7
top_scan_stitch 8 5.4 10.0 u_port7 $build/3_place.scan.txt
write_db $build/3_1_global_place.odb

# Port buffers
# Repair leaves a net that a port drives as it is, so each port gets a buffer first. A link pin
# stands on the die edge straight in front of its partition's pin, whose own port buffer serves
# it, and a buffer between them would only be pushed off the partition, so link nets are held
# apart. buffer_ports also leaves out inputs under case analysis (test_mode, scan_en).
set link_nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^p[0-9]+_} [$bterm getName]]} {
    lappend link_nets [$bterm getNet]
  }
}
foreach net $link_nets {
  $net setDoNotTouch 1
}
buffer_ports
foreach net $link_nets {
  $net setDoNotTouch 0
}

# Tied partition inputs
# Synthesis gives all the tied inputs of a partition one tie cell, which drove up to 256 pins along the
# partition's edge with about 1.8 ns of slew on run 28's placement, and repair does not split a tie
# cell's net. Each pin gets a tie cell of its own beside it.
set tie_ports {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^TIE(HI|LO)} [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set port [$master getName]/[$mterm getName]
        if {$port ni $tie_ports} {
          lappend tie_ports $port
        }
      }
    }
  }
}
foreach port $tie_ports {
  repair_tie_fanout -separation 1.0 $port
}

# test_mode
# buffer_ports leaves out inputs under case analysis and repair skips a constant net, which left the
# partitions' test_mode pins at up to 1.8 ns of slew on run 28's placement. The port gets a buffer
# of its own, and the case analysis is lifted for electrical repair alone.
set test_mode_pin [$block findBTerm test_mode]
lassign [$test_mode_pin getFirstPinLocation] found test_mode_x test_mode_y
if {!$found} {
  error "test_mode has no pin location"
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$test_mode_pin getNet] getName] \
  -location [list [um $test_mode_x] [um $test_mode_y]] -buffer_name test_mode_port_buffer

# Cells off the blocks and the notch
# Repair puts buffers on the nets' Steiner points, and some of those lie over a partition, an
# SRAM or the notch, where the legalizer would search outwards cell by cell. They move to the
# nearest edge of what they overlap first.
proc clear_blocks {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set notch_corner [expr {[$die xMax] / 2 - ([$core xMin] - [$die xMin])}]
  set obstacles [list [list $notch_corner $notch_corner [$die xMax] [$die yMax]]]
  set halo [dbu $::env(TOP_MACRO_HALO_UM)]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach pass {1 2} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
      }
      set box [$inst getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      foreach obstacle $obstacles {
        lassign $obstacle left bottom right top
        if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} {
          continue
        }
        set moves [list [list [expr {$x1 - $left}] [expr {$left - ($x1 - $x0)}] $y0] \
          [list [expr {$right - $x0}] $right $y0] \
          [list [expr {$y1 - $bottom}] $x0 [expr {$bottom - ($y1 - $y0)}]] \
          [list [expr {$top - $y0}] $x0 $top]]
        foreach move [lsort -integer -index 0 $moves] {
          lassign $move distance x y
          if {$x >= [$core xMin] && $y >= [$core yMin] && $x + ($x1 - $x0) <= [$core xMax]
              && $y + ($y1 - $y0) <= [$core yMax]} {
            $inst setLocation $x $y
            incr moved
            break
          }
        }
        break
      }
    }
  }
  puts "moved $moved cells off the blocks and the notch"
}

# Electrical repair
# The slew limit applies to every pin, the partitions' pins included, and holds only for this stage.
set_max_transition $::env(TOP_MAX_TRANSITION_PS) [current_design]
set start [clock seconds]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE_UM)
set_case_analysis 0 [get_ports test_mode]
puts "repair_design [expr {[clock seconds] - $start}] s"
clear_blocks $block
detailed_placement

# Timing repair
# SLVT stays barred here, so that repair uses LVT and RVT and the SLVT share is spent only after
# the clock tree.
set start [clock seconds]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
puts "repair_timing [expr {[clock seconds] - $start}] s"
clear_blocks $block

# Legalization
set start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
puts "detailed placement [expr {[clock seconds] - $start}] s"

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $build/3_place.timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build/3_place.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/3_place.timing.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slack by path group with ideal clocks
set summary [open $build/3_place.summary.txt w]
puts $summary "constraints $::env(TOP_SDC)"
puts $summary [format "%-16s %5s %10s %10s %8s %9s" group check wns_ps tns_ps failing endpoints]
foreach group [lsort [sta::path_group_names]] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {[llength $paths] == 0} {
      continue
    }
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $summary [format "%-16s %5s %10.1f %10.1f %8d %9d" $group $check \
      [get_property [lindex $paths 0] slack] $total $failing [llength $paths]]
  }
}
close $summary
unset paths

# Utilization over the L
# The core's polygon counts, not its bounding box, so the notch is left out.
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [um [$box dx]] * [um [$box dy]]}]
}
set die [$block getDieArea]
set side [um [$die dx]]
set outline_area [expr {0.75 * $side * $side}]
set cell_area 0.0
set block_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
set report [open $build/3_place.utilization.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "cells %d, %.1f um2" $cell_count $cell_area]
  puts $channel [format "SLVT cells %d (%.1f %%)" $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
  puts $channel [format "partitions and SRAMs %.1f um2" $block_area]
  puts $channel [format "L %.1f um2 (S %.2f um)" $outline_area $side]
  puts $channel [format "utilization %.1f %%" [expr {100 * ($cell_area + $block_area) / $outline_area}]]
  puts $channel [format "cell utilization of the rows %.1f %%" [expr {100 * $cell_area / $core_area}]]
}
close $report

# Supplies of the cells added since the floorplan
global_connect

write_db $build/3_place.odb
write_def $build/3_place.def
