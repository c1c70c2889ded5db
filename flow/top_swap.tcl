# Threshold swaps on the routed top, the last repair before the final stage
# The ECO's second round routes the nets that its repair changed, and no repair
# has seen those new wires. This stage reads the second round's database with
# its own extraction and changes only cell flavours, which share footprint and
# pins (R, L and SL), so that no wire changes and the extraction stays true:
# faster flavours on the failing setup paths, slower ones on the failing hold
# paths, and faster drivers on nets over the slew limit. It is the partitions'
# swap step (flow/eco.tcl) with the top's clock tree held out and a slew pass.
# SWAP_IN names the routed database and its extraction, SWAP_OUT the result
# and the reports.
source flow/top_setup.tcl
source flow/top_stages.tcl
set in $::env(SWAP_IN)
set out $::env(SWAP_OUT)
read_db $build/$in.odb
read_top_corners
read_top_constraints
foreach corner $::corner_names {
  read_spef -corner $corner $build/$in.spef
}
timing_summary $build/$out.before.txt "$in before the swaps, extracted parasitics"

# The clock tree keeps the cells that the tree stage chose, as in every repair
# (flow/top_stages.tcl, clock_tree_cells).
set tree_cells [dict create]
foreach inst [clock_tree_cells] {
  dict set tree_cells [$inst getName] 1
}

# Failing setup paths, each as its endpoint and the cells along it with their
# delays, read in full before anything changes, since an edit or a slack query
# leaves found paths stale. The capturing register comes last, since a faster
# flavour has a shorter setup time.
proc failing_setup_paths {limit} {
  set found {}
  foreach path [find_timing_paths -path_delay max -slack_max $limit -group_path_count 10000 -endpoint_path_count 1 \
                  -sort_by_slack] {
    set stages {}
    set previous 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
        lappend stages [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    set endpoint [get_property $path endpoint]
    if {![sta::Pin_is_top_level_port $endpoint]} {
      lappend stages [list [get_full_name [get_cells -of_objects $endpoint]] 0.0]
    }
    lappend found [list [get_full_name $endpoint] $stages]
  }
  return $found
}

proc endpoint {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  return $object
}

proc endpoint_setup {name} {
  return [get_property [endpoint $name] slack_max]
}

# Pins whose slack a swap can change: the cell's own, and those of the drivers
# of its inputs, where a new input capacitance changes the short paths of
# shared inputs
proc swap_pins {name} {
  set cell [get_cells $name]
  set pins [get_pins -of_objects $cell]
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
      lappend pins {*}[get_ports -quiet -of_objects $net -filter "direction==input"]
    }
  }
  return $pins
}

proc worst_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc faster_master {name} {
  foreach {slow fast} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$slow $name]} {
      return [string range $name 0 end-[string length $slow]]$fast
    }
  }
  return ""
}

proc slower_master {name} {
  foreach {fast slow} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$fast $name]} {
      return [string range $name 0 end-[string length $fast]]$slow
    }
  }
  return ""
}

# A cell that a swap may change: not the clock tree's, no clock gate, latch or
# partition, and one with a faster or slower flavour
proc swappable {name master} {
  return [expr {![dict exists $::tree_cells $name] && ![regexp {^(ICG|DHL|DLL|are_port|fakeram)} $master]}]
}

proc slvt_count {} {
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return $slvt
}

# Faster flavours on the paths under the setup margin, worst path first and
# the slowest cell of each first. A swap stays only if the path gains, the hold
# slack at the pins that it can change stays above the hold margin in both
# corners or does not fall, and the cell's own input setup stays met or does
# not fall.
proc swap_rounds {rounds slvt_limit log} {
  set slvt [slvt_count]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set start [clock seconds]
    set paths [failing_setup_paths $::setup_margin]
    set swaps 0
    set tried [dict create]
    foreach path $paths {
      lassign $path endpoint stages
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        set name [lindex $stage 0]
        if {[dict exists $tried $name] || [endpoint_setup $endpoint] >= $::setup_margin} {
          continue
        }
        dict set tried $name 1
        set master [get_property [get_cells $name] ref_name]
        set faster [faster_master $master]
        if {$faster eq "" || ![swappable $name $master] || ([string match *_SL $faster] && $slvt >= $slvt_limit)} {
          continue
        }
        set pins [swap_pins $name]
        set hold [worst_slack $pins slack_min]
        set setup [endpoint_setup $endpoint]
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
        set own_setup [worst_slack $inputs slack_max]
        replace_cell $name $faster
        set new_hold [worst_slack $pins slack_min]
        set new_setup [endpoint_setup $endpoint]
        set new_own_setup [worst_slack $inputs slack_max]
        if {$new_setup <= $setup || ($new_hold < $::hold_margin && $new_hold < $hold)
            || ($new_own_setup < 0 && $new_own_setup < $own_setup)} {
          replace_cell $name $master
          continue
        }
        if {[string match *_SL $faster]} {
          incr slvt
        }
        incr swaps
        puts $log [format "swap %s %s -> %s, %s setup %.1f -> %.1f, hold %.1f -> %.1f" \
          $name $master $faster $endpoint $setup $new_setup $hold $new_hold]
      }
    }
    incr total $swaps
    puts $log [format "swap round %d: %d paths under the margin, %d cells swapped, %d s" $round [llength $paths] \
      $swaps [expr {[clock seconds] - $start}]]
    flush $log
    if {$swaps == 0} {
      break
    }
  }
  utl::info FLW 210 "Swaps: $total faster flavours for setup."
}

