# Clock root of a register pin, which is its input port or the first cell on
# the way back that is not a buffer, an inverter or a clock gate
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Scan flop swap. Synchronizer first stages and registers on a raw link clock
# stay plain flops. The swapped flop keeps its name and connections.
proc scan_swap {sync_list raw_clocks report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set first_stages [dict create]
  set file [open $sync_list]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set first_stages [string map {\[ \\\[ \] \\\]} $name] 1
  }
  close $file

  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
      if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
        lappend kept [list $name $master "no scan twin"]
      }
      continue
    }
    if {[dict exists $first_stages $name]} {
      lappend kept [list $name $master "synchronizer first stage"]
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {[lsearch -exact $raw_clocks $root] >= 0} {
      lappend kept [list $name $master "raw clock $root"]
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }

  foreach name [dict keys $first_stages] {
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 101 "Synchronizer flop $name is missing from the netlist."
    }
  }
  set out [open $report w]
  puts $out "scan flops $swapped"
  puts $out "plain flops [llength $kept]"
  foreach entry [lsort -index 0 $kept] {
    puts $out [join $entry "  "]
  }
  close $out
  utl::info FLW 102 "Scan swap: $swapped scan flops, [llength $kept] plain flops."
}

proc hop_length {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Equal share of a list
proc share {items index count} {
  set first [expr {$index * [llength $items] / $count}]
  set last [expr {($index + 1) * [llength $items] / $count - 1}]
  return [lrange $items $first $last]
}

# Chains by location. Flops are grouped by clock root and each group is walked
# in horizontal bands, alternating direction, so that neighbours in a chain are
# neighbours on the die. A lockup latch, transparent while the launching clock
# is low, sits wherever a chain passes from one root to another.
proc scan_stitch {chains band hop_limit main_root report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set band [dbu $band]
  set hop_limit [dbu $hop_limit]

  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend groups $root [list $row $key [$inst getName]]
  }
  set ordered [dict create]
  foreach root [dict keys $groups] {
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $root]]]
    dict set ordered $root [lmap entry $sorted {list [lindex $entry 2] $root}]
  }

  # The scan ports are timed against the main root, so each chain starts and
  # ends on the main root's flops nearest to its own scan pins. Between them
  # it takes its share of the main root and, in the middle, of every other
  # root.
  set main {}
  if {[dict exists $ordered $main_root]} {
    set main [dict get $ordered $main_root]
  }
  set ends [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set pin [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
      set nearest -1
      set best ""
      set index 0
      foreach entry $main {
        lassign [[$block findInst [lindex $entry 0]] getLocation] x y
        set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      dict set ends $port [lindex $main $nearest]
      set main [lreplace $main $nearest $nearest]
    }
  }
  set others [lsort [lsearch -all -inline -not -exact [dict keys $ordered] $main_root]]
  set chain_flops {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set middle {}
    foreach root $others {
      lappend middle {*}[share [dict get $ordered $root] $chain $chains]
    }
    set own [share $main $chain $chains]
    set half [expr {[llength $own] / 2}]
    lappend chain_flops [concat [list [dict get $ends "scan_in\[$chain\]"]] [lrange $own 0 [expr {$half - 1}]] \
      $middle [lrange $own $half end] [list [dict get $ends "scan_out\[$chain\]"]]]
  }

  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
  set total 0
  set out [open $report w]
  puts $out "chain  flops  lockups  buffers  roots"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_root ""
    set previous_inst "NULL"
    set lockups 0
    set hops 0
    set roots {}
    foreach entry [lindex $chain_flops $chain] {
      lassign $entry name root
      set inst [$block findInst $name]
      if {$previous_root ne "" && $root ne $previous_root} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        set previous_net $latch_net
        incr lockups
      }
      # A long hop gets a buffer at its start, so that its wire does not
      # load the functional output of the flop before it.
      if {$previous_inst ne "NULL" && [hop_length $previous_inst $inst] > $hop_limit} {
        set hop [odb::dbInst_create $block $buffer_master "scan_hop_buffer_${chain}_$hops"]
        set hop_net [odb::dbNet_create $block "scan_hop_buffer_${chain}_${hops}_y"]
        [$hop findITerm A] connect $previous_net
        [$hop findITerm Y] connect $hop_net
        $hop setLocation {*}[$previous_inst getLocation]
        $hop setPlacementStatus PLACED
        set previous_net $hop_net
        incr hops
      }
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_${name}_qn"]
      }
      set previous_net [$output getNet]
      set previous_root $root
      set previous_inst $inst
      if {[lsearch -exact $roots $root] < 0} {
        lappend roots $root
      }
    }
    scan_drive_output [$block findBTerm "scan_out\[$chain\]"] $previous_net $previous_inst $buffer_master
    puts $out [format "%5d  %5d  %7d  %7d  %s" $chain [llength [lindex $chain_flops $chain]] $lockups $hops \
      [join $roots " "]]
    incr total [llength [lindex $chain_flops $chain]]
  }
  close $out
  utl::info FLW 103 "Scan stitch: $total flops in $chains chains."
}

# The RTL ties scan_out low through buffers. The buffer next to the tie cell
# takes the chain's last output instead, and an unused tie cell is removed.
proc scan_drive_output {bterm chain_net last_inst buffer_master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 104 "[$bterm getName] has no driver to replace."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      $driver disconnect
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[$bterm getName]"]
      [$buffer findITerm A] connect $chain_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$last_inst getLocation]
      $buffer setPlacementStatus PLACED
      break
    }
    if {![string match BUF* $master]} {
      utl::error FLW 105 "[$bterm getName] is driven by $master, not by a tie."
    }
    set input [$inst findITerm A]
    set input_net [$input getNet]
    set input_driver [net_driver $input_net]
    if {$input_driver ne "NULL" && [string match TIE* [[[$input_driver getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $chain_net
      if {[sink_count $input_net] == 0} {
        odb::dbInst_destroy [$input_driver getInst]
        odb::dbNet_destroy $input_net
      }
      break
    }
    set net $input_net
  }
}
