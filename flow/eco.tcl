source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/port_route.tcl
set step $::env(ECO_STEP)
# The repair and route steps run a second time after a whole route (ECO_PASS=2,
# see the Makefile), and their reports then start with 5_eco2.
set prefix [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) == 2 ? "5_eco2" : "5_eco"}]
read_db $level_dir/$::env(ECO_IN).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Extraction, in a session of its own
# extract_parasitics rewrites every net's wires in order and drops the
# router's patches (64,014 on are_port_s, where the router then found 461,839
# violations in its first pass), so an extracted database is never routed or
# written again.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $level_dir/$::env(ECO_IN).spef
  exit
}

# Detailed route of the changed nets, in a session of its own
# The router can stop with DRT-1231 on a pin of a net that was not touched.
# That net's wires are then destroyed too, and the route runs again.
proc eco_route {block report iterations} {
  set start [clock seconds]
  for {set attempt 1} {1} {incr attempt} {
    set route [list detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1 \
      -droute_end_iter $iterations]
    if {![catch {tee -variable route_log $route} message]} {
      break
    }
    if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_log -> inst term]} {
      utl::error FLW 170 "Incremental route failed: $message"
    }
    set net [[[$block findInst $inst] findITerm $term] getNet]
    utl::warn FLW 171 "No access point on $inst/$term, routing [$net getName] again."
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "detailed route [expr {[clock seconds] - $start}] s"
  set left [lindex [regexp -all -inline {Number of violations = ([0-9]+)} $route_log] end]
  if {$left eq ""} {
    utl::error FLW 204 "The detailed route reported no violation count."
  }
  return $left
}

if {$step eq "route"} {
  set block [ord::get_db_block]
  set open_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr open_nets
    }
  }
  if {$open_nets == 0} {
    write_db $level_dir/$::env(ECO_OUT).odb
    exit
  }
  # ECO_ROUTE=whole skips the incremental route, for a session that goes on
  # from one whose incremental route already failed.
  set whole [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "whole"}]
  set left 1
  if {!$whole} {
    set left [eco_route $block $level_dir/$prefix.drc.rpt 30]
    puts "violations left by the incremental route: $left"
  }

  # Whole route again
  # The incremental route follows the repair step's global route. On
  # are_port_s (run 51) it put an input leg's 76 um net on the same M3 track
  # as a neighbouring data net into the transmit FIFO, and stood at 292
  # violations from its fourth iteration to its 64th; run 32 had stopped the
  # same way. So every wire is taken off and the partition is routed again,
  # globally and in detail, as the route stage routes it, and the new wires
  # are judged by the extraction and swap steps that follow.
  if {$left > 0} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $route_adjustment
    set start [clock seconds]
    pin_access
    global_route -congestion_iterations 50 -congestion_report_file $level_dir/$prefix.congestion_whole.rpt -verbose
    puts "global_route [expr {[clock seconds] - $start}] s"
    set left [eco_route $block $level_dir/$prefix.drc_whole.rpt 64]
    puts "violations left by the whole route: $left"
  }
  # The router gives up after its last iteration with violations left, and
  # that database must not go on.
  if {$left > 0} {
    utl::error FLW 178 "The ECO's route left $left violations."
  }
  check_antennas -report_file $level_dir/$prefix.antenna.rpt
  write_db $level_dir/$::env(ECO_OUT).odb
  exit
}

