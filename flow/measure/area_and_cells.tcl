# Utilization, channels, SLVT share and hold padding of one level
source [file join [file dirname [info script]] common.tcl]
set report_path $::env(MEASURE_REPORT)
file delete -force $report_path
require_files [list $::env(MEASURE_DB) $::env(MEASURE_SDC)]
read_libraries
read_db $::env(MEASURE_DB)
read_sdc $::env(MEASURE_SDC)
set block [ord::get_db_block]
set level $::env(MEASURE_LEVEL)
set failed 0

proc judge {value limit} {
  upvar failed failed
  if {$value <= $limit} {
    return PASS
  }
  set failed 1
  return FAIL
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Cell census
set cell_area 0.0
set block_area 0.0
set cells 0
set slvt 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
    if {[$master getName] in [setting MEASURE_PARTITION_MASTERS]} {
      lappend partitions $inst
    }
    continue
  }
  if {[filler $master]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[physical_only $master]} {
    continue
  }
  incr cells
  if {[matches $::env(MEASURE_SLVT_MASTERS) [$master getName]]} {
    incr slvt
  }
}

# Utilization
# A partition counts its cells over its core. The top counts its own cells, the SRAMs and the partitions'
# footprints over the L, which the plan takes as the outline's polygon. The core's polygon, inset from it,
# is given beside it.
set rows {}
set limit $::env(MEASURE_UTILIZATION_PCT)
if {[llength $partitions] == 0} {
  set core_area [polygon_area [$block getCoreAreaPolygon]]
  set used [expr {100.0 * $cell_area / $core_area}]
  lappend rows [list "cells over the core" [format %.1f $cell_area] [format %.1f $core_area] [format %.1f $used] \
    $limit [judge $used $limit]]
} else {
  set outline_area [polygon_area [$block getDieAreaPolygon]]
  set core_area [polygon_area [$block getCoreAreaPolygon]]
  set used [expr {$cell_area + $block_area}]
  set share [expr {100.0 * $used / $outline_area}]
  lappend rows [list "cells and blocks over the L outline" [format %.1f $used] [format %.1f $outline_area] \
    [format %.1f $share] $limit [judge $share $limit]]
  lappend rows [list "cells and blocks over the L core" [format %.1f $used] [format %.1f $core_area] \
    [format %.1f [expr {100.0 * $used / $core_area}]] - measured]
}

# Channels between partitions
# Two partitions face each other across a channel where their extents overlap along its length and no other
# partition stands between them.
set channels {}
set channel_limit [setting MEASURE_CHANNEL_UM]
foreach first $partitions {
  foreach second $partitions {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    foreach {axis low_a high_a low_b high_b cross_low_a cross_high_a cross_low_b cross_high_b} [list \
      x [$a xMin] [$a xMax] [$b xMin] [$b xMax] [$a yMin] [$a yMax] [$b yMin] [$b yMax] \
      y [$a yMin] [$a yMax] [$b yMin] [$b yMax] [$a xMin] [$a xMax] [$b xMin] [$b xMax]] {
      set overlap [expr {min($cross_high_a, $cross_high_b) - max($cross_low_a, $cross_low_b)}]
      if {$overlap <= 0} {
        continue
      }
      set gap [expr {max($low_b - $high_a, $low_a - $high_b)}]
      if {$gap < 0} {
        continue
      }
      set gap_low [expr {min($high_a, $high_b)}]
      set gap_high [expr {max($low_a, $low_b)}]
      set blocked 0
      foreach other $partitions {
        if {$other eq $first || $other eq $second} {
          continue
        }
        set c [$other getBBox]
        if {$axis eq "x"} {
          set inside [expr {[$c xMin] < $gap_high && [$c xMax] > $gap_low
            && [$c yMin] < min($cross_high_a, $cross_high_b) && [$c yMax] > max($cross_low_a, $cross_low_b)}]
        } else {
          set inside [expr {[$c yMin] < $gap_high && [$c yMax] > $gap_low
            && [$c xMin] < min($cross_high_a, $cross_high_b) && [$c xMax] > max($cross_low_a, $cross_low_b)}]
        }
        if {$inside} {
          set blocked 1
        }
      }
      if {!$blocked} {
        set width [um $gap]
        lappend channels [list [$first getName] [$second getName] [expr {$axis eq "x" ? "east/west" : "north/south"}] \
          [format %.2f $width] [format %.1f [um $overlap]] $channel_limit [judge $width $channel_limit]]
      }
    }
  }
}
if {[llength $partitions] > 1 && [llength $channels] == 0} {
  error "no channel found between the partitions"
}

# SLVT share, with the whole engine at the top
set slvt_limit $::env(MEASURE_SLVT_PCT)
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set slvt_rows [list [list $level $cells $slvt [format %.2f $share] $slvt_limit [judge $share $slvt_limit]]]
if {[llength $partitions] > 0} {
  set engine_cells $cells
  set engine_slvt $slvt
  foreach {master figures} [setting MEASURE_BLOCKS] {
    require_files [list $figures]
    set channel [open $figures]
    set lines [split [read $channel] \n]
    close $channel
    set row [lsearch -inline -regexp $lines "^$master\\s+\[0-9\]+\\s+\[0-9\]+\\s"]
    if {$row eq ""} {
      error "$figures gives no SLVT row for $master"
    }
    set copies 0
    foreach inst $partitions {
      if {[[$inst getMaster] getName] eq $master} {
        incr copies
      }
    }
    incr engine_cells [expr {$copies * [lindex $row 1]}]
    incr engine_slvt [expr {$copies * [lindex $row 2]}]
  }
  set share [expr {100.0 * $engine_slvt / $engine_cells}]
  lappend slvt_rows [list "engine" $engine_cells $engine_slvt [format %.2f $share] $slvt_limit \
    [judge $share $slvt_limit]]
}

