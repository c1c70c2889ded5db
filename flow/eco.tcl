source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/port_route.tcl
set step $::env(ECO_STEP)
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
  set start [clock seconds]
  for {set attempt 1} {1} {incr attempt} {
    set route [list detailed_route -output_drc $level_dir/5_eco.drc.rpt -drc_report_iter_step 5 -verbose 1]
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
  puts "incremental route [expr {[clock seconds] - $start}] s"
  check_antennas -report_file $level_dir/5_eco.antenna.rpt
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
proc failing_setup_paths {} {
  set found {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 \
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
proc swap_rounds {rounds slvt_limit log} {
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [failing_setup_paths]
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

# Threshold swaps
# The repair step swaps, trims hold cells and adds legs, and routes the
# changed nets globally. After its route and a new extraction, the swap step
# only swaps, on the new wires.
set log [open $level_dir/5_eco.$step.edits.txt w]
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
  mode_summary $level_dir/5_eco.before.txt "[file tail $::env(ECO_IN)] before the ECO, extracted parasitics"
}
set start [clock seconds]
swap_rounds $swap_rounds $slvt_limit $log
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
# Legs only on the paths under the hold margin, since each one takes two nets
# off their wires. The margin is not zero: this session chooses each clock's
# budget reference register over all its scenes, where sign-off chooses it
# with one corner loaded, and on the third pass's are_port_s an input's hold
# at FF read +1.0 ps here and -2.8 ps in sign-off. Every cell already placed
# is locked, so that the legalizer moves only the new cells and the routed
# neighbours keep their wires.
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
if {$worst_hold < $::hold_margin} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  pad_hold_legs $leg_cells $::hold_margin $leg_rounds {} $level_dir/5_eco.legs.txt
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold_leg_* $name] && $name ni $legs_before} {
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
global_route -end_incremental -congestion_report_file $level_dir/5_eco.congestion.rpt
write_db $level_dir/$::env(ECO_OUT).odb
