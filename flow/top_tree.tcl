# Designed core_clk tree of the top
# The stock tree builder laid the top's register tree as an H-tree of eleven
# levels over the whole square, 476 to 961 ps from the pin, and reached the
# partitions' pins anywhere from 374 to 595 ps (Top level to GDS, first pass).
# Here the tree is built by location instead. The partitions' pins get a
# repeated branch each from a root at the inner corner, padded to one arrival.
# The top's own sinks (registers, clock gate copies, lockup latches and SRAMs)
# are grouped bottom up into leaves and levels, and the register side is
# delayed from its own root until its mean arrival meets the partitions'
# flops, which lie each partition's own insertion behind its pin (R10).
#
# Balanced on an estimate that priced every clock wire as a coupled M5 wire,
# the second pass's pins spread over 103.5 ps once routed: branches on
# neighbouring tracks gained up to 39.5 ps and lone ones came out up to
# 62.3 ps early (Clock trees, second pass, section Why the balance did not
# hold). Each branch and trunk therefore leaves the root in a lane of its
# own, carries a spacing rule, and ends in a repeater at its pin, so that
# every long net is routed and timed as a clock net.

proc tree_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_buffer {name cell x y} {
  set block [ord::get_db_block]
  set base $name
  set suffix 0
  while {[$block findInst $name] ne "NULL"} {
    set name ${base}_[incr suffix]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Groups of sinks, then groups of buffers, each of at most its level's count
# and span, until one level is left; each buffer sits at the centre of what it
# drives. The clock gates' copies stand beside the leaves, since each drives
# its flops as a leaf buffer does. Returns the levels, the buffers built and
# the top level's inputs, which the caller joins to the root.
proc build_tree_levels {sinks gates sizes spans cells prefix} {
  set nodes $sinks
  set level 0
  set built 0
  while {1} {
    if {$level == 1} {
      set nodes [concat $nodes $gates]
    }
    set size [lindex $sizes [expr {min($level, [llength $sizes] - 1)}]]
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set span [dbu [lindex $spans [expr {min($level, [llength $spans] - 1)}]]]
    set groups [location_groups $nodes $size $span]
    if {$level > 0 && [llength $groups] <= 1} {
      break
    }
    set next {}
    set index 0
    foreach group $groups {
      set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
      set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap node $group {lindex $node 2}]] / [llength $group]}]
      set buffer [tree_buffer ${prefix}_${level}_$index $cell $x $y]
      set net [[$buffer findITerm Y] getNet]
      foreach node $group {
        set iterm [lindex $node 0]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      lappend next [list [$buffer findITerm A] [expr {int($x)}] [expr {int($y)}]]
      incr index
      incr built
    }
    set nodes $next
    incr level
  }
  return [list $level $built $nodes]
}

# Point at a distance along a path of corner points, in DBU
proc path_point {points along} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$along <= $length || $to eq [lindex $points end]} {
      set fraction [expr {$length > 0 ? min(1.0, double($along) / $length) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set along [expr {$along - $length}]
  }
}

proc path_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# A branch from the root to one pin, with a repeater at its start and others
# at most step apart after it. The first leg runs along the given axis in a
# lane offset from the root across that axis, and the second leg meets the
# pin straight on. With an inset, a last repeater stands that far short of the
# pin, so that the pin's own net is a stub. Inverters come in an even count.
# Returns the branch's first input.
proc build_branch {name iterm root_x root_y axis lane cell step inset} {
  lassign [tree_pin_xy $iterm] x y
  if {$axis eq "y"} {
    set start [list [expr {$root_x + $lane}] $root_y]
    set corner [list [lindex $start 0] $y]
  } else {
    set start [list $root_x [expr {$root_y + $lane}]]
    set corner [list $x [lindex $start 1]]
  }
  set points [list $start $corner [list $x $y]]
  set length [expr {max(0, [path_length $points] - $inset)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set last [expr {$inset > 0 ? $count : $count - 1}]
  if {[string match *INV* $cell] && $last % 2 == 0} {
    incr count
    incr last
  }
  set load $iterm
  for {set index $last} {$index >= 0} {incr index -1} {
    lassign [path_point $points [expr {double($length) * $index / $count}]] bx by
    set buffer [tree_buffer ${name}_$index $cell $bx $by]
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect [[$buffer findITerm Y] getNet]
    set load [$buffer findITerm A]
  }
  return $load
}

# Repeaters ahead of a load that lies more than step from its net's driver,
# along the Manhattan path, first across and then along. Returns the count.
proc repeat_load {name iterm cell step} {
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  lassign [tree_pin_xy $driver] x0 y0
  lassign [tree_pin_xy $iterm] x1 y1
  set points [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  set length [path_length $points]
  set count [expr {int(ceil(double($length) / $step))}]
  if {$count <= 1} {
    return 0
  }
  set load $iterm
  for {set index [expr {$count - 1}]} {$index >= 1} {incr index -1} {
    lassign [path_point $points [expr {double($length) * $index / $count}]] bx by
    set buffer [tree_buffer ${name}_$index $cell $bx $by]
    $load disconnect
    $load connect [[$buffer findITerm Y] getNet]
    set load [$buffer findITerm A]
  }
  $load connect $net
  return [expr {$count - 1}]
}

# A copy of the test mux with the same inputs, placed at x y, driving a net of
# its own
proc clone_test_mux {mux name x y} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$mux getMaster] $name]
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  return $copy
}

# count delay buffers ahead of the given input, beside the driver of its net
proc pad_input {name iterm count cell} {
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [tree_buffer ${name}_$index $cell $x $y]
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    [$buffer findITerm A] connect $net
    set iterm [$buffer findITerm A]
  }
}

