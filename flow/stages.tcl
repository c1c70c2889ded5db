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
proc input_hold_slack {ports} {
  set worst ""
  foreach corner $::corner_names {
    foreach path [find_timing_paths -from [get_ports $ports] -path_delay min -corner $corner -group_path_count 1] {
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
# then grow to the count that the worst input needs.
proc pad_link_inputs {patterns cell margin report} {
  set block [ord::get_db_block]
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
    }
  }
  set ports [dict keys $chains]
  estimate_parasitics -placement
  set before [input_hold_slack $ports]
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
      set after [input_hold_slack $ports]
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