# Modes and corners
# The three modes share one session, each in a slow and a fast scene, so that
# every edit is judged against all of them at once.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
# A mode's port budgets are measured while its SDC is read, on the arrivals of
# every scene defined so far, and a clock named there must exist in the mode.
# So scan shift comes first, and the functional modes get a virtual scan_clk
# that nothing uses. The record of budget reference pins is kept by pin, while
# each mode holds its own delays, so it is cleared before each mode.
set modes {scan_shift func_full func_compat}
foreach mode $modes {
  sta::set_mode_cmd $mode
  define_scene ${mode}_SS -mode $mode -liberty $::env(SLOW_LIBS)
  define_scene ${mode}_FF -mode $mode -liberty $::env(FAST_LIBS)
  namespace eval ::clock_arrival {set referenced {}}
  if {$mode ne "scan_shift"} {
    create_clock -name scan_clk -period 10000.0
  }
  read_sdc constraints/are_port/$mode.sdc
  if {$mode eq "func_full"} {
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $route_adjustment

# Extracted parasitics of the extraction step, read once for each scene
foreach scene [get_scenes *] {
  read_spef -corner $scene $level_dir/$::env(ECO_IN).spef
}

# Worst and total slack by mode, clock, check and corner, one line each
proc mode_summary {file title} {
  set summary [open $file w]
  puts $summary $title
  puts $summary [format "%-11s %-10s %-6s %5s %10s %10s %8s %9s" mode clock corner check wns_ps tns_ps failing endpoints]
  foreach mode $::modes {
    # all_clocks reads the mode of the command scene.
    sta::set_cmd_scene [sta::find_scene ${mode}_SS]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      foreach corner {SS FF} {
        foreach {check delay} {setup max hold min} {
          if {$check eq "setup" && $corner ne "SS"} {
            continue
          }
          set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes ${mode}_$corner \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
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
          puts $summary [format "%-11s %-10s %-6s %5s %10.1f %10.1f %8d %9d" $mode $clock $corner $check \
            [get_property [lindex $paths 0] slack] $total $failing [llength $paths]]
        }
      }
    }
  }
  close $summary
}

# Failing setup paths, each as its endpoint and the cells along it with their
# delays, read in full before anything changes, since an edit or a slack query
# leaves found paths stale. The capturing register comes last, since a faster
# flavour has a shorter setup time.
proc failing_setup_paths {{limit 0}} {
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

# Pins whose slack a swap can change: the cell's own, which every path through
# it passes and where a register's checks are, and those of the drivers of its
# inputs, where a new input capacitance changes the short paths of shared
# inputs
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

# Faster or slower threshold of the same cell. The flavours share footprint
# and pins, so a swap needs no new routing.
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

# Threshold swaps on the failing setup paths, worst path first and the
# slowest cell of each first, until the path has the setup margin. A swap
# stays only if the path gains, the hold slack at the pins it can change
# stays above the margin in every scene or does not fall, and a register's
# own setup stays met or does not fall. A register's clock pin differs by
# about 3% between flavours, which moves its tree by well under a picosecond.
# Clock gates and latches keep their cells: a faster gate moves the clock of
# its registers by a few picoseconds, and with it the port budgets wherever
# one of them is the budgets' reference register (are_port_w, the output
# slice's gates).
proc swap_rounds {rounds slvt_limit limit log} {
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [failing_setup_paths $limit]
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
        if {$faster eq "" || [regexp {^(ICG|DHL|DLL)} $master]
            || ([string match *_SL $faster] && $slvt >= $slvt_limit)} {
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
    puts $log [format "swap round %d: %d failing paths, %d cells swapped" $round [llength $paths] $swaps]
    flush $log
    if {$swaps == 0} {
      break
    }
  }
  utl::info FLW 172 "ECO: $total threshold swaps."
}

# Hold misses mended by slower thresholds on the short path, each cell once,
# where the setup slack at the pins it can change stays above the margin or
# does not fall. This touches no wire, so it comes before any new cell.
proc slow_hold_paths {log} {
  set paths {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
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
      if {$slower eq "" || [regexp {^(ICG|DHL|DLL)} $master]} {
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
  utl::info FLW 173 "ECO: $swaps cells made slower for hold."
}

# Hold cells on failing setup paths, removed or made smaller where every
# scene's hold slack through the cell takes the loss. The loss is the cell's
# delay in that scene, scaled by the table's delays at SS or at FF for a
# smaller cell. The nets that change are added to the touched list.
proc trim_hold_cells {touched_var log} {
  upvar $touched_var touched
  set block [ord::get_db_block]
  set delays [dict create]
  set sizes {}
  foreach entry $::leg_cells {
    lassign $entry cell slow fast
    regsub {_ASAP7_75t_R$} $cell "" base
    dict set delays $base [list $slow $fast]
    lappend sizes $base
  }
  set names {}
  foreach path [failing_setup_paths] {
    foreach stage [lindex $path 1] {
      set name [lindex $stage 0]
      if {[string match hold* $name]} {
        lappend names $name
      }
    }
  }
  set removed 0
  set resized 0
  foreach name [lsort -unique $names] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour] || ![dict exists $delays $base]} {
      continue
    }
    # The choices run from removal to the next smaller cell.
    set choices [list ""]
    foreach size [lrange $sizes [expr {[lsearch $sizes $base] + 1}] end] {
      lappend choices $size
    }
    set losses [dict create]
    foreach scene [get_scenes *] {
      set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scene \
                          -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        continue
      }
      set slack [get_property $path slack]
      set arrivals [dict create]
      foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
      set column [expr {[string match *_FF $scene] ? 1 : 0}]
      set own [lindex [dict get $delays $base] $column]
      foreach choice $choices {
        set loss $delay
        if {$choice ne ""} {
          set loss [expr {$delay * (1.0 - [lindex [dict get $delays $choice] $column] / double($own))}]
        }
        if {$slack - $loss < $::hold_margin} {
          dict set losses $choice 1
        }
      }
    }
    set chosen ""
    set found 0
    foreach choice $choices {
      if {![dict exists $losses $choice]} {
        set chosen $choice
        set found 1
        break
      }
    }
    if {!$found} {
      continue
    }
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$chosen eq ""} {
      if {[llength [$output_net getBTerms]] > 0} {
        continue
      }
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      lappend touched [$input_net getName]
      incr removed
      puts $log "remove $name ($master)"
    } else {
      replace_cell $name ${chosen}_ASAP7_75t_$flavour
      lappend touched [$input_net getName] [$output_net getName]
      incr resized
      puts $log "resize $name $master -> ${chosen}_ASAP7_75t_$flavour"
    }
  }
  puts $log "hold cells on failing setup paths: [llength [lsort -unique $names]], $removed removed, $resized made smaller"
  flush $log
  utl::info FLW 174 "ECO: $removed hold cells removed, $resized made smaller."
}

