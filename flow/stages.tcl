# Slow and fast corners, for the stages from the clock tree on. Setup is
# judged at SS and hold at both, since sign-off times hold at every corner.
set corner_names {SS FF}
proc read_corners {} {
  define_corners {*}$::corner_names
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner FF $lib
  }
}

# Worst and total slack by clock, check and corner, one line each
proc timing_summary {file title} {
  set summary [open $file w]
  puts $summary $title
  puts $summary [format "%-10s %-6s %5s %10s %10s %8s %9s" clock corner check wns_ps tns_ps failing endpoints]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner $::corner_names {
      foreach {check delay} {setup max hold min} {
        if {$check eq "setup" && $corner ne "SS"} {
          continue
        }
        set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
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
        puts $summary [format "%-10s %-6s %5s %10.1f %10.1f %8d %9d" $clock $corner $check \
          [get_property [lindex $paths 0] slack] $total $failing [llength $paths]]
      }
    }
  }
  close $summary
}

# Cells by class after a stage: count, area, SLVT share, hold and clock buffers
proc cell_summary {file} {
  set block [ord::get_db_block]
  set counts [dict create]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set name [$inst getName]
    foreach {class pattern} {hold_buffer hold* clock_buffer clkbuf* clock_load clkload* repair_buffer rebuffer*
                             split split* port_buffer *port_buffer* scan_lockup scan_lockup*} {
      if {[string match $pattern $name]} {
        dict incr counts $class
        break
      }
    }
  }
  set report [open $file w]
  puts $report [format "cells %d, %.1f um2, SLVT %d (%.1f %%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
  dict for {class count} $counts {
    puts $report [format "%-14s %6d" $class $count]
  }
  close $report
}

# Clock nets from the given ports and cell outputs down through every clock
# gate, by their names in the database
proc tree_nets {ports driver_patterns} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  foreach inst [$block getInsts] {
    foreach pattern $driver_patterns {
      if {[string match $pattern [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend queue [$iterm getNet]
          }
        }
      }
    }
  }
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# Worst hold slack of the paths from the given ports, over the corners
proc input_hold_slack {ports {pins {}}} {
  set worst ""
  set to [expr {[llength $pins] ? [list -to $pins] : {}}]
  foreach corner $::corner_names {
    foreach path [find_timing_paths -from [get_ports $ports] {*}$to -path_delay min -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# A flop's data pin, where an input is captured with no logic before it
proc flop_data_pin {iterm} {
  return [expr {[string match {S[DE]F*} [[[$iterm getInst] getMaster] getName]]
                && [[$iterm getMTerm] getName] eq "D"}]
}

# A chain of delay cells after each input's port buffer, ahead of its fanout
# to the flops that capture it directly. Loads through logic stay ahead of the
# chain, since their paths need the setup time that the chain would take.
# One cell on every input first measures what a cell gives, and the chains
# then grow to the count that the worst input needs. Both are read at the flops
# behind the chains only: read from the ports, a path through logic ahead of
# the chain became the worst after one cell on are_port_s, and the 17 ps that
# it gained asked for 18 cells an input.
proc pad_link_inputs {patterns cell margin report} {
  set block [ord::get_db_block]
  set captures {}
  set master [[ord::get_db] findMaster $cell]
  set chains {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      utl::error FLW 133 "Input $name has no port buffer."
    }
    set captured 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[flop_data_pin $iterm]} {
        set captured 1
      }
    }
    if {$captured} {
      dict set chains $name [list $buffer [[$buffer findITerm Y] getNet] 0]
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[flop_data_pin $iterm]} {
          lappend captures [sta::find_pin "[[$iterm getInst] getName]/D"]
        }
      }
    }
  }
  set ports [dict keys $chains]
  estimate_parasitics -placement
  set before [input_hold_slack $ports $captures]
  set count 1
  set needed 1
  while {$count <= $needed} {
    dict for {name chain} $chains {
      lassign $chain buffer tail added
      set pad [odb::dbInst_create $block $master "input_pad_[string map {[ _ ] _} $name]_$added"]
      set net [odb::dbNet_create $block "input_pad_[string map {[ _ ] _} $name]_${added}_y"]
      foreach iterm [$tail getITerms] {
        if {[$iterm isInputSignal] && ($added > 0 || [flop_data_pin $iterm])} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      [$pad findITerm A] connect $tail
      [$pad findITerm Y] connect $net
      $pad setLocation {*}[$buffer getLocation]
      $pad setPlacementStatus PLACED
      dict set chains $name [list $buffer $net [expr {$added + 1}]]
    }
    if {$count == 1} {
      detailed_placement
      estimate_parasitics -placement
      set after [input_hold_slack $ports $captures]
      set step [expr {$after - $before}]
      if {$step <= 0} {
        utl::error FLW 134 "A delay cell on every link input gave no hold slack ($before to $after)."
      }
      set needed [expr {int(ceil(($margin - $before) / $step))}]
      utl::info FLW 135 [format "Link input hold %.1f ps, %.1f ps a cell, %d cells an input." $before $step $needed]
    }
    incr count
  }
  detailed_placement
  estimate_parasitics -placement
  set final [input_hold_slack $ports]
  set out [open $report w]
  puts $out [format "link inputs %d, %s cells %d each, %d in all" [llength $ports] $cell [expr {$count - 1}] \
    [expr {[llength $ports] * ($count - 1)}]]
  puts $out [format "worst input hold slack %.1f ps before, %.1f ps after" $before $final]
  close $out
}