# Hold padding
# Repair names its hold buffers and delay cells, and each is classed by where its chain starts (an input pin's
# bus, or logic) and by what it serves: the registers, SRAMs or output pins in its fan-out and their clocks.
proc clock_group {endpoint} {
  if {[$endpoint is_top_level_port]} {
    return [list "output pins" output]
  }
  set cell [get_cells -of_objects $endpoint]
  set master [get_property $cell ref_name]
  if {$master in $::env(MEASURE_SRAM_MASTERS)} {
    set kind SRAMs
  } elseif {[matches $::env(MEASURE_GATE_MASTERS) $master]} {
    set kind "clock gates"
  } else {
    set kind registers
  }
  set clocks {}
  foreach pin [get_pins -of_objects $cell] {
    if {$pin ne $endpoint && [get_property $pin direction] eq "input"} {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  if {[llength $clocks] == 0} {
    return [list $kind unclocked]
  }
  return [list $kind [join [lsort -unique $clocks] +]]
}

proc padding {inst} {
  return [expr {[matches $::env(MEASURE_HOLD_NAMES) [get_name $inst]]
    || [matches $::env(MEASURE_HOLD_MASTERS) [get_property $inst ref_name]]}]
}

proc chain_start {inst} {
  for {set step 0} {$step < 1000} {incr step} {
    set input ""
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "input"} {
        set input $pin
      }
    }
    set net [get_nets -of_objects $input]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] > 0} {
      regsub {\[[0-9]+\]$} [get_name [lindex $ports 0]] {} bus
      return $bus
    }
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver [get_cells -of_objects $pin]
      }
    }
    if {$driver eq "" || !([padding $driver] || [matches $::env(MEASURE_BUFFER_MASTERS) \
        [get_property $driver ref_name]])} {
      return logic
    }
    set inst $driver
  }
  error "the chain into [get_full_name $inst] does not end"
}

set by_class {}
set by_master {}
set padding_count 0
foreach inst [get_cells *] {
  if {![padding $inst]} {
    continue
  }
  incr padding_count
  regsub -all {[0-9]+} [get_name $inst] {} family
  regsub -all {_+} $family _ family
  dict incr by_master [list [string trim $family _] [get_property $inst ref_name]]
  set output ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      set output $pin
    }
  }
  set served {}
  foreach endpoint [get_fanout -from $output -endpoints_only -flat] {
    lappend served [clock_group $endpoint]
  }
  set served [lsort -unique $served]
  if {[llength $served] == 0} {
    set served [list [list nothing none]]
  }
  set kinds [join [lsort -unique [lmap item $served {lindex $item 0}]] +]
  set clocks [join [lsort -unique [lmap item $served {lindex $item 1}]] +]
  dict incr by_class [list [chain_start $inst] $kinds $clocks]
}

# Report
set channel [open $report_path w]
report_line $channel "Area and cells of $level"
report_line $channel "database $::env(MEASURE_DB)"
report_line $channel "clock groups from $::env(MEASURE_SDC)"
report_line $channel ""
report_line $channel "Utilization (fillers and decaps left out, taps counted)"
set format "%-38s %12s %12s %8s %9s %s"
report_line $channel [format $format item used_um2 area_um2 pct limit_pct result]
foreach row $rows {
  report_line $channel [format $format {*}$row]
}
if {[llength $partitions] > 0} {
  report_line $channel ""
  report_line $channel "Channels between partitions"
  set format "%-10s %-10s %-12s %9s %10s %9s %s"
  report_line $channel [format $format from to neighbors width_um facing_um limit_um result]
  foreach row [lsort -index 0 $channels] {
    report_line $channel [format $format {*}$row]
  }
}
report_line $channel ""
report_line $channel "SLVT share of the cells (taps, fillers and blocks left out)"
set format "%-12s %8s %10s %9s %9s %s"
report_line $channel [format $format level cells slvt_cells share_pct limit_pct result]
foreach row $slvt_rows {
  report_line $channel [format $format {*}$row]
}
report_line $channel ""
report_line $channel "Hold padding: $padding_count cells named $::env(MEASURE_HOLD_NAMES) or of the masters\
  $::env(MEASURE_HOLD_MASTERS)"
set format "%-22s %-22s %-34s %7s"
report_line $channel [format $format chain_start serves clock_group cells]
foreach key [lsort [dict keys $by_class]] {
  report_line $channel [format $format {*}$key [dict get $by_class $key]]
}
if {$padding_count == 0} {
  report_line $channel "  none"
}
report_line $channel ""
set format "%-34s %-34s %7s"
report_line $channel [format $format names master cells]
foreach key [lsort [dict keys $by_master]] {
  report_line $channel [format $format {*}$key [dict get $by_master $key]]
}
if {$padding_count == 0} {
  report_line $channel "  none"
}
report_line $channel ""
report_paragraph $channel "Limits: $::env(MEASURE_LIMIT_SOURCES)"
report_line $channel ""
if {$failed} {
  report_line $channel "RESULT FAIL: a figure misses its limit"
} else {
  report_line $channel "RESULT PASS"
}
close $channel
exit $failed
