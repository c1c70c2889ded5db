# Clock gate cloning, ahead of the clock tree
# Each clock gate of the RTL serves a whole register, up to 258 flops spread
# over the block, and the tree builder builds each gated net as a tree of its
# own behind one gate placed near its enable logic, which clocks those flops
# up to 400 ps after the free ones. A gate with more than max_sinks loads is
# split here into copies, one for each group of its flops by location, each
# placed at its group's centre and driving its flops directly, so that every
# gated flop lies one gate behind the tree's leaves. A group also spans no more
# than 30 um (half perimeter), since a wide register's bits lie along its data
# path: a first grouping by count alone left a copy driving 65 fF with a
# 274 ps slew. Each copy takes the same clock, enable and test enable as the
# gate it copies.

proc clock_gate_groups {sinks groups} {
  if {$groups <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first_groups [expr {$groups / 2}]
  set split [expr {int(round(double([llength $sinks]) * $first_groups / $groups))}]
  return [concat [clock_gate_groups [lrange $sorted 0 [expr {$split - 1}]] $first_groups] \
                 [clock_gate_groups [lrange $sorted $split end] [expr {$groups - $first_groups}]]]
}

# Groups by location of at most max_count nodes, split along the longer side
# until each group also spans no more than max_span (half perimeter, in DBU)
proc location_groups {nodes max_count max_span} {
  if {[llength $nodes] <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $nodes] <= $max_count && $width + $height <= $max_span} {
    return [list $nodes]
  }
  set groups [expr {max(2, ([llength $nodes] + $max_count - 1) / $max_count)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $nodes]
  set split [expr {int(round(double([llength $sorted]) * ($groups / 2) / $groups))}]
  set split [expr {max(1, min([llength $sorted] - 1, $split))}]
  return [concat [location_groups [lrange $sorted 0 [expr {$split - 1}]] $max_count $max_span] \
                 [location_groups [lrange $sorted $split end] $max_count $max_span]]
}

proc clone_clock_gates {max_sinks master_name report_file {max_span_um 30}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 150 "No clock gate cell $master_name."
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set report [open $report_file w]
  puts $report [format "%-60s %6s %6s" gate flops copies]
  set added 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    set parts [location_groups $sinks $max_sinks [ord::microns_to_dbu $max_span_um]]
    set index 0
    foreach part $parts {
      set x [expr {int(round([::tcl::mathop::+ 0.0 {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]))}]
      set y [expr {int(round([::tcl::mathop::+ 0.0 {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]))}]
      if {$index == 0} {
        set copy $gate
        $gate swapMaster $master
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
        set net [odb::dbNet_create $block "[$gclk getName]_copy$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          set source [[$gate findITerm $pin] getNet]
          if {$source ne "NULL"} {
            [$copy findITerm $pin] connect $source
          }
        }
        [$copy findITerm GCLK] connect $net
        foreach sink $part {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr added
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
    puts $report [format "%-60s %6d %6d" [$gate getName] [llength $sinks] [llength $parts]]
  }
  puts $report "gates [llength $gates], copies added $added"
  close $report
  utl::info FLW 151 "Clock gates: [llength $gates], copies added $added, at most $max_sinks flops each."
}

# The test mux's core clock input, off the tree builder's view
# The tree builder counts the link tree's test mux among core_clk's sinks. It
# delayed the mux input by as much as the core tree takes to its flops (465 ps
# of hold at SS in scan shift, first pass), and its latency balancing put delay
# buffers of core_clk into the link tree itself, so that the link flops spread
# from 366 to 503 ps behind the pin (are_port_w, fourth pass). The input is
# taken off before the tree is built and joined to the pin's own net after it,
# where it adds only its wire.
proc test_mux_input {mux_pattern port} {
  set block [ord::get_db_block]
  set source [[$block findBTerm $port] getNet]
  set muxes {}
  foreach inst [$block getInsts] {
    if {[string match $mux_pattern [$inst getName]]} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 1} {
    utl::error FLW 152 "Expected one test mux matching $mux_pattern, found [llength $muxes]."
  }
  set inputs {}
  foreach iterm [[lindex $muxes 0] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $source} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    utl::error FLW 154 "The test mux [[lindex $muxes 0] getName] has [llength $inputs] inputs on $port, expected one."
  }
  return [lindex $inputs 0]
}

proc detach_test_clock {mux_pattern port} {
  set iterm [test_mux_input $mux_pattern $port]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  utl::info FLW 153 "$name taken off $port for the tree builder."
  return $name
}

proc attach_test_clock {pin_name port} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 155 "$pin_name was joined to a net again before the tree was built."
  }
  $iterm connect [[$block findBTerm $port] getNet]
  utl::info FLW 156 "$pin_name joined to $port again."
}