# Delay cells on the branch of a short path that has setup slack to spare.
# Hold repair buffers a driver for all its failing loads, and where a short
# leg from a link input meets the long path of the framing logic in one gate
# it pads the shared segment, so the long path takes the delay (second pass,
# -907 ps of setup at SS). Here each failing path is walked from its start,
# and a cell goes ahead of the first load pin whose worst setup slack can take
# one, driving that pin alone. The cell is the smallest of the list whose fast
# delay covers the miss, or else the largest that the pin's slack takes; each
# entry gives a cell, its delay at SS and its delay at FF in ps. Paths through
# a pin padded in one round wait for the next. The refresh script updates
# placement and parasitics between rounds.
proc pad_hold_legs {cells margin rounds refresh report} {
  set block [ord::get_db_block]
  set added_total 0
  set index 0
  set unplaced 0
  set out [open $report w]
  for {set round 1} {$round <= $rounds} {incr round} {
    uplevel #0 $refresh
    set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} {
      break
    }
    # Pins are read for every path before the netlist changes, since a change
    # leaves the found paths stale.
    set candidates {}
    foreach path $paths {
      set loads {}
      # The first point is the start, a port or the launching clock pin.
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "input"} {
          continue
        }
        lappend loads [get_full_name $pin]
      }
      lappend candidates [list [get_property $path slack] $loads]
    }
    # Slack queries come after, since they can leave the found paths stale.
    set pin_setup [dict create]
    foreach candidate $candidates {
      foreach name [lindex $candidate 1] {
        if {![dict exists $pin_setup $name]} {
          dict set pin_setup $name [get_property [sta::find_pin $name] slack_max]
        }
      }
    }
    set smallest [lindex $cells end 1]
    set touched [dict create]
    set added 0
    set unplaced 0
    foreach candidate $candidates {
      lassign $candidate slack loads
      set blocked 0
      set chosen ""
      foreach name $loads {
        if {[dict exists $touched $name]} {
          set blocked 1
          break
        }
        if {$chosen eq "" && [dict get $pin_setup $name] >= $smallest + $::setup_margin} {
          set chosen $name
        }
      }
      if {$blocked} {
        continue
      }
      if {$chosen eq ""} {
        incr unplaced
        continue
      }
      set need [expr {$margin - $slack}]
      set room [expr {[dict get $pin_setup $chosen] - $::setup_margin}]
      set cell ""
      foreach entry $cells {
        lassign $entry name slow fast
        if {$slow <= $room && ($cell eq "" || $fast >= $need)} {
          set cell $name
        }
      }
      set iterm [sta::sta_to_db_pin [sta::find_pin $chosen]]
      set inst [$iterm getInst]
      set net [$iterm getNet]
      # Names continue after those of earlier stages and modes.
      while {[$block findInst "hold_leg_$index"] ne "NULL" || [$block findNet "hold_leg_${index}_y"] ne "NULL"} {
        incr index
      }
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "hold_leg_$index"]
      set pad_net [odb::dbNet_create $block "hold_leg_${index}_y"]
      $iterm disconnect
      $iterm connect $pad_net
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $pad_net
      $pad setLocation {*}[$inst getLocation]
      $pad setPlacementStatus PLACED
      dict set touched $chosen 1
      incr added
      incr added_total
    }
    puts $out [format "round %d: %d failing paths, %d cells added, %d paths with no pin to spare" \
      $round [llength $paths] $added $unplaced]
    detailed_placement
    if {$added == 0} {
      break
    }
  }
  uplevel #0 $refresh
  set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
  puts $out [format "cells %d in all, %d paths still under the margin" $added_total [llength $paths]]
  close $out
  utl::info FLW 136 "Hold legs: $added_total cells, [llength $paths] paths still under the margin."
}