# Slower flavours on the failing hold paths, each cell once, where the setup
# slack at the pins that it can change stays above the setup margin or does
# not fall
proc slow_hold_paths {log} {
  set paths {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 \
                  -sort_by_slack] {
    set cells {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend paths [list [get_full_name [get_property $path endpoint]] $cells]
  }
  set swaps 0
  set tried [dict create]
  foreach path $paths {
    lassign $path endpoint cells
    foreach name $cells {
      set hold [worst_slack [list [endpoint $endpoint]] slack_min]
      if {$hold >= 0 || [dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set master [get_property [get_cells $name] ref_name]
      set slower [slower_master $master]
      if {$slower eq "" || ![swappable $name $master]} {
        continue
      }
      set pins [swap_pins $name]
      set setup [worst_slack $pins slack_max]
      replace_cell $name $slower
      set new_setup [worst_slack $pins slack_max]
      set new_hold [worst_slack [list [endpoint $endpoint]] slack_min]
      if {$new_hold <= $hold || ($new_setup < $::setup_margin && $new_setup < $setup)} {
        replace_cell $name $master
        continue
      }
      incr swaps
      puts $log [format "slower %s %s -> %s, %s hold %.1f -> %.1f, setup %.1f -> %.1f" \
        $name $master $slower $endpoint $hold $new_hold $setup $new_setup]
    }
  }
  puts $log "hold misses: [llength $paths] paths, $swaps cells made slower"
  flush $log
  utl::info FLW 211 "Swaps: $swaps slower flavours for hold."
}

# Pins over the slew limit, from the violators' report
proc slew_violators {} {
  with_output_to_variable report {report_check_types -max_slew -violators -no_line_splits}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> name slack]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc net_over_slew {net} {
  set violators [slew_violators]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_full_name $pin] in $violators} {
      return 1
    }
  }
  return 0
}

# The driver of each net with a pin over the slew limit takes the first faster
# flavour, which drives harder, that brings every pin of the net within the
# limit, where the hold slack at the driver's pins stays above the hold margin
# or does not fall. A net whose slew is its wire's keeps its driver: on run
# 65's route stage an SLVT driver took a BUFx16f's 24 loads from 361.6 ps only
# to 359.7 ps.
proc slew_swaps {log} {
  set swaps 0
  set tried [dict create]
  set violators [slew_violators]
  foreach violator $violators {
    set pin [get_pins -quiet $violator]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set master [get_property [get_cells $name] ref_name]
      if {![swappable $name $master]} {
        continue
      }
      set pins [swap_pins $name]
      set hold [worst_slack $pins slack_min]
      set chosen ""
      set candidate $master
      while {[set candidate [faster_master $candidate]] ne ""} {
        replace_cell $name $candidate
        set new_hold [worst_slack $pins slack_min]
        if {$new_hold < $::hold_margin && $new_hold < $hold} {
          break
        }
        if {![net_over_slew $net]} {
          set chosen $candidate
          break
        }
      }
      replace_cell $name [expr {$chosen eq "" ? $master : $chosen}]
      if {$chosen ne ""} {
        incr swaps
        puts $log [format "slew %s %s -> %s, %s within the limit" $name $master $chosen [get_full_name $net]]
      } else {
        puts $log [format "slew %s %s kept, %s still over the limit with a faster flavour" $name $master \
          [get_full_name $net]]
      }
    }
  }
  set left [llength [slew_violators]]
  puts $log "slew: [llength $violators] pins over the limit before, $swaps driver swaps, $left pins over after"
  flush $log
  utl::info FLW 212 "Swaps: $swaps faster drivers for slew; pins over the limit $left, [llength $violators] before."
}

set log [open $build/$out.edits.txt w]
set block [ord::get_db_block]
set cell_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER} && ![[$inst getMaster] isBlock]} {
    incr cell_count
  }
}
# SLVT stays under a fifth of the top's cells, well inside the specification's
# share of a quarter.
set slvt_limit [expr {$cell_count / 5}]
set start [clock seconds]
swap_rounds 5 $slvt_limit $log
slow_hold_paths $log
slew_swaps $log
puts "swaps [expr {[clock seconds] - $start}] s"
close $log
timing_summary $build/$out.summary.txt "after the swaps, extracted parasitics"
cell_summary $build/$out.cells.txt
write_db $build/$out.odb
