# Clock insertion and skew of one level in one mode
source [file join [file dirname [info script]] common.tcl]
set report_path $::env(MEASURE_REPORT)
file delete -force $report_path
require_files [list $::env(MEASURE_DB) $::env(MEASURE_SDC)]
read_libraries
read_db $::env(MEASURE_DB)
set origin [read_parasitics $::env(MEASURE_SPEF)]

# Constraints with the tree built, so that port budgets take their reference registers
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

# get_property crashes on a pin's arrival before the first timing update.
report_worst_slack -max

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Late arrival of the rising edge at a pin, in ps from the clock's edge at its source pin
proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "[get_full_name $pin] has no rising arrival"
  }
  return $arrival
}

# Register clock pins of a clock, clock gates left out, as {name arrival} pairs.
# A partition's timing view makes its clock pin a register's, so the blocks'
# masters are left out too: their registers are counted behind their pins.
proc register_sinks {clock} {
  set blocks {}
  if {[setting MEASURE_BLOCKS] ne ""} {
    foreach {master figures block_tree block_pin} $::env(MEASURE_BLOCKS) {
      lappend blocks $master
    }
  }
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[matches $::env(MEASURE_GATE_MASTERS) $master] || $master in $blocks} {
      continue
    }
    if {$clock in [clock_names $pin]} {
      lappend sinks [list [get_full_name $pin] [late_arrival $pin]]
    }
  }
  return $sinks
}

# Clock pins of macros of the given masters
proc macro_pins {masters pin_name} {
  set pins {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $masters} {
      continue
    }
    set found 0
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq $pin_name} {
        lappend pins $pin
        set found 1
      }
    }
    if {!$found} {
      error "[get_full_name $cell] has no pin $pin_name"
    }
  }
  return $pins
}

proc macro_sinks {clock masters pin_name} {
  set sinks {}
  foreach pin [macro_pins $masters $pin_name] {
    if {$clock ni [clock_names $pin]} {
      error "$clock does not reach [get_full_name $pin]"
    }
    lappend sinks [list [get_full_name $pin] [late_arrival $pin]]
  }
  return $sinks
}

# Arrival at the first cells behind a source pin. The constraints drive every input pin from a cell, and a
# partition's figures count from behind that cell when they join the top's.
proc source_arrival {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no pin $port"
  }
  set earliest ""
  foreach pin [get_pins -of_objects [get_nets [[$bterm getNet] getName]]] {
    if {[get_property $pin direction] ne "input" || [llength [clock_names $pin]] == 0} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    error "no clock reaches a cell behind the pin $port"
  }
  return $earliest
}

proc spread {sinks} {
  set sorted [lsort -real -index 1 $sinks]
  return [list [llength $sorted] [lindex $sorted 0 1] [lindex $sorted end 1] $sorted]
}

proc within {value limit} {
  return [expr {$limit eq "" || $value <= $limit}]
}

set rows {}
set extremes {}
set failed 0

# One row a tree: {tree clock source sinks behind_pin min max skew insertion_limit skew_limit result}
proc add_row {tree clock source sinks behind min max insertion_limit skew_limit} {
  upvar rows rows failed failed
  set skew [expr {$max - $min}]
  if {$insertion_limit eq "" && $skew_limit eq ""} {
    set result measured
  } elseif {[within $max $insertion_limit] && [within $skew $skew_limit]} {
    set result PASS
  } else {
    set result FAIL
    set failed 1
  }
  lappend rows [list $tree $clock $source $sinks $behind $min $max $skew \
    [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] [expr {$skew_limit eq "" ? "-" : $skew_limit}] $result]
}

# Trees of this level
foreach tree [setting MEASURE_TREES] {
  lassign $tree name clock source insertion_limit skew_limit
  if {[llength [get_clocks -quiet $clock]] == 0} {
    error "the constraints define no clock $clock"
  }
  lassign [spread [register_sinks $clock]] count min max sorted
  if {$count == 0} {
    error "$clock reaches no register"
  }
  add_row $name $clock $source $count [source_arrival $source] $min $max $insertion_limit $skew_limit
  dict set extremes $name $sorted
}