# Clock gates behind failing setup endpoints
# A gate copy's flops can sit well before the tree's mean arrival, where the
# port budgets count from, and then an input into them (core_sum_ready into the
# output slice) misses setup by the gap. Buffers ahead of such a gate's clock
# pin delay the gate and its flops together, one at a time, for as long as the
# worse of the endpoints and the paths that those flops launch gains. A gate
# whose flops hold a budget reference register is left alone, since the
# budgets move with it.
proc clock_gate_of {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return $inst
  }
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      return $source
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set iterm [$source findITerm A]
  }
  return ""
}

proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $gate} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# A gate whose clock comes through the link clock's test mux
proc on_link_tree {gate} {
  set iterm [$gate findITerm CLK]
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return 0
    }
    set source [[$net getFirstOutput] getInst]
    if {[string match *link_clock.test_mux* [$source getName]]} {
      return 1
    }
    set master [[$source getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$source findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$source findITerm CLK]
    } else {
      return 0
    }
  }
  return 0
}

# Delays ahead of a gate, at most three, from about 25 ps (BUFx2) to about
# 12 ps (BUFx12f) at SS
set gate_delay_cells {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set gate_delay_max 3

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

proc reference_arrival {clock} {
  foreach key [array names ::clock_arrival::chosen "$clock,*"] {
    return [latest_arrival [list $::clock_arrival::chosen($key)]]
  }
  utl::error FLW 180 "No budget reference register for $clock."
}

proc gate_delays {touched_var log} {
  upvar $touched_var touched
  set block [ord::get_db_block]
  set references {}
  foreach key [array names ::clock_arrival::chosen] {
    lappend references [lindex [split $key ,] 1]
  }
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set gate [clock_gate_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    if {$gate ne ""} {
      dict lappend endpoints [$gate getName] [get_full_name $pin]
    }
  }
  set added 0
  set index 0
  dict for {name pins} $endpoints {
    set gate [$block findInst $name]
    set sinks [gate_sinks $gate]
    set launch {}
    set held 0
    foreach sink $sinks {
      foreach iterm [$sink getITerms] {
        set pin_name "[$sink getName]/[[$iterm getMTerm] getName]"
        if {$pin_name in $references} {
          set held 1
        }
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend launch [sta::find_pin $pin_name]
        }
      }
    }
    set capture [lmap pin $pins {sta::find_pin $pin}]
    set before [worst_slack $capture slack_max]
    if {$held} {
      puts $log [format "gate %s: %d endpoints from %.1f ps, holds a reference register, left alone" \
        $name [llength $pins] $before]
      continue
    }
    # The link tree's insertion is at its 420 ps limit already.
    if {[on_link_tree $gate]} {
      puts $log [format "gate %s: %d endpoints from %.1f ps, on the link tree, left alone" \
        $name [llength $pins] $before]
      continue
    }
    # Port registers must stay within 5% of the period of the clock's mean
    # arrival, and a first version of this step put core_sum_data 53.6 ps
    # after it on are_port_w. The gate's flops may reach the reference
    # register's arrival plus four fifths of that.
    set clock_pins {}
    foreach sink $sinks {
      set clock_iterm [$sink findITerm CLK]
      if {$clock_iterm ne "NULL"} {
        lappend clock_pins [sta::find_pin "[$sink getName]/CLK"]
      }
    }
    set latest_allowed [expr {[reference_arrival core_clk] + 0.04 * [get_property [get_clocks core_clk] period]}]
    for {set count 0} {$count < $::gate_delay_max} {incr count} {
      set setup [worst_slack $capture slack_max]
      set room [worst_slack $launch slack_max]
      if {$setup >= $::setup_margin} {
        break
      }
      while {[$block findInst "gate_delay_$index"] ne "NULL" || [$block findNet "gate_delay_${index}_y"] ne "NULL"} {
        incr index
      }
      # Each cell of the list is tried, and the one that leaves the larger of
      # the two worst slacks, at the endpoints and on the launched paths,
      # stays, so that the delay splits the room between the two sides.
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      set chosen ""
      set best [expr {min($setup, $room)}]
      foreach cell $::gate_delay_cells {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "gate_delay_$index"]
        set buffer_net [odb::dbNet_create $block "gate_delay_${index}_y"]
        $buffer_net setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $buffer_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        set new_setup [worst_slack $capture slack_max]
        set new_room [worst_slack $launch slack_max]
        if {min($new_setup, $new_room) > $best && [latest_arrival $clock_pins] <= $latest_allowed} {
          set chosen $cell
          set best [expr {min($new_setup, $new_room)}]
          set best_setup $new_setup
          set best_room $new_room
        }
        $clock_pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        $clock_pin connect $net
      }
      if {$chosen eq ""} {
        puts $log [format "gate %s: no buffer %d, endpoints %.1f ps, launch %.1f ps, flops at %.1f ps of %.1f" \
          $name [expr {$count + 1}] $setup $room [latest_arrival $clock_pins] $latest_allowed]
        break
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chosen] "gate_delay_$index"]
      set buffer_net [odb::dbNet_create $block "gate_delay_${index}_y"]
      $buffer_net setSigType CLOCK
      $clock_pin disconnect
      $clock_pin connect $buffer_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      lappend touched [$net getName] [$buffer_net getName]
      incr added
      puts $log [format "gate %s: buffer %d %s, endpoints %.1f -> %.1f ps, launch %.1f -> %.1f ps" \
        $name [expr {$count + 1}] $chosen $setup $best_setup $room $best_room]
    }
  }
  puts $log "clock gates behind failing setup endpoints: [dict size $endpoints], $added buffers"
  flush $log
  utl::info FLW 175 "ECO: $added buffers ahead of clock gates."
}

