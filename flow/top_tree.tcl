# Designed core_clk tree of the top
# The stock tree builder laid the top's register tree as an H-tree of eleven
# levels over the whole square, 476 to 961 ps from the pin, and reached the
# partitions' pins anywhere from 374 to 595 ps (runs/top_route.rst). Here the
# tree is built by location instead. The partitions' pins get a repeated
# branch each from a root beside the test mux, padded to one arrival. The
# top's own sinks (registers, clock gate copies, lockup latches and SRAMs) are
# grouped bottom up into leaves and levels, and the register side is delayed
# from its own root until its mean arrival meets the partitions' flops, which
# lie each partition's own insertion behind its pin (R10).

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

# A branch from the root to one pin, repeated every step along the Manhattan
# path, first across and then along. Returns the branch's first input.
proc build_branch {name iterm root_x root_y cell step} {
  lassign [tree_pin_xy $iterm] x y
  set dx [expr {$x - $root_x}]
  set dy [expr {$y - $root_y}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set load $iterm
  for {set index $count} {$index >= 1} {incr index -1} {
    set along [expr {double($length) * ($index - 1) / $count}]
    if {$along <= abs($dx)} {
      set bx [expr {$root_x + ($dx < 0 ? -$along : $along)}]
      set by $root_y
    } else {
      set bx $x
      set by [expr {$root_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
    set buffer [tree_buffer ${name}_$index $cell $bx $by]
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect [[$buffer findITerm Y] getNet]
    set load [$buffer findITerm A]
  }
  return $load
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

# Late arrival of a rising edge at a pin, at one corner, in ps
proc tree_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found ""
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 1] eq $corner && [lindex $key 2] eq "rise"} {
      set found [expr {$time * 1e12}]
    }
  }
  if {$found eq ""} {
    utl::error FLW 160 "No clock arrival at $pin."
  }
  return $found
}

# A partition's own core_clk insertion at SS from its timing view: the mean of
# the rising edge's shortest and longest paths to its flops
proc partition_insertion {master} {
  set file [open build/$master/${master}_SS.lib]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    utl::error FLW 161 "The $master view has no core_clk pin."
  }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp -start $start $pattern $text -> value]} {
      utl::error FLW 162 "The $master view gives no $type for core_clk."
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Mean late arrival at SS, in ps, of the flops below each leaf buffer or clock
# gate copy, from the registers' latencies
proc leaf_arrivals {leaf_pattern} {
  set block [ord::get_db_block]
  set found [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {![dict exists $corners SS]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [$pin port_name]] getNet]
    for {set step 0} {$step < 1} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[string match $leaf_pattern [$driver getName]] || [string match ICG* [[$driver getMaster] getName]]} {
        dict lappend found [$driver getName] [expr {[dict get $corners SS] * 1e12}]
        break
      }
      break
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
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {[dict exists $corners SS]} {
      lappend times [expr {[dict get $corners SS] * 1e12}]
    }
  }
  return [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
}