# Across the hierarchy at the top
# Every partition instance adds its own tree, from behind its pin to its registers, to the top's arrival at that
# pin. The SRAMs' clock pins count as sinks of the top.
if {[setting MEASURE_BLOCKS] ne ""} {
  lassign $::env(MEASURE_HIERARCHY) name clock source insertion_limit skew_limit
  set all_sinks [register_sinks $clock]
  lassign [spread $all_sinks] count min max sorted
  add_row ${name}_top_registers $clock $source $count [source_arrival $source] $min $max $insertion_limit ""
  dict set extremes ${name}_top_registers $sorted

  lassign $::env(MEASURE_MACRO_CLOCK) masters pin_name
  set sram_sinks [macro_sinks $clock $masters $pin_name]
  lassign [spread $sram_sinks] count min max sorted
  add_row ${name}_sram_pins $clock $source $count [source_arrival $source] $min $max $insertion_limit ""
  dict set extremes ${name}_sram_pins $sorted
  set all_sinks [concat $all_sinks $sram_sinks]

  foreach {master figures block_tree block_pin} $::env(MEASURE_BLOCKS) {
    require_files [list $figures]
    set channel [open $figures]
    set lines [split [read $channel] \n]
    close $channel
    set header [lsearch -inline -regexp $lines {^tree\s}]
    set row [lsearch -inline -regexp $lines "^$block_tree\\s"]
    if {$header eq "" || $row eq ""} {
      error "$figures has no row for the tree $block_tree"
    }
    foreach column {sinks behind_pin_ps min_ps max_ps} {
      set index [lsearch -exact $header $column]
      set value [lindex $row $index]
      if {$index < 0 || ![string is double -strict $value]} {
        error "$figures gives no $column for the tree $block_tree"
      }
      set figure($column) $value
    }
    set inner_min [expr {$figure(min_ps) - $figure(behind_pin_ps)}]
    set inner_max [expr {$figure(max_ps) - $figure(behind_pin_ps)}]
    foreach pin [macro_pins [list $master] $block_pin] {
      if {$clock ni [clock_names $pin]} {
        error "$clock does not reach [get_full_name $pin]"
      }
      set arrival [late_arrival $pin]
      set instance [get_full_name [get_cells -of_objects $pin]]
      add_row ${name}_$instance $clock $source [expr {int($figure(sinks))}] $arrival \
        [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}] $insertion_limit ""
      lappend all_sinks [list "$instance (earliest register)" [expr {$arrival + $inner_min}]] \
        [list "$instance (latest register)" [expr {$arrival + $inner_max}]]
    }
  }

  lassign [spread $all_sinks] count min max sorted
  set total_sinks 0
  foreach row $rows {
    if {[string match ${name}_* [lindex $row 0]]} {
      incr total_sinks [lindex $row 3]
    }
  }
  add_row ${name}_hierarchy $clock $source $total_sinks - $min $max $insertion_limit $skew_limit
  dict set extremes ${name}_hierarchy $sorted
}

# Report
set channel [open $report_path w]
report_line $channel "Clock trees of $::env(MEASURE_LEVEL) in $::env(MEASURE_MODE) at the slow corner (SS)"
report_line $channel "database $::env(MEASURE_DB)"
report_line $channel "constraints $::env(MEASURE_SDC)"
report_line $channel "parasitics $::env(MEASURE_SPEF), $origin"
report_line $channel ""
report_line $channel "Each figure is the late arrival of the rising edge at a register's clock pin (or an SRAM's), with the"
report_line $channel "constraints' derates, counted from the clock's edge at the tree's source pin. Clock gates are no sinks."
report_line $channel "behind_pin_ps is the arrival at the first cells behind the source pin, which the constraints drive from"
report_line $channel "a cell. At the top, a partition row gives the top's arrival at the partition's pin as behind_pin_ps, and"
report_line $channel "adds to it that partition's own tree, counted from behind its pin. The hierarchy row spans the top's"
report_line $channel "registers, the SRAMs and the partitions' registers."
report_line $channel ""
set format "%-26s %-10s %-10s %6s %13s %8s %8s %8s %18s %13s %s"
report_line $channel [format $format tree clock source sinks behind_pin_ps min_ps max_ps skew_ps \
  insertion_limit_ps skew_limit_ps result]
foreach row $rows {
  lassign $row tree clock source sinks behind min max skew insertion_limit skew_limit result
  if {$behind ne "-"} {
    set behind [format %.1f $behind]
  }
  report_line $channel [format $format $tree $clock $source $sinks $behind [format %.1f $min] [format %.1f $max] \
    [format %.1f $skew] $insertion_limit $skew_limit $result]
}
report_line $channel ""
report_paragraph $channel "Limits: $::env(MEASURE_LIMIT_SOURCES)"

report_line $channel ""
report_line $channel "Earliest and latest sinks"
dict for {tree sorted} $extremes {
  set count [llength $sorted]
  set shown [expr {min(3, $count)}]
  foreach sink [concat [lrange $sorted 0 [expr {$shown - 1}]] [lrange $sorted end-[expr {$shown - 1}] end]] {
    report_line $channel [format "  %-26s %8.1f  %s" $tree [lindex $sink 1] [lindex $sink 0]]
  }
}
report_line $channel ""
if {$failed} {
  report_line $channel "RESULT FAIL: a tree misses its limit"
} else {
  report_line $channel "RESULT PASS"
}
close $channel
exit $failed