# Delay buffers ahead of late gates
# The tree builder can put delay buffers into the branch of a gate copy to
# balance it, and the flops behind it then launch too late into an output
# (lnk_tx_data behind the transmit FIFO's output gates, up to 483 ps after the
# pin on are_port_w). On the clock path of such a gate, the branch below each
# delay buffer is moved to the buffer's input, or the buffer is bypassed where
# that branch is its only load, for as long as the worse of the paths that the
# flops launch and the flops' own endpoints gains.
proc tree_sinks {net} {
  set sinks {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates $inst
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } else {
        lappend sinks $inst
      }
    }
  }
  return [list $sinks $gates]
}

proc sink_endpoints {sinks gates} {
  set pins {}
  foreach sink $sinks {
    foreach iterm [$sink getITerms] {
      set term [[$iterm getMTerm] getName]
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && $term ne "CLK"} {
        lappend pins [sta::find_pin "[$sink getName]/$term"]
      }
    }
  }
  foreach gate $gates {
    lappend pins [sta::find_pin "[$gate getName]/ENA"]
  }
  return $pins
}

proc sink_outputs {sinks} {
  set pins {}
  foreach sink $sinks {
    foreach iterm [$sink getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [sta::find_pin "[$sink getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc move_loads {from to} {
  set moved {}
  foreach iterm [$from getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $to
      lappend moved $iterm
    }
  }
  return $moved
}

proc gate_advances {touched_var log} {
  upvar $touched_var touched
  set block [ord::get_db_block]
  set gates [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[sta::Pin_is_top_level_port $start]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    set gate [clock_gate_of $inst]
    if {$gate ne "" && $gate ne $inst} {
      dict set gates [$gate getName] 1
    }
  }
  set removed 0
  foreach name [dict keys $gates] {
    set iterm [[$block findInst $name] findITerm CLK]
    while {[$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set branch $iterm
      set iterm [$buffer findITerm A]
      if {![string match delaybuf_* [$buffer getName]]} {
        continue
      }
      set output_net [[$buffer findITerm Y] getNet]
      set input_net [$iterm getNet]
      # A buffer with other loads first gives up only the branch that leads to
      # the gate, and the buffer itself goes only when that branch was its last.
      if {[$output_net getITermCount] > 2} {
        set branch_inst [$branch getInst]
        if {[string match ICG* [[$branch_inst getMaster] getName]]} {
          set sinks [gate_sinks $branch_inst]
          set sink_gates [list $branch_inst]
        } else {
          lassign [tree_sinks [[$branch_inst findITerm Y] getNet]] sinks sink_gates
        }
        set launch [sink_outputs $sinks]
        set capture [sink_endpoints $sinks $sink_gates]
        set launch_slack [worst_slack $launch slack_max]
        set capture_slack [worst_slack $capture slack_max]
        $branch disconnect
        $branch connect $input_net
        set new_launch [worst_slack $launch slack_max]
        set new_capture [worst_slack $capture slack_max]
        set line [format "gate %s: branch off %s (%d flops), launch %.1f -> %.1f ps, endpoints %.1f -> %.1f ps" \
          $name [$buffer getName] [llength $sinks] $launch_slack $new_launch $capture_slack $new_capture]
        if {min($new_launch, $new_capture) <= min($launch_slack, $capture_slack)} {
          $branch disconnect
          $branch connect $output_net
          puts $log "$line, kept"
          break
        }
        puts $log "$line, moved"
        lappend touched [$input_net getName] [$output_net getName]
        incr removed
        if {$new_launch >= $::setup_margin} {
          break
        }
        continue
      }
      lassign [tree_sinks $output_net] sinks sink_gates
      set launch [sink_outputs $sinks]
      set capture [sink_endpoints $sinks $sink_gates]
      set launch_slack [worst_slack $launch slack_max]
      set capture_slack [worst_slack $capture slack_max]
      set moved [move_loads $output_net $input_net]
      set new_launch [worst_slack $launch slack_max]
      set new_capture [worst_slack $capture slack_max]
      set line [format "gate %s: %s (%d flops), launch %.1f -> %.1f ps, endpoints %.1f -> %.1f ps" $name \
        [$buffer getName] [llength $sinks] $launch_slack $new_launch $capture_slack $new_capture]
      if {min($new_launch, $new_capture) <= min($launch_slack, $capture_slack)} {
        foreach load $moved {
          $load disconnect
          $load connect $output_net
        }
        puts $log "$line, kept"
        break
      }
      puts $log "$line, removed"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      lappend touched [$input_net getName]
      incr removed
      if {$new_launch >= $::setup_margin} {
        break
      }
      set iterm [[$block findInst $name] findITerm CLK]
    }
  }
  puts $log "clock gates launching failing setup paths: [dict size $gates], $removed delay buffers or branches taken out"
  flush $log
  utl::info FLW 176 "ECO: $removed delay buffers or branches taken out ahead of clock gates."
}

# Output buffers on output paths under the setup margin
# Repair leaves some output pins on a BUFx2 into the 10 fF of a link pin, where
# the threshold swaps run out (lnk_tx_data on are_port_w). Such a buffer is
# resized to the drive that gains most at its pin while the paths through its
# input net keep their setup, and it is legalized with the legs.
set port_buffers {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}

proc size_port_buffers {touched_var resized_var log} {
  upvar $touched_var touched
  upvar $resized_var resized
  set block [ord::get_db_block]
  set drivers {}
  foreach path [find_timing_paths -path_delay max -slack_max $::setup_margin -to [all_outputs] -group_path_count 2000 \
                  -endpoint_path_count 1] {
    set points [get_property $path points]
    set pin [get_property [lindex $points end-1] pin]
    if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
      lappend drivers [list [get_full_name [get_cells -of_objects $pin]] [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach entry [lsort -unique $drivers] {
    lassign $entry name port
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> flavour] || [dict exists $resized $name]} {
      continue
    }
    set pins [swap_pins $name]
    set endpoint [list [get_ports $port]]
    set setup [worst_slack $endpoint slack_max]
    set others [worst_slack $pins slack_max]
    set best $setup
    set chosen ""
    foreach size $::port_buffers {
      set candidate ${size}_ASAP7_75t_$flavour
      if {[[ord::get_db] findMaster $candidate] eq "NULL"} {
        continue
      }
      replace_cell $name $candidate
      set new_setup [worst_slack $endpoint slack_max]
      set new_others [worst_slack $pins slack_max]
      if {$new_setup > $best && ($new_others >= $::setup_margin || $new_others >= $others)} {
        set best $new_setup
        set chosen $candidate
      }
    }
    replace_cell $name [expr {$chosen eq "" ? $master : $chosen}]
    if {$chosen ne ""} {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend touched [[$iterm getNet] getName]
        }
      }
      dict set resized $name 1
      puts $log [format "resize %s %s -> %s, %s %.1f -> %.1f ps" $name $master $chosen $port $setup $best]
    }
  }
  puts $log "output buffers resized: [dict size $resized]"
  flush $log
  utl::info FLW 177 "ECO: [dict size $resized] output buffers resized."
}

# Drivers of pins over the slew limit on the extracted wires, each resized up
# its own family (INVx1 to INVx2 and so on) until the net's pins are within the
# limit or the family ends. No stage after the route's repair_design looks at
# slew, and on run 34's are_port_s an INVx1 drove nine clock gate copies'
# enables at 339.8 ps against 320 ps. A resize stays only if the worst setup
# slack at the cell's pins stays above the margin or does not fall.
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

proc size_slew_drivers {touched_var resized_var log} {
  upvar $touched_var touched
  upvar $resized_var resized
  set block [ord::get_db_block]
  set lib_cells [get_lib_cells */*]
  set masters {}
  foreach lib_cell $lib_cells {
    lappend masters [get_name $lib_cell]
  }
  set masters [lsort -unique $masters]
  set count 0
  foreach violator [slew_violators] {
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
      if {[dict exists $resized $name] || [string match clk* $name]} {
        continue
      }
      set master [get_property [get_cells $name] ref_name]
      if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?([a-z]*)_ASAP7_75t_(R|L|SL)$} $master -> family drive fraction suffix flavour]
          || [regexp {^(ICG|DFF|SDF|DHL|DLL|HB|TIE)} $master]} {
        continue
      }
      set pins [swap_pins $name]
      set setup [worst_slack $pins slack_max]
      set chosen ""
      foreach size {2 3 4 5 6 8 10 12 16} {
        if {$size <= $drive} {
          continue
        }
        set candidate [format "%sx%d%s_ASAP7_75t_%s" $family $size $suffix $flavour]
        if {$candidate ni $masters && [format "%sx%d_ASAP7_75t_%s" $family $size $flavour] in $masters} {
          set candidate [format "%sx%d_ASAP7_75t_%s" $family $size $flavour]
        }
        if {$candidate ni $masters} {
          continue
        }
        replace_cell $name $candidate
        set new_setup [worst_slack $pins slack_max]
        if {$new_setup < $::setup_margin && $new_setup < $setup} {
          continue
        }
        set chosen $candidate
        if {![net_over_slew $net]} {
          break
        }
      }
      replace_cell $name [expr {$chosen eq "" ? $master : $chosen}]
      if {$chosen ne ""} {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [[$iterm getNet] getName]
          }
        }
        dict set resized $name 1
        incr count
        puts $log [format "resize %s %s -> %s for slew" $name $master $chosen]
      }
    }
  }
  puts $log "slew drivers resized: $count"
  flush $log
  utl::info FLW 184 "ECO: $count slew drivers resized."
}

# Nets still over the slew limit after the resize, each split by a buffer
# that takes over its loads beyond half the farthest load's distance from the
# driver, placed at their centre. On the wires of a whole route, which no
# repair_design has seen, are_port_s's scan enable net into the transmit
# FIFO's entry gates (68 loads over about 50 um) stood at 347.0 ps against 320
# ps (run 51), and at 352.3 ps once the repair step had resized its BUFx8 to
# BUFx12 (run 53): the far end's slew is the wire's, which a larger driver
# does not shorten. Only the second pass splits (ECO_PASS=2, after a whole
# route); the first resizes alone, on the route stage's repaired wires.
proc split_slew_nets {touched_var log} {
  upvar $touched_var touched
  set block [ord::get_db_block]
  set db [ord::get_db]
  set split_cell BUFx6f_ASAP7_75t_R
  set nets {}
  foreach violator [slew_violators] {
    set pin [get_pins -quiet $violator]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [string match clk* [[$driver getInst] getName]]} {
      puts $log "split $name skipped: no cell drives it, or a clock cell does"
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    # Loads as the timer's pins, since database names carry escaped brackets
    set loads {}
    set farthest 0
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend loads [list $pin $distance $x $y]
      set farthest [expr {max($farthest, $distance)}]
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load pin distance x y
      if {$distance > $farthest / 2} {
        lappend far $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
      puts $log "split $name skipped: [llength $far] of [llength $loads] loads beyond half the distance"
      continue
    }
    set x [expr {round($sum_x / [llength $far])}]
    set y [expr {round($sum_y / [llength $far])}]
    set buffer_name slew_split_$count
    while {[$block findInst $buffer_name] ne "NULL" || [$block findNet ${buffer_name}_y] ne "NULL"} {
      incr count
      set buffer_name slew_split_$count
    }
    # insert_buffer appends a number to both names that it is given.
    set made [insert_buffer -buffer_cell $split_cell -net $name -load_pins $far \
      -buffer_name $buffer_name -net_name ${buffer_name}_y]
    set inst [expr {$made eq "" ? "NULL" : [sta::sta_to_db_inst $made]}]
    if {$inst eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
      utl::error FLW 205 "No split buffer was made on $name."
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set split_net [[[$inst findITerm Y] getNet] getName]
    lappend touched $name $split_net
    puts $log [format "split %s: %s drives %d of its %d loads on %s from (%.1f, %.1f) um" $name [$inst getName] \
      [llength $far] [llength $loads] $split_net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
  }
  puts $log "slew nets split: $count"
  flush $log
  utl::info FLW 206 "ECO: $count slew nets split."
}

# Input hold to twice the margin
# Only paths from the partition's inputs get the wider margin, since only their
# budgets hang on the reference register that this session and sign-off choose
# differently; legs at that margin everywhere (2,201 on are_port_s) left the
# incremental route with 258 violations after its last iteration.
proc input_hold_legs {cells margin rounds report} {
  set block [ord::get_db_block]
  set out [open $report a]
  set index 0
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 5000 -endpoint_path_count 1 \
                 -slack_max $margin]
    # Pins are read for every path before the netlist changes, since a change
    # leaves the found paths stale.
    set candidates {}
    foreach path $paths {
      set loads {}
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "input"} {
          lappend loads [get_full_name $pin]
        }
      }
      if {$::input_leg_load eq "last"} {
        set loads [lreverse $loads]
      }
      lappend candidates [list [get_property $path slack] $loads]
    }
    set count 0
    set touched_pins [dict create]
    foreach candidate $candidates {
      lassign $candidate slack loads
      set chosen ""
      foreach name $loads {
        if {[dict exists $touched_pins $name]} {
          set chosen ""
          break
        }
        if {$chosen eq "" && [get_property [sta::find_pin $name] slack_max] >= [lindex $cells end 1] + $::setup_margin} {
          set chosen $name
        }
      }
      if {$chosen eq ""} {
        continue
      }
      set need [expr {$margin - $slack}]
      set room [expr {[get_property [sta::find_pin $chosen] slack_max] - $::setup_margin}]
      set cell ""
      foreach entry $cells {
        lassign $entry cell_name slow fast
        if {$slow <= $room && ($cell eq "" || $fast >= $need)} {
          set cell $cell_name
        }
      }
      set iterm [sta::sta_to_db_pin [sta::find_pin $chosen]]
      set inst [$iterm getInst]
      set net [$iterm getNet]
      while {[$block findInst "input_leg_$index"] ne "NULL" || [$block findNet "input_leg_${index}_y"] ne "NULL"} {
        incr index
      }
      set leg [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "input_leg_$index"]
      set leg_net [odb::dbNet_create $block "input_leg_${index}_y"]
      $iterm disconnect
      $iterm connect $leg_net
      [$leg findITerm A] connect $net
      [$leg findITerm Y] connect $leg_net
      $leg setLocation {*}[$inst getLocation]
      $leg setPlacementStatus PLACED
      dict set touched_pins $chosen 1
      incr count
    }
    puts $out [format "input round %d: %d paths under %.0f ps, %d cells added" $round [llength $paths] $margin $count]
    incr added $count
    detailed_placement
    if {$count == 0} {
      break
    }
  }
  close $out
  utl::info FLW 179 "Input hold legs: $added cells."
}

# Threshold swaps
# The repair step swaps, trims hold cells and adds legs, and routes the
# changed nets globally. After its route and a new extraction, the swap step
# only swaps, on the new wires.
set log [open $level_dir/$prefix.$step.edits.txt w]
set block [ord::get_db_block]
set cell_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cell_count
  }
}
# SLVT stays under a fifth of the cells, well inside the specification's share.
set slvt_limit [expr {$cell_count / 5}]
set swap_rounds 5
if {$step eq "repair"} {
  mode_summary $level_dir/$prefix.before.txt "[file tail $::env(ECO_IN)] before the ECO, extracted parasitics"
}
set start [clock seconds]
# The repair step swaps on the failing paths only, since its route and
# extraction move every path again. The swap step, on the final wires, takes
# each path under the setup margin towards it: sign-off chooses the input
# budgets' reference register with one corner loaded, and on run 34's
# are_port_s it read -0.7 ps on four input paths that this session read at
# +1.3 ps.
swap_rounds $swap_rounds $slvt_limit [expr {$step eq "swap" ? $::setup_margin : 0}] $log
slow_hold_paths $log
puts "threshold swaps [expr {[clock seconds] - $start}] s"
if {$step eq "swap"} {
  close $log
  mode_summary $level_dir/5_eco.summary.txt "after the ECO, extracted parasitics"
  cell_summary $level_dir/5_eco.cells.txt
  write_db $level_dir/$::env(ECO_OUT).odb
  exit
}

# Hold cells and short-path legs
set start [clock seconds]
global_route -start_incremental
set touched {}
trim_hold_cells touched $log
set legs_before {}
foreach inst [$block getInsts] {
  if {[string match hold_leg_* [$inst getName]]} {
    lappend legs_before [$inst getName]
  }
}
# Output buffers, gate delays, then legs only on the paths under the hold
# margin, since each one takes two nets off their wires. Inputs get twice the
# margin: this session chooses each clock's budget reference register over all
# its scenes, where sign-off chooses it with one corner loaded, and an input's
# hold read +1.0 ps here and -2.8 ps in sign-off on the third pass's
# are_port_s, and +5 ps here and -1.6 ps in sign-off (TT) on the fourth pass's.
# Every cell already placed is locked, so that the legalizer moves only the new
# cells and the routed neighbours keep their wires.
set eco_hold_margin [expr {2 * $::hold_margin}]
set resized [dict create]
size_port_buffers touched resized $log
size_slew_drivers touched resized $log
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$prefix eq "5_eco2"} {
  split_slew_nets touched $log
}
gate_advances touched $log
gate_delays touched $log
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
if {$worst_hold < $::hold_margin} {
  pad_hold_legs $leg_cells $::hold_margin $leg_rounds {} $level_dir/$prefix.legs.txt
}
input_hold_legs $leg_cells $eco_hold_margin $leg_rounds $level_dir/$prefix.legs.txt
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match hold_leg_* $name] || [string match input_leg_* $name]) && $name ni $legs_before} {
    lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    puts $log "leg $name [[$inst getMaster] getName]"
  }
}
check_placement -verbose
global_connect
puts "hold cells and legs [expr {[clock seconds] - $start}] s"

# Global route of the changed nets
# A net whose pins changed keeps wires to its old pins, so they are destroyed
# and the net is routed again. Threshold swaps change no pin.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $log "nets routed again: [llength $touched]"
close $log
global_route -end_incremental -congestion_report_file $level_dir/$prefix.congestion.rpt
write_db $level_dir/$::env(ECO_OUT).odb