# Masters for two cells, pairs tried in turn until one brings a pin's arrival
# within the tolerance of the target, keeping the nearest pair found. The
# second cell may be empty. Returns the pair's distance from the target.
proc trim_cells {first first_cells second second_cells pin target tolerance} {
  if {$second eq ""} {
    set second_cells {{}}
  }
  set best [list [[$first getMaster] getName] [expr {$second eq "" ? "" : [[$second getMaster] getName]}]]
  set best_error [expr {abs($target - [tree_arrival $pin SS])}]
  foreach first_cell $first_cells {
    if {$best_error <= $tolerance} {
      break
    }
    $first swapMaster [[ord::get_db] findMaster $first_cell]
    foreach second_cell $second_cells {
      if {$second ne ""} {
        $second swapMaster [[ord::get_db] findMaster $second_cell]
      }
      set arrival [tree_arrival $pin SS]
      if {abs($target - $arrival) < $best_error} {
        set best [list $first_cell $second_cell]
        set best_error [expr {abs($target - $arrival)}]
      }
      if {$best_error <= $tolerance} {
        break
      }
    }
  }
  $first swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  if {$second ne ""} {
    $second swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  }
  return $best_error
}

# Late arrival of a rising edge at a pin, at one corner, in ps
proc tree_arrival {pin corner} {
  return [pin_arrival [get_pins $pin] $corner]
}

proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  return [timed_arrival $pin $corner]
}

# The same, on timing already updated
proc timed_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 1] eq $corner && [lindex $key 2] eq "rise"} {
      set found [expr {$time * 1e12}]
    }
  }
  if {$found eq ""} {
    utl::error FLW 160 "No clock arrival at [get_full_name $pin]."
  }
  return $found
}

# A partition's own core_clk insertion at SS: the mean arrival at its
# registers that its final stage writes, counted from its pin with the
# driving cell of its constraints. For are_port_w of the third pass it lies
# within 4 ps of the mean late arrival behind the pin, the figure that the
# clock tree measurement adds to the top's, whereas the mean of the timing
# view's shortest and longest clock tree paths lies 83 ps under it.
proc partition_insertion {master} {
  set file [open build/$master/6_final.insertion.txt]
  set found [regexp -line {^core_clk SS (\S+)$} [read $file] -> mean]
  close $file
  if {!$found} {
    utl::error FLW 161 "build/$master/6_final.insertion.txt gives no core_clk insertion at SS."
  }
  return $mean
}

# Late arrival at SS of the rising edge, in ps, at the clock pin of every
# register and SRAM, as {instance pin arrival}. Sign-off's limits and the
# partitions' figures count late arrivals, which at SS lie about 5% after the
# registers' latencies, the mean of early and late. The registers leave
# macros out, so the SRAMs' clock pins are read on their own.
proc sink_arrivals {} {
  sta::worst_slack_cmd max
  set macros [::clock_arrival::macros]
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell ni $macros && ![string match ICG* $cell]} {
      lappend sinks [list [sta::sta_to_db_inst [$pin instance]] [$pin port_name] [timed_arrival $pin SS]]
    }
  }
  foreach sram [instances_of $::env(TOP_SRAMS)] {
    lappend sinks [list $sram clk [timed_arrival [get_pins [$sram getName]/clk] SS]]
  }
  return $sinks
}

# Mean late arrival at SS, in ps, of the flops and SRAMs below each leaf
# buffer or clock gate copy
proc leaf_arrivals {leaf_pattern} {
  set found [dict create]
  foreach entry [sink_arrivals] {
    lassign $entry inst port time
    set driver ""
    foreach iterm [[[$inst findITerm $port] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && ([string match $leaf_pattern [$driver getName]]
        || [string match ICG* [[$driver getMaster] getName]])} {
      dict lappend found [$driver getName] $time
    }
  }
  return [dict map {leaf times} $found {expr {[::tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# Pads ahead of each leaf whose flops are clocked earlier than the latest
# leaves, so that every leaf meets within a tolerance
proc balance_leaves {leaf_pattern cell step tolerance} {
  set block [ord::get_db_block]
  set means [leaf_arrivals $leaf_pattern]
  set values [lsort -real [dict values $means]]
  set target [lindex $values [expr {int(0.9 * ([llength $values] - 1))}]]
  set padded 0
  dict for {leaf mean} $means {
    set count [expr {int(round(($target - $mean) / $step))}]
    if {$target - $mean > $tolerance && $count > 0} {
      set inst [$block findInst $leaf]
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      pad_input [string map {\\ {} [ _ ] _} ${leaf}]_pad $input $count $cell
      incr padded $count
    }
  }
  utl::info FLW 163 [format "Leaves %d, means %.1f to %.1f ps, target %.1f ps, %d pads." [dict size $means] \
    [lindex $values 0] [lindex $values end] $target $padded]
}

proc mean_register_arrival {} {
  set times [lmap entry [sink_arrivals] {lindex $entry 2}]
  return [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
}
